// One receiver channel: DSP pipeline, PRBS checker, RS framing, events, history, error log and registers
module prx_channel #(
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
  output logic [2:0]   mbist_fail,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Local resets, one register per unit to keep each reset tree small
  logic reset_dsp;
  logic reset_checker;
  logic reset_rs_counter;
  logic reset_event;
  logic reset_history;
  logic reset_log;
  logic reset_collars;
  logic reset_cfg;

  always_ff @(posedge clk) begin
    reset_dsp <= ~rst_n;
    reset_checker <= ~rst_n;
    reset_rs_counter <= ~rst_n;
    reset_event <= ~rst_n;
    reset_history <= ~rst_n;
    reset_log <= ~rst_n;
    reset_collars <= ~rst_n;
    reset_cfg <= ~rst_n;
  end

  // Scan chains are stitched after placement
  logic [3:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Configuration
  logic             chan_en;
  logic             chan_en_eff;
  logic             cdr_en;
  logic             adapt_en;
  logic             prbs_sel;
  logic             prbs_change;
  logic             line_invert;
  logic             log_clear;
  logic             count_clear;
  logic [7:0]       threshold;
  logic [7:0]       slicer_level;
  logic [4:0]       kp_shift;
  logic [4:0]       ki_shift;
  logic [15:0]      phase_init;
  logic [3:0]       adc_delay;
  logic [3:0]       lms_step;
  logic [7:0]       lms_mask;
  logic [7:0]       log_post;
  logic             coef_write;
  logic [2:0]       coef_select;
  logic             h1_write;
  logic [7:0]       coef_value;
  logic [55:0]      coef_used;
  logic [7:0]       h1_used;
  logic [15:0]      phase;
  logic [23:0]      freq;
  logic [15:0]      trim;

  assign chan_en_eff = chan_en & ~mbist_en;

  // DSP to checker
  logic        slip_pulse;
  logic        empty_pulse;
  logic        dec_valid;
  logic [35:0] dec_code;
  logic [9:0]  dec_time;
  logic        dec_slip;
  logic        dec_pre_slip;
  logic        loop_locked;
  logic        loop_clean;
  logic        loop_dirty;
  logic        loop_mismatch;
  logic        loop_lost;
  logic        loop_reseed;
  logic        lock_allowed;

  prx_dsp #(
    .FFE_TAPS(FFE_TAPS)
  ) u_dsp (
    .clk(clk),
    .rst(reset_dsp),
    .scan_en(scan_en),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .adc_word_time(adc_word_time),
    .adc_skip(adc_skip),
    .adc_phase(adc_phase),
    .chan_en(chan_en_eff),
    .cdr_en(cdr_en),
    .adapt_en(adapt_en),
    .checker_locked(loop_locked),
    .checker_clean(loop_clean),
    .checker_dirty(loop_dirty),
    .checker_mismatch(loop_mismatch),
    .checker_lost(loop_lost),
    .checker_reseed(loop_reseed),
    .lock_allowed(lock_allowed),
    .slicer_level(slicer_level),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .phase_init(phase_init),
    .adc_delay(adc_delay),
    .lms_step(lms_step),
    .lms_mask(lms_mask),
    .coef_write(coef_write),
    .coef_select(coef_select),
    .h1_write(h1_write),
    .coef_value(coef_value),
    .coef_used(coef_used),
    .h1_used(h1_used),
    .phase(phase),
    .freq(freq),
    .trim(trim),
    .slip_pulse(slip_pulse),
    .empty_pulse(empty_pulse),
    .dec_valid(dec_valid),
    .dec_code(dec_code),
    .dec_time(dec_time),
    .dec_slip(dec_slip),
    .dec_pre_slip(dec_pre_slip)
  );

  // Checker
  logic        check_valid;
  logic        check_locked;
  logic [35:0] check_error;
  logic        check_slip;
  logic [9:0]  check_time;
  logic        locked;
  logic        clean_cycle;
  logic        dirty_cycle;
  logic        mismatch_cycle;
  logic        lost_cycle;
  logic [4:0]  unchecked_symbols;

  prx_prbs_checker u_checker (
    .clk(clk),
    .reset(reset_checker),
    .scan_en(scan_en),
    .chan_en(chan_en),
    .prbs_sel(prbs_sel),
    .prbs_change(prbs_change),
    .line_invert(line_invert),
    .dec_valid(dec_valid),
    .dec_code(dec_code),
    .dec_time(dec_time),
    .dec_slip(dec_slip),
    .dec_pre_slip(dec_pre_slip),
    .check_valid(check_valid),
    .check_locked(check_locked),
    .check_error(check_error),
    .check_slip(check_slip),
    .check_time(check_time),
    .locked(locked),
    .clean_cycle(clean_cycle),
    .dirty_cycle(dirty_cycle),
    .mismatch_cycle(mismatch_cycle),
    .lost_cycle(lost_cycle),
    .lock_allowed(lock_allowed),
    .unchecked_symbols(unchecked_symbols)
  );

  // The checker's lock and the outcome of its last cycle for the loop filter, registered for the
  // way to it
  always_ff @(posedge clk) begin
    if (reset_dsp) begin
      loop_locked <= 1'b0;
      loop_clean <= 1'b0;
      loop_dirty <= 1'b0;
      loop_mismatch <= 1'b0;
      loop_lost <= 1'b0;
      loop_reseed <= 1'b0;
    end else begin
      loop_locked <= locked;
      loop_clean <= clean_cycle;
      loop_dirty <= dirty_cycle;
      loop_mismatch <= mismatch_cycle;
      loop_lost <= lost_cycle;
      loop_reseed <= prbs_change;
    end
  end

  // RS symbols and codewords
  logic            frame_valid;
  logic            frame_restart;
  logic            fourth_done;
  logic [3:0]      symbol_error;
  logic [3:0]      symbol_next;
  logic [3:0][9:0] symbol_position;
  logic            codeword_done;
  logic [16:0]     codeword;
  logic            log_valid;
  logic [4:0]      log_groups;
  logic [9:0]      log_symbol;
  logic [16:0]     codeword_count;
  logic [2:0]      errored_symbols;

  prx_rs_counter u_rs_counter (
    .clk(clk),
    .reset(reset_rs_counter),
    .scan_en(scan_en),
    .count_clear(count_clear),
    .check_valid(check_valid),
    .check_locked(check_locked),
    .check_error(check_error),
    .check_slip(check_slip),
    .check_time(check_time),
    .frame_valid(frame_valid),
    .frame_restart(frame_restart),
    .fourth_done(fourth_done),
    .symbol_error(symbol_error),
    .symbol_next(symbol_next),
    .symbol_position(symbol_position),
    .codeword_done(codeword_done),
    .codeword(codeword),
    .log_valid(log_valid),
    .log_groups(log_groups),
    .log_symbol(log_symbol),
    .codeword_count(codeword_count),
    .errored_symbols(errored_symbols)
  );

  // Threshold and events
  logic       event_due;
  logic       history_valid;
  logic [7:0] history_count;
  logic       event_sent;

  prx_event u_event (
    .clk(clk),
    .reset(reset_event),
    .scan_en(scan_en),
    .threshold(threshold),
    .frame_valid(frame_valid),
    .frame_restart(frame_restart),
    .fourth_done(fourth_done),
    .symbol_error(symbol_error),
    .symbol_next(symbol_next),
    .symbol_position(symbol_position),
    .codeword_done(codeword_done),
    .codeword(codeword[13:0]),
    .event_due(event_due),
    .history_valid(history_valid),
    .history_count(history_count),
    .event_sent(event_sent),
    .ev_valid(ev_valid),
    .ev_data(ev_data)
  );

  // History banks
  logic             history_read;
  logic             history_bank;
  logic [7:0]       history_word;
  logic [1:0]       history_ce;
  logic [1:0]       history_we;
  logic [1:0][7:0]  history_addr;
  logic [63:0]      history_wdata;
  logic [1:0][63:0] history_rdata;

  prx_history u_history (
    .clk(clk),
    .reset(reset_history),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .frame_valid(frame_valid),
    .codeword_done(codeword_done),
    .codeword(codeword[11:0]),
    .history_valid(history_valid),
    .history_count(history_count),
    .read_request(history_read),
    .read_bank(history_bank),
    .read_word(history_word),
    .mem_ce(history_ce),
    .mem_we(history_we),
    .mem_addr(history_addr),
    .mem_wdata(history_wdata),
    .mem_rdata(history_rdata)
  );

  // Error log
  logic        log_read;
  logic [7:0]  log_index;
  logic        log_ce;
  logic        log_we;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic [31:0] log_rdata;
  logic [7:0]  write_pointer;
  logic        log_frozen;
  logic        log_dropped;

  prx_error_log u_log (
    .clk(clk),
    .reset(reset_log),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .mbist_clear(mbist_clear),
    .log_clear(log_clear),
    .log_post(log_post),
    .log_valid(log_valid),
    .log_groups(log_groups),
    .log_symbol(log_symbol),
    .codeword(codeword),
    .event_due(event_due),
    .read_request(log_read),
    .read_index(log_index),
    .mem_ce(log_ce),
    .mem_we(log_we),
    .mem_addr(log_addr),
    .mem_wdata(log_wdata),
    .write_pointer(write_pointer),
    .frozen(log_frozen),
    .dropped(log_dropped)
  );

  // Registers
  prx_cfg_regs #(
    .FFE_TAPS(FFE_TAPS)
  ) u_cfg (
    .clk(clk),
    .reset(reset_cfg),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .chan_en(chan_en),
    .cdr_en(cdr_en),
    .adapt_en(adapt_en),
    .prbs_sel(prbs_sel),
    .prbs_change(prbs_change),
    .line_invert(line_invert),
    .log_clear(log_clear),
    .count_clear(count_clear),
    .threshold(threshold),
    .slicer_level(slicer_level),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .phase_init(phase_init),
    .adc_delay(adc_delay),
    .lms_step(lms_step),
    .lms_mask(lms_mask),
    .log_post(log_post),
    .coef_write(coef_write),
    .coef_select(coef_select),
    .h1_write(h1_write),
    .coef_value(coef_value),
    .coef_used(coef_used),
    .h1_used(h1_used),
    .phase(phase),
    .freq(freq),
    .trim(trim),
    .adc_phase(adc_phase),
    .locked(locked),
    .log_frozen(log_frozen),
    .write_pointer(write_pointer),
    .codeword_count(codeword_count),
    .errored_symbols(errored_symbols),
    .event_sent(event_sent),
    .slip_pulse(slip_pulse),
    .unchecked_symbols(unchecked_symbols),
    .log_dropped(log_dropped),
    .empty_pulse(empty_pulse),
    .history_read(history_read),
    .history_bank(history_bank),
    .history_word(history_word),
    .history_rdata(history_rdata),
    .log_read(log_read),
    .log_index(log_index),
    .log_rdata(log_rdata)
  );

  // Memories and BIST collars
  prx_mem_collar #(
    .WIDTH(64)
  ) u_hist_even (
    .clk(clk),
    .reset(reset_collars),
    .scan_en(scan_en),
    .func_ce(history_ce[0]),
    .func_we(history_we[0]),
    .func_addr(history_addr[0]),
    .func_wdata(history_wdata),
    .rdata(history_rdata[0]),
    .mbist_en(mbist_en),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_bg(mbist_bg),
    .mbist_inv(mbist_inv),
    .mbist_sel(mbist_sel[0]),
    .mbist_clear(mbist_clear),
    .fail(mbist_fail[0])
  );

  prx_mem_collar #(
    .WIDTH(64)
  ) u_hist_odd (
    .clk(clk),
    .reset(reset_collars),
    .scan_en(scan_en),
    .func_ce(history_ce[1]),
    .func_we(history_we[1]),
    .func_addr(history_addr[1]),
    .func_wdata(history_wdata),
    .rdata(history_rdata[1]),
    .mbist_en(mbist_en),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_bg(mbist_bg),
    .mbist_inv(mbist_inv),
    .mbist_sel(mbist_sel[1]),
    .mbist_clear(mbist_clear),
    .fail(mbist_fail[1])
  );

  prx_mem_collar #(
    .WIDTH(32)
  ) u_error_log (
    .clk(clk),
    .reset(reset_collars),
    .scan_en(scan_en),
    .func_ce(log_ce),
    .func_we(log_we),
    .func_addr(log_addr),
    .func_wdata(log_wdata),
    .rdata(log_rdata),
    .mbist_en(mbist_en),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_bg(mbist_bg),
    .mbist_inv(mbist_inv),
    .mbist_sel(mbist_sel[2]),
    .mbist_clear(mbist_clear),
    .fail(mbist_fail[2])
  );

endmodule
