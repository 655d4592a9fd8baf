// Channel testbench of an inverted line against its upright twin
module prx_channel_polarity_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import prx_tb_pkg::*;

  localparam int UPRIGHT = 0;
  localparam int INVERTED = 1;

  // Clock
  real  period_ns = 0.6776;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports of the twins, index UPRIGHT or INVERTED
  logic         rst_n = 1'b0;
  logic         adc_valid[2];
  logic [107:0] adc_data[2];
  logic [15:0]  adc_word_time[2];
  logic         adc_skip[2];
  logic         cfg_req[2];
  logic         cfg_we[2];
  logic [11:0]  cfg_addr[2];
  logic [31:0]  cfg_wdata[2];
  logic [5:0]   adc_phase[2];
  logic         ev_valid[2];
  logic [31:0]  ev_data[2];
  logic         cfg_ack[2];
  logic [31:0]  cfg_rdata[2];
  logic [2:0]   mbist_fail[2];
  logic [3:0]   scan_out[2];

  initial begin
    for (int side = 0; side < 2; side++) begin
      adc_valid[side] = 1'b0;
      adc_data[side] = '0;
      adc_word_time[side] = '0;
      adc_skip[side] = 1'b0;
      cfg_req[side] = 1'b0;
      cfg_we[side] = 1'b0;
      cfg_addr[side] = '0;
      cfg_wdata[side] = '0;
    end
  end

  prx_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid[UPRIGHT]),
    .adc_data     (adc_data[UPRIGHT]),
    .adc_word_time(adc_word_time[UPRIGHT]),
    .adc_skip     (adc_skip[UPRIGHT]),
    .adc_phase    (adc_phase[UPRIGHT]),
    .ev_valid     (ev_valid[UPRIGHT]),
    .ev_data      (ev_data[UPRIGHT]),
    .cfg_req      (cfg_req[UPRIGHT]),
    .cfg_we       (cfg_we[UPRIGHT]),
    .cfg_addr     (cfg_addr[UPRIGHT]),
    .cfg_wdata    (cfg_wdata[UPRIGHT]),
    .cfg_ack      (cfg_ack[UPRIGHT]),
    .cfg_rdata    (cfg_rdata[UPRIGHT]),
    .mbist_en     (1'b0),
    .mbist_we     (1'b0),
    .mbist_re     (1'b0),
    .mbist_addr   (8'd0),
    .mbist_bg     (1'b0),
    .mbist_inv    (1'b0),
    .mbist_sel    (3'd0),
    .mbist_clear  (1'b0),
    .mbist_fail   (mbist_fail[UPRIGHT]),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out[UPRIGHT])
  );

  prx_channel dut_inverted (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid[INVERTED]),
    .adc_data     (adc_data[INVERTED]),
    .adc_word_time(adc_word_time[INVERTED]),
    .adc_skip     (adc_skip[INVERTED]),
    .adc_phase    (adc_phase[INVERTED]),
    .ev_valid     (ev_valid[INVERTED]),
    .ev_data      (ev_data[INVERTED]),
    .cfg_req      (cfg_req[INVERTED]),
    .cfg_we       (cfg_we[INVERTED]),
    .cfg_addr     (cfg_addr[INVERTED]),
    .cfg_wdata    (cfg_wdata[INVERTED]),
    .cfg_ack      (cfg_ack[INVERTED]),
    .cfg_rdata    (cfg_rdata[INVERTED]),
    .mbist_en     (1'b0),
    .mbist_we     (1'b0),
    .mbist_re     (1'b0),
    .mbist_addr   (8'd0),
    .mbist_bg     (1'b0),
    .mbist_inv    (1'b0),
    .mbist_sel    (3'd0),
    .mbist_clear  (1'b0),
    .mbist_fail   (mbist_fail[INVERTED]),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out[INVERTED])
  );

  // Run control
  string  test_name;
  int     seed;
  int     pattern;
  int     failures = 0;
  longint cycle = 0;

  // Names of the twins in messages, which polarity_change sets to its own
  string side_names[2] = '{"upright", "inverted"};

  function automatic string side_name(int side);
    return side_names[side];
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // Watchdog
  longint watchdog_cycles = 40000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  task automatic tick(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // One line and two ADC interfaces on it, each on its own channel's
  // adc_phase. The inverted channel gets every sample negated, so the twins
  // see the same symbols, errors and spread, each with noise of its own. A
  // polarity change turns the second channel's samples over from the cycle
  // recorded in change_cycle on.
  pam4_line     line;
  adc_interface adc[2];
  bit           stream_on = 1'b0;
  bit           negate[2] = '{1'b0, 1'b0};
  bit           change_due = 1'b0;
  longint       change_cycle = -1;

  // A gap of words on one channel, which drops the samples of its stream, and
  // the last cycle that showed a word at each port
  bit           word_gap[2] = '{1'b0, 1'b0};
  longint       last_word[2] = '{-1, -1};

  function automatic logic [107:0] negate_samples(logic [107:0] word);
    logic [107:0] negated;
    int           value;
    for (int lane = 0; lane < 18; lane++) begin
      value = -int'($signed(word[6 * lane +: 6]));
      if (value > 31)
        value = 31;
      negated[6 * lane +: 6] = 6'(value);
    end
    return negated;
  endfunction

  always @(negedge clk) begin
    if (change_due) begin
      negate[INVERTED] = ~negate[INVERTED];
      change_cycle = cycle;
      change_due = 1'b0;
    end
    for (int side = 0; side < 2; side++)
      if (adc[side] != null) begin
        adc[side].step(cycle, stream_on && !word_gap[side], adc_phase[side]);
        adc_valid[side] = adc[side].out_valid;
        if (adc[side].out_valid)
          last_word[side] = cycle;
        adc_data[side] = negate[side] ? negate_samples(adc[side].out_data) : adc[side].out_data;
        adc_word_time[side] = adc[side].out_time;
        adc_skip[side] = adc[side].out_skip;
        if (adc_valid[side])
          note_word(side);
      end
  end

  //--------------------------------------------------------------------------
  // Register access on either port or both in one cycle, so that two reads
  // give the twins' values at the same instant. Every register answers two
  // cycles after its request.
  longint access_count = 0;
  longint last_request = 0;

  task automatic access(bit [1:0] sides, bit write, logic [11:0] addr, logic [1:0][31:0] wdata,
                        output logic [1:0][31:0] rdata);
    bit [1:0] done;
    int       latency;
    for (int side = 0; side < 2; side++)
      if (sides[side]) begin
        cfg_req[side] = 1'b1;
        cfg_we[side] = write;
        cfg_addr[side] = addr;
        cfg_wdata[side] = wdata[side];
      end
    last_request = cycle;
    done = ~sides;
    rdata = '0;
    latency = 0;
    while (done != 2'b11) begin
      @(negedge clk);
      latency++;
      if (latency == 1)
        for (int side = 0; side < 2; side++)
          cfg_req[side] = 1'b0;
      for (int side = 0; side < 2; side++)
        if (!done[side] && cfg_ack[side] === 1'b1) begin
          done[side] = 1'b1;
          rdata[side] = cfg_rdata[side];
          if (latency != 2)
            fail($sformatf("%s channel: access %h acknowledged after %0d cycles, expected 2", side_name(side),
                           addr, latency));
        end
      if (latency > 8) begin
        fail($sformatf("access %h: no acknowledge (upright %b, inverted %b)", addr, done[UPRIGHT],
                       done[INVERTED]));
        break;
      end
    end
    access_count++;
  endtask

  task automatic write_each(logic [11:0] addr, logic [31:0] upright_value, logic [31:0] inverted_value);
    logic [1:0][31:0] unused;
    access(2'b11, 1'b1, addr, {inverted_value, upright_value}, unused);
  endtask

  task automatic write_both(logic [11:0] addr, logic [31:0] value);
    write_each(addr, value, value);
  endtask

  task automatic read_both(logic [11:0] addr, output logic [31:0] upright_value, output logic [31:0] inverted_value);
    logic [1:0][31:0] values;
    access(2'b11, 1'b0, addr, '0, values);
    upright_value = values[UPRIGHT];
    inverted_value = values[INVERTED];
  endtask

  task automatic write_one(int side, logic [11:0] addr, logic [31:0] value);
    logic [1:0][31:0] unused;
    access(2'(1 << side), 1'b1, addr, {value, value}, unused);
  endtask

  task automatic read_one(int side, logic [11:0] addr, output logic [31:0] value);
    logic [1:0][31:0] values;
    access(2'(1 << side), 1'b0, addr, '0, values);
    value = values[side];
  endtask

  //--------------------------------------------------------------------------
  // Line and set-up

  // Symbol-spaced samples 0.1, 1.0, 0.35 and 0.1 of a pulse that starts 1.5 UI
  // ahead of its peak, the locked channel bench's reference line
  real REFERENCE_PULSE[$] = '{0.0, 0.1, 0.55, 1.0, 0.7, 0.35, 0.2, 0.1, 0.04};

  localparam real LINK_PHASE = 0.5;
  localparam int  ADC_LATENCY = 3;

  // ADC.delay two cycles above the interfaces' latency, so that the trim works
  // under the spread as in the locked bench's ssc_down
  localparam int  ADC_DELAY_ERROR = 2;

  // The main tap, tap 2 and h1 adapt (step 1), so that the inverted channel's
  // negative main tap moves too
  localparam logic [31:0] ADAPT_LMS = 32'h0000_8601;
  localparam logic [31:0] SSC_LOOP = 32'h0000_0001;

  // Line polarity bounds
  localparam int PHASE_SLACK = 4588;
  localparam int TAP_SLACK = 3;

  // CTRL.line_invert
  localparam int CTRL_LINE_INVERT = 6;

  function automatic logic [31:0] with_invert(logic [31:0] word, bit line_invert);
    word[CTRL_LINE_INVERT] = line_invert;
    return word;
  endfunction

  function automatic void set_line(bit prbs31);
    line.set_pulse(REFERENCE_PULSE, 3, 0.5);
    line.noise_rms = 0.4;
    line.phase = LINK_PHASE;
    line.set_pattern(prbs31);
  endfunction

  task automatic reset_channels();
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    tick(2);
  endtask

  // An inverted channel takes the upright one's start taps negated, the main
  // tap among them, before the loop closes with the enable
  task automatic configure_taps(bit inverted, logic [31:0] loop_value);
    write_each(REG_COEF0, 32'hFA, inverted ? 32'h06 : 32'hFA);
    write_each(REG_COEF0 + 12'd1, 32'h40, inverted ? 32'hC0 : 32'h40);
    write_both(REG_H1, 32'd11);
    write_both(REG_LMS, ADAPT_LMS);
    write_both(REG_LOOP, loop_value);
    write_both(REG_ADC, 32'(ADC_LATENCY + ADC_DELAY_ERROR));
    write_both(REG_PHASE_INIT, phase_word(0.06 - LINK_PHASE));
  endtask

  task automatic configure(bit prbs31, bit inverted, logic [31:0] loop_value);
    configure_taps(inverted, loop_value);
    write_both(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, prbs31));
  endtask

  task automatic wait_lock(int limit, string what);
    logic [1:0][31:0] status;
    longint           start;
    start = cycle;
    while (cycle - start < longint'(limit)) begin
      read_both(REG_STATUS, status[UPRIGHT], status[INVERTED]);
      if (status[UPRIGHT][0] && status[INVERTED][0]) begin
        $display("%s: both locked at cycle %0d", what, cycle);
        return;
      end
      tick(4);
    end
    fail($sformatf("%s: upright lock %b, inverted lock %b after %0d cycles", what, status[UPRIGHT][0],
                   status[INVERTED][0], limit));
  endtask

  // Both counters cleared in one cycle
  task automatic clear_counts(bit prbs31);
    write_both(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, prbs31) | (32'd1 << CTRL_COUNT_CLEAR));
  endtask

  // Errors from now on, one every gap symbols
  task automatic inject_every(int gap, int count, int first_delay);
    longint unsigned index;
    index = line.symbols_sent + longint'(first_delay);
    repeat (count) begin
      line.inject(index);
      injected_index.push_back(longint'(index));
      index = index + longint'(gap);
    end
  endtask

  // Symbols of the words that each channel's checker leaves unchecked around a marked drop: the
  // marked word and the word before it, as transmit indices of their first and last lanes
  longint injected_index[$];
  longint unchecked_first[2][$];
  longint unchecked_last[2][$];
  longint word_first[2] = '{-1, -1};
  longint word_last[2] = '{-1, -1};

  task automatic note_word(int side);
    real    lane0;
    real    estimate;
    longint first;
    longint last;
    lane0 = real'(adc_word_time[side]) / 64.0;
    estimate = 18.0 * real'(cycle - longint'(ADC_LATENCY) - 1);
    lane0 = lane0 + 1024.0 * $floor((estimate - lane0) / 1024.0 + 0.5);
    first = line.symbol_near(lane0);
    last = line.symbol_near(lane0 + 17.0);
    if (adc_skip[side]) begin
      unchecked_first[side].push_back(word_first[side]);
      unchecked_last[side].push_back(word_last[side]);
      unchecked_first[side].push_back(first);
      unchecked_last[side].push_back(last);
    end
    word_first[side] = first;
    word_last[side] = last;
  endtask

  // Injected errors since a mark that fall outside a channel's unchecked words
  function automatic longint checked_injections(int side, int mark);
    longint count;
    bit     unchecked;
    count = 0;
    for (int injection = mark; injection < injected_index.size(); injection++) begin
      unchecked = 1'b0;
      foreach (unchecked_first[side][word])
        if (injected_index[injection] >= unchecked_first[side][word] && injected_index[injection] <= unchecked_last[side][word])
          unchecked = 1'b1;
      if (!unchecked)
        count++;
    end
    return count;
  endfunction

  //--------------------------------------------------------------------------
  // Twin comparison: PHASE, FREQ, taps 1 and 2 and h1 read on both channels
  // at the same instants, and lock, over a number of samples. The second
  // channel's taps are the first one's negated when mirrored is set, else
  // equal. A FREQ bound is checked only where freq_slack is above 0. +verbose
  // prints every sample.
  bit     verbose = 1'b0;
  int     phase_gap_max;
  longint phase_gap_sum;
  int     tap_gap_max[3];
  int     freq_gap_max;
  int     freq_slack = 0;
  int     samples_taken;

  // Samples out of bounds: PHASE, tap 1, tap 2, h1, lock and FREQ. The first
  // few of each are reported in full.
  int     misses[6];
  string  miss_names[6] = '{"PHASE", "tap 1", "tap 2", "h1", "lock", "FREQ"};

  function automatic void miss(int kind, string message);
    misses[kind]++;
    if (misses[kind] <= 3)
      fail(message);
  endfunction

  function automatic int signed_byte(logic [31:0] word);
    return int'($signed(word[7:0]));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic start_compare();
    phase_gap_max = 0;
    phase_gap_sum = 0;
    foreach (tap_gap_max[k])
      tap_gap_max[k] = 0;
    freq_gap_max = 0;
    samples_taken = 0;
    foreach (misses[k])
      misses[k] = 0;
  endtask

  task automatic compare_twins(string what, bit mirrored = 1'b1, bit second_locked = 1'b1);
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    int          gap;
    logic [11:0] tap_regs[3] = '{REG_COEF0 + 12'd1, REG_COEF0 + 12'd2, REG_H1};
    string       tap_names[3] = '{"tap 1", "tap 2", "h1"};

    read_both(REG_PHASE, upright_value, inverted_value);
    gap = int'($signed(16'(inverted_value[15:0] - upright_value[15:0])));
    phase_gap_sum += longint'(gap);
    if (magnitude(gap) > phase_gap_max)
      phase_gap_max = magnitude(gap);
    if (magnitude(gap) > PHASE_SLACK)
      miss(0, $sformatf("%s: %s PHASE %0d is %0.4f UI from the %s twin's %0d, bound 0.07 UI", what,
                        side_name(INVERTED), inverted_value[15:0], real'(gap) / 65536.0, side_name(UPRIGHT),
                        upright_value[15:0]));
    if (verbose)
      $display("%s cycle %0d: PHASE upright %0d, inverted %0d, gap %0d", what, cycle, upright_value[15:0],
               inverted_value[15:0], gap);

    read_both(REG_FREQ, upright_value, inverted_value);
    gap = int'($signed(inverted_value[23:0])) - int'($signed(upright_value[23:0]));
    if (magnitude(gap) > freq_gap_max)
      freq_gap_max = magnitude(gap);
    if (freq_slack > 0 && magnitude(gap) > freq_slack)
      miss(5, $sformatf("%s: %s FREQ %0d against %s %0d, bound %0d", what, side_name(INVERTED),
                        $signed(inverted_value[23:0]), side_name(UPRIGHT), $signed(upright_value[23:0]), freq_slack));

    // Taps of an inverted line are the upright line's negated, h1 keeps its sign
    foreach (tap_regs[k]) begin
      read_both(tap_regs[k], upright_value, inverted_value);
      if (verbose)
        $display("%s cycle %0d: %s upright %0d, inverted %0d", what, cycle, tap_names[k], signed_byte(upright_value),
                 signed_byte(inverted_value));
      if (k < 2 && mirrored)
        gap = signed_byte(inverted_value) + signed_byte(upright_value);
      else
        gap = signed_byte(inverted_value) - signed_byte(upright_value);
      if (magnitude(gap) > tap_gap_max[k])
        tap_gap_max[k] = magnitude(gap);
      if (magnitude(gap) > TAP_SLACK)
        miss(1 + k, $sformatf("%s: %s %s %0d against %s %0d%s, bound %0d steps", what, side_name(INVERTED),
                              tap_names[k], signed_byte(inverted_value), side_name(UPRIGHT), signed_byte(upright_value),
                              k < 2 && mirrored ? " negated" : "", TAP_SLACK));
    end

    read_both(REG_STATUS, upright_value, inverted_value);
    if (!upright_value[0] || inverted_value[0] !== second_locked)
      miss(4, $sformatf("%s: lock %b on the %s channel and %b on the %s one, expected 1 and %b", what,
                        upright_value[0], side_name(UPRIGHT), inverted_value[0], side_name(INVERTED), second_locked));
    samples_taken++;
  endtask

  task automatic report_twins(string what);
    logic [31:0] value[2][6];
    logic [11:0] regs[6] = '{REG_COEF0, REG_COEF0 + 12'd1, REG_COEF0 + 12'd2, REG_H1, REG_PHASE, REG_FREQ};
    foreach (regs[r])
      read_both(regs[r], value[UPRIGHT][r], value[INVERTED][r]);
    $display("%s: phase gap up to %0d (%0.4f UI), mean %0.0f, over %0d samples, tap 1 gap up to %0d, tap 2 up to %0d, h1 up to %0d, FREQ up to %0d",
             what, phase_gap_max, real'(phase_gap_max) / 65536.0,
             samples_taken > 0 ? real'(phase_gap_sum) / real'(samples_taken) : 0.0, samples_taken, tap_gap_max[0],
             tap_gap_max[1], tap_gap_max[2], freq_gap_max);
    foreach (misses[k])
      if (misses[k] > 3)
        fail($sformatf("%s: %s out of bounds in %0d of %0d samples", what, miss_names[k], misses[k], samples_taken));
    for (int side = 0; side < 2; side++)
      $display("%s: %s channel taps %0d %0d %0d, h1 %0d, PHASE %0d, FREQ %0d", what, side_name(side),
               signed_byte(value[side][0]), signed_byte(value[side][1]), signed_byte(value[side][2]),
               signed_byte(value[side][3]), value[side][4][15:0], $signed(value[side][5][23:0]));
  endtask

  // Each channel counts exactly the errored symbols injected since the clear
  task automatic check_errors(string what, longint injected);
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected, ERR_SYMBOLS upright %0d, inverted %0d", what, injected, upright_value,
             inverted_value);
    if (longint'(upright_value) != injected)
      fail($sformatf("%s: upright ERR_SYMBOLS %0d, %0d injected", what, upright_value, injected));
    if (longint'(inverted_value) != injected)
      fail($sformatf("%s: inverted ERR_SYMBOLS %0d, %0d injected", what, inverted_value, injected));
  endtask

  // One look at the twin bounds (PHASE, taps 1 and 2, h1 and both locked)
  // that is measured, not judged
  localparam int BOUNDS_STEP = 50;

  task automatic twins_hold(bit mirrored, output bit held);
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    int          gap;
    logic [11:0] tap_regs[3] = '{REG_COEF0 + 12'd1, REG_COEF0 + 12'd2, REG_H1};

    held = 1'b1;
    read_both(REG_PHASE, upright_value, inverted_value);
    gap = int'($signed(16'(inverted_value[15:0] - upright_value[15:0])));
    if (magnitude(gap) > PHASE_SLACK)
      held = 1'b0;
    foreach (tap_regs[k]) begin
      read_both(tap_regs[k], upright_value, inverted_value);
      if (k < 2 && mirrored)
        gap = signed_byte(inverted_value) + signed_byte(upright_value);
      else
        gap = signed_byte(inverted_value) - signed_byte(upright_value);
      if (magnitude(gap) > TAP_SLACK)
        held = 1'b0;
    end
    read_both(REG_STATUS, upright_value, inverted_value);
    if (!upright_value[0] || !inverted_value[0])
      held = 1'b0;
  endtask

  // Looks every BOUNDS_STEP cycles until end_cycle. held_from is the cycle of
  // the first look from which every later one held, or -1 if the last missed.
  task automatic measure_bounds(longint end_cycle, bit mirrored, output longint held_from);
    bit     held;
    longint looked;
    held_from = -1;
    looked = cycle;
    while (looked < end_cycle) begin
      tick(int'(looked - cycle));
      twins_hold(mirrored, held);
      if (!held)
        held_from = -1;
      else if (held_from < 0)
        held_from = looked;
      looked = looked + longint'(BOUNDS_STEP);
    end
  endtask

  //--------------------------------------------------------------------------
  // ssc_inverted: the twins on one line under down-spread SSC of 5,000 ppm,
  // triangular at 33 kHz (44,718 cycles), with LOOP 0x0001 and a few injected
  // errors. Once the taps have settled, the spread starts at its top turning
  // point and the twins are compared over one whole period, both turning
  // points included. At the bottom one both FREQ must be near 5,000 ppm.
  localparam int SSC_PERIOD = 44718;
  localparam int SSC_SETTLE_CYCLES = 3000;
  localparam int SSC_SAMPLE_SPACING = 400;
  localparam int SSC_ERRORS = 12;

  task automatic compare_for(int cycles, int spacing, string what, bit mirrored = 1'b1);
    longint stop;
    stop = cycle + longint'(cycles);
    while (cycle < stop) begin
      tick(spacing);
      compare_twins(what, mirrored);
    end
  endtask

  task automatic test_ssc_inverted(bit prbs31);
    string       what;
    longint      injected_start;
    int          injected_mark;
    logic [31:0] freq[2];
    real         expected;

    what = $sformatf("ssc_inverted, %s", prbs31 ? "PRBS31Q" : "PRBS13Q");
    watchdog_cycles = longint'(SSC_SETTLE_CYCLES) + longint'(SSC_PERIOD) + 5000;
    set_line(prbs31);
    reset_channels();
    negate[INVERTED] = 1'b1;
    configure(prbs31, 1'b1, SSC_LOOP);
    tick(30);
    stream_on = 1'b1;
    wait_lock(1500, what);
    tick(SSC_SETTLE_CYCLES);

    clear_counts(prbs31);
    injected_start = longint'(line.errors_injected);
    inject_every(18 * SSC_PERIOD / (SSC_ERRORS + 1), SSC_ERRORS, 2000);
    line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), real'(18 * cycle));
    start_compare();

    // Down the ramp to the bottom turning point, where FREQ is highest
    compare_for(SSC_PERIOD / 2 - 100, SSC_SAMPLE_SPACING, what);
    read_both(REG_FREQ, freq[UPRIGHT], freq[INVERTED]);
    expected = 0.005 * 18.0 * 16777216.0;
    for (int side = 0; side < 2; side++) begin
      $display("%s: %s FREQ %0d at the bottom turning point, %0.0f for 5,000 ppm", what, side_name(side),
               $signed(freq[side][23:0]), expected);
      if (real'($signed(freq[side][23:0])) < 0.8 * expected || real'($signed(freq[side][23:0])) > 1.2 * expected)
        fail($sformatf("%s: %s FREQ %0d at -5,000 ppm, %0.0f expected", what, side_name(side),
                       $signed(freq[side][23:0]), expected));
    end

    // Up the ramp to the top turning point
    compare_for(SSC_PERIOD / 2 + 100, SSC_SAMPLE_SPACING, what);
    report_twins(what);
    check_errors(what, longint'(line.errors_injected) - injected_start);
    if (longint'(line.errors_injected) - injected_start != longint'(SSC_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start, SSC_ERRORS));
  endtask

  //--------------------------------------------------------------------------
  // polarity_change: the twins upright on one line and settled, then the
  // second channel's line turns over while the first stays as the control,
  // and later turns back. The line runs at -2,000 ppm with the reset loop
  // gains, or with +spread under down-spread SSC with LOOP 0x0001, where both
  // changes and procedures fall on the ramp. After each change and before
  // software acts, the changed channel must keep its taps, h1, PHASE and FREQ
  // against the control, lose lock within 128 cycles of the change at the
  // sample port and stay unlocked. Then the procedure of the specification's
  // polarity change: the LMS stopped, LOOP and every FFE tap read, LOOP frozen
  // at 0x1F1F, every tap written negated, LOOP restored and the LMS started.
  // The accesses are spaced as through the top's register port, and the main
  // tap goes first and tap 2 last, which leaves the detector tap off for
  // longest. The changed channel must lock from the 34th clean checked cycle
  // after the writes, give or take the pipeline, and from then on meet the line
  // polarity bounds against the control and count only the injected errors.
  // Under spread input the frozen loop restarts behind the ramp, so there the
  // channel must lock within 200 cycles of the last tap write and may count
  // errored symbols and raise events while it pulls in. Those are printed, both
  // counts are cleared 2,000 cycles after LOOP is restored, and only from then
  // on are the bounds and the injected errors checked.
  localparam real CHANGE_OFFSET_PPM = -2000.0;
  localparam int  CHANGE_RAMP_CYCLES = 24000;
  localparam int  CHANGE_SETTLE_CYCLES = 3000;
  localparam int  CHANGE_BEFORE_CYCLES = 2000;
  localparam int  CHANGE_LOCK_LOSS = 128;
  localparam int  CHANGE_UNLOCKED_CYCLES = 1000;
  localparam int  CHANGE_ACCESS_SPACING = 40;
  localparam int  CHANGE_FREEZE_LIMIT = 220;
  localparam logic [31:0] RESET_LOOP = 32'h0000_0202;

  // The relock, counted from the cycle in which the last tap write is in
  // force: 4 cycles until the first checked cycle equalized with it, then 34
  // clean checked cycles, and up to 6 more for the lock flag, its read and
  // cycles without a word
  localparam int  CHANGE_RELOCK_CYCLES = 34;
  localparam int  CHANGE_PIPELINE = 10;
  localparam int  CHANGE_AFTER_CYCLES = 6000;
  localparam int  CHANGE_SAMPLE_SPACING = 200;
  localparam int  CHANGE_ERRORS = 6;
  localparam logic [31:0] FROZEN_LOOP = 32'h0000_1F1F;
  localparam int  FFE_TAPS = 3;
  localparam int  TAP_ORDER[FFE_TAPS] = '{1, 0, 2};

  // Spread input: relock counted like the one above, pull-in from the restore
  // of LOOP
  localparam int  SPREAD_RELOCK_CYCLES = 200;
  localparam int  SPREAD_PULL_IN_CYCLES = 2000;

  // Bound on the twins' FREQ gap before software acts, 10 ppm
  localparam int  CHANGE_FREQ_SLACK = 3020;

  // Lock is lost at the end of the checker's block of 64 checked cycles in
  // which the change arrives, or of the next one when fewer than 32 of its
  // cycles remain. Each change is placed at a position in the block, counted
  // from the lock in checked cycles, so that the first change takes the later
  // loss and the second the earlier one. A word on the port is checked 8 cycles
  // later, and cycles without a word are not checked.
  localparam int  CHECK_DELAY = 8;
  localparam int  CHANGE_POSITION[2] = '{48, 16};

  longint locked_at;
  longint empty_at_lock;
  longint errors_at_start;
  bit     spread = 1'b0;
  longint spread_start = 0;

  // The negation of a tap, with -128 written as 127
  function automatic logic [31:0] negated_tap(logic [31:0] word);
    return signed_byte(word) == -128 ? 32'd127 : 32'(-signed_byte(word)) & 32'hFF;
  endfunction

  task automatic spaced_write(logic [11:0] addr, logic [31:0] value);
    tick(CHANGE_ACCESS_SPACING);
    write_one(INVERTED, addr, value);
  endtask

  task automatic spaced_read(logic [11:0] addr, output logic [31:0] value);
    tick(CHANGE_ACCESS_SPACING);
    read_one(INVERTED, addr, value);
  endtask

  // STATUS.locked of the changed channel read back to back for a number of
  // cycles. locked_at is the cycle whose value the first locked read returned,
  // so the lock began in it or the cycle before.
  task automatic poll_lock(int cycles);
    logic [31:0] status;
    longint      stop;
    stop = cycle + longint'(cycles);
    while (cycle < stop && locked_at < 0) begin
      read_one(INVERTED, REG_STATUS, status);
      if (status[0]) begin
        locked_at = last_request + 1;
        empty_at_lock = adc[INVERTED].empty_cycles;
      end
    end
  endtask

  // Position in the checker's block that a word on the port in this cycle reaches
  function automatic int block_position();
    longint checked;
    checked = cycle + longint'(CHECK_DELAY) - locked_at - (adc[INVERTED].empty_cycles - empty_at_lock);
    return int'(checked % 64);
  endfunction

  // The changed channel's line turns over at a set position in the checker's
  // block. It must lose lock within 128 cycles of the change at the sample
  // port, stay unlocked and keep its state against the control until
  // software acts.
  task automatic turn_line(string what, int index, bit mirrored_before);
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    longint      locked_until;
    longint      lost_at;
    longint      stop;
    int          position;

    // The change, and lock lost within 128 cycles of it at the sample port
    while (block_position() != CHANGE_POSITION[index])
      tick(1);
    position = block_position();
    change_due = 1'b1;
    tick(1);
    locked_until = -1;
    lost_at = -1;
    while (lost_at < 0 && cycle < change_cycle + longint'(4 * CHANGE_LOCK_LOSS)) begin
      read_both(REG_STATUS, upright_value, inverted_value);
      if (!upright_value[0])
        fail($sformatf("%s: the control channel lost lock after the change", what));
      if (inverted_value[0])
        locked_until = last_request + 1;
      else
        lost_at = last_request + 1;
    end
    if (locked_until < 0)
      $display("%s: at the sample port in cycle %0d, unlocked at the first read", what, change_cycle);
    else
      $display("%s: at the sample port in cycle %0d, about %0d checked cycles into the block, locked until cycle %0d (%0d on), unlocked in cycle %0d",
               what, change_cycle, position, locked_until, locked_until - change_cycle, lost_at);
    if (lost_at < 0)
      fail($sformatf("%s: still locked %0d cycles after the change", what, cycle - change_cycle));
    else if (locked_until >= change_cycle + longint'(CHANGE_LOCK_LOSS))
      fail($sformatf("%s: still locked %0d cycles after the change, bound %0d", what, locked_until - change_cycle,
                     CHANGE_LOCK_LOSS));

    // Nothing done for a while: the changed channel holds its state and stays
    // unlocked. A lock lasts at least a block of 64 checked cycles, so STATUS
    // is read every 20.
    start_compare();
    freq_slack = CHANGE_FREQ_SLACK;
    stop = cycle + longint'(CHANGE_UNLOCKED_CYCLES);
    while (cycle < stop) begin
      repeat (CHANGE_SAMPLE_SPACING / 20 - 1) begin
        tick(17);
        read_both(REG_STATUS, upright_value, inverted_value);
        if (!upright_value[0] || inverted_value[0])
          miss(4, $sformatf("%s: lock %b on the control channel and %b on the changed one before software acts", what,
                            upright_value[0], inverted_value[0]));
      end
      compare_twins({what, ", before software acts"}, mirrored_before, 1'b0);
    end
    report_twins({what, ", before software acts"});
    freq_slack = 0;
  endtask

  task automatic change_and_recover(int index, bit mirrored_before);
    string       what;
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    logic [31:0] kept_loop;
    logic [31:0] kept_taps[FFE_TAPS];
    logic [31:0] errored_before;
    logic [31:0] events_before;
    logic [31:0] events_after;
    string       counted_from;
    longint      frozen_from;
    longint      frozen_until;
    longint      procedure_start;
    longint      procedure_end;
    longint      last_tap_write;
    longint      stop;
    longint      injected_after;
    logic [31:0] errored_at_change;
    logic [31:0] counted_unlocked;
    longint      held_from;

    what = $sformatf("polarity_change, change %0d", index + 1);

    read_one(INVERTED, REG_ERR_SYMBOLS, errored_at_change);
    turn_line(what, index, mirrored_before);
    read_one(INVERTED, REG_ERR_SYMBOLS, errored_before);
    counted_unlocked = errored_before - errored_at_change;
    if (spread)
      read_one(INVERTED, REG_EVENTS, events_before);

    // The procedure
    spaced_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, 1'b1));
    procedure_start = last_request;
    spaced_read(REG_LOOP, kept_loop);
    foreach (TAP_ORDER[k])
      spaced_read(REG_COEF0 + 12'(TAP_ORDER[k]), kept_taps[k]);
    spaced_write(REG_LOOP, FROZEN_LOOP);
    frozen_from = last_request;
    if (spread)
      $display("%s: loop frozen %0.3f of the spread's period from its top turning point", what,
               real'(frozen_from - spread_start) / real'(SSC_PERIOD));
    foreach (TAP_ORDER[k])
      spaced_write(REG_COEF0 + 12'(TAP_ORDER[k]), negated_tap(kept_taps[k]));
    last_tap_write = last_request;
    locked_at = -1;
    poll_lock(CHANGE_ACCESS_SPACING);
    write_one(INVERTED, REG_LOOP, kept_loop);
    frozen_until = last_request;
    poll_lock(CHANGE_ACCESS_SPACING);
    write_one(INVERTED, REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, 1'b1));
    procedure_end = last_request;
    poll_lock(2000);
    $display("%s: loop frozen for %0d cycles, last tap write in cycle %0d, in force from %0d, locked again in cycle %0d (%0d on)",
             what, frozen_until - frozen_from, last_tap_write, last_tap_write + 2, locked_at,
             locked_at - last_tap_write - 2);
    if (frozen_until - frozen_from > longint'(CHANGE_FREEZE_LIMIT))
      fail($sformatf("%s: loop frozen for %0d cycles, limit %0d", what, frozen_until - frozen_from,
                     CHANGE_FREEZE_LIMIT));
    if (locked_at < 0)
      fail($sformatf("%s: no lock within 2,000 cycles of the procedure", what));
    else if (spread && locked_at > last_tap_write + 2 + longint'(SPREAD_RELOCK_CYCLES))
      fail($sformatf("%s: locked %0d cycles after the last tap write was in force, bound %0d under spread input",
                     what, locked_at - last_tap_write - 2, SPREAD_RELOCK_CYCLES));
    else if (!spread && locked_at > last_tap_write + 2 + longint'(CHANGE_RELOCK_CYCLES) + longint'(CHANGE_PIPELINE))
      fail($sformatf("%s: locked %0d cycles after the last tap write was in force, bound %0d and %0d for the pipeline",
                     what, locked_at - last_tap_write - 2, CHANGE_RELOCK_CYCLES, CHANGE_PIPELINE));

    // Pull-in under spread input
    counted_from = "the start";
    if (spread) begin
      measure_bounds(frozen_until + longint'(SPREAD_PULL_IN_CYCLES), !mirrored_before, held_from);
      tick(int'(frozen_until + longint'(SPREAD_PULL_IN_CYCLES) - cycle));
      read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
      read_one(INVERTED, REG_EVENTS, events_after);
      $display("%s: %0d errored symbols and %0d events on the changed channel from the procedure to %0d cycles after the restore of LOOP",
               what, 32'(inverted_value - errored_before), 32'(events_after - events_before), cycle - frozen_until);
      if (longint'(upright_value) != longint'(line.errors_injected) - errors_at_start)
        fail($sformatf("%s: control channel ERR_SYMBOLS %0d before the clear, %0d injected", what, upright_value,
                       longint'(line.errors_injected) - errors_at_start));

      // Counts cleared on both twins in one write. The clear reaches the
      // counters only, so the checker's block that places the next change
      // stays where it was.
      clear_counts(1'b1);
      errored_before = 0;
      errors_at_start = longint'(line.errors_injected);
      counted_from = "the clear";
    end

    // The bounds against the control, with errors injected from now on
    injected_after = longint'(line.errors_injected);
    inject_every(18 * CHANGE_AFTER_CYCLES / (CHANGE_ERRORS + 1), CHANGE_ERRORS, 1000);
    start_compare();
    if (spread) begin
      // Bounds still missed at the end of the pull-in hold from this first
      // judged sample, or the run fails here
      if (held_from < 0)
        held_from = cycle;
      compare_twins({what, ", after the procedure"}, !mirrored_before);
      $display("%s: procedure's writes from cycle %0d to %0d, %0d errored symbols from the change to the first write, locked in cycle %0d and twin bounds held from cycle %0d, %0d and %0d cycles after the first write, %0d and %0d after the last",
               what, procedure_start, procedure_end, counted_unlocked, locked_at, held_from, locked_at - procedure_start,
               held_from - procedure_start, locked_at - procedure_end, held_from - procedure_end);
    end
    stop = cycle + longint'(CHANGE_AFTER_CYCLES);
    while (cycle < stop) begin
      tick(CHANGE_SAMPLE_SPACING);
      compare_twins({what, ", after the procedure"}, !mirrored_before);
    end
    report_twins({what, ", after the procedure"});
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected after the procedure, ERR_SYMBOLS %0d on the control channel from %s, %0d on the changed one after the procedure",
             what, longint'(line.errors_injected) - injected_after, upright_value, counted_from,
             32'(inverted_value - errored_before));
    if (longint'(line.errors_injected) - injected_after != longint'(CHANGE_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_after,
                     CHANGE_ERRORS));
    if (longint'(upright_value) != longint'(line.errors_injected) - errors_at_start)
      fail($sformatf("%s: control channel ERR_SYMBOLS %0d, %0d injected", what, upright_value,
                     longint'(line.errors_injected) - errors_at_start));
    if (longint'(32'(inverted_value - errored_before)) != longint'(line.errors_injected) - injected_after)
      fail($sformatf("%s: changed channel counted %0d errored symbols after the procedure, %0d injected", what,
                     32'(inverted_value - errored_before), longint'(line.errors_injected) - injected_after));
  endtask

  // No count clear, since the line is clean until the first injection and a
  // clear must not move the checker's block
  task automatic test_polarity_change(bit by_line_invert);
    side_names = '{"control", "changed"};
    watchdog_cycles = 64000;
    spread = $test$plusargs("spread");
    set_line(1'b1);
    reset_channels();
    configure(1'b1, 1'b0, spread ? SSC_LOOP : RESET_LOOP);
    tick(30);
    stream_on = 1'b1;
    errors_at_start = longint'(line.errors_injected);
    locked_at = -1;
    poll_lock(1500);
    wait_lock(100, test_name);
    tick(CHANGE_SETTLE_CYCLES);
    if (spread) begin
      line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), real'(18 * cycle));
      spread_start = cycle;
      tick(4000);
    end else begin
      line.ramp_to(CHANGE_OFFSET_PPM, real'(18 * cycle), 18.0 * real'(CHANGE_RAMP_CYCLES));
      tick(CHANGE_RAMP_CYCLES + 2000);
    end

    // Both upright
    start_compare();
    freq_slack = CHANGE_FREQ_SLACK;
    compare_for(CHANGE_BEFORE_CYCLES, CHANGE_SAMPLE_SPACING, {test_name, ", both upright"}, 1'b0);
    report_twins({test_name, ", both upright"});
    freq_slack = 0;

    // The line turns over, then back
    if (by_line_invert) begin
      changed_line_invert = 1'b0;
      invert_and_recover(0);
      invert_and_recover(1);
    end else begin
      change_and_recover(0, 1'b0);
      change_and_recover(1, 1'b1);
    end
  endtask

  //--------------------------------------------------------------------------
  // invert_change: the line, the changes and their timing of polarity_change,
  // but software answers each change with one write of CTRL with line_invert
  // flipped and the other fields as they were, at the time of the procedure's
  // first access, with the LMS and the loop running. The taps stay equal to the
  // control's throughout. The changed channel must lock from the 34th clean
  // checked cycle after the write, give or take the pipeline and cycles
  // without a word, meet the twin bounds from INVERT_BOUNDS_CYCLES after the
  // write, and count no errored symbol from then on but those injected. The
  // same figures are printed as for the procedure under +spread.
  localparam int INVERT_BOUNDS_CYCLES = 100;

  bit changed_line_invert;

  // Lock after a write that changes line_invert, measured from the write's
  // request: the write is in force 2 cycles later, then the same allowance as
  // after the procedure, and one cycle for every cycle without a word
  task automatic check_relock(string what, longint write_cycle, longint empty_before);
    longint limit;
    if (locked_at < 0) begin
      fail($sformatf("%s: no lock within 2,000 cycles of the write", what));
      return;
    end
    limit = write_cycle + 2 + longint'(CHANGE_RELOCK_CYCLES) + longint'(CHANGE_PIPELINE) + (empty_at_lock - empty_before);
    $display("%s: write of CTRL in cycle %0d, locked again in cycle %0d (%0d on, %0d cycles without a word between)",
             what, write_cycle, locked_at, locked_at - write_cycle, empty_at_lock - empty_before);
    if (locked_at > limit)
      fail($sformatf("%s: locked %0d cycles after the write, bound %0d", what, locked_at - write_cycle,
                     limit - write_cycle));
  endtask

  task automatic invert_and_recover(int index);
    string       what;
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    logic [31:0] errored_at_change;
    logic [31:0] errored_before;
    logic [31:0] errored_after;
    logic [31:0] events_before;
    logic [31:0] events_after;
    longint      write_cycle;
    longint      empty_before;
    longint      held_from;
    longint      injected_after;
    longint      stop;

    what = $sformatf("invert_change, change %0d", index + 1);
    read_one(INVERTED, REG_ERR_SYMBOLS, errored_at_change);
    turn_line(what, index, 1'b0);
    read_one(INVERTED, REG_ERR_SYMBOLS, errored_before);
    read_one(INVERTED, REG_EVENTS, events_before);

    // The write
    changed_line_invert = ~changed_line_invert;
    tick(CHANGE_ACCESS_SPACING);
    empty_before = adc[INVERTED].empty_cycles;
    write_one(INVERTED, REG_CTRL, with_invert(ctrl_word(1'b1, 1'b1, 1'b1, 1'b1), changed_line_invert));
    write_cycle = last_request;
    if (spread)
      $display("%s: line_invert written %0.3f of the spread's period from its top turning point", what,
               real'(write_cycle - spread_start) / real'(SSC_PERIOD));
    locked_at = -1;
    poll_lock(2000);
    check_relock(what, write_cycle, empty_before);

    // Bounds looked at from the write, judged from INVERT_BOUNDS_CYCLES after
    // it over the pull-in window that the procedure gets
    measure_bounds(write_cycle + longint'(INVERT_BOUNDS_CYCLES), 1'b0, held_from);
    start_compare();
    tick(int'(write_cycle + longint'(INVERT_BOUNDS_CYCLES) - cycle));
    if (held_from < 0)
      held_from = cycle;
    stop = write_cycle + longint'(SPREAD_PULL_IN_CYCLES);
    while (cycle < stop) begin
      compare_twins({what, ", after the write"}, 1'b0);
      tick(CHANGE_SAMPLE_SPACING);
    end
    read_one(INVERTED, REG_ERR_SYMBOLS, errored_after);
    read_one(INVERTED, REG_EVENTS, events_after);
    $display("%s: %0d errored symbols and %0d events on the changed channel from the write to %0d cycles after it",
             what, 32'(errored_after - errored_before), 32'(events_after - events_before), cycle - write_cycle);
    if (errored_after != errored_before)
      fail($sformatf("%s: changed channel counted %0d errored symbols after the write with none injected", what,
                     32'(errored_after - errored_before)));
    $display("%s: one write in cycle %0d, %0d errored symbols from the change to the write, locked in cycle %0d and twin bounds held from cycle %0d, %0d and %0d cycles after the write",
             what, write_cycle, 32'(errored_before - errored_at_change), locked_at, held_from, locked_at - write_cycle,
             held_from - write_cycle);

    // Errors injected from now on
    injected_after = longint'(line.errors_injected);
    inject_every(18 * CHANGE_AFTER_CYCLES / (CHANGE_ERRORS + 1), CHANGE_ERRORS, 1000);
    stop = cycle + longint'(CHANGE_AFTER_CYCLES);
    while (cycle < stop) begin
      tick(CHANGE_SAMPLE_SPACING);
      compare_twins({what, ", after the write"}, 1'b0);
    end
    report_twins({what, ", after the write"});
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected after the window, ERR_SYMBOLS %0d on the control channel from the start, %0d on the changed one after the window",
             what, longint'(line.errors_injected) - injected_after, upright_value, 32'(inverted_value - errored_after));
    if (longint'(line.errors_injected) - injected_after != longint'(CHANGE_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_after,
                     CHANGE_ERRORS));
    if (longint'(upright_value) != longint'(line.errors_injected) - errors_at_start)
      fail($sformatf("%s: control channel ERR_SYMBOLS %0d, %0d injected", what, upright_value,
                     longint'(line.errors_injected) - errors_at_start));
    if (longint'(32'(inverted_value - errored_after)) != longint'(line.errors_injected) - injected_after)
      fail($sformatf("%s: changed channel counted %0d errored symbols after the window, %0d injected", what,
                     32'(inverted_value - errored_after), longint'(line.errors_injected) - injected_after));
  endtask

  //--------------------------------------------------------------------------
  // invert_bit: the twins on one line with the same start taps, the second
  // channel's line inverted, at a constant rate of +100 ppm with the reset
  // loop gains, where the crossing drops a sample in about 556 cycles, or
  // with +spread under down-spread SSC with LOOP 0x0001. With
  // line_invert 0 the inverted channel must stay unlocked. Once settled (under
  // spread a quarter period into the ramp) it gets line_invert 1 in one write
  // of CTRL, must lock from the 34th clean checked cycle after it, and from
  // INVERT_BOUNDS_CYCLES after it must meet the twin bounds with equal taps
  // and count exactly the injected errors, as its twin does, over a whole
  // spread period or INVERT_CONSTANT_CYCLES. A repeated write must not drop
  // the lock.
  localparam real INVERT_OFFSET_PPM = 100.0;
  localparam int  INVERT_SETTLE_CYCLES = 3000;
  localparam int  INVERT_CONSTANT_CYCLES = 12000;
  localparam int  INVERT_ERRORS = 8;
  localparam int  INVERT_REPEAT_CYCLES = 200;

  // Upright channel locked, with the other channel's lock as expected in every read
  task automatic wait_upright_lock(int limit, string what, bit inverted_locks);
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    longint      start;
    start = cycle;
    while (cycle - start < longint'(limit)) begin
      read_both(REG_STATUS, upright_value, inverted_value);
      if (inverted_value[0] !== inverted_locks) begin
        fail($sformatf("%s: inverted channel lock %b with line_invert %b", what, inverted_value[0], inverted_locks));
        return;
      end
      if (upright_value[0]) begin
        $display("%s: upright channel locked at cycle %0d", what, cycle);
        return;
      end
      tick(4);
    end
    fail($sformatf("%s: upright channel not locked after %0d cycles", what, limit));
  endtask

  // Both channels' lock read every 20 cycles for a while, the upright one
  // locked and the inverted one not
  task automatic hold_unlocked(int cycles, string what, string setting = "line_invert 0 on the inverted line");
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    longint      stop;
    stop = cycle + longint'(cycles);
    while (cycle < stop) begin
      tick(17);
      read_both(REG_STATUS, upright_value, inverted_value);
      if (!upright_value[0] || inverted_value[0]) begin
        fail($sformatf("%s: lock %b upright and %b inverted with %s", what, upright_value[0], inverted_value[0],
                       setting));
        return;
      end
    end
  endtask

  // A write of CTRL that repeats its value, with STATUS read back to back
  // after it: the lock must hold
  task automatic repeat_write(string what, logic [31:0] value);
    logic [31:0] status;
    longint      stop;
    write_one(INVERTED, REG_CTRL, value);
    stop = cycle + longint'(INVERT_REPEAT_CYCLES);
    while (cycle < stop) begin
      read_one(INVERTED, REG_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("%s: a repeated write of CTRL %h dropped the lock", what, value));
        return;
      end
    end
    read_one(INVERTED, REG_CTRL, status);
    if (status !== value)
      fail($sformatf("%s: CTRL %h after a repeated write of %h", what, status, value));
  endtask

  task automatic test_invert_bit(bit prbs31);
    string       what;
    string       pattern_name;
    string       rate_name;
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    logic [31:0] errored[2];
    logic [31:0] inverted_ctrl;
    longint      injected_start;
    int          injected_mark;
    longint      write_cycle;
    longint      empty_before;
    longint      held_from;
    longint      window;

    spread = $test$plusargs("spread");
    pattern_name = prbs31 ? "PRBS31Q" : "PRBS13Q";
    rate_name = spread ? "down-spread SSC" : "constant rate";
    what = $sformatf("invert_bit, %s, %s", pattern_name, rate_name);
    window = spread ? longint'(SSC_PERIOD) : longint'(INVERT_CONSTANT_CYCLES);
    watchdog_cycles = 2000 + longint'(INVERT_SETTLE_CYCLES) + longint'(SSC_PERIOD / 4) + window + 3000;
    set_line(prbs31);
    if (!spread)
      line.ppm = INVERT_OFFSET_PPM;
    reset_channels();
    negate[INVERTED] = 1'b1;
    configure(prbs31, 1'b0, spread ? SSC_LOOP : RESET_LOOP);
    tick(30);
    stream_on = 1'b1;
    wait_upright_lock(1500, what, 1'b0);
    hold_unlocked(INVERT_SETTLE_CYCLES, what);
    if (spread) begin
      line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), real'(18 * cycle));
      spread_start = cycle;
      hold_unlocked(SSC_PERIOD / 4, what);
    end

    // line_invert set
    read_both(REG_ERR_SYMBOLS, errored[UPRIGHT], errored[INVERTED]);
    injected_start = longint'(line.errors_injected);
    inverted_ctrl = with_invert(ctrl_word(1'b1, 1'b1, 1'b1, prbs31), 1'b1);
    empty_before = adc[INVERTED].empty_cycles;
    write_one(INVERTED, REG_CTRL, inverted_ctrl);
    write_cycle = last_request;
    locked_at = -1;
    poll_lock(2000);
    check_relock(what, write_cycle, empty_before);

    // Twin bounds with equal taps
    measure_bounds(write_cycle + longint'(INVERT_BOUNDS_CYCLES), 1'b0, held_from);
    tick(int'(write_cycle + longint'(INVERT_BOUNDS_CYCLES) - cycle));
    if (held_from < 0)
      held_from = cycle;
    $display("%s: twin bounds held from %0d cycles after the write, judged from %0d", what, held_from - write_cycle,
             INVERT_BOUNDS_CYCLES);
    injected_mark = injected_index.size();
    inject_every(18 * int'(window) / (INVERT_ERRORS + 1), INVERT_ERRORS, 500);
    start_compare();
    compare_twins(what, 1'b0);
    compare_for(int'(window), SSC_SAMPLE_SPACING, what, 1'b0);
    report_twins(what);

    // Each counted exactly the injected errors since the write that did not fall into the words
    // that its own checker leaves unchecked around a marked drop
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected, ERR_SYMBOLS since the write upright %0d, inverted %0d, %0d and %0d of them in checked words",
             what, longint'(line.errors_injected) - injected_start, 32'(upright_value - errored[UPRIGHT]),
             32'(inverted_value - errored[INVERTED]), checked_injections(UPRIGHT, injected_mark),
             checked_injections(INVERTED, injected_mark));
    if (longint'(line.errors_injected) - injected_start != longint'(INVERT_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start,
                     INVERT_ERRORS));
    if (checked_injections(UPRIGHT, injected_mark) < longint'(INVERT_ERRORS) - 1)
      fail($sformatf("%s: %0d of %0d injected errors fell into the upright channel's unchecked words", what,
                     longint'(INVERT_ERRORS) - checked_injections(UPRIGHT, injected_mark), INVERT_ERRORS));
    if (longint'(32'(upright_value - errored[UPRIGHT])) != checked_injections(UPRIGHT, injected_mark))
      fail($sformatf("%s: upright channel counted %0d errored symbols, %0d injected into checked words", what,
                     32'(upright_value - errored[UPRIGHT]), checked_injections(UPRIGHT, injected_mark)));
    if (longint'(32'(inverted_value - errored[INVERTED])) != checked_injections(INVERTED, injected_mark))
      fail($sformatf("%s: inverted channel counted %0d errored symbols, %0d injected into checked words", what,
                     32'(inverted_value - errored[INVERTED]), checked_injections(INVERTED, injected_mark)));

    // The constant rate must have made the crossing drop samples
    read_both(REG_SLIPS, upright_value, inverted_value);
    $display("%s: SLIPS upright %0d, inverted %0d", what, upright_value, inverted_value);
    if (!spread && (upright_value == 0 || inverted_value == 0))
      fail($sformatf("%s: no drop at %0.0f ppm", what, INVERT_OFFSET_PPM));

    repeat_write(what, inverted_ctrl);
  endtask

  //--------------------------------------------------------------------------
  // invert_idle: line_invert written to the inverted channel in the middle of
  // a gap of words on its port, and read back there, then with the channel
  // disabled, where it is cleared and set again and read back after each
  // write. At the end of the gap the channel must lock as after the write. Once
  // enabled again, in the same cycle as its upright twin, it must lock with
  // it and meet the twin bounds with equal taps. Last, the line is held at its
  // lowest level, which the inverted channel receives at its highest. With
  // line_invert set those decisions give all-zero bits, so neither channel
  // may lock.
  localparam int IDLE_MARGIN = 24;
  localparam int IDLE_COMPARE_CYCLES = 4000;
  localparam int IDLE_ERRORS = 4;
  localparam int HELD_LOSS_CYCLES = 300;
  localparam int HELD_READS = 100;

  task automatic expect_ctrl(int side, logic [31:0] expected, string what);
    logic [31:0] value;
    read_one(side, REG_CTRL, value);
    if (value !== expected)
      fail($sformatf("%s: %s channel CTRL %h, %h written", what, side_name(side), value, expected));
  endtask

  task automatic test_invert_idle();
    string       what;
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    logic [31:0] errored[2];
    logic [31:0] enabled_ctrl;
    logic [31:0] disabled_ctrl;
    longint      request;
    longint      resumed;
    longint      enabled_at;
    longint      lock_cycle[2];
    longint      injected_start;
    int          injected_mark;
    longint      held_from;
    int          held_locks[2];

    what = "invert_idle";
    watchdog_cycles = 16000;
    set_line(1'b1);
    reset_channels();
    negate[INVERTED] = 1'b1;
    configure(1'b1, 1'b0, RESET_LOOP);
    tick(30);
    stream_on = 1'b1;
    wait_upright_lock(1500, what, 1'b0);
    hold_unlocked(1000, what);

    // A gap of words on the inverted channel, the write and read in its middle
    enabled_ctrl = with_invert(ctrl_word(1'b1, 1'b1, 1'b1, 1'b1), 1'b1);
    word_gap[INVERTED] = 1'b1;
    while (cycle - last_word[INVERTED] < longint'(IDLE_MARGIN))
      tick(1);
    write_one(INVERTED, REG_CTRL, enabled_ctrl);
    request = last_request;
    expect_ctrl(INVERTED, enabled_ctrl, {what, ", written without a word"});
    tick(IDLE_MARGIN);
    $display("%s: CTRL written in cycle %0d and read back, no word from cycle %0d to %0d", what, request,
             last_word[INVERTED] + 1, cycle);
    if (last_word[INVERTED] + longint'(IDLE_MARGIN) > request)
      fail($sformatf("%s: a word in cycle %0d, within %0d cycles of the write", what, last_word[INVERTED],
                     IDLE_MARGIN));

    // The first word reaches the port after the interface's latency and is
    // checked CHECK_DELAY cycles later
    word_gap[INVERTED] = 1'b0;
    resumed = cycle;
    locked_at = -1;
    poll_lock(1000);
    if (locked_at < 0)
      fail($sformatf("%s: no lock within 1,000 cycles of the gap's end", what));
    else
      $display("%s: stream again from cycle %0d, locked in cycle %0d (%0d on)", what, resumed, locked_at,
               locked_at - resumed);
    if (locked_at > resumed + longint'(ADC_LATENCY + CHECK_DELAY + CHANGE_RELOCK_CYCLES + CHANGE_PIPELINE))
      fail($sformatf("%s: locked %0d cycles after the gap, bound %0d", what, locked_at - resumed,
                     ADC_LATENCY + CHECK_DELAY + CHANGE_RELOCK_CYCLES + CHANGE_PIPELINE));

    // Disabled: cleared and set again
    disabled_ctrl = ctrl_word(1'b0, 1'b1, 1'b1, 1'b1);
    write_each(REG_CTRL, disabled_ctrl, with_invert(disabled_ctrl, 1'b1));
    expect_ctrl(UPRIGHT, disabled_ctrl, {what, ", disabled"});
    expect_ctrl(INVERTED, with_invert(disabled_ctrl, 1'b1), {what, ", disabled"});
    tick(40);
    write_one(INVERTED, REG_CTRL, disabled_ctrl);
    expect_ctrl(INVERTED, disabled_ctrl, {what, ", cleared while disabled"});
    tick(40);
    write_one(INVERTED, REG_CTRL, with_invert(disabled_ctrl, 1'b1));
    expect_ctrl(INVERTED, with_invert(disabled_ctrl, 1'b1), {what, ", set while disabled"});
    tick(40);

    // Both enabled in one cycle
    write_each(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, 1'b1), enabled_ctrl);
    enabled_at = last_request;
    lock_cycle = '{-1, -1};
    while (cycle - enabled_at < 1500 && (lock_cycle[UPRIGHT] < 0 || lock_cycle[INVERTED] < 0)) begin
      read_both(REG_STATUS, upright_value, inverted_value);
      if (upright_value[0] && lock_cycle[UPRIGHT] < 0)
        lock_cycle[UPRIGHT] = last_request + 1;
      if (inverted_value[0] && lock_cycle[INVERTED] < 0)
        lock_cycle[INVERTED] = last_request + 1;
    end
    $display("%s: enabled in cycle %0d, upright locked %0d cycles later, inverted %0d", what, enabled_at,
             lock_cycle[UPRIGHT] - enabled_at, lock_cycle[INVERTED] - enabled_at);
    if (lock_cycle[UPRIGHT] < 0 || lock_cycle[INVERTED] < 0)
      fail($sformatf("%s: lock %0d upright, %0d inverted within 1,500 cycles of the enable", what,
                     lock_cycle[UPRIGHT] >= 0, lock_cycle[INVERTED] >= 0));
    expect_ctrl(INVERTED, enabled_ctrl, {what, ", enabled"});

    // Settled twins
    tick(1000);
    read_both(REG_ERR_SYMBOLS, errored[UPRIGHT], errored[INVERTED]);
    injected_start = longint'(line.errors_injected);
    inject_every(18 * IDLE_COMPARE_CYCLES / (IDLE_ERRORS + 1), IDLE_ERRORS, 500);
    start_compare();
    compare_for(IDLE_COMPARE_CYCLES, CHANGE_SAMPLE_SPACING, what, 1'b0);
    report_twins(what);
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected, ERR_SYMBOLS upright %0d, inverted %0d", what,
             longint'(line.errors_injected) - injected_start, 32'(upright_value - errored[UPRIGHT]),
             32'(inverted_value - errored[INVERTED]));
    if (longint'(line.errors_injected) - injected_start != longint'(IDLE_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start,
                     IDLE_ERRORS));
    if (32'(upright_value - errored[UPRIGHT]) != 32'(line.errors_injected - injected_start)
        || 32'(inverted_value - errored[INVERTED]) != 32'(line.errors_injected - injected_start))
      fail($sformatf("%s: %0d upright and %0d inverted errored symbols, %0d injected", what,
                     32'(upright_value - errored[UPRIGHT]), 32'(inverted_value - errored[INVERTED]),
                     longint'(line.errors_injected) - injected_start));

    // Line held low
    line.stuck = 1'b1;
    line.stuck_value = -32;
    held_from = cycle;
    tick(HELD_LOSS_CYCLES);
    held_locks = '{0, 0};
    repeat (HELD_READS) begin
      read_both(REG_STATUS, upright_value, inverted_value);
      held_locks[UPRIGHT] += int'(upright_value[0]);
      held_locks[INVERTED] += int'(inverted_value[0]);
      tick(3);
    end
    $display("%s: line held at -32 from cycle %0d, locked in %0d of %0d reads upright and %0d inverted", what,
             held_from, held_locks[UPRIGHT], HELD_READS, held_locks[INVERTED]);
    if (held_locks[UPRIGHT] > 0 || held_locks[INVERTED] > 0)
      fail($sformatf("%s: lock on a line held at its lowest level, %0d reads upright and %0d inverted", what,
                     held_locks[UPRIGHT], held_locks[INVERTED]));
  endtask

  //--------------------------------------------------------------------------
  // negated_taps: release 1.1's set-up of an inverted line, every start tap
  // negated and line_invert 0, on the line and at the rate of invert_bit. CTRL
  // must read its reset value, and the enable is a read-modify-write of the
  // fields that release 1.1 has, so every other bit is written as read. The
  // twins must lock and meet the bounds with mirrored taps, each counting
  // exactly the injected errors. Then the inverted channel gets line_invert 1
  // over its negated taps, where the line's polarity and the main tap's sign
  // cancel: it must stay unlocked with its taps still mirrored. With the bit
  // cleared again it must lock as after any write that changes it, and both
  // must count exactly the errors injected after that.
  localparam logic [31:0] CTRL_RESET = 32'h0000_000E;
  localparam int NEGATED_SETTLE_CYCLES = 2000;
  localparam int NEGATED_COMPARE_CYCLES = 8000;
  localparam int NEGATED_ERRORS = 6;
  localparam int NEGATED_UNLOCKED_CYCLES = 1000;
  localparam int NEGATED_RELOCK_CYCLES = 2000;
  localparam int NEGATED_RELOCK_ERRORS = 2;

  task automatic test_negated_taps();
    string       what;
    logic [31:0] ctrl[2];
    logic [31:0] written[2];
    logic [31:0] errored[2];
    logic [31:0] upright_value;
    logic [31:0] inverted_value;
    logic [31:0] inverted_ctrl;
    longint      injected_start;
    int          injected_mark;
    longint      write_cycle;
    longint      empty_before;
    longint      stop;
    int          failed_before;

    what = "negated_taps";
    watchdog_cycles = 20000;
    set_line(1'b1);
    line.ppm = INVERT_OFFSET_PPM;
    reset_channels();
    negate[INVERTED] = 1'b1;
    read_both(REG_CTRL, ctrl[UPRIGHT], ctrl[INVERTED]);
    for (int side = 0; side < 2; side++)
      if (ctrl[side] !== CTRL_RESET)
        fail($sformatf("%s: %s channel CTRL %h after reset, %h expected", what, side_name(side), ctrl[side],
                       CTRL_RESET));
    configure_taps(1'b1, RESET_LOOP);
    for (int side = 0; side < 2; side++)
      written[side] = (ctrl[side] & ~32'h0000_000F) | ctrl_word(1'b1, 1'b1, 1'b1, 1'b1);
    write_each(REG_CTRL, written[UPRIGHT], written[INVERTED]);
    read_both(REG_CTRL, ctrl[UPRIGHT], ctrl[INVERTED]);
    for (int side = 0; side < 2; side++)
      if (ctrl[side] !== written[side] || ctrl[side][CTRL_LINE_INVERT] !== 1'b0)
        fail($sformatf("%s: %s channel CTRL %h after a write of %h", what, side_name(side), ctrl[side],
                       written[side]));
    tick(30);
    stream_on = 1'b1;
    wait_lock(1500, what);
    tick(NEGATED_SETTLE_CYCLES);

    read_both(REG_ERR_SYMBOLS, errored[UPRIGHT], errored[INVERTED]);
    injected_start = longint'(line.errors_injected);
    inject_every(18 * NEGATED_COMPARE_CYCLES / (NEGATED_ERRORS + 1), NEGATED_ERRORS, 500);
    start_compare();
    compare_for(NEGATED_COMPARE_CYCLES, CHANGE_SAMPLE_SPACING, what, 1'b1);
    report_twins(what);
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected, ERR_SYMBOLS upright %0d, inverted %0d", what,
             longint'(line.errors_injected) - injected_start, 32'(upright_value - errored[UPRIGHT]),
             32'(inverted_value - errored[INVERTED]));
    if (longint'(line.errors_injected) - injected_start != longint'(NEGATED_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start,
                     NEGATED_ERRORS));
    if (32'(upright_value - errored[UPRIGHT]) != 32'(line.errors_injected - injected_start)
        || 32'(inverted_value - errored[INVERTED]) != 32'(line.errors_injected - injected_start))
      fail($sformatf("%s: %0d upright and %0d inverted errored symbols, %0d injected", what,
                     32'(upright_value - errored[UPRIGHT]), 32'(inverted_value - errored[INVERTED]),
                     longint'(line.errors_injected) - injected_start));

    // line_invert set over the negated taps
    what = "negated_taps, line_invert 1";
    read_both(REG_ERR_SYMBOLS, errored[UPRIGHT], errored[INVERTED]);
    injected_start = longint'(line.errors_injected);
    inverted_ctrl = with_invert(written[INVERTED], 1'b1);
    write_one(INVERTED, REG_CTRL, inverted_ctrl);
    write_cycle = last_request;
    expect_ctrl(INVERTED, inverted_ctrl, what);
    start_compare();
    stop = cycle + longint'(NEGATED_UNLOCKED_CYCLES);
    failed_before = failures;
    while (cycle < stop && failures == failed_before) begin
      hold_unlocked(CHANGE_SAMPLE_SPACING, what, "line_invert 1 over the negated taps");
      compare_twins(what, 1'b1, 1'b0);
    end
    $display("%s: written in cycle %0d, STATUS read until cycle %0d", what, write_cycle, cycle);
    report_twins(what);

    // Cleared again
    what = "negated_taps, line_invert 0 again";
    empty_before = adc[INVERTED].empty_cycles;
    write_one(INVERTED, REG_CTRL, written[INVERTED]);
    write_cycle = last_request;
    locked_at = -1;
    poll_lock(2000);
    check_relock(what, write_cycle, empty_before);
    inject_every(18 * NEGATED_RELOCK_CYCLES / (NEGATED_RELOCK_ERRORS + 1), NEGATED_RELOCK_ERRORS, 300);
    start_compare();
    compare_for(NEGATED_RELOCK_CYCLES, CHANGE_SAMPLE_SPACING, what, 1'b1);
    report_twins(what);
    read_both(REG_ERR_SYMBOLS, upright_value, inverted_value);
    $display("%s: %0d errors injected since line_invert was set, ERR_SYMBOLS upright %0d, inverted %0d", what,
             longint'(line.errors_injected) - injected_start, 32'(upright_value - errored[UPRIGHT]),
             32'(inverted_value - errored[INVERTED]));
    if (longint'(line.errors_injected) - injected_start != longint'(NEGATED_RELOCK_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start,
                     NEGATED_RELOCK_ERRORS));
    if (32'(upright_value - errored[UPRIGHT]) != 32'(line.errors_injected - injected_start)
        || 32'(inverted_value - errored[INVERTED]) != 32'(line.errors_injected - injected_start))
      fail($sformatf("%s: %0d upright and %0d inverted errored symbols, %0d injected", what,
                     32'(upright_value - errored[UPRIGHT]), 32'(inverted_value - errored[INVERTED]),
                     longint'(line.errors_injected) - injected_start));
  endtask

  //--------------------------------------------------------------------------
  // near_zero: the twins on a clean line, a pulse of the main cursor alone
  // without noise, with the loop and the LMS off and the reset taps, so that
  // every sample lies on its symbol's centre at 8 LSB a level and every
  // decision is the level sent. The second channel's line is inverted and it
  // has line_invert 1, so its decisions lie at the opposite level and its
  // checker takes the same bits as the first one's. Once both have locked, the
  // levels of chosen words are set from the bench. One error on lane 0 comes
  // first, and its event gives the lane at which that RS symbol ends. Then 36
  // words lie at level -3 but for one symbol at +3 or -1, so that their only
  // 1 bit walks over rx[0..35]. Each is an ordinary errored cycle: lock must
  // hold, and ERR_SYMBOLS must count every RS symbol in which the word
  // differs from the pattern. Then a word wholly at -3 must drop lock in its
  // own checked cycle, having counted only the RS symbols that end in it.
  // Last, once the twins have locked again, 64 such words with one 1 bit in a
  // row must hold the lock through the first 32 of their checked cycles and
  // lose it at the end of the block in which the 32nd falls, or of the next
  // one, that is 32 to 95 checked cycles after the first.
  real MAIN_CURSOR_PULSE[$] = '{1.0};

  localparam int NEAR_ZERO_BITS = 36;
  localparam int NEAR_ZERO_LEAD = 2;
  localparam int NEAR_ZERO_BURST = 64;
  localparam int BLOCK_FIRST_LOSS = 32;
  localparam int BLOCK_LAST_LOSS = 95;

  // A word is counted, and any event for it has left, by this many cycles
  // after the cycle it was sampled in
  localparam int NEAR_ZERO_SETTLE = ADC_LATENCY + CHECK_DELAY + 8;
  localparam int NEAR_ZERO_LOSS = 2;

  // Events of each channel while watch_events is set
  bit          watch_events = 1'b0;
  logic [31:0] upright_events[$];
  logic [31:0] inverted_events[$];

  always @(posedge clk)
    if (watch_events) begin
      if (ev_valid[UPRIGHT] === 1'b1)
        upright_events.push_back(ev_data[UPRIGHT]);
      if (ev_valid[INVERTED] === 1'b1)
        inverted_events.push_back(ev_data[INVERTED]);
    end

  // Queue index of a symbol of the word sampled in a later cycle, with the
  // symbols sent ahead so that the word's samples are not taken yet. With the
  // line at phase 0 and no pause, that word holds symbols 18 * word_cycle on.
  function automatic int queued_symbol(longint word_cycle, int lane);
    longint first;
    longint queued_from;
    first = 18 * word_cycle;
    while (longint'(line.symbols_sent) < first + 20)
      line.send_symbol();
    queued_from = longint'(line.symbols_sent) - longint'(line.tx_level.size());
    if (word_cycle <= cycle || first < queued_from) begin
      fail($sformatf("word of cycle %0d already sampled", word_cycle));
      return -1;
    end
    return int'(first - queued_from) + lane;
  endfunction

  task automatic pattern_word(longint word_cycle, output int levels[18]);
    int index;
    for (int lane = 0; lane < 18; lane++) begin
      index = queued_symbol(word_cycle, lane);
      levels[lane] = index < 0 ? 0 : line.tx_level[index];
    end
  endtask

  task automatic set_word(longint word_cycle, int levels[18]);
    int index;
    for (int lane = 0; lane < 18; lane++) begin
      index = queued_symbol(word_cycle, lane);
      if (index >= 0)
        line.tx_level[index] = levels[lane];
    end
  endtask

  // Errored RS symbols of a word against the pattern, for a word whose lane 0
  // is PAM4 symbol first_lane (0 to 4) of its RS symbol. With ending_only,
  // those that end in a later cycle are left out.
  function automatic int errored_rs_symbols(int sent[18], int levels[18], int first_lane, bit ending_only);
    bit [4:0] errored;
    int       group;
    int       count;
    errored = '0;
    for (int lane = 0; lane < 18; lane++) begin
      group = (first_lane + lane) / 5;
      if (sent[lane] != levels[lane] && (!ending_only || 5 * group + 4 - first_lane <= 17))
        errored[group] = 1'b1;
    end
    count = 0;
    foreach (errored[k])
      count += int'(errored[k]);
    return count;
  endfunction

  function automatic int first_lane_of(longint word_cycle, longint marker_cycle, int marker_first_lane);
    return int'((longint'(marker_first_lane) + 18 * (word_cycle - marker_cycle)) % 5);
  endfunction

  task automatic wait_until(longint target);
    if (target > cycle)
      tick(int'(target - cycle));
  endtask

  // One error on lane 0 of a word, counted once by each channel. Its event
  // is the first since the lock, and its time less the word's gives the lane
  // at which the RS symbol holding lane 0 ends.
  task automatic place_rs_symbols(string what, output longint marker_cycle, output int first_lane[2],
                                  output bit placed);
    int          sent[18];
    int          levels[18];
    logic [31:0] counted_from[2];
    logic [31:0] counted_to[2];
    logic [31:0] event_word[2];
    int          lane;

    placed = 1'b0;
    read_both(REG_ERR_SYMBOLS, counted_from[UPRIGHT], counted_from[INVERTED]);
    upright_events.delete();
    inverted_events.delete();
    watch_events = 1'b1;
    marker_cycle = cycle + longint'(NEAR_ZERO_LEAD);
    pattern_word(marker_cycle, sent);
    levels = sent;
    levels[0] = -sent[0];
    set_word(marker_cycle, levels);
    wait_until(marker_cycle + longint'(NEAR_ZERO_SETTLE));
    read_both(REG_ERR_SYMBOLS, counted_to[UPRIGHT], counted_to[INVERTED]);
    watch_events = 1'b0;
    if (upright_events.size() != 1 || inverted_events.size() != 1) begin
      fail($sformatf("%s: %0d upright and %0d inverted events for one error, 1 expected", what,
                     upright_events.size(), inverted_events.size()));
      return;
    end
    event_word[UPRIGHT] = upright_events[0];
    event_word[INVERTED] = inverted_events[0];
    placed = 1'b1;
    for (int side = 0; side < 2; side++) begin
      lane = int'(10'(event_word[side][17:8] - 10'(18 * marker_cycle)));
      if (32'(counted_to[side] - counted_from[side]) != 1 || event_word[side][7:0] != 8'd1 || lane > 4) begin
        fail($sformatf("%s: %s channel counted %0d errored symbols for one error, event count %0d at lane %0d", what,
                       side_name(side), 32'(counted_to[side] - counted_from[side]), event_word[side][7:0], lane));
        placed = 1'b0;
      end
      first_lane[side] = 4 - lane;
    end
    $display("%s: one error on lane 0 of the word of cycle %0d, its RS symbol ends on lane %0d upright and %0d inverted",
             what, marker_cycle, 4 - first_lane[UPRIGHT], 4 - first_lane[INVERTED]);
  endtask

  task automatic test_near_zero();
    string       what;
    logic [31:0] ctrl;
    logic [31:0] status[2];
    logic [31:0] counted_from[2];
    logic [31:0] counted_to[2];
    longint      marker_cycle;
    longint      word_cycle;
    longint      empty_at_start[2];
    longint      lost_at[2];
    int          first_lane[2];
    int          sent[18];
    int          levels[18];
    int          expected;
    int          steps_held[2];
    int          expected_total;
    int          counted_total[2];
    int          failed_before;
    bit          placed;
    bit          relock;

    what = "near_zero";
    watchdog_cycles = 5000;
    line.set_pulse(MAIN_CURSOR_PULSE, 0);
    line.noise_rms = 0.0;
    line.phase = 0.0;
    line.set_pattern(1'b1);
    reset_channels();
    negate[INVERTED] = 1'b1;
    write_both(REG_THRESH, 32'd0);
    write_both(REG_ADC, 32'(ADC_LATENCY));
    ctrl = ctrl_word(1'b1, 1'b0, 1'b0, 1'b1);
    write_each(REG_CTRL, ctrl, with_invert(ctrl, 1'b1));
    tick(10);
    stream_on = 1'b1;
    failed_before = failures;
    wait_lock(300, what);
    if (failures > failed_before)
      return;
    for (int side = 0; side < 2; side++)
      empty_at_start[side] = adc[side].empty_cycles;
    place_rs_symbols(what, marker_cycle, first_lane, placed);
    if (!placed)
      return;

    // The 1 bit walks over rx
    steps_held = '{0, 0};
    expected_total = 0;
    counted_total = '{0, 0};
    for (int rx_bit = 0; rx_bit < NEAR_ZERO_BITS; rx_bit++) begin
      read_both(REG_ERR_SYMBOLS, counted_from[UPRIGHT], counted_from[INVERTED]);
      word_cycle = cycle + longint'(NEAR_ZERO_LEAD);
      pattern_word(word_cycle, sent);
      levels = '{default: -3};
      levels[rx_bit / 2] = rx_bit % 2 == 0 ? 3 : -1;
      set_word(word_cycle, levels);
      wait_until(word_cycle + longint'(NEAR_ZERO_SETTLE));
      read_both(REG_STATUS, status[UPRIGHT], status[INVERTED]);
      read_both(REG_ERR_SYMBOLS, counted_to[UPRIGHT], counted_to[INVERTED]);
      relock = 1'b0;
      for (int side = 0; side < 2; side++) begin
        expected = errored_rs_symbols(sent, levels, first_lane_of(word_cycle, marker_cycle, first_lane[side]), 1'b0);
        if (side == UPRIGHT)
          expected_total += expected;
        counted_total[side] += int'(32'(counted_to[side] - counted_from[side]));
        if (verbose)
          $display("%s: rx[%0d] alone in the word of cycle %0d, %s channel lock %b, %0d errored symbols counted, %0d expected",
                   what, rx_bit, word_cycle, side_name(side), status[side][0], 32'(counted_to[side] - counted_from[side]),
                   expected);
        if (!status[side][0]) begin
          fail($sformatf("%s: %s channel lost lock on a word whose only 1 bit is rx[%0d]", what, side_name(side),
                         rx_bit));
          relock = 1'b1;
        end else begin
          steps_held[side]++;
          if (32'(counted_to[side] - counted_from[side]) != 32'(expected))
            fail($sformatf("%s: %s channel counted %0d errored symbols on a word whose only 1 bit is rx[%0d], %0d expected",
                           what, side_name(side), 32'(counted_to[side] - counted_from[side]), rx_bit, expected));
        end
      end

      // A new lock starts new codewords, so the RS symbols are placed again
      if (relock) begin
        failed_before = failures;
        wait_lock(300, what);
        if (failures > failed_before)
          return;
        place_rs_symbols(what, marker_cycle, first_lane, placed);
        if (!placed)
          return;
      end
    end
    $display("%s: %0d words with one 1 bit, lock held on %0d upright and %0d inverted, %0d errored symbols expected, %0d counted upright and %0d inverted",
             what, NEAR_ZERO_BITS, steps_held[UPRIGHT], steps_held[INVERTED], expected_total, counted_total[UPRIGHT],
             counted_total[INVERTED]);

    // A word wholly at -3, with STATUS read back to back from its arrival at
    // the port
    read_both(REG_ERR_SYMBOLS, counted_from[UPRIGHT], counted_from[INVERTED]);
    word_cycle = cycle + longint'(NEAR_ZERO_LEAD);
    pattern_word(word_cycle, sent);
    levels = '{default: -3};
    set_word(word_cycle, levels);
    wait_until(word_cycle + longint'(ADC_LATENCY));
    lost_at = '{-1, -1};
    while ((lost_at[UPRIGHT] < 0 || lost_at[INVERTED] < 0)
           && cycle < word_cycle + longint'(NEAR_ZERO_SETTLE + 4 * NEAR_ZERO_LOSS)) begin
      read_both(REG_STATUS, status[UPRIGHT], status[INVERTED]);
      for (int side = 0; side < 2; side++)
        if (!status[side][0] && lost_at[side] < 0)
          lost_at[side] = last_request + 1;
    end
    wait_until(word_cycle + longint'(NEAR_ZERO_SETTLE));
    read_both(REG_ERR_SYMBOLS, counted_to[UPRIGHT], counted_to[INVERTED]);
    for (int side = 0; side < 2; side++) begin
      expected = errored_rs_symbols(sent, levels, first_lane_of(word_cycle, marker_cycle, first_lane[side]), 1'b1);
      $display("%s: all-zero word of cycle %0d, %s channel %s, %0d errored symbols counted, %0d expected", what,
               word_cycle, side_name(side), lost_at[side] < 0 ? "still locked" :
               $sformatf("unlocked from cycle %0d (%0d after its check)", lost_at[side],
                         lost_at[side] - word_cycle - longint'(ADC_LATENCY + CHECK_DELAY)),
               32'(counted_to[side] - counted_from[side]), expected);
      if (lost_at[side] < 0)
        fail($sformatf("%s: %s channel still locked after an all-zero word", what, side_name(side)));
      else if (lost_at[side] <= word_cycle + longint'(ADC_LATENCY + CHECK_DELAY))
        fail($sformatf("%s: %s channel unlocked in cycle %0d, before the all-zero word of cycle %0d was checked", what,
                       side_name(side), lost_at[side], word_cycle));
      else if (lost_at[side] > word_cycle + longint'(ADC_LATENCY + CHECK_DELAY + NEAR_ZERO_LOSS))
        fail($sformatf("%s: %s channel unlocked %0d cycles after the all-zero word was checked, bound %0d", what,
                       side_name(side), lost_at[side] - word_cycle - longint'(ADC_LATENCY + CHECK_DELAY),
                       NEAR_ZERO_LOSS));
      if (32'(counted_to[side] - counted_from[side]) != 32'(expected))
        fail($sformatf("%s: %s channel counted %0d errored symbols on the all-zero word, %0d expected", what,
                       side_name(side), 32'(counted_to[side] - counted_from[side]), expected));
    end
    wait_lock(300, {what, ", after the all-zero word"});

    // A burst of errored words, STATUS read back to back
    word_cycle = cycle + longint'(NEAR_ZERO_LEAD);
    for (int burst = 0; burst < NEAR_ZERO_BURST; burst++) begin
      levels = '{default: -3};
      levels[(burst % NEAR_ZERO_BITS) / 2] = burst % 2 == 0 ? 3 : -1;
      set_word(word_cycle + longint'(burst), levels);
    end
    wait_until(word_cycle + longint'(ADC_LATENCY));
    lost_at = '{-1, -1};
    while ((lost_at[UPRIGHT] < 0 || lost_at[INVERTED] < 0)
           && cycle < word_cycle + longint'(NEAR_ZERO_SETTLE + BLOCK_LAST_LOSS + 4 * NEAR_ZERO_LOSS)) begin
      read_both(REG_STATUS, status[UPRIGHT], status[INVERTED]);
      for (int side = 0; side < 2; side++)
        if (!status[side][0] && lost_at[side] < 0)
          lost_at[side] = last_request + 1;
    end
    for (int side = 0; side < 2; side++) begin
      $display("%s: %0d words with one 1 bit from cycle %0d, %s channel %s", what, NEAR_ZERO_BURST, word_cycle,
               side_name(side), lost_at[side] < 0 ? "still locked" :
               $sformatf("unlocked from cycle %0d (%0d after the first word's check)", lost_at[side],
                         lost_at[side] - word_cycle - longint'(ADC_LATENCY + CHECK_DELAY)));
      if (lost_at[side] < 0)
        fail($sformatf("%s: %s channel still locked after %0d errored words in a row", what, side_name(side),
                       NEAR_ZERO_BURST));
      else if (lost_at[side] <= word_cycle + longint'(ADC_LATENCY + CHECK_DELAY + BLOCK_FIRST_LOSS))
        fail($sformatf("%s: %s channel unlocked %0d cycles after the first of %0d errored words was checked, before the block rule allows",
                       what, side_name(side), lost_at[side] - word_cycle - longint'(ADC_LATENCY + CHECK_DELAY),
                       NEAR_ZERO_BURST));
      else if (lost_at[side] > word_cycle + longint'(ADC_LATENCY + CHECK_DELAY + BLOCK_LAST_LOSS + NEAR_ZERO_LOSS))
        fail($sformatf("%s: %s channel unlocked %0d cycles after the first of %0d errored words was checked, bound %0d",
                       what, side_name(side), lost_at[side] - word_cycle - longint'(ADC_LATENCY + CHECK_DELAY),
                       NEAR_ZERO_BURST, BLOCK_LAST_LOSS + NEAR_ZERO_LOSS));
    end
    wait_lock(300, {what, ", after the burst"});

    // The RS symbols were placed on a word every cycle
    for (int side = 0; side < 2; side++)
      if (adc[side].empty_cycles != empty_at_start[side] || adc[side].drops != 0)
        fail($sformatf("%s: %0d cycles without a word and %0d drops at the %s ADC", what,
                       adc[side].empty_cycles - empty_at_start[side], adc[side].drops, side_name(side)));
  endtask

  //--------------------------------------------------------------------------
  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ssc_inverted";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 31;
    verbose = $test$plusargs("verbose");
    line = new(longint'(seed) * 104729 + 11, 1'b1);
    for (int side = 0; side < 2; side++) begin
      adc[side] = new(line, ADC_LATENCY, longint'(seed) * 31 + 7 + longint'(side));
      adc[side].shared = 1'b1;
    end

    tick(2);
    case (test_name)
      "ssc_inverted":
        if (pattern == 31 || pattern == 13)
          test_ssc_inverted(pattern == 31);
        else
          fail($sformatf("unknown pattern %0d", pattern));
      "polarity_change": test_polarity_change(1'b0);
      "invert_change": test_polarity_change(1'b1);
      "invert_bit":
        if (pattern == 31 || pattern == 13)
          test_invert_bit(pattern == 31);
        else
          fail($sformatf("unknown pattern %0d", pattern));
      "invert_idle": test_invert_idle();
      "negated_taps": test_negated_taps();
      "near_zero": test_near_zero();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    $display("%s: %0d register accesses, %0d and %0d words, %0d and %0d empty cycles at the %s and %s ADC, %0d cycles",
             test_name, access_count, adc[UPRIGHT].words, adc[INVERTED].words, adc[UPRIGHT].empty_cycles,
             adc[INVERTED].empty_cycles, side_name(UPRIGHT), side_name(INVERTED), cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
