// Study bench of the timing loop's acquisition and lock point (record loop_acquisition).
// It looks inside the partition for the checker's lock and errors, the loop's frequency and the
// interpolated points, so it runs on the RTL only and is no sign-off bench. Each run prints one
// RESULT line, which scripts/loop_study.py judges.
module prx_loop_study_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import prx_tb_pkg::*;

  parameter int FFE_TAPS = 3;

  localparam int SSC_PERIOD = 44718;

  logic clk = 1'b0;
  always #(0.3388) clk = ~clk;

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

  prx_channel #(.FFE_TAPS(FFE_TAPS)) dut (
    .clk(clk), .rst_n(rst_n), .adc_valid(adc_valid), .adc_data(adc_data), .adc_word_time(adc_word_time),
    .adc_skip(adc_skip), .adc_phase(adc_phase), .ev_valid(ev_valid), .ev_data(ev_data), .cfg_req(cfg_req),
    .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .mbist_en(1'b0), .mbist_we(1'b0), .mbist_re(1'b0), .mbist_addr(8'd0), .mbist_bg(1'b0), .mbist_inv(1'b0),
    .mbist_sel(3'd0), .mbist_clear(1'b0), .mbist_fail(mbist_fail), .scan_en(1'b0), .scan_in(4'd0),
    .scan_out(scan_out));

  longint       cycle = 0;
  pam4_line     line;
  adc_interface adc;
  bit           stream_on = 1'b0;

  // Run settings
  string  scenario;
  string  line_name = "reference";
  int     seed = 1;
  real    lsb = 8.0;
  int     latency = 3;
  int     adapt_cycles = 600;
  int     pause_cycles = 200;
  logic [31:0] loop_value = 32'h0000_0001;
  logic [31:0] slicer = 32'd32;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (adc != null) begin
      adc.step(cycle, stream_on, adc_phase);
      adc_valid = adc.out_valid;
      adc_data = adc.out_data;
      adc_word_time = adc.out_time;
      adc_skip = adc.out_skip;
    end
  end

  // Errored symbols and lock changes, counted while counting is on
  longint errors = 0;
  longint losses = 0;
  longint locks = 0;
  longint first_error = -1;
  bit     counting = 1'b0;
  bit     was_locked = 1'b0;

  always @(posedge clk) begin
    if (counting && dut.u_checker.check_valid && dut.u_checker.check_locked) begin
      for (int symbol = 0; symbol < 18; symbol++) begin
        if (dut.u_checker.check_error[2 * symbol +: 2] != 2'd0) begin
          errors++;
          if (first_error < 0)
            first_error = cycle;
        end
      end
    end
    if (counting && was_locked && !dut.u_checker.locked_q)
      losses++;
    if (counting && !was_locked && dut.u_checker.locked_q)
      locks++;
    was_locked = dut.u_checker.locked_q;
  end

  // Mean phase of the interpolated points of lanes 0 and 17 against their symbols' centres
  real    phase_sum = 0.0;
  longint phase_count = 0;

  always @(posedge clk) begin
    if (dut.u_dsp.u_window.produce && line != null) begin
      logic [15:0] middle_time;
      int          residue;
      real         point;
      real         estimate;
      longint      symbol;
      real         first_error_ui;
      real         last_error_ui;
      middle_time = dut.u_dsp.u_window.mid_time;
      residue = $signed(16'(dut.u_dsp.u_loop.phase - {middle_time[5:0], 10'd0}));
      point = real'(middle_time) / 64.0 + real'(residue) / 65536.0;
      estimate = 18.0 * real'(cycle - latency - 2);
      point = point + 1024.0 * $floor((estimate - point) / 1024.0 + 0.5);
      symbol = line.symbol_near(point);
      if (symbol > 0) begin
        first_error_ui = point - line.symbol_instant(symbol);
        symbol = line.symbol_near(point + 17.0);
        last_error_ui = point + 17.0 - line.symbol_instant(symbol);
        phase_sum += (first_error_ui + last_error_ui) / 2.0;
        phase_count++;
      end
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b1)
      @(negedge clk);
    rdata = cfg_rdata;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, addr, value, unused);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    access(1'b0, addr, '0, value);
  endtask

  function automatic real rate_ppm();
    return (line.symbol_rate(line.line_time(18.0 * real'(cycle))) - 1.0) * 1.0e6;
  endfunction

  function automatic int frequency();
    return $signed(dut.u_dsp.u_loop.freq);
  endfunction

  function automatic real mean_phase();
    real mean;
    mean = phase_count > 0 ? phase_sum / real'(phase_count) : 0.0;
    phase_sum = 0.0;
    phase_count = 0;
    return mean;
  endfunction

  // The issue's lines: cursors around the main one, 1 UI apart, and the locked bench's line
  task automatic set_line();
    if (line_name == "reference")
      line.set_pulse('{0.0, 0.04, 1.0, 0.15, 0.03, 0.0}, 2, 1.0);
    else if (line_name == "post30")
      line.set_pulse('{0.0, 0.04, 1.0, 0.3, 0.05, 0.0}, 2, 1.0);
    line.lsb_per_level = lsb;
    line.noise_rms = 0.0;
    line.phase = 0.5;
  endtask

  // Bring-up of the integration notes at the nominal rate, and the taps and H1 it leaves
  logic [31:0] kept_taps[8];
  logic [31:0] kept_h1;

  task automatic bring_up();
    int waited;
    write_reg(REG_LOOP, loop_value);
    write_reg(REG_SLICER, slicer);
    write_reg(REG_ADC, 32'(latency));
    write_reg(REG_PHASE_INIT, phase_word(-line.phase));
    write_reg(REG_CTRL, 32'h0000_000D);
    waited = 0;
    while (!dut.u_checker.locked_q && waited < 4000) begin
      tick();
      waited++;
    end
    if (!dut.u_checker.locked_q)
      $display("RESULT scenario=%s bring-up failed: no lock with the loop open", scenario);
    tick(adapt_cycles);
    write_reg(REG_CTRL, 32'h0000_000F);
    tick(200);
    for (int tap = 0; tap < FFE_TAPS; tap++)
      read_reg(REG_COEF0 + 12'(tap), kept_taps[tap]);
    read_reg(REG_H1, kept_h1);
  endtask

  initial begin
    real    ppm;
    int     run_cycles;
    longint first_lock;
    longint enabled;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lsb=%f", lsb));
    void'($value$plusargs("line=%s", line_name));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("loop=%h", loop_value));
    void'($value$plusargs("adapt=%d", adapt_cycles));
    void'($value$plusargs("pause=%d", pause_cycles));
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "enable";
    $display("FFE_TAPS %0d", FFE_TAPS);
    if ($test$plusargs("slicer_level"))
      slicer = 32'($rtoi(4.0 * lsb + 0.5));
    line = new(64'(seed) * 7 + 3, 1'b1);
    set_line();
    line.set_pattern(1'b1);
    adc = new(line, latency, 64'(seed) * 31 + 5);
    void'($urandom(seed));
    stream_on = 1'b1;
    tick(4);
    rst_n = 1'b1;
    tick(12);

    if (scenario == "levels") begin
      // The faults' set-up on one line: bring-up, 20,000 cycles at the nominal rate, one SSC
      // period, errors counted from the end of the bring-up
      bring_up();
      counting = 1'b1;
      tick(20000);
      line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
      tick(SSC_PERIOD + 2000);
      $display("RESULT scenario=levels errors=%0d losses=%0d first_error=%0d", errors, losses, first_error);

    end else if (scenario == "enable") begin
      // Bring-up, a disable, the rate moved (or the SSC run to near -2,500 ppm on the way down),
      // the kept taps and H1 written back, a random PHASE_INIT and an enable with the loop closed;
      // errors counted from the enable
      ppm = -2500.0;
      run_cycles = 15000;
      void'($value$plusargs("ppm=%f", ppm));
      void'($value$plusargs("cycles=%d", run_cycles));
      bring_up();
      write_reg(REG_CTRL, 32'h0000_000E);
      if ($test$plusargs("ssc")) begin
        line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
        tick(11180 + int'($urandom % 2000) - 1000);
      end else begin
        line.ramp_to(ppm, 18.0 * real'(cycle), 18.0 * 100.0);
        tick(500);
      end
      for (int tap = 0; tap < FFE_TAPS; tap++)
        write_reg(REG_COEF0 + 12'(tap), kept_taps[tap]);
      write_reg(REG_H1, kept_h1);
      if ($test$plusargs("centre"))
        write_reg(REG_PHASE_INIT, phase_word(-line.phase));
      else
        write_reg(REG_PHASE_INIT, 32'($urandom % 65536));
      counting = 1'b1;
      first_lock = -1;
      enabled = cycle;
      write_reg(REG_CTRL, 32'h0000_000F);
      for (int step = 0; step < run_cycles; step++) begin
        tick();
        if (first_lock < 0 && dut.u_checker.locked_q)
          first_lock = cycle - enabled;
      end
      $display("RESULT scenario=enable ppm=%0.0f first_lock=%0d errors=%0d losses=%0d locks=%0d locked=%0d freq=%0d",
               rate_ppm(), first_lock, errors, losses, locks, dut.u_checker.locked_q, frequency());

    end else if (scenario == "pause") begin
      // A locked channel under the SSC near -2,500 ppm on the falling slope, the line held at a
      // constant value for pause_cycles, then the pattern again
      int     held_value;
      longint relocked;
      held_value = 3 * $rtoi(lsb);
      void'($value$plusargs("held=%d", held_value));
      bring_up();
      counting = 1'b1;
      line.start_ssc(5000.0, 18.0 * real'(SSC_PERIOD), 18.0 * real'(cycle));
      tick(11180 + int'($urandom % 2000) - 1000);
      line.stuck = 1'b1;
      line.stuck_value = held_value;
      tick(pause_cycles);
      line.stuck = 1'b0;
      errors = 0;
      relocked = -1;
      for (int step = 0; step < 20000; step++) begin
        tick();
        if (relocked < 0 && dut.u_checker.locked_q)
          relocked = step;
      end
      $display("RESULT scenario=pause pause=%0d relocked=%0d errors_after=%0d losses=%0d", pause_cycles, relocked,
               errors, losses);

    end else begin
      $display("RESULT scenario=%s unknown", scenario);
    end
    $display("mean phase of the last stretch %0.3f UI", mean_phase());
    $finish;
  end

endmodule
