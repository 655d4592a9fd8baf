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

  function automatic string side_name(int side);
    return side == INVERTED ? "inverted" : "upright";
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
  // see the same symbols, errors and spread, each with noise of its own.
  pam4_line     line;
  adc_interface adc[2];
  bit           stream_on = 1'b0;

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
    for (int side = 0; side < 2; side++)
      if (adc[side] != null) begin
        adc[side].step(cycle, stream_on, adc_phase[side]);
        adc_valid[side] = adc[side].out_valid;
        adc_data[side] = side == INVERTED ? negate_samples(adc[side].out_data) : adc[side].out_data;
        adc_word_time[side] = adc[side].out_time;
        adc_skip[side] = adc[side].out_skip;
      end
  end

  //--------------------------------------------------------------------------
  // Register access on either port or both in one cycle, so that two reads
  // give the twins' values at the same instant. Every register answers two
  // cycles after its request.
  longint access_count = 0;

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
  localparam int PHASE_SLACK = 1966;
  localparam int TAP_SLACK = 3;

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

  // The inverted channel takes the upright one's start taps negated, the main
  // tap among them, before the loop closes with the enable
  task automatic configure(bit prbs31);
    write_each(REG_COEF0, 32'hFA, 32'h06);
    write_each(REG_COEF0 + 12'd1, 32'h40, 32'hC0);
    write_both(REG_H1, 32'd11);
    write_both(REG_LMS, ADAPT_LMS);
    write_both(REG_LOOP, SSC_LOOP);
    write_both(REG_ADC, 32'(ADC_LATENCY + ADC_DELAY_ERROR));
    write_both(REG_PHASE_INIT, phase_word(0.06 - LINK_PHASE));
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
      index = index + longint'(gap);
    end
  endtask

  //--------------------------------------------------------------------------
  // Twin comparison: PHASE, taps 1 and 2 and h1 read on both channels at the
  // same instants, and lock on both, over a number of samples. +verbose
  // prints every sample.
  bit     verbose = 1'b0;
  int     phase_gap_max;
  longint phase_gap_sum;
  int     tap_gap_max[3];
  int     samples_taken;

  // Samples out of bounds: PHASE, tap 1, tap 2, h1 and lock. The first few of
  // each are reported in full.
  int     misses[5];
  string  miss_names[5] = '{"PHASE", "tap 1", "tap 2", "h1", "lock"};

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
    samples_taken = 0;
    foreach (misses[k])
      misses[k] = 0;
  endtask

  task automatic compare_twins(string what);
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
      miss(0, $sformatf("%s: inverted PHASE %0d is %0.4f UI from the upright twin's %0d, bound 0.03 UI", what,
                        inverted_value[15:0], real'(gap) / 65536.0, upright_value[15:0]));
    if (verbose)
      $display("%s cycle %0d: PHASE upright %0d, inverted %0d, gap %0d", what, cycle, upright_value[15:0],
               inverted_value[15:0], gap);

    // Taps of an inverted line are the upright line's negated, h1 keeps its sign
    foreach (tap_regs[k]) begin
      read_both(tap_regs[k], upright_value, inverted_value);
      if (verbose)
        $display("%s cycle %0d: %s upright %0d, inverted %0d", what, cycle, tap_names[k], signed_byte(upright_value),
                 signed_byte(inverted_value));
      if (k < 2)
        gap = signed_byte(inverted_value) + signed_byte(upright_value);
      else
        gap = signed_byte(inverted_value) - signed_byte(upright_value);
      if (magnitude(gap) > tap_gap_max[k])
        tap_gap_max[k] = magnitude(gap);
      if (magnitude(gap) > TAP_SLACK)
        miss(1 + k, $sformatf("%s: inverted %s %0d against upright %0d, bound %0d steps", what, tap_names[k],
                              signed_byte(inverted_value), signed_byte(upright_value), TAP_SLACK));
    end

    read_both(REG_STATUS, upright_value, inverted_value);
    if (!upright_value[0] || !inverted_value[0])
      miss(4, $sformatf("%s: lock lost (upright %b, inverted %b)", what, upright_value[0], inverted_value[0]));
    samples_taken++;
  endtask

  task automatic report_twins(string what);
    logic [31:0] value[2][6];
    logic [11:0] regs[6] = '{REG_COEF0, REG_COEF0 + 12'd1, REG_COEF0 + 12'd2, REG_H1, REG_PHASE, REG_FREQ};
    foreach (regs[r])
      read_both(regs[r], value[UPRIGHT][r], value[INVERTED][r]);
    $display("%s: phase gap up to %0d (%0.4f UI), mean %0.0f, over %0d samples, tap 1 gap up to %0d, tap 2 up to %0d, h1 up to %0d",
             what, phase_gap_max, real'(phase_gap_max) / 65536.0,
             samples_taken > 0 ? real'(phase_gap_sum) / real'(samples_taken) : 0.0, samples_taken, tap_gap_max[0],
             tap_gap_max[1], tap_gap_max[2]);
    foreach (misses[k])
      if (misses[k] > 3)
        fail($sformatf("%s: %s out of bounds in %0d of %0d samples", what, miss_names[k], misses[k], samples_taken));
    for (int side = 0; side < 2; side++)
      $display("%s: %s taps %0d %0d %0d, h1 %0d, PHASE %0d, FREQ %0d", what, side_name(side),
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

  task automatic compare_for(int cycles, string what);
    longint stop;
    stop = cycle + longint'(cycles);
    while (cycle < stop) begin
      tick(SSC_SAMPLE_SPACING);
      compare_twins(what);
    end
  endtask

  task automatic test_ssc_inverted(bit prbs31);
    string       what;
    longint      injected_start;
    logic [31:0] freq[2];
    real         expected;

    what = $sformatf("ssc_inverted, %s", prbs31 ? "PRBS31Q" : "PRBS13Q");
    watchdog_cycles = longint'(SSC_SETTLE_CYCLES) + longint'(SSC_PERIOD) + 5000;
    set_line(prbs31);
    reset_channels();
    configure(prbs31);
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
    compare_for(SSC_PERIOD / 2 - 100, what);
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
    compare_for(SSC_PERIOD / 2 + 100, what);
    report_twins(what);
    check_errors(what, longint'(line.errors_injected) - injected_start);
    if (longint'(line.errors_injected) - injected_start != longint'(SSC_ERRORS))
      fail($sformatf("%s: %0d of %0d errors sent", what, longint'(line.errors_injected) - injected_start, SSC_ERRORS));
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    $display("%s: %0d register accesses, %0d and %0d words, %0d and %0d empty cycles at the upright and inverted ADC, %0d cycles",
             test_name, access_count, adc[UPRIGHT].words, adc[INVERTED].words, adc[UPRIGHT].empty_cycles,
             adc[INVERTED].empty_cycles, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
