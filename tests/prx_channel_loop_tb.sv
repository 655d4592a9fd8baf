// Channel testbench of the timing loop's acquisition and of clean lines under SSC
module prx_channel_loop_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import prx_tb_pkg::*;

  // Clock
  real  period_ns = 0.6776;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic [107:0] adc_data = '0;
  logic [15:0]  adc_word_time = '0;
  logic         adc_skip = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [5:0]   adc_phase;
  logic         ev_valid;
  logic [31:0]  ev_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [2:0]   mbist_fail;
  logic [3:0]   scan_out;

  prx_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .adc_word_time(adc_word_time),
    .adc_skip     (adc_skip),
    .adc_phase    (adc_phase),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .mbist_en     (1'b0),
    .mbist_we     (1'b0),
    .mbist_re     (1'b0),
    .mbist_addr   (8'd0),
    .mbist_bg     (1'b0),
    .mbist_inv    (1'b0),
    .mbist_sel    (3'd0),
    .mbist_clear  (1'b0),
    .mbist_fail   (mbist_fail),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // Run control
  string       test_name;
  int          seed;
  int          failures = 0;
  longint      cycle = 0;
  bench_random rng;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // Watchdog, set by each test from its own length
  longint watchdog_cycles = 40000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  task automatic set_watchdog(int cycles);
    watchdog_cycles = longint'(cycles);
  endtask

  task automatic tick(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Line and ADC interface. The stream runs from the start, so that every
  // enable finds words arriving.
  pam4_line     line;
  adc_interface adc;
  bit           stream_on = 1'b0;

  always @(negedge clk) begin
    if (adc != null) begin
      adc.step(cycle, stream_on, adc_phase);
      adc_valid = adc.out_valid;
      adc_data = adc.out_data;
      adc_word_time = adc.out_time;
      adc_skip = adc.out_skip;
    end
  end

  // Events on the port, counted once the first reset has acted, because a
  // netlist starts from a random state
  bit     reset_done = 1'b0;
  longint events_seen = 0;
  longint first_event = -1;

  always @(negedge clk)
    if (reset_done && ev_valid === 1'b1) begin
      events_seen++;
      if (first_event < 0)
        first_event = cycle;
    end

  //--------------------------------------------------------------------------
  // Register access. Every register answers two cycles after its request, and
  // a read returns the value held in the cycle after the request.
  longint access_count = 0;
  longint last_request = 0;

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int latency;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    last_request = cycle;
    rdata = '0;
    latency = 0;
    forever begin
      @(negedge clk);
      latency++;
      if (latency == 1) begin
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
      end
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        if (latency != 2)
          fail($sformatf("access %h acknowledged after %0d cycles, expected 2", addr, latency));
        break;
      end
      if (latency > 8) begin
        fail($sformatf("access %h: no acknowledge", addr));
        break;
      end
    end
    access_count++;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, addr, value, unused);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    access(1'b0, addr, '0, value);
  endtask

  function automatic int signed_byte(logic [31:0] word);
    return int'($signed(word[7:0]));
  endfunction

  function automatic int signed_freq(logic [31:0] word);
    return int'($signed(word[23:0]));
  endfunction

  //--------------------------------------------------------------------------
  // Set-up

  // Cursors around the main one
  real REFERENCE_CURSORS[$] = '{0.04, 1.0, 0.15, 0.03};
  real POST30_CURSORS[$] = '{0.04, 1.0, 0.3, 0.05};
  real POST20_CURSORS[$] = '{0.04, 1.0, 0.2, 0.05};

  // Symbols centred half a grid sample into it by default, so that the command
  // sits far from its wrap while the rate is nominal. +line_phase moves them
  // anywhere in the UI, off the ADC's 1/64 UI command grid too.
  localparam real LINE_PHASE = 0.5;

  localparam int SSC_PERIOD = 44718;
  localparam real SSC_DEPTH_PPM = 5000.0;
  localparam logic [31:0] SSC_LOOP = 32'h0000_0001;

  // CTRL words for PRBS31Q; +pattern=13 clears prbs_sel in each of them and sends PRBS13Q
  logic [31:0] CTRL_OPEN = 32'h0000_000D;
  logic [31:0] CTRL_RUN = 32'h0000_000F;
  logic [31:0] CTRL_OFF = 32'h0000_000E;
  bit          prbs31 = 1'b1;
  int          pattern;
  localparam logic [31:0] COUNT_CLEAR = 32'h0000_0020;

  localparam int MAX_TAPS = 7;

  // Bring-up: first lock with the loop open, then adaptation before it closes
  localparam int BRING_UP_LOCK_LIMIT = 2000;
  localparam int ADAPT_CYCLES = 600;
  localparam int LEVEL_ADAPT_CYCLES = 2000;
  localparam int MIN_ADAPT_CYCLES = 600;

  // Re-enable: lock within the specification's bound of about 28,000 cycles,
  // then a clean hold
  localparam int REENABLE_LOCK_LIMIT = 28000;
  localparam int REENABLE_HOLD_CYCLES = 5000;
  localparam int RAMP_CYCLES = 1000;
  localparam int CLOSED_START_TRIES = 4;

  // Pause: relock counted from the first word of the pattern at the port, and
  // a hold that passes the bottom turning point. A pause under SSC can leave the
  // frequency far enough off that the loop searches again, so the relock bound is
  // the re-enable's.
  localparam int PAUSE_RELOCK_LIMIT = 28000;
  localparam int PAUSE_HOLD_CYCLES = 12000;

  localparam int LEVEL_NOMINAL_CYCLES = 20000;

  // Pattern write: cycles on the other pattern, and the relock bound from the
  // write of the right one: 2 cycles until the write acts, 32 clean checked
  // cycles and 12 for the pipeline, the lock flag and its read, as after a
  // polarity write
  localparam int SETTLED_CYCLES = 1000;
  localparam int ERROR_LEAD_CYCLES = 30;
  localparam int WRONG_PATTERN_CYCLES = 100;
  localparam int PATTERN_RELOCK_LIMIT = 46;

  // Pattern change: the line's own change must drop lock at the end of the
  // checker's errored block, well within this bound, and software writes the
  // new pattern a few cycles after it sees the loss
  localparam int PATTERN_LOSS_LIMIT = 1000;
  localparam int LOSS_TO_WRITE_CYCLES = 4;

  // Pattern loss: the line's change a few cycles into a block of 64 checked
  // cycles, and the write's request from 5 cycles ahead of that block's end,
  // as STATUS shows it, to 2 cycles after it, twice over after the first switch
  localparam int BLOCK_CYCLES = 64;
  localparam int CHANGE_INTO_BLOCK = 8;
  localparam int LOSS_OFFSET_FIRST = -5;
  localparam int LOSS_OFFSETS = 8;
  localparam int SWITCH_COUNT = 17;
  localparam int SWITCH_HOLD_CYCLES = 1000;
  localparam int COUNT_SETTLE_CYCLES = 12;

  // Enables: the rates of the enable sweep, a lock wait that goes on past the
  // bound so that slow enables are measured too, and the hold from the lock
  int ENABLE_RATES[$] = '{-5000, -2500, -1000, -500, -300, -100, 0, 100};
  localparam int ENABLE_COUNT = 40;
  localparam int ENABLE_SETTLE_CYCLES = 2000;
  localparam int ENABLE_WAIT_LIMIT = 40000;
  localparam int ENABLE_HOLD_CYCLES = 2000;
  localparam int LATE_WRITE_MAX = 300;

  // A loss of lock lasts at least 33 cycles, the 32 clean cycles of a new lock
  // and the flag, so STATUS read every 16 cycles sees every one
  localparam int LOCK_POLL = 16;
  localparam int ERROR_POLL = 256;

  int          ffe_taps = 3;
  int          latency = 3;
  real         lsb = 8.0;
  string       line_shape = "reference";
  real         line_phase = LINE_PHASE;
  int          level_adapt_cycles = LEVEL_ADAPT_CYCLES;
  logic [31:0] loop_value = SSC_LOOP;
  logic [31:0] kept_taps[MAX_TAPS];
  logic [31:0] kept_h1;

  function automatic void set_line();
    if (line_shape == "post30")
      line.set_pulse(POST30_CURSORS, 1, 1.0);
    else if (line_shape == "post20")
      line.set_pulse(POST20_CURSORS, 1, 1.0);
    else
      line.set_pulse(REFERENCE_CURSORS, 1, 1.0);
    line.lsb_per_level = lsb;
    line.noise_rms = 0.0;
    line.phase = line_phase;
  endfunction

  // The slicer level in units of y, four times the ADC LSB a level
  function automatic logic [31:0] slicer_level();
    return 32'(int'($floor(4.0 * lsb + 0.5)));
  endfunction

  function automatic logic [31:0] centre_phase();
    return phase_word(-line.phase);
  endfunction

  // Symbol rate against 18 times the clk frequency, and the FREQ that it needs
  function automatic real rate_ppm();
    return (line.symbol_rate(line.line_time(18.0 * real'(cycle))) - 1.0) * 1.0e6;
  endfunction

  function automatic int needed_freq();
    return int'(-rate_ppm() * 1.0e-6 * 18.0 * 16777216.0);
  endfunction

  task automatic reset_channel();
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    reset_done = 1'b1;
    tick(2);
  endtask

  // The FFE's taps as the registers show them: LMS.mask's reset value, and
  // COEF2 to COEF6 read back after a write, which only present taps keep
  task automatic check_taps();
    logic [31:0] value;
    logic [31:0] expected;
    expected = 32'h0000_8004;
    for (int k = 2; k < ffe_taps; k++)
      expected[8 + k] = 1'b1;
    read_reg(REG_LMS, value);
    if (value !== expected)
      fail($sformatf("LMS after reset %h, %h for %0d taps", value, expected, ffe_taps));
    for (int k = 2; k < MAX_TAPS; k++)
      write_reg(REG_COEF0 + 12'(k), 32'(k + 16));
    for (int k = 2; k < MAX_TAPS; k++) begin
      read_reg(REG_COEF0 + 12'(k), value);
      expected = k < ffe_taps ? 32'(k + 16) : 32'd0;
      if (value !== expected)
        fail($sformatf("COEF%0d read %h after a write of %h, %h for %0d taps", k, value, k + 16, expected, ffe_taps));
    end
    for (int k = 2; k < ffe_taps; k++)
      write_reg(REG_COEF0 + 12'(k), 32'd0);
  endtask

  task automatic report_taps(string what);
    logic [31:0] value;
    string       taps;
    taps = "";
    for (int k = 0; k < ffe_taps; k++) begin
      read_reg(REG_COEF0 + 12'(k), value);
      taps = {taps, $sformatf(" %0d", signed_byte(value))};
    end
    read_reg(REG_H1, value);
    taps = {taps, $sformatf(", h1 %0d", signed_byte(value))};
    read_reg(REG_PHASE, value);
    taps = {taps, $sformatf(", PHASE %0d", value[15:0])};
    read_reg(REG_FREQ, value);
    $display("%s: taps%s, FREQ %0d (%0d for %0.0f ppm)", what, taps, signed_freq(value), needed_freq(), rate_ppm());
  endtask

  //--------------------------------------------------------------------------
  // Lock watch. STATUS is read every LOCK_POLL cycles and ERR_SYMBOLS every
  // ERROR_POLL, from a window whose start is locked. A window passes with no
  // loss of lock, no errored symbol and no event.
  int          losses;
  longint      first_loss;
  real         first_loss_ppm;
  longint      first_error;
  real         first_error_ppm;
  bit          was_locked;
  logic [31:0] errors_base;
  logic [31:0] events_base;
  longint      events_seen_base;
  longint      window_start;
  int          window_errors;
  int          window_events;

  task automatic start_window(logic [31:0] errors_from, logic [31:0] events_from);
    losses = 0;
    first_loss = -1;
    first_error = -1;
    was_locked = 1'b1;
    errors_base = errors_from;
    events_base = events_from;
    events_seen_base = events_seen;
    window_start = cycle;
  endtask

  task automatic watch(int cycles);
    logic [31:0] value;
    longint      stop;
    longint      next_error_read;
    stop = cycle + longint'(cycles);
    next_error_read = cycle;
    while (cycle < stop) begin
      read_reg(REG_STATUS, value);
      if (!value[0] && was_locked) begin
        losses++;
        if (first_loss < 0) begin
          first_loss = last_request + 1;
          first_loss_ppm = rate_ppm();
        end
      end
      was_locked = value[0];
      if (cycle >= next_error_read && first_error < 0) begin
        read_reg(REG_ERR_SYMBOLS, value);
        if (value != errors_base) begin
          first_error = last_request + 1;
          first_error_ppm = rate_ppm();
        end
        next_error_read = cycle + longint'(ERROR_POLL);
      end
      tick(LOCK_POLL);
    end
  endtask

  task automatic judge_window(string what, bit figures = 1'b1);
    logic [31:0] errors;
    logic [31:0] events;
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (!status[0] && was_locked) begin
      losses++;
      if (first_loss < 0) begin
        first_loss = last_request + 1;
        first_loss_ppm = rate_ppm();
      end
    end
    read_reg(REG_ERR_SYMBOLS, errors);
    read_reg(REG_EVENTS, events);
    window_errors = int'(32'(errors - errors_base));
    window_events = int'(32'(events - events_base));
    $display("%s: errored symbols %0d, lock losses %0d, events %0d over %0d cycles", figures ? "measured" : what,
             32'(errors - errors_base), losses, 32'(events - events_base), cycle - window_start);
    if (first_error >= 0)
      $display("%s: first errored symbols seen in cycle %0d at %0.0f ppm", what, first_error, first_error_ppm);
    if (first_loss >= 0)
      $display("%s: first loss of lock seen in cycle %0d at %0.0f ppm", what, first_loss, first_loss_ppm);
    if (errors != errors_base)
      fail($sformatf("%s: %0d errored symbols on a clean line", what, 32'(errors - errors_base)));
    if (losses > 0)
      fail($sformatf("%s: lock lost %0d times", what, losses));
    if (events != events_base || events_seen != events_seen_base)
      fail($sformatf("%s: %0d events counted and %0d seen on ev_valid, first in cycle %0d", what,
                     32'(events - events_base), events_seen - events_seen_base, first_event));
  endtask

  // STATUS read back to back from a start cycle until it shows lock.
  // locked_at is the cycle whose value the first locked read returned, or -1.
  task automatic wait_lock(longint from_cycle, int limit, output longint locked_at);
    logic [31:0] status;
    locked_at = -1;
    while (cycle - from_cycle <= longint'(limit)) begin
      read_reg(REG_STATUS, status);
      if (status[0]) begin
        locked_at = last_request + 1;
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Nominal bring-up: the loop open at the symbol centre, lock, adaptation,
  // then the loop closed. The taps and h1 are kept for the re-enables.
  task automatic nominal_bring_up(int adapt_cycles, output bit done);
    longint      locked_at;
    longint      enabled;

    done = 1'b0;
    set_line();
    stream_on = 1'b1;
    reset_channel();
    check_taps();
    write_reg(REG_THRESH, 32'd0);
    write_reg(REG_SLICER, slicer_level());
    write_reg(REG_LOOP, loop_value);
    write_reg(REG_ADC, 32'(latency));
    write_reg(REG_PHASE_INIT, centre_phase());
    write_reg(REG_CTRL, CTRL_OPEN);
    enabled = last_request;
    wait_lock(enabled, BRING_UP_LOCK_LIMIT, locked_at);
    if (locked_at < 0) begin
      fail($sformatf("bring-up: no lock within %0d cycles with the loop open", BRING_UP_LOCK_LIMIT));
      return;
    end
    $display("bring-up: locked in cycle %0d, %0d cycles after the enable", locked_at, locked_at - enabled);

    start_window(32'd0, 32'd0);
    watch(adapt_cycles);
    write_reg(REG_CTRL, CTRL_RUN);
    judge_window("bring-up", 1'b0);
    if (failures > 0)
      return;

    for (int k = 0; k < ffe_taps; k++)
      read_reg(REG_COEF0 + 12'(k), kept_taps[k]);
    read_reg(REG_H1, kept_h1);
    report_taps("bring-up, loop closed");
    done = 1'b1;
  endtask

  // The kept taps and h1 written back to a disabled channel, a start phase,
  // the counters cleared, and the channel enabled with the loop closed
  task automatic reenable(logic [31:0] start_phase, output longint enabled);
    for (int k = 0; k < ffe_taps; k++)
      write_reg(REG_COEF0 + 12'(k), kept_taps[k]);
    write_reg(REG_H1, kept_h1);
    write_reg(REG_PHASE_INIT, start_phase);
    write_reg(REG_CTRL, CTRL_OFF | COUNT_CLEAR);
    write_reg(REG_CTRL, CTRL_RUN);
    enabled = last_request;
    $display("%s: enabled in cycle %0d at %0.0f ppm, PHASE_INIT %h", test_name, enabled, rate_ppm(), start_phase[15:0]);
  endtask

  // Lock within limit cycles of the enable, then a clean hold from the lock
  task automatic acquire_and_hold(longint enabled, int limit, int hold_cycles, output longint lock_cycles,
                                  input bit figures = 1'b1);
    logic [31:0] value;
    longint      locked_at;

    wait_lock(enabled, limit, locked_at);
    if (locked_at < 0) begin
      read_reg(REG_FREQ, value);
      $display("%s: no lock within %0d cycles, FREQ %0d (%0d for the rate)", figures ? "measured" : test_name, limit,
               signed_freq(value), needed_freq());
      fail($sformatf("%s: no lock within %0d cycles of the enable, FREQ %0d where the rate needs %0d", test_name,
                     limit, signed_freq(value), needed_freq()));
      lock_cycles = -1;
      return;
    end
    lock_cycles = locked_at - enabled;
    read_reg(REG_FREQ, value);
    $display("%s: locked in cycle %0d at %0.0f ppm", test_name, locked_at, rate_ppm());
    $display("%s: cycles to lock %0d (bound %0d)", figures ? "measured" : test_name, lock_cycles, limit);
    $display("%s: FREQ at lock %0d (%0d for the rate)", figures ? "measured" : test_name, signed_freq(value),
             needed_freq());

    start_window(32'd0, 32'd0);
    watch(hold_cycles - int'(cycle - locked_at));
    judge_window(test_name, figures);
  endtask

  function automatic logic [31:0] random_phase();
    return 32'(rng.below(65536));
  endfunction

  //--------------------------------------------------------------------------
  // reenable_ssc: a channel brought up at the nominal rate, disabled, and
  // enabled again from a random phase with its kept taps while the specified
  // down-spread SSC falls through -2,500 ppm. It must lock, then hold without
  // an errored symbol or an event over two periods.
  task automatic test_reenable_ssc();
    bit     done;
    longint enabled;
    longint lock_cycles;

    set_watchdog(8000 + SSC_PERIOD / 4 + SSC_PERIOD / 20 + REENABLE_LOCK_LIMIT + 2 * SSC_PERIOD);
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    write_reg(REG_CTRL, CTRL_OFF);
    line.start_ssc(SSC_DEPTH_PPM, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
    tick(SSC_PERIOD / 4 + int'(rng.below(SSC_PERIOD / 20)));
    reenable(random_phase(), enabled);
    acquire_and_hold(enabled, REENABLE_LOCK_LIMIT, 2 * SSC_PERIOD, lock_cycles);
  endtask

  // reenable_rate: the same at a constant rate (+ppm), from a random phase or
  // with +centre from the symbol centre. It must lock within the bound and
  // then hold without an errored symbol for REENABLE_HOLD_CYCLES.
  task automatic test_reenable_rate();
    bit     done;
    real    ppm;
    longint enabled;
    longint lock_cycles;

    if (!$value$plusargs("ppm=%f", ppm))
      ppm = -2500.0;
    set_watchdog(8000 + RAMP_CYCLES + REENABLE_LOCK_LIMIT + REENABLE_HOLD_CYCLES);
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    write_reg(REG_CTRL, CTRL_OFF);
    line.ramp_to(ppm, 18.0 * real'(cycle), 18.0 * real'(RAMP_CYCLES));
    tick(RAMP_CYCLES + 100);
    reenable($test$plusargs("centre") ? centre_phase() : random_phase(), enabled);
    acquire_and_hold(enabled, REENABLE_LOCK_LIMIT, REENABLE_HOLD_CYCLES, lock_cycles);
  endtask

  // closed_start: re-enables at the nominal rate from a random phase in each
  // quarter of the UI in turn, each judged as in reenable_rate
  task automatic test_closed_start();
    bit     done;
    longint enabled;
    longint lock_cycles;
    longint worst;

    set_watchdog(8000 + CLOSED_START_TRIES * (REENABLE_LOCK_LIMIT + REENABLE_HOLD_CYCLES + 200));
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    worst = 0;
    for (int attempt = 0; attempt < CLOSED_START_TRIES; attempt++) begin
      write_reg(REG_CTRL, CTRL_OFF);
      tick(20);
      reenable(32'(attempt * 16384 + int'(rng.below(16384))), enabled);
      acquire_and_hold(enabled, REENABLE_LOCK_LIMIT, REENABLE_HOLD_CYCLES, lock_cycles, 1'b0);
      if (lock_cycles < 0) begin
        $display("measured: no lock within %0d cycles from start %0d of %0d", REENABLE_LOCK_LIMIT, attempt + 1,
                 CLOSED_START_TRIES);
        return;
      end
      if (lock_cycles > worst)
        worst = lock_cycles;
    end
    $display("measured: worst cycles to lock of %0d starts %0d", CLOSED_START_TRIES, worst);
  endtask

  // pause: a locked channel on the falling slope of the SSC near -2,500 ppm,
  // with the line held at level +1 or +3 (or at the sample value +held) for
  // +pause cycles. The channel must lose lock while the line is held, relock
  // within the bound once the pattern is back at the port, and then hold
  // without an errored symbol past the bottom turning point.
  task automatic test_pause();
    bit          done;
    int          pause_cycles;
    int          level;
    int          held_value;
    real         pulse_sum;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] events;
    logic [31:0] value;
    longint      held_from;
    longint      back_at;
    longint      lost_at;
    longint      locked_at;

    if (!$value$plusargs("pause=%d", pause_cycles))
      pause_cycles = 200;
    set_watchdog(8000 + SSC_PERIOD / 4 + SSC_PERIOD / 20 + pause_cycles + PAUSE_RELOCK_LIMIT + PAUSE_HOLD_CYCLES);
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    write_reg(REG_CTRL, CTRL_RUN | COUNT_CLEAR);
    line.start_ssc(SSC_DEPTH_PPM, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
    start_window(32'd0, 32'd0);
    watch(SSC_PERIOD / 4 + int'(rng.below(SSC_PERIOD / 20)));
    judge_window("pause, before the line is held", 1'b0);
    if (failures > 0)
      return;

    // The line's value at a constant level is the level times the sum of the cursors. With
    // +held the ADC gives that sample value instead, such as level +3 without the other cursors.
    level = rng.below(2) == 0 ? 1 : 3;
    pulse_sum = 0.0;
    for (int k = 0; k < line.pulse.size(); k++)
      pulse_sum += line.pulse[k];
    line.stuck_value = int'($floor(real'(level) * lsb * pulse_sum + 0.5));
    if ($value$plusargs("held=%d", held_value))
      line.stuck_value = held_value;
    line.stuck = 1'b1;
    held_from = cycle + longint'(latency);
    back_at = held_from + longint'(pause_cycles);
    $display("pause: line held at %0d LSB for %0d cycles from cycle %0d at the port, at %0.0f ppm",
             line.stuck_value, pause_cycles, held_from, rate_ppm());
    lost_at = -1;
    while (cycle + longint'(LOCK_POLL) + 2 < back_at - longint'(latency)) begin
      read_reg(REG_STATUS, status);
      if (!status[0] && lost_at < 0)
        lost_at = last_request + 1;
      tick(LOCK_POLL);
    end
    tick(int'(back_at - longint'(latency) - cycle));
    line.stuck = 1'b0;
    tick(latency);
    read_reg(REG_STATUS, status);
    if (!status[0] && lost_at < 0)
      lost_at = last_request + 1;
    if (lost_at < 0) begin
      fail($sformatf("pause: still locked after %0d cycles of a constant line", pause_cycles));
      return;
    end
    $display("pause: lock lost in cycle %0d, %0d cycles after the line was held", lost_at, lost_at - held_from);

    // Unlocked, nothing more is counted, so the counts here are the base of the hold
    read_reg(REG_ERR_SYMBOLS, errors);
    read_reg(REG_EVENTS, events);
    $display("pause: %0d errored symbols and %0d events while the line was held", errors, events);
    wait_lock(back_at, PAUSE_RELOCK_LIMIT, locked_at);
    if (locked_at < 0) begin
      read_reg(REG_FREQ, value);
      $display("measured: no relock within %0d cycles, FREQ %0d (%0d for the rate)", PAUSE_RELOCK_LIMIT,
               signed_freq(value), needed_freq());
      fail($sformatf("pause: no relock within %0d cycles of the pattern's return, FREQ %0d where the rate needs %0d",
                     PAUSE_RELOCK_LIMIT, signed_freq(value), needed_freq()));
      return;
    end
    read_reg(REG_FREQ, value);
    $display("pause: relocked in cycle %0d at %0.0f ppm", locked_at, rate_ppm());
    $display("measured: cycles to relock %0d (bound %0d)", locked_at - back_at, PAUSE_RELOCK_LIMIT);
    $display("measured: FREQ at relock %0d (%0d for the rate)", signed_freq(value), needed_freq());

    start_window(errors, events);
    watch(PAUSE_HOLD_CYCLES);
    judge_window("pause, after the relock");
    report_taps("pause, end");
  endtask

  // ssc_level: a clean line of +lsb LSB a level (+line=post30 or post20 for a
  // first postcursor of 0.3 or 0.2) with SLICER at its level, adaptation with
  // the loop open at the symbol centre for 2,000 cycles after lock (+adapt), the
  // loop closed, the counters cleared, 20,000 cycles at the nominal rate and one
  // period of the SSC. Lock must hold throughout with no errored symbol and no
  // event.
  task automatic test_ssc_level();
    bit done;

    set_watchdog(8000 + level_adapt_cycles + LEVEL_NOMINAL_CYCLES + SSC_PERIOD + 2000);
    nominal_bring_up(level_adapt_cycles, done);
    if (!done)
      return;
    write_reg(REG_CTRL, CTRL_RUN | COUNT_CLEAR);
    start_window(32'd0, 32'd0);
    watch(LEVEL_NOMINAL_CYCLES);
    spread_period("ssc_level");
  endtask

  // One SSC period in the window opened by the caller, with the taps shown at
  // the bottom turning point
  task automatic spread_period(string what);
    line.start_ssc(SSC_DEPTH_PPM, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
    watch(SSC_PERIOD / 2);
    report_taps({what, ", bottom turning point"});
    watch(SSC_PERIOD / 2);
    judge_window(what);
    report_taps({what, ", end"});
  endtask

  //--------------------------------------------------------------------------
  // pattern_write: a locked channel at the nominal rate, its loop closed for
  // SETTLED_CYCLES and one errored symbol ERROR_LEAD_CYCLES before, gets a
  // CTRL write that selects the other pattern, which drops lock on request,
  // and after WRONG_PATTERN_CYCLES a write of the right one. A loss of lock on
  // request leaves the lock gate open, so the checker must lock from its first
  // 32 clean checked cycles, within the bound of a polarity write, and hold.
  task automatic test_pattern_write();
    bit          done;
    logic [31:0] status;
    logic [31:0] wrong;
    longint      written;
    longint      locked_at;

    set_watchdog(8000 + SETTLED_CYCLES + ERROR_LEAD_CYCLES + WRONG_PATTERN_CYCLES + PATTERN_RELOCK_LIMIT + REENABLE_HOLD_CYCLES);
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    tick(SETTLED_CYCLES);

    // One errored symbol just ahead of the write restarts the loop's clean run, so that a lock
    // gate armed on the request would still be shut when the right pattern comes back
    line.inject(line.symbols_sent + 18 * 4);
    tick(ERROR_LEAD_CYCLES);
    wrong = CTRL_RUN;
    wrong[CTRL_PRBS_SEL] = ~wrong[CTRL_PRBS_SEL];
    write_reg(REG_CTRL, wrong);
    tick(4);
    read_reg(REG_STATUS, status);
    if (status[0]) begin
      fail("pattern_write: still locked after the write of the other pattern");
      return;
    end
    tick(WRONG_PATTERN_CYCLES);
    read_reg(REG_STATUS, status);
    if (status[0]) begin
      fail("pattern_write: locked on the other pattern");
      return;
    end
    write_reg(REG_CTRL, CTRL_RUN | COUNT_CLEAR);
    written = last_request;
    wait_lock(written, PATTERN_RELOCK_LIMIT + 200, locked_at);
    if (locked_at < 0) begin
      fail($sformatf("pattern_write: no lock within %0d cycles of the write", PATTERN_RELOCK_LIMIT + 200));
      return;
    end
    $display("measured: cycles to relock after the pattern write %0d (bound %0d)", locked_at - written,
             PATTERN_RELOCK_LIMIT);
    if (locked_at - written > longint'(PATTERN_RELOCK_LIMIT))
      fail($sformatf("pattern_write: locked %0d cycles after the write, bound %0d", locked_at - written,
                     PATTERN_RELOCK_LIMIT));
    start_window(32'd0, 32'd0);
    watch(REENABLE_HOLD_CYCLES);
    judge_window("pattern_write");
  endtask

  //--------------------------------------------------------------------------
  // pattern_change: a locked channel at the nominal rate, its loop closed for
  // SETTLED_CYCLES, whose line changes to the other pattern. The checker must
  // drop lock by itself at the end of its errored block, and a CTRL write that
  // then selects the new pattern, with the other fields as they were, must
  // relock within the bound of a pattern write, whatever loss came before it.
  // A clean hold follows, judged from the counts at the relock.
  task automatic test_pattern_change();
    bit          done;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] events;
    logic [31:0] changed_word;
    longint      changed_at;
    longint      lost_at;
    longint      written;
    longint      locked_at;

    set_watchdog(8000 + SETTLED_CYCLES + PATTERN_LOSS_LIMIT + PATTERN_RELOCK_LIMIT + 200 + REENABLE_HOLD_CYCLES);
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    tick(SETTLED_CYCLES);

    // The new pattern reaches the port one ADC latency after the line changes
    line.set_pattern(!prbs31);
    changed_at = cycle + longint'(latency);
    lost_at = -1;
    while (cycle - changed_at <= longint'(PATTERN_LOSS_LIMIT)) begin
      read_reg(REG_STATUS, status);
      if (!status[0]) begin
        lost_at = last_request + 1;
        break;
      end
    end
    if (lost_at < 0) begin
      fail($sformatf("pattern_change: still locked %0d cycles after the line changed its pattern", PATTERN_LOSS_LIMIT));
      return;
    end
    $display("measured: cycles from the change of pattern to the loss of lock %0d", lost_at - changed_at);

    tick(LOSS_TO_WRITE_CYCLES);
    changed_word = CTRL_RUN;
    changed_word[CTRL_PRBS_SEL] = !prbs31;
    write_reg(REG_CTRL, changed_word);
    written = last_request;
    $display("pattern_change: pattern changed in cycle %0d at the port, lock lost in cycle %0d, CTRL %h requested in cycle %0d",
             changed_at, lost_at, changed_word, written);
    wait_lock(written, PATTERN_RELOCK_LIMIT + 200, locked_at);
    if (locked_at < 0) begin
      fail($sformatf("pattern_change: no lock within %0d cycles of the write", PATTERN_RELOCK_LIMIT + 200));
      return;
    end
    $display("measured: cycles to relock after the pattern write %0d (bound %0d)", locked_at - written,
             PATTERN_RELOCK_LIMIT);
    if (locked_at - written > longint'(PATTERN_RELOCK_LIMIT))
      fail($sformatf("pattern_change: locked %0d cycles after the write, bound %0d", locked_at - written,
                     PATTERN_RELOCK_LIMIT));

    // The errored block before the loss is counted, so the hold starts from the counts here
    read_reg(REG_ERR_SYMBOLS, errors);
    read_reg(REG_EVENTS, events);
    $display("pattern_change: %0d errored symbols and %0d events before the relock", errors, events);
    start_window(errors, events);
    watch(REENABLE_HOLD_CYCLES);
    judge_window("pattern_change");
  endtask

  //--------------------------------------------------------------------------
  // bring_up: the bring-up of the integration notes from reset, then one SSC
  // period judged as ssc_level judges it, from the first lock on.

  // Configure with the loop off and the phase at the symbol centre, lock with
  // adaptation, then close the loop
  task automatic integration_bring_up(output longint locked_at);
    reset_channel();
    write_reg(REG_SLICER, slicer_level());
    write_reg(REG_LOOP, SSC_LOOP);
    write_reg(REG_ADC, 32'(latency));
    write_reg(REG_PHASE_INIT, centre_phase());
    write_reg(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, prbs31));
    wait_lock(last_request, BRING_UP_LOCK_LIMIT, locked_at);
    if (locked_at < 0)
      return;
    tick(ADAPT_CYCLES);
    write_reg(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, prbs31));
  endtask

  task automatic test_bring_up();
    longint locked_at;

    set_watchdog(8000 + ADAPT_CYCLES + SSC_PERIOD + 2000);
    set_line();
    stream_on = 1'b1;
    reset_channel();
    check_taps();
    integration_bring_up(locked_at);
    if (locked_at < 0) begin
      fail($sformatf("bring_up: no lock within %0d cycles with the loop open", BRING_UP_LOCK_LIMIT));
      return;
    end
    $display("bring_up: locked in cycle %0d", locked_at);
    report_taps("bring_up, loop closed");

    // With a threshold of 0 every errored symbol raises an event
    write_reg(REG_THRESH, 32'd0);
    start_window(32'd0, 32'd0);
    was_locked = 1'b1;
    window_start = locked_at;
    spread_period("bring_up");
  endtask

  //--------------------------------------------------------------------------
  // enables: the bring-up of the integration notes at the nominal rate, then
  // +enables re-enables (ENABLE_COUNT by default). Each disables the channel,
  // moves the source to one of ENABLE_RATES (or to +ppm), writes back the kept
  // taps and h1, LOOP 0x0001 or 0x0202 and a random start phase, and enables
  // the channel in one CTRL write with cdr_en set and adapt_en set or clear.
  // +flip=enable (the default) selects the other pattern in the disabling write
  // and the line's in the enabling one. +flip=late keeps the other pattern in
  // the enabling write and selects the line's in a second write 2 to 300 cycles
  // after it, 2 being the earliest request after an access. +flip=none changes
  // no pattern and starts one enable in two from the symbol centre. Each
  // enable must lock within REENABLE_LOCK_LIMIT cycles of its request and hold
  // ENABLE_HOLD_CYCLES from the lock without an errored symbol, a loss of lock
  // or an event.
  task automatic test_enables();
    int          enables;
    string       flip;
    real         fixed_ppm;
    bit          rate_fixed;
    longint      locked_at;
    longint      enabled;
    longint      second_write;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] events;
    logic [31:0] loop_word;
    logic [31:0] start_phase;
    bit          adapt;
    bit          from_centre;
    real         ppm;
    int          late_cycles;
    longint      lock_cycles;
    longint      lock_list[$];
    longint      longest;
    string       longest_text;
    string       setting;
    int          unlocked;
    int          slow;
    int          errored_enables;
    int          errored_symbols;
    int          event_enables;
    int          loss_enables;

    if (!$value$plusargs("enables=%d", enables))
      enables = ENABLE_COUNT;
    if (!$value$plusargs("flip=%s", flip))
      flip = "enable";
    rate_fixed = $value$plusargs("ppm=%f", fixed_ppm);
    if (flip != "enable" && flip != "late" && flip != "none") begin
      fail($sformatf("+flip=%s, enable, late or none expected", flip));
      return;
    end
    set_watchdog(8000 + ADAPT_CYCLES + ENABLE_SETTLE_CYCLES
                 + enables * (RAMP_CYCLES + 400 + LATE_WRITE_MAX + ENABLE_WAIT_LIMIT + ENABLE_HOLD_CYCLES));

    // Bring-up
    set_line();
    stream_on = 1'b1;
    reset_channel();
    check_taps();
    integration_bring_up(locked_at);
    if (locked_at < 0) begin
      fail($sformatf("enables: no lock within %0d cycles with the loop open", BRING_UP_LOCK_LIMIT));
      return;
    end
    write_reg(REG_THRESH, 32'd0);
    start_window(32'd0, 32'd0);
    watch(ENABLE_SETTLE_CYCLES);
    judge_window("enables, bring-up", 1'b0);
    if (failures > 0)
      return;
    for (int k = 0; k < ffe_taps; k++)
      read_reg(REG_COEF0 + 12'(k), kept_taps[k]);
    read_reg(REG_H1, kept_h1);
    report_taps("enables, loop closed");

    longest = -1;
    unlocked = 0;
    slow = 0;
    errored_enables = 0;
    errored_symbols = 0;
    event_enables = 0;
    loss_enables = 0;
    for (int index = 1; index <= enables; index++) begin
      ppm = rate_fixed ? fixed_ppm : real'(ENABLE_RATES[rng.below(ENABLE_RATES.size())]);
      loop_word = rng.below(2) == 0 ? 32'h0000_0001 : 32'h0000_0202;
      adapt = rng.below(2) == 0;
      from_centre = flip == "none" && rng.below(2) == 0;
      late_cycles = flip == "late" ? rng.range(2, LATE_WRITE_MAX) : 0;

      // Disable, with the other pattern unless +flip=none, and move the source
      write_reg(REG_CTRL, ctrl_word(1'b0, 1'b1, 1'b1, flip == "none" ? prbs31 : !prbs31));
      line.ramp_to(ppm, 18.0 * real'(cycle), 18.0 * real'(RAMP_CYCLES));
      tick(RAMP_CYCLES + 100);

      for (int k = 0; k < ffe_taps; k++)
        write_reg(REG_COEF0 + 12'(k), kept_taps[k]);
      write_reg(REG_H1, kept_h1);
      write_reg(REG_LOOP, loop_word);
      start_phase = from_centre ? centre_phase() : random_phase();
      write_reg(REG_PHASE_INIT, start_phase);

      // Nothing is counted while the checker is unlocked, so the counts here are the hold's base
      read_reg(REG_ERR_SYMBOLS, errors);
      read_reg(REG_EVENTS, events);
      start_window(errors, events);
      write_reg(REG_CTRL, ctrl_word(1'b1, 1'b1, adapt, flip == "late" ? !prbs31 : prbs31));
      enabled = last_request;

      if (flip == "late") begin
        second_write = enabled + longint'(late_cycles);
        while (cycle + 2 <= second_write) begin
          read_reg(REG_STATUS, status);
          if (status[0]) begin
            fail($sformatf("enable %0d: locked on the other pattern in cycle %0d", index, last_request + 1));
            break;
          end
        end
        tick(int'(second_write - cycle));
        write_reg(REG_CTRL, ctrl_word(1'b1, 1'b1, adapt, prbs31));
      end

      setting = $sformatf("ppm=%0.0f loop=%04h adapt=%0d start=%s pattern_write=%0d", ppm, loop_word[15:0], adapt,
                          from_centre ? "centre" : "random", late_cycles);
      wait_lock(enabled, ENABLE_WAIT_LIMIT, locked_at);
      if (locked_at < 0) begin
        $display("enable %0d: %s lock=none", index, setting);
        fail($sformatf("enable %0d: no lock within %0d cycles of the request at %0.0f ppm", index, ENABLE_WAIT_LIMIT,
                       ppm));
        unlocked++;
        continue;
      end
      lock_cycles = locked_at - enabled;
      lock_list.push_back(lock_cycles);
      if (lock_cycles > longest) begin
        longest = lock_cycles;
        longest_text = $sformatf("enable %0d at %0.0f ppm, LOOP %04h, adapt_en %0d", index, ppm, loop_word[15:0],
                                 adapt);
      end
      if (lock_cycles > longint'(REENABLE_LOCK_LIMIT)) begin
        fail($sformatf("enable %0d: locked %0d cycles after the request, bound %0d", index, lock_cycles,
                       REENABLE_LOCK_LIMIT));
        slow++;
      end

      watch(ENABLE_HOLD_CYCLES - int'(cycle - locked_at));
      judge_window($sformatf("enable %0d, locked in cycle %0d", index, locked_at), 1'b0);
      $display("enable %0d: %s lock=%0d errors=%0d events=%0d losses=%0d", index, setting, lock_cycles, window_errors,
               window_events, losses);
      errored_symbols += window_errors;
      if (window_errors != 0)
        errored_enables++;
      if (window_events != 0)
        event_enables++;
      if (losses != 0)
        loss_enables++;
    end

    lock_list.sort();
    if (lock_list.size() > 0)
      $display("measured: enables locked %0d of %0d, longest %0d cycles (%s), median %0d", lock_list.size(), enables,
               longest, longest_text, lock_list[lock_list.size() / 2]);
    $display("measured: enables without lock %0d, over the bound of %0d cycles %0d", unlocked, REENABLE_LOCK_LIMIT,
             slow);
    $display("measured: enables with errored symbols %0d (%0d symbols), with events %0d, with lock losses %0d",
             errored_enables, errored_symbols, event_enables, loss_enables);
  endtask

  //--------------------------------------------------------------------------
  // pattern_loss: a locked channel at the nominal rate, its loop closed for
  // SETTLED_CYCLES, whose line changes pattern +switches times (SWITCH_COUNT by
  // default), each change followed by a CTRL write of the new pattern with the
  // other fields as they were. The checker drops lock by itself at the end of a
  // block of 64 checked cycles, and its blocks run from its lock, so with a word
  // in every cycle the loss falls a whole number of blocks after the lock that
  // STATUS shows. The first switch writes a few cycles after the loss that
  // STATUS shows, as pattern_change does. Each later one changes the line
  // CHANGE_INTO_BLOCK cycles into a block, which is then errored to its end,
  // and requests the write at an offset from that end: the offsets take every
  // value from LOSS_OFFSET_FIRST on in turn. STATUS shows the lock only to
  // within two cycles, and a write acts in the cycle after its request, so the
  // window is wide enough that some requests put the write's reseed in the
  // cycle of the checker's own loss, and others just ahead of it and after it
  // (offset -2 does so on the RTL). Every switch must relock within
  // PATTERN_RELOCK_LIMIT cycles of its request and then hold without an
  // errored symbol, a loss of lock or an event for SWITCH_HOLD_CYCLES.
  task automatic test_pattern_loss();
    bit          done;
    int          switches;
    bit          line31;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] events;
    longint      changed_at;
    longint      block_start;
    longint      predicted;
    longint      lost_at;
    longint      requested;
    longint      counted_at;
    longint      locked_at;
    longint      relocked;
    longint      relock_cycles;
    longint      longest;
    int          offset;
    int          slow;
    string       timing;
    string       longest_timing;

    if (!$value$plusargs("switches=%d", switches))
      switches = SWITCH_COUNT;
    set_watchdog(8000 + SETTLED_CYCLES + switches * (3 * BLOCK_CYCLES + PATTERN_LOSS_LIMIT + PATTERN_RELOCK_LIMIT + 200
                                                     + SWITCH_HOLD_CYCLES));
    nominal_bring_up(ADAPT_CYCLES, done);
    if (!done)
      return;
    tick(SETTLED_CYCLES);

    line31 = prbs31;
    relocked = -1;
    longest = -1;
    slow = 0;
    for (int index = 0; index < switches; index++) begin
      line31 = !line31;
      lost_at = -1;
      if (index == 0) begin
        line.set_pattern(line31);
        changed_at = cycle + longint'(latency);
        while (cycle - changed_at <= longint'(PATTERN_LOSS_LIMIT)) begin
          read_reg(REG_STATUS, status);
          if (!status[0]) begin
            lost_at = last_request + 1;
            break;
          end
        end
        if (lost_at < 0) begin
          fail($sformatf("pattern_loss: still locked %0d cycles after the line changed its pattern", PATTERN_LOSS_LIMIT));
          return;
        end
        tick(LOSS_TO_WRITE_CYCLES);
        requested = cycle;
        predicted = lost_at;
        timing = $sformatf("offset=after lost=%0d", lost_at - changed_at);
      end else begin
        // The line changes CHANGE_INTO_BLOCK cycles into the next block that leaves time for the ADC latency
        block_start = relocked + longint'(BLOCK_CYCLES) * ((cycle + longint'(latency) - longint'(CHANGE_INTO_BLOCK)
                                                           - relocked + longint'(BLOCK_CYCLES) - 1) / longint'(BLOCK_CYCLES));
        tick(int'(block_start + longint'(CHANGE_INTO_BLOCK) - longint'(latency) - cycle));
        line.set_pattern(line31);
        changed_at = cycle + longint'(latency);
        predicted = block_start + longint'(BLOCK_CYCLES);
        offset = LOSS_OFFSET_FIRST + (index - 1) % LOSS_OFFSETS;
        requested = predicted + longint'(offset);

        // STATUS back to back up to the request. A loss seen more than a cycle off the
        // predicted one means that the bench has lost step with the checker's blocks.
        while (cycle + 2 <= requested) begin
          read_reg(REG_STATUS, status);
          if (!status[0] && lost_at < 0)
            lost_at = last_request + 1;
        end
        tick(int'(requested - cycle));
        if (lost_at >= 0 ? lost_at < predicted - 1 || lost_at > predicted + 1 : offset >= 2)
          fail($sformatf("pattern_loss: switch %0d lost lock in cycle %0d, the bench predicted cycle %0d", index, lost_at,
                         predicted));
        timing = $sformatf("offset=%0d", offset);
      end

      write_reg(REG_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, line31));

      // The errored block is counted by the time the checker is unlocked, well ahead of the relock
      counted_at = (requested > predicted ? requested : predicted) + longint'(COUNT_SETTLE_CYCLES);
      tick(int'(counted_at - cycle));
      read_reg(REG_ERR_SYMBOLS, errors);
      wait_lock(requested, PATTERN_RELOCK_LIMIT + 200, locked_at);
      if (locked_at < 0) begin
        $display("switch %0d: %s relock=none", index, timing);
        fail($sformatf("pattern_loss: switch %0d, no lock within %0d cycles of the write", index,
                       PATTERN_RELOCK_LIMIT + 200));
        return;
      end
      relock_cycles = locked_at - requested;
      if (relock_cycles > longest) begin
        longest = relock_cycles;
        longest_timing = $sformatf("switch %0d, %s", index, timing);
      end
      if (relock_cycles > longint'(PATTERN_RELOCK_LIMIT)) begin
        slow++;
        fail($sformatf("pattern_loss: switch %0d, %s, locked %0d cycles after the write, bound %0d", index, timing,
                       relock_cycles, PATTERN_RELOCK_LIMIT));
      end

      // Events of the errored block's codeword may come up to the relock
      read_reg(REG_EVENTS, events);
      start_window(errors, events);
      watch(SWITCH_HOLD_CYCLES);
      judge_window($sformatf("switch %0d, PRBS%0dQ at the port in cycle %0d, request in cycle %0d", index,
                             line31 ? 31 : 13, changed_at, requested), 1'b0);
      $display("switch %0d: %s relock=%0d errors=%0d events=%0d losses=%0d", index, timing, relock_cycles,
               window_errors, window_events, losses);
      relocked = locked_at;
    end

    $display("measured: %0d switches, longest relock %0d cycles after the request (%s, bound %0d), %0d over the bound",
             switches, longest, longest_timing, PATTERN_RELOCK_LIMIT, slow);
  endtask

  //--------------------------------------------------------------------------
  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reenable_ssc";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("taps=%d", ffe_taps));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("lsb=%f", lsb));
    void'($value$plusargs("line=%s", line_shape));
    void'($value$plusargs("line_phase=%f", line_phase));
    void'($value$plusargs("adapt=%d", level_adapt_cycles));
    void'($value$plusargs("loop=%h", loop_value));
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 31;
    if (pattern == 13) begin
      prbs31 = 1'b0;
      CTRL_OPEN[CTRL_PRBS_SEL] = 1'b0;
      CTRL_RUN[CTRL_PRBS_SEL] = 1'b0;
      CTRL_OFF[CTRL_PRBS_SEL] = 1'b0;
    end
    rng = new(longint'(seed) * 7919 + 3);
    line = new(longint'(seed) * 104729 + 11, prbs31);
    adc = new(line, latency, longint'(seed) * 31 + 7);
    $display("%s: seed %0d, %0d taps, %0.1f LSB a level on the %s line at %0.4f UI, %s, ADC latency %0d, LOOP %h",
             test_name, seed, ffe_taps, lsb, line_shape, line_phase, prbs31 ? "PRBS31Q" : "PRBS13Q", latency,
             loop_value);

    tick(2);
    if (ffe_taps < 2 || ffe_taps > MAX_TAPS)
      fail($sformatf("+taps=%0d outside 2 to %0d", ffe_taps, MAX_TAPS));
    else if (line_shape != "reference" && line_shape != "post30" && line_shape != "post20")
      fail($sformatf("unknown line %s", line_shape));
    else if (line_phase < 0.0 || line_phase > 1.0)
      fail($sformatf("+line_phase=%0.4f outside 0 to 1 UI", line_phase));
    else if (level_adapt_cycles < MIN_ADAPT_CYCLES || level_adapt_cycles > LEVEL_ADAPT_CYCLES)
      fail($sformatf("+adapt=%0d outside %0d to %0d cycles", level_adapt_cycles, MIN_ADAPT_CYCLES, LEVEL_ADAPT_CYCLES));
    else if (pattern != 13 && pattern != 31)
      fail($sformatf("+pattern=%0d, 13 or 31 expected", pattern));
    else
      case (test_name)
        "reenable_ssc": test_reenable_ssc();
        "reenable_rate": test_reenable_rate();
        "closed_start": test_closed_start();
        "pause": test_pause();
        "ssc_level": test_ssc_level();
        "bring_up": test_bring_up();
        "pattern_write": test_pattern_write();
        "pattern_change": test_pattern_change();
        "enables": test_enables();
        "pattern_loss": test_pattern_loss();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

    tick(20);
    $display("%s: %0d register accesses, %0d words, %0d empty cycles, %0d drops, %0d cycles", test_name, access_count,
             adc.words, adc.empty_cycles, adc.drops, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
