// Cycle-level reference model of one Eeklo-PRX channel.
// Every clock edge runs one procedure that moves the stage registers s0 to s10, the checker and
// the back end, reading only values from before the edge, so events leave on the same cycle as
// the design's. The arithmetic is written plainly (direct products, a sequential DFE).

// Blocking assignments in the edge procedure are the model's way of reading the old state, and
// some variables are only read by the testbench.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module prx_channel_model #(
  parameter int FFE_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adc_valid,
  input  logic [107:0] adc_data,
  input  logic [15:0]  adc_word_time,
  input  logic         adc_skip,
  output logic [5:0]   adc_phase,
  output logic         ev_valid,
  output logic [31:0]  ev_data,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         mbist_en,
  input  logic         mbist_we,
  input  logic         mbist_re,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_bg,
  input  logic         mbist_inv,
  input  logic [2:0]   mbist_sel,
  input  logic         mbist_clear,
  output logic [2:0]   mbist_fail
);

  localparam int LANES = 18;
  localparam int POINTS = 19;
  localparam int MAX_TAPS = 7;
  localparam int USIGN_BASE = 8;
  localparam int CODEWORD_BITS = 5440;
  localparam int SYMBOL_BITS = 10;
  localparam int LOCK_RUN = 32;
  localparam int BLOCK_CYCLES = 64;
  localparam int BLOCK_ERRORED = 32;
  localparam int ACC_MAX = 131071;
  localparam int ACC_MIN = -131072;
  localparam int FREQ_MAX = 1638400;
  localparam int FREQ_MIN = -65536;
  localparam int CHANNEL_STAGES = 4;
  localparam logic [35:0] FIRST_BITS = 36'h5_5555_5555;

  // Acquisition
  localparam int SEARCH_STEP = 2048;
  localparam int HOLD_AFTER_ENABLE = 256;
  localparam int HOLD_AFTER_TRACKING = 1024;
  localparam int LONG_HOLD = 256;
  localparam int BOOST_CYCLES = 2048;
  localparam int SETTLE_AFTER_ENABLE = 64;
  localparam int SETTLE_AFTER_SEARCH = 250;
  localparam int CLEAN_RUN_MAX = 255;

  // Configuration registers
  logic        ctrl_chan_en;
  logic        ctrl_cdr_en;
  logic        ctrl_adapt_en;
  logic        ctrl_prbs_sel;
  logic        ctrl_line_invert;
  logic [7:0]  thresh;
  logic [7:0]  slicer_level;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [15:0] phase_init;
  logic [3:0]  adc_delay;
  logic [3:0]  lms_step;
  logic [7:0]  lms_mask;
  logic [7:0]  log_post;

  // Register port
  logic        rst;
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  // Known bits of the last register read data. History and log words that were never written
  // since power-up are unknown, so the bench compares only these bits of a memory read.
  logic [31:0] rdata_known;

  // Sample port and window
  logic         s0_valid;
  logic [107:0] s0_data;
  logic [15:0]  s0_time;
  logic         s0_skip;
  int           old17;
  logic [107:0] mid_data;
  logic [15:0]  mid_time;
  logic         mid_skip;
  int           fill;

  // Phase and loop filter (phase and trim in 1/65536 UI, modulo one UI)
  int   phase;
  int   freq;

  // Checker outcome, as the checker gives it and as it reaches the loop filter a cycle later
  typedef enum logic [1:0] {OUTCOME_NONE, OUTCOME_CLEAN, OUTCOME_MISMATCH, OUTCOME_ERRORED} outcome_t;
  outcome_t checker_outcome;
  outcome_t loop_outcome;
  logic     loop_locked;

  // Lock dropped by the checker itself (an errored block or an all-zero cycle), as it happens and
  // as it reaches the loop filter a cycle later
  logic     checker_lost;
  logic     loop_lost;

  // A CTRL write that changes prbs_sel or line_invert, as it reaches the loop filter a cycle later
  logic     loop_reseed;

  // Acquisition state of the closed loop, all cleared while the loop is open
  logic last_mismatch;
  logic tracked;
  logic tracking_before;
  int   track_cycles;
  int   hold_words;
  int   clean_run;
  logic searched;
  logic lock_gate;
  // Set while the gate holds for the loop's closing or a search, until the gate opens
  logic gate_settling;
  logic search_down;

  // ADC phase command
  int lead;
  int target;
  int command;
  int trim;

  // Skip prediction (the ADC's framing offset as mirrored from the command's wraps)
  int   slot;
  logic synced;
  logic hold;
  int   hold_age;

  // Residue of the last produced window, signed, for the testbench's bound
  int   residue;
  logic residue_valid;

  // Stage 1
  logic s1_valid;
  int   s1_x[POINTS];
  int   s1_d[POINTS];
  int   s1_mu;
  int   s1_time;
  logic s1_slip;
  logic s1_pre_slip;

  // Stage 2
  logic s2_valid;
  int   s2_z[POINTS];
  int   s2_time;
  logic s2_slip;
  logic s2_pre_slip;
  int   zprev[LANES];

  // Stages 3 and 4 (usign holds sgn(u(j)) at index j + USIGN_BASE)
  logic s3_valid;
  int   s3_y[LANES];
  int   s3_time;
  logic s3_slip;
  logic s3_pre_slip;
  logic s3_usign[32];
  logic s4_valid;
  int   s4_y[LANES];
  int   s4_time;
  logic s4_slip;
  logic s4_pre_slip;
  logic s4_usign[32];

  // Stage 5
  logic s5_valid;
  int   s5_map[LANES][4];
  int   s5_y[LANES];
  int   s5_time;
  logic s5_slip;
  logic s5_pre_slip;
  logic s5_usign[32];

  // Stage 6
  logic s6_valid;
  int   s6_d[LANES];
  int   s6_y[LANES];
  int   s6_time;
  logic s6_slip;
  logic s6_pre_slip;
  int   s6_dm1;
  logic s6_usign[32];
  int   dprev;

  // Stage 7
  logic s7_valid;
  int   s7_mm[LANES];
  logic s7_se[LANES];
  logic s7_prev_dsign[LANES];
  logic s7_usign[32];
  logic s7_slip;
  logic s7_pre_slip;
  int   mprev;

  // Coefficients
  int acc[MAX_TAPS];
  int acc_h1;
  int coef_bcast[MAX_TAPS];
  int h1_bcast;
  // Detector tap g and its target, held while the loop is closed and, once it has closed, while
  // the channel is disabled
  int   mm_target;
  int   g_bcast;
  bit   main_negative_q;
  int   signed_share;
  int   share_shift;
  bit   detector_clamped;
  logic closed_once;

  // Fine target in 1/64 steps (mm_target is its integer part), and the dither of its fraction
  int   mm_fine;
  int   dither;

  // Stages 8 and 9, phase detector sum
  logic s8_valid;
  int   s8_pd;
  logic s9_valid;
  int   s9_pd;

  // Checker (state_free: the state was last loaded from its own predictions)
  logic [30:0] prbs_state;
  logic        state_free;
  logic        locked;
  int          run;
  int          block_count;
  int          errored_count;
  logic        s7c_valid;
  logic [35:0] s7c_err;
  logic        s7c_locked_valid;
  logic        s7c_slip;
  int          s7c_time;

  // Codeword window
  int   bitpos;
  logic symbol_errored;
  int   cw_count;
  logic cw_event_done;
  int   cw_num;

  // Event pipeline (s8, s9) and output queue
  int          s8_event_count;
  logic [31:0] s8_event[2];
  int          s9_event_count;
  logic [31:0] s9_event[2];
  logic [31:0] out_queue[$];

  // Memories and their known bits
  logic [63:0] hist_mem[2][256];
  logic [63:0] hist_known[2][256];
  logic [31:0] log_mem[256];
  logic [31:0] log_known[256];

  // Error log control
  int   log_wp;
  logic log_frozen;
  logic log_armed;
  int   log_remaining;

  // Counters
  int cnt_err_symbols;
  int cnt_events;
  int cnt_slips;
  int cnt_unchecked;
  int cnt_log_drops;
  int cnt_empty;

  // BIST compare
  logic [2:0]  bist_fail;
  logic [2:0]  bist_cmp_valid;
  logic [63:0] bist_cmp_data[3];
  logic [63:0] bist_cmp_known[3];
  logic [63:0] bist_cmp_expect[3];

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        hist_mem[b][w] = '0;
        hist_known[b][w] = '0;
      end
    end
    for (int w = 0; w < 256; w++) begin
      log_mem[w] = '0;
      log_known[w] = '0;
    end
    rst = 1'b1;
    ev_valid = 1'b0;
    ev_data = '0;
    cfg_ack = 1'b0;
    cfg_rdata = '0;
    mbist_fail = '0;
    rdata_known = '0;
    adc_phase = '0;
    residue = 0;
    residue_valid = 1'b0;
  end

  // Helpers
  function automatic int lane_sample(input logic [107:0] word, input int lane);
    logic [5:0] bits;
    bits = word[6*lane +: 6];
    return int'($signed(bits));
  endfunction

  function automatic int lev(input int code);
    return 2 * code - 3;
  endfunction

  function automatic int sat(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int byte_signed(input int value);
    logic [7:0] bits;
    bits = value[7:0];
    return int'($signed(bits));
  endfunction

  function automatic logic [63:0] bist_pattern(input logic bg, input logic inv, input logic [7:0] addr);
    logic [63:0] word;
    for (int k = 0; k < 64; k++)
      word[k] = bg & (k[0] ^ addr[0]);
    return word ^ {64{inv}};
  endfunction

  function automatic logic prbs_next(input logic [30:0] state, input logic sel31);
    if (sel31)
      return state[27] ^ state[30];
    return state[0] ^ state[1] ^ state[11] ^ state[12];
  endfunction

  // Difference that a line of the other polarity gives the checker while its state is seeded.
  // The recurrences are linear, so it is the inverted first bits plus their own prediction.
  function automatic logic [35:0] mismatch_difference(input logic sel31);
    logic [30:0] state;
    logic [35:0] difference;
    logic        next_bit;
    for (int k = 0; k < 31; k++)
      state[k] = FIRST_BITS[35 - k];
    for (int b = 0; b < 36; b++) begin
      next_bit = prbs_next(state, sel31);
      state = {state[29:0], next_bit};
      difference[b] = FIRST_BITS[b] ^ next_bit;
    end
    return difference;
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] addr);
    logic [31:0] value;
    value = '0;
    case (addr)
      12'h000: value = {25'd0, ctrl_line_invert, 2'd0, ctrl_prbs_sel, ctrl_adapt_en, ctrl_cdr_en, ctrl_chan_en};
      12'h001: value = {16'd0, log_wp[7:0], 5'd0, mbist_en, log_frozen, locked};
      12'h002: value = {24'd0, thresh};
      12'h003: value = {24'd0, slicer_level};
      12'h004: value = {19'd0, ki_shift, 3'd0, kp_shift};
      12'h005: value = {16'd0, phase_init};
      12'h006: value = {16'd0, lms_mask[7], 7'd0, 4'd0, lms_step};
      12'h007: value = {24'd0, log_post};
      12'h008: value = {28'd0, adc_delay};
      12'h017: value = {24'd0, acc_h1[17:10]};
      12'h020: value = {16'd0, phase[15:0]};
      12'h021: value = {8'd0, freq[23:0]};
      12'h022: value = {16'd0, trim[15:0]};
      12'h023: value = {26'd0, command[5:0]};
      12'h030: value = {15'd0, cw_num[16:0]};
      12'h031: value = cnt_err_symbols;
      12'h032: value = cnt_events;
      12'h033: value = cnt_slips;
      12'h034: value = cnt_unchecked;
      12'h035: value = cnt_log_drops;
      12'h036: value = cnt_empty;
      default: value = '0;
    endcase
    if (addr == 12'h006) begin
      for (int k = 0; k < FFE_TAPS; k++)
        value[8 + k] = lms_mask[k];
    end
    if (addr >= 12'h010 && addr <= 12'h016) begin
      if ((int'(addr) - 16) < FFE_TAPS)
        value = {24'd0, acc[(int'(addr) - 16)][17:10]};
    end
    return value;
  endfunction

  // Per-cycle procedure
  always @(posedge clk) begin
    logic        chan_en_eff;
    logic        fire;
    logic        produce;
    logic [15:0] offset;
    int          late;
    int          p;
    int          window[38];
    int          frequency_step;
    int          delta;
    int          next_command;
    logic        wrap_up;
    logic        wrap_down;
    logic        gap;
    logic        skip;
    logic        hold_set;
    logic        hold_timeout;
    logic [31:0] read_value;
    logic [31:0] read_known;
    logic        log_read_cycle;
    logic        coef_write;
    int          coef_select;
    logic        h1_write;
    int          coef_value;
    logic [31:0] ctrl_write;
    logic        ctrl_written;
    int          next_phase;
    int          next_freq;
    int          next_acc[MAX_TAPS];
    int          next_acc_h1;
    int          u[32];
    int          y_sum;
    int          q;
    int          q_lane[LANES];
    int          m_lane[LANES];
    int          e;
    int          d_lane[LANES];
    int          sum;
    logic [35:0] r;
    logic [35:0] predicted;
    logic [37:0] sequence_bits;
    logic [30:0] state;
    int          nbits;
    logic        unchecked;
    logic [35:0] err;
    logic        lose_lock;
    int          event_count;
    logic [31:0] event_word[2];
    int          event_cw[2];
    logic        event_open[2];
    logic        entry_due;
    logic        entry_started;
    int          entry_cw;
    int          entry_sym;
    logic [4:0]  entry_mask;
    int          entry_offset;
    int          symbol;
    int          lane;
    logic        bit_err;
    int          bit_total;
    int          step;
    longint      prop;
    int          intg;
    int          frequency_delta;
    int          frequency_sum;
    logic        loop_closed;
    logic        closed_after;
    logic        tracking;
    logic        holding;
    logic        searching;
    logic        long_hold;
    logic        boosted;
    logic        frozen;
    int          hold_length;
    logic        lock_allowed;
    logic        checker_locked_before;
    outcome_t    checker_outcome_before;
    logic        checker_lost_before;
    logic        gate_settling_before;
    logic        lms_locked;
    logic        s9_valid_before;
    int          s9_pd_before;
    logic        target_load;
    logic        dither_carry;
    int          share_value;
    logic [63:0] pattern;
    logic [63:0] word;
    logic [63:0] known;
    int          count_byte;
    int          bank;
    int          index;

    chan_en_eff = ctrl_chan_en & ~mbist_en & ~rst;
    checker_locked_before = locked;
    checker_outcome_before = checker_outcome;
    checker_lost_before = checker_lost;
    s9_valid_before = s9_valid;
    s9_pd_before = s9_pd;

    // Register access decode
    read_value = '0;
    read_known = '1;
    log_read_cycle = 1'b0;
    coef_write = 1'b0;
    h1_write = 1'b0;
    coef_select = 0;
    coef_value = 0;
    ctrl_written = 1'b0;
    ctrl_write = '0;
    if (req_q && !rst) begin
      if (!we_q) begin
        if (addr_q >= 12'h400 && addr_q <= 12'h7FF) begin
          if (!mbist_en) begin
            bank = int'(addr_q[9]);
            index = int'(addr_q[8:1]);
            word = hist_mem[bank][index];
            known = hist_known[bank][index];
            read_value = addr_q[0] ? word[63:32] : word[31:0];
            read_known = addr_q[0] ? known[63:32] : known[31:0];
          end
        end else if (addr_q >= 12'h800 && addr_q <= 12'h8FF) begin
          if (!mbist_en) begin
            index = int'(addr_q[7:0]);
            read_value = log_mem[index];
            read_known = log_known[index];
            log_read_cycle = 1'b1;
          end
        end else begin
          read_value = register_value(addr_q);
        end
      end else begin
        case (addr_q)
          12'h000: begin
            ctrl_written = 1'b1;
            ctrl_write = wdata_q;
          end
          12'h002: thresh <= wdata_q[7:0];
          12'h003: slicer_level <= wdata_q[7:0];
          12'h004: begin
            kp_shift <= wdata_q[4:0];
            ki_shift <= wdata_q[12:8];
          end
          12'h005: phase_init <= wdata_q[15:0];
          12'h006: begin
            lms_step <= wdata_q[3:0];
            lms_mask <= '0;
            for (int k = 0; k < FFE_TAPS; k++)
              lms_mask[k] <= wdata_q[8 + k];
            lms_mask[7] <= wdata_q[15];
          end
          12'h007: log_post <= wdata_q[7:0];
          12'h008: adc_delay <= wdata_q[3:0];
          12'h017: begin
            h1_write = 1'b1;
            coef_value = byte_signed(int'(wdata_q[7:0]));
          end
          default: begin
            if (addr_q >= 12'h010 && addr_q <= 12'h016 && (int'(addr_q) - 16) < FFE_TAPS) begin
              coef_write = 1'b1;
              coef_select = (int'(addr_q) - 16);
              coef_value = byte_signed(int'(wdata_q[7:0]));
            end
          end
        endcase
      end
    end

    // Output register
    for (int k = 0; k < s9_event_count; k++)
      out_queue.push_back(s9_event[k]);
    if (out_queue.size() > 0) begin
      ev_valid <= 1'b1;
      ev_data <= out_queue.pop_front();
      cnt_events = cnt_events + 1;
    end else begin
      ev_valid <= 1'b0;
      ev_data <= '0;
    end

    // Stage 9, event
    s9_event_count = s8_event_count;
    s9_event = s8_event;

    // Stage 8, RS symbols, codewords, threshold, history and error log
    event_count = 0;
    event_word[0] = '0;
    event_word[1] = '0;
    event_cw[0] = 0;
    event_cw[1] = 0;
    event_open[0] = 1'b0;
    event_open[1] = 1'b0;
    entry_due = 1'b0;
    entry_started = 1'b0;
    entry_cw = 0;
    entry_sym = 0;
    entry_mask = '0;
    entry_offset = 0;
    if (s7c_valid) begin
      if (!s7c_locked_valid) begin
        bitpos = 0;
        symbol_errored = 1'b0;
        cw_count = 0;
        cw_event_done = 1'b0;
      end else begin
        bit_total = s7c_slip ? 38 : 36;
        for (int b = 0; b < bit_total; b++) begin
          if (s7c_slip && b < 2) begin
            bit_err = 1'b0;
            lane = -1;
          end else begin
            bit_err = s7c_err[s7c_slip ? b - 2 : b];
            lane = (s7c_slip ? b - 2 : b) / 2;
          end
          symbol = bitpos / SYMBOL_BITS;

          // Error log entry
          if (bit_err) begin
            if (!entry_started) begin
              entry_started = 1'b1;
              entry_cw = cw_num;
              entry_sym = symbol;
              entry_offset = 0;
            end
            if (entry_offset < 5)
              entry_mask[entry_offset] = 1'b1;
            symbol_errored = 1'b1;
          end

          // Symbol end
          if (bitpos % SYMBOL_BITS == SYMBOL_BITS - 1) begin
            if (symbol_errored) begin
              cnt_err_symbols = cnt_err_symbols + 1;
              if (cw_count < 255)
                cw_count = cw_count + 1;
              if (!cw_event_done && cw_count > int'(thresh)) begin
                cw_event_done = 1'b1;
                event_cw[event_count] = cw_num;
                event_open[event_count] = 1'b1;
                event_word[event_count] = {cw_num[13:0], 10'(s7c_time + lane), 8'd0};
                event_count = event_count + 1;
              end
            end
            symbol_errored = 1'b0;
            if (entry_started)
              entry_offset = entry_offset + 1;
          end

          // Codeword end
          if (bitpos == CODEWORD_BITS - 1) begin
            for (int k = 0; k < event_count; k++) begin
              if (event_open[k] && event_cw[k] == cw_num) begin
                event_word[k][7:0] = 8'(cw_count);
                event_open[k] = 1'b0;
              end
            end
            if (!mbist_en) begin
              bank = cw_num & 1;
              index = (cw_num >> 4) & 255;
              count_byte = (cw_num >> 1) & 7;
              hist_mem[bank][index][8*count_byte +: 8] = 8'(cw_count);
              hist_known[bank][index][8*count_byte +: 8] = 8'hFF;
            end
            cw_num = (cw_num + 1) & 32'h1FFFF;
            bitpos = 0;
            cw_count = 0;
            cw_event_done = 1'b0;
          end else begin
            bitpos = bitpos + 1;
          end
        end
        for (int k = 0; k < event_count; k++) begin
          if (event_open[k])
            event_word[k][7:0] = 8'(cw_count);
        end
        entry_due = entry_started;
      end
    end

    // Event of the next codeword leaves one cycle later
    s8_event_count = event_count;
    s8_event[0] = event_word[0];
    s8_event[1] = event_word[1];

    // Error log write and freeze
    if (!log_frozen && !mbist_en) begin
      if (event_count > 0 && !log_armed) begin
        log_armed = 1'b1;
        log_remaining = int'(log_post);
      end
      if (entry_due) begin
        if (log_armed && log_remaining == 0) begin
          log_frozen = 1'b1;
        end else begin
          if (log_read_cycle) begin
            cnt_log_drops = cnt_log_drops + 1;
          end else begin
            log_mem[log_wp] = {entry_cw[16:0], entry_sym[9:0], entry_mask};
            log_known[log_wp] = '1;
            log_wp = (log_wp + 1) & 255;
          end
          if (log_armed)
            log_remaining = log_remaining - 1;
        end
      end
      if (log_armed && log_remaining == 0)
        log_frozen = 1'b1;
    end

    // Acquisition state of the loop filter
    loop_closed = ctrl_cdr_en && chan_en_eff;
    tracking = loop_locked || last_mismatch;
    hold_length = tracked ? HOLD_AFTER_TRACKING : HOLD_AFTER_ENABLE;
    holding = !tracking && clean_run == 0 && hold_words < hold_length;
    searching = !tracking && clean_run == 0 && hold_words >= hold_length;
    long_hold = holding && hold_words == LONG_HOLD;
    boosted = tracking ? track_cycles < BOOST_CYCLES : (!tracked || searched);
    frozen = kp_shift >= 16 && ki_shift >= 16;

    // The checker applies the lock gate of the next cycle to this checker cycle, so the gate is
    // formed here, with the CTRL write of this edge. BIST is taken as it stands in this cycle.
    // A pattern or polarity write opens a gate that a loss of lock or a hold set, and a loss of
    // lock in the cycle of its reseed does not set the gate; a gate that the loop's closing or a
    // search set waits for its settling run.
    gate_settling_before = gate_settling;
    if (!loop_closed || searching)
      gate_settling = 1'b1;
    else if (!lock_gate)
      gate_settling = 1'b0;
    if (!loop_closed || searching || long_hold || (loop_lost && !frozen && !loop_reseed))
      lock_gate = 1'b1;
    else if ((loop_reseed && !gate_settling_before) || clean_run >= (searched ? SETTLE_AFTER_SEARCH : SETTLE_AFTER_ENABLE))
      lock_gate = 1'b0;
    if (rst || !rst_n || mbist_en)
      closed_after = 1'b0;
    else if (ctrl_written)
      closed_after = ctrl_write[0] && ctrl_write[1];
    else
      closed_after = ctrl_chan_en && ctrl_cdr_en;
    lock_allowed = !closed_after || !lock_gate;

    // Hold and boost counts, outcome of the last checker cycle
    if (!loop_closed) begin
      last_mismatch = 1'b0;
      tracked = 1'b0;
      tracking_before = 1'b0;
      track_cycles = 0;
      hold_words = 0;
      clean_run = 0;
      searched = 1'b0;
    end else begin
      if (tracking)
        track_cycles = (track_cycles < BOOST_CYCLES) ? track_cycles + 1 : track_cycles;
      else
        track_cycles = 0;
      if (tracking || tracking_before)
        hold_words = 0;
      else if (s9_valid && hold_words < hold_length && !frozen)
        hold_words = hold_words + 1;
      if (tracking)
        searched = 1'b0;
      else if (searching || long_hold)
        searched = 1'b1;
      tracked = tracked || tracking;
      tracking_before = tracking;
      case (loop_outcome)
        OUTCOME_CLEAN: begin
          last_mismatch = 1'b0;
          clean_run = (clean_run < CLEAN_RUN_MAX) ? clean_run + 1 : clean_run;
        end
        OUTCOME_MISMATCH: begin
          last_mismatch = 1'b1;
          clean_run = (clean_run < CLEAN_RUN_MAX) ? clean_run + 1 : clean_run;
        end
        OUTCOME_ERRORED: begin
          last_mismatch = 1'b0;
          clean_run = 0;
        end
        default: ;
      endcase
    end

    // Stage 7c, PRBS checker
    s7c_valid = s6_valid;
    checker_outcome = OUTCOME_NONE;
    checker_lost = 1'b0;
    if (s6_valid) begin
      for (int k = 0; k < LANES; k++) begin
        case (s6_d[k])
          0: r[2*k +: 2] = 2'b00;
          1: r[2*k +: 2] = 2'b10;
          2: r[2*k +: 2] = 2'b11;
          default: r[2*k +: 2] = 2'b01;
        endcase
      end
      if (ctrl_line_invert)
        r = r ^ {LANES{2'b01}};
      nbits = s6_slip ? 38 : 36;
      state = prbs_state;
      for (int b = 0; b < nbits; b++) begin
        sequence_bits[b] = prbs_next(state, ctrl_prbs_sel);
        state = {state[29:0], sequence_bits[b]};
      end
      for (int b = 0; b < 36; b++)
        predicted[b] = sequence_bits[nbits - 36 + b];
      unchecked = s6_slip | s6_pre_slip;
      if (s6_slip)
        cnt_unchecked = cnt_unchecked + 19;
      else if (s6_pre_slip)
        cnt_unchecked = cnt_unchecked + 18;
      err = r ^ predicted;
      s7c_locked_valid = locked;
      s7c_slip = s6_slip;
      s7c_time = s6_time;
      s7c_err = '0;
      if (unchecked)
        checker_outcome = OUTCOME_NONE;
      else if (r == '0)
        checker_outcome = OUTCOME_ERRORED;
      else if (err == '0)
        checker_outcome = OUTCOME_CLEAN;
      else if (err == (state_free ? FIRST_BITS : mismatch_difference(ctrl_prbs_sel)) && r != FIRST_BITS)
        checker_outcome = OUTCOME_MISMATCH;
      else
        checker_outcome = OUTCOME_ERRORED;
      if (!locked) begin
        if (r == '0) begin
          run = 0;
        end else begin
          for (int k = 0; k < 31; k++)
            prbs_state[k] = r[35 - k];
          state_free = 1'b0;
          if (err == '0 && !unchecked && lock_allowed)
            run = run + 1;
          else
            run = 0;
          if (run >= LOCK_RUN) begin
            locked = 1'b1;
            run = 0;
            block_count = 0;
            errored_count = 0;
          end
        end
      end else begin
        s7c_err = unchecked ? '0 : err;
        prbs_state = state;
        state_free = 1'b1;
        lose_lock = (r == '0);
        if (!unchecked) begin
          block_count = block_count + 1;
          if (err != '0)
            errored_count = errored_count + 1;
          if (block_count == BLOCK_CYCLES) begin
            if (errored_count >= BLOCK_ERRORED)
              lose_lock = 1'b1;
            block_count = 0;
            errored_count = 0;
          end
        end
        if (lose_lock) begin
          locked = 1'b0;
          checker_lost = 1'b1;
          run = 0;
          block_count = 0;
          errored_count = 0;
        end
      end
    end

    // Held unlocked while the channel is off
    if (!ctrl_chan_en) begin
      locked = 1'b0;
      run = 0;
      block_count = 0;
      errored_count = 0;
    end

    // Stage 10, loop filter and phase accumulator
    // The frequency part moves P with each produced window, so that P stays the phase of the
    // word being fired across an empty cycle. The proportional part comes with s9.
    produce = s0_valid && fill >= 2;
    next_freq = freq;
    if (!loop_closed) begin
      next_phase = int'(phase_init);
      next_freq = 0;
      search_down = 1'b0;
    end else begin
      // Raised gains while boosted and before lock still follow shifts above 2, so that shifts
      // of 31 freeze the loop
      if (boosted)
        prop = (2 * longint'(s9_pd)) >>> ((kp_shift > 2) ? int'(kp_shift) - 2 : 0);
      else
        prop = (2 * longint'(s9_pd)) >>> (int'(kp_shift) + 1);
      // The integral keeps the raised gain while the boost lasts after lock
      if (tracking && !boosted)
        intg = s9_pd >>> ki_shift;
      else
        intg = s9_pd >>> ((ki_shift > 2) ? int'(ki_shift) - 2 : 0);
      step = sat((produce ? freq >>> 8 : 0) + (s9_valid ? int'(prop) : 0), -32768, 32767);
      next_phase = (phase + step) & 32'hFFFF;

      // Frequency: held, swept, or the integral on clean decisions and while tracking
      if (detector_clamped)
        frequency_delta = intg;
      else if (holding)
        frequency_delta = 0;
      else if (searching)
        frequency_delta = search_down ? -SEARCH_STEP : SEARCH_STEP;
      else
        frequency_delta = intg;
      frequency_sum = freq + frequency_delta;
      if (s9_valid) begin
        next_freq = detector_clamped ? sat(frequency_sum, -8388608, 8388607) : sat(frequency_sum, FREQ_MIN, FREQ_MAX);
        if (searching && frequency_sum > FREQ_MAX)
          search_down = 1'b1;
        else if (searching && frequency_sum < FREQ_MIN)
          search_down = 1'b0;
      end
    end
    lms_locked = loop_locked;
    loop_locked = checker_locked_before;
    loop_outcome = checker_outcome_before;
    loop_lost = checker_lost_before;

    // ADC phase command, from the values before the edge
    frequency_step = freq >>> 8;
    delta = (target - command) & 63;
    if (delta >= 32)
      delta = delta - 64;
    delta = sat(delta, -8, 8);
    next_command = chan_en_eff ? (command + delta) & 63 : command;

    // Skip prediction
    // Every upward wrap of the command moves the ADC's framing one grid sample later, and the
    // eighteenth leaves a cycle without a word start. The words sampled from then until that
    // gap reaches the window would take a command one F too far on, so the target drops F
    // while hold is set.
    wrap_up = chan_en_eff && delta > 0 && next_command < command;
    wrap_down = chan_en_eff && delta < 0 && next_command > command;
    gap = chan_en_eff && fill >= 2 && !s0_valid;
    skip = wrap_up && slot == 17;
    hold_set = skip && synced;
    hold_timeout = hold && !hold_set && hold_age == int'(adc_delay) + 8;
    command = next_command;
    target = ((phase + lead + trim - (hold ? frequency_step : 0) + 512) >> 10) & 63;
    lead = ((int'(adc_delay) + CHANNEL_STAGES) * frequency_step) & 32'hFFFF;
    adc_phase <= 6'(command);

    if (!chan_en_eff) begin
      slot = 0;
      synced = 1'b0;
      hold = 1'b0;
      hold_age = 0;
    end else begin
      if (gap && !hold)
        slot = 0;
      else if (wrap_up)
        slot = (slot == 17) ? 0 : slot + 1;
      else if (wrap_down)
        slot = (slot == 0) ? 17 : slot - 1;
      if (hold_timeout)
        synced = 1'b0;
      else if (gap && !hold)
        synced = 1'b1;
      if (hold_set)
        hold_age = 0;
      else if (hold)
        hold_age = (hold_age + 1) & 31;
      if (hold_set)
        hold = 1'b1;
      else if (gap || hold_timeout)
        hold = 1'b0;
    end

    // Stages 8 and 9, phase detector sum
    s9_valid = s8_valid;
    s9_pd = s8_pd;
    s8_valid = s7_valid;
    sum = 0;
    for (int i = 0; i < LANES; i++)
      sum = sum + s7_mm[i];
    s8_pd = sum;

    // LMS update from s7, without lane 17 before a slip and lane 0 after it
    for (int k = 0; k < MAX_TAPS; k++)
      next_acc[k] = acc[k];
    next_acc_h1 = acc_h1;
    if (s7_valid && ctrl_adapt_en) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        if (lms_mask[k]) begin
          sum = 0;
          for (int i = 0; i < LANES; i++) begin
            logic operand_sign;
            // With four or more taps, on checked decisions and with the main tap held, tap 2
            // takes the previous decision's sign, with the main tap's, for its operand's
            if (k == 2 && FFE_TAPS > 3 && lms_locked && !lms_mask[1])
              operand_sign = s7_prev_dsign[i] ^ main_negative_q;
            else
              operand_sign = s7_usign[USIGN_BASE + i + 1 - k];
            if (!(i == 0 && s7_slip) && !(i == LANES - 1 && s7_pre_slip))
              sum = sum + ((s7_se[i] ^ operand_sign) ? -1 : 1);
          end
          next_acc[k] = sat(acc[k] - sum * int'(lms_step), ACC_MIN, ACC_MAX);
        end
      end
      if (lms_mask[7]) begin
        sum = 0;
        for (int i = 0; i < LANES; i++) begin
          if (!(i == 0 && s7_slip) && !(i == LANES - 1 && s7_pre_slip))
            sum = sum + ((s7_se[i] ^ s7_prev_dsign[i]) ? -1 : 1);
        end
        next_acc_h1 = sat(acc_h1 + sum * int'(lms_step), ACC_MIN, ACC_MAX);
      end
    end
    if (coef_write)
      next_acc[coef_select] = coef_value * 1024;
    if (h1_write)
      next_acc_h1 = coef_value * 1024;

    // Stage 7, errors and Mueller-Muller terms
    s7_valid = s6_valid;
    if (s6_valid) begin
      for (int i = 0; i < LANES; i++) begin
        int dm;
        dm = (i == 0) ? s6_dm1 : s6_d[i - 1];
        q_lane[i] = s6_y[i] - byte_signed(h1_bcast) * lev(dm);
        e = q_lane[i] - int'(slicer_level) * lev(s6_d[i]);
        s7_se[i] = (e < 0);
        s7_prev_dsign[i] = (dm < 2);
      end
      for (int i = 0; i < LANES; i++) begin
        int dm;
        dm = (i == 0) ? s6_dm1 : s6_d[i - 1];
        m_lane[i] = s6_y[i] - g_bcast * lev(dm);
      end
      for (int i = 0; i < LANES; i++) begin
        int dm;
        dm = (i == 0) ? s6_dm1 : s6_d[i - 1];
        s7_mm[i] = m_lane[i] * lev(dm) - ((i == 0) ? mprev : m_lane[i - 1]) * lev(s6_d[i]);
      end
      if (s6_slip)
        s7_mm[0] = 0;
      if (s6_pre_slip)
        s7_mm[LANES - 1] = 0;
      mprev = m_lane[LANES - 1];
      s7_usign = s6_usign;
      s7_slip = s6_slip;
      s7_pre_slip = s6_pre_slip;
    end

    // Stage 6, DFE decision carry
    s6_valid = s5_valid;
    if (s5_valid) begin
      s6_dm1 = dprev;
      for (int i = 0; i < LANES; i++)
        d_lane[i] = s5_map[i][(i == 0) ? dprev : d_lane[i - 1]];
      dprev = d_lane[LANES - 1];
      s6_d = d_lane;
      s6_y = s5_y;
      s6_time = s5_time;
      s6_slip = s5_slip;
      s6_pre_slip = s5_pre_slip;
      s6_usign = s5_usign;
    end

    // Stage 5, DFE candidate slicing
    s5_valid = s4_valid;
    if (s4_valid) begin
      for (int i = 0; i < LANES; i++) begin
        for (int c = 0; c < 4; c++) begin
          q = s4_y[i] - byte_signed(h1_bcast) * lev(c);
          if (q >= 2 * int'(slicer_level))
            s5_map[i][c] = 3;
          else if (q >= 0)
            s5_map[i][c] = 2;
          else if (q >= -2 * int'(slicer_level))
            s5_map[i][c] = 1;
          else
            s5_map[i][c] = 0;
        end
      end
      s5_y = s4_y;
      s5_time = s4_time;
      s5_slip = s4_slip;
      s5_pre_slip = s4_pre_slip;
      s5_usign = s4_usign;
    end

    // Stage 4
    s4_valid = s3_valid;
    s4_y = s3_y;
    s4_time = s3_time;
    s4_slip = s3_slip;
    s4_pre_slip = s3_pre_slip;
    s4_usign = s3_usign;

    // Stage 3, FFE
    s3_valid = s2_valid;
    if (s2_valid) begin
      for (int j = 0; j < 32; j++)
        u[j] = 0;
      for (int j = -LANES; j < POINTS; j++) begin
        if (j + USIGN_BASE >= 0)
          u[j + USIGN_BASE] = (j < 0) ? zprev[LANES + j] : s2_z[j];
      end
      for (int j = 0; j < 32; j++)
        s3_usign[j] = (u[j] < 0);
      for (int i = 0; i < LANES; i++) begin
        y_sum = 0;
        for (int k = 0; k < FFE_TAPS; k++)
          y_sum = y_sum + byte_signed(coef_bcast[k]) * u[USIGN_BASE + i + 1 - k];
        s3_y[i] = y_sum >>> 6;
      end
      for (int i = 0; i < LANES; i++)
        zprev[i] = s2_z[i];
      s3_time = s2_time;
      s3_slip = s2_slip;
      s3_pre_slip = s2_pre_slip;
    end

    // Stage 2, interpolation
    s2_valid = s1_valid;
    if (s1_valid) begin
      for (int k = 0; k < POINTS; k++)
        s2_z[k] = 4 * s1_x[k] + ((s1_mu * s1_d[k]) >>> 4);
      s2_time = s1_time;
      s2_slip = s1_slip;
      s2_pre_slip = s1_pre_slip;
    end

    // Stage 1, residue and two-way window select
    fire = s0_valid;
    s1_valid = 1'b0;
    residue_valid = 1'b0;
    if (fire) begin
      if (fill < 2) begin
        fill = fill + 1;
      end else begin
        offset = 16'(phase - (int'(mid_time[5:0]) << 10));
        late = int'(offset[15]);
        p = 18 - late;
        window[17] = old17;
        for (int k = 0; k < LANES; k++)
          window[LANES + k] = lane_sample(mid_data, k);
        window[36] = lane_sample(s0_data, 0);
        window[37] = lane_sample(s0_data, 1);
        for (int k = 0; k < POINTS; k++) begin
          s1_x[k] = window[p + k];
          s1_d[k] = window[p + k + 1] - window[p + k];
        end
        s1_mu = int'(offset[15:10]);
        s1_time = (int'(mid_time[15:6]) - late) & 1023;
        s1_slip = mid_skip;
        s1_pre_slip = s0_skip;
        s1_valid = 1'b1;
        residue = int'($signed(offset));
        residue_valid = 1'b1;
        trim = (trim + (residue >>> 6)) & 32'hFFFF;
      end
      old17 = lane_sample(mid_data, LANES - 1);
      mid_data = s0_data;
      mid_time = s0_time;
      mid_skip = s0_skip;
    end
    if (!chan_en_eff)
      fill = 0;

    // Stage 0, sample port
    s0_valid = adc_valid & chan_en_eff;
    if (adc_valid) begin
      s0_data = adc_data;
      s0_time = adc_word_time;
      s0_skip = adc_skip;
    end

    // Phase, frequency and coefficient registers
    phase = next_phase;
    freq = next_freq;
    for (int k = 0; k < MAX_TAPS; k++)
      coef_bcast[k] = (acc[k] >>> 10) & 255;
    h1_bcast = (acc_h1 >>> 10) & 255;

    // Detector target and tap, with a share of tap 2 (half at SLICER 32 and above, a quarter below)
    // taken with the main tap's sign; the clamp flag goes to the loop filter of the next cycle
    share_shift = (slicer_level < 32) ? 2 : 1;
    share_value = (FFE_TAPS > 2) ? (byte_signed(coef_bcast[2]) >>> share_shift) : 0;
    if (main_negative_q && FFE_TAPS > 2)
      signed_share = (-byte_signed(coef_bcast[2])) >>> share_shift;
    else
      signed_share = share_value;
    target_load = (!ctrl_cdr_en && chan_en_eff) || (!closed_once && !chan_en_eff);

    // Detector tap from the target before the edge, with the dither's carry, or h1 while the loop
    // is open and the target does not calibrate. Then the target loads, steps against the sign of
    // pd while the checker is locked and the LMS adapts with the loop open, or holds.
    mm_target = mm_fine >>> 6;
    dither_carry = (dither + (mm_fine & 63)) >= 64;
    if (!loop_closed && !(lms_locked && ctrl_adapt_en)) begin
      g_bcast = byte_signed(h1_bcast);
      detector_clamped = 1'b0;
    end else begin
      g_bcast = sat(mm_target + signed_share + int'(dither_carry), -128, 127);
      detector_clamped = (mm_target + signed_share + int'(dither_carry) > 127) ||
                         (mm_target + signed_share + int'(dither_carry) < -128);
    end
    dither = (dither + (mm_fine & 63)) & 63;
    if (target_load && !(lms_locked && ctrl_adapt_en))
      mm_fine = (byte_signed(h1_bcast) - signed_share) * 64;
    else if (target_load && s9_valid_before && s9_pd_before > 0 && mm_fine != 16383)
      mm_fine = mm_fine + 1;
    else if (target_load && s9_valid_before && s9_pd_before < 0 && mm_fine != -16384)
      mm_fine = mm_fine - 1;
    mm_target = mm_fine >>> 6;
    if (loop_closed)
      closed_once = 1'b1;
    main_negative_q = byte_signed(coef_bcast[1]) < 0;
    acc = next_acc;
    acc_h1 = next_acc_h1;

    // BIST collars
    for (int m = 0; m < 3; m++) begin
      if (bist_cmp_valid[m]) begin
        if (((bist_cmp_data[m] ^ bist_cmp_expect[m]) & bist_cmp_known[m]) != '0)
          bist_fail[m] = 1'b1;
      end
      bist_cmp_valid[m] = 1'b0;
    end
    if (mbist_en) begin
      pattern = bist_pattern(mbist_bg, mbist_inv, mbist_addr);
      index = int'(mbist_addr);
      for (int m = 0; m < 3; m++) begin
        if (mbist_sel[m]) begin
          if (mbist_re) begin
            bist_cmp_valid[m] = 1'b1;
            bist_cmp_expect[m] = (m == 2) ? {32'd0, pattern[31:0]} : pattern;
            if (m == 2) begin
              bist_cmp_data[m] = {32'd0, log_mem[index]};
              bist_cmp_known[m] = {32'd0, log_known[index]};
            end else begin
              bist_cmp_data[m] = hist_mem[m][index];
              bist_cmp_known[m] = hist_known[m][index];
            end
          end
          if (mbist_we) begin
            if (m == 2) begin
              log_mem[index] = pattern[31:0];
              log_known[index] = '1;
            end else begin
              hist_mem[m][index] = pattern;
              hist_known[m][index] = '1;
            end
          end
        end
      end
    end
    if (mbist_clear) begin
      bist_fail = '0;
      log_wp = 0;
      log_frozen = 1'b0;
      log_armed = 1'b0;
    end

    // Control register writes
    loop_reseed = ctrl_written && (ctrl_write[3] != ctrl_prbs_sel || ctrl_write[6] != ctrl_line_invert);
    if (ctrl_written) begin
      if (ctrl_write[3] != ctrl_prbs_sel || ctrl_write[6] != ctrl_line_invert) begin
        locked = 1'b0;
        run = 0;
        block_count = 0;
        errored_count = 0;
      end
      ctrl_chan_en = ctrl_write[0];
      ctrl_cdr_en = ctrl_write[1];
      ctrl_adapt_en = ctrl_write[2];
      ctrl_prbs_sel = ctrl_write[3];
      ctrl_line_invert = ctrl_write[6];
      if (ctrl_write[4]) begin
        log_wp = 0;
        log_frozen = 1'b0;
        log_armed = 1'b0;
      end
      if (ctrl_write[5]) begin
        cw_num = 0;
        cnt_err_symbols = 0;
        cnt_events = 0;
        cnt_slips = 0;
        cnt_unchecked = 0;
        cnt_log_drops = 0;
        cnt_empty = 0;
      end
    end

    // Marked and empty cycles of the sample port. A count_clear clears the pulses counted before
    // its edge, while this edge's pulses still count, as the port's pulse registers are not cleared.
    if (adc_valid && adc_skip && chan_en_eff)
      cnt_slips = cnt_slips + 1;
    if (!adc_valid && chan_en_eff)
      cnt_empty = cnt_empty + 1;

    // Register port response
    if (req_q && !rst) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= we_q ? 32'd0 : read_value;
      rdata_known <= we_q ? 32'hFFFF_FFFF : read_known;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end
    req_q = cfg_req & ~rst;
    we_q = cfg_we;
    addr_q = cfg_addr;
    wdata_q = cfg_wdata;

    // Local reset
    if (rst) begin
      ctrl_chan_en = 1'b0;
      ctrl_cdr_en = 1'b1;
      ctrl_adapt_en = 1'b1;
      ctrl_prbs_sel = 1'b1;
      ctrl_line_invert = 1'b0;
      thresh <= 8'd16;
      slicer_level <= 8'd32;
      kp_shift <= 5'd2;
      ki_shift <= 5'd2;
      phase_init <= '0;
      adc_delay <= '0;
      lms_step <= 4'd4;
      lms_mask <= '0;
      for (int k = 2; k < FFE_TAPS; k++)
        lms_mask[k] <= 1'b1;
      lms_mask[7] <= 1'b1;
      log_post <= 8'd128;
      s0_valid = 1'b0;
      fill = 0;
      phase = 0;
      freq = 0;
      lead = 0;
      target = 0;
      command = 0;
      trim = 0;
      slot = 0;
      synced = 1'b0;
      hold = 1'b0;
      hold_age = 0;
      adc_phase <= '0;
      s1_valid = 1'b0;
      s2_valid = 1'b0;
      s3_valid = 1'b0;
      s4_valid = 1'b0;
      s5_valid = 1'b0;
      s6_valid = 1'b0;
      s7_valid = 1'b0;
      s8_valid = 1'b0;
      s9_valid = 1'b0;
      s8_pd = 0;
      s9_pd = 0;
      for (int i = 0; i < LANES; i++)
        zprev[i] = 0;
      dprev = 0;
      mprev = 0;
      mm_target = 0;
      mm_fine = 0;
      dither = 0;
      g_bcast = 0;
      closed_once = 1'b0;
      checker_outcome = OUTCOME_NONE;
      loop_outcome = OUTCOME_NONE;
      loop_locked = 1'b0;
      checker_lost = 1'b0;
      loop_lost = 1'b0;
      loop_reseed = 1'b0;
      last_mismatch = 1'b0;
      tracked = 1'b0;
      tracking_before = 1'b0;
      track_cycles = 0;
      hold_words = 0;
      clean_run = 0;
      searched = 1'b0;
      lock_gate = 1'b1;
      gate_settling = 1'b1;
      search_down = 1'b0;
      main_negative_q = 1'b0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        acc[k] = (k == 1) ? 64 * 1024 : 0;
        coef_bcast[k] = (k == 1) ? 64 : 0;
      end
      acc_h1 = 0;
      h1_bcast = 0;
      prbs_state = '0;
      state_free = 1'b0;
      locked = 1'b0;
      run = 0;
      block_count = 0;
      errored_count = 0;
      s7c_valid = 1'b0;
      bitpos = 0;
      symbol_errored = 1'b0;
      cw_count = 0;
      cw_event_done = 1'b0;
      cw_num = 0;
      s8_event_count = 0;
      s9_event_count = 0;
      out_queue.delete();
      ev_valid <= 1'b0;
      ev_data <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      req_q = 1'b0;
      log_wp = 0;
      log_frozen = 1'b0;
      log_armed = 1'b0;
      log_remaining = 0;
      cnt_err_symbols = 0;
      cnt_events = 0;
      cnt_slips = 0;
      cnt_unchecked = 0;
      cnt_log_drops = 0;
      cnt_empty = 0;
      bist_fail = '0;
      bist_cmp_valid = '0;
    end
    mbist_fail <= bist_fail;
    rst = ~rst_n;
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
