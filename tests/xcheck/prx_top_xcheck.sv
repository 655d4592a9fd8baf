// Four-state reset check of the top, for the RTL and the placed netlists
`timescale 1ps/100fs

module prx_top_xcheck;

  localparam realtime CLK_PERIOD = 677.6ps;
  localparam realtime REG_CLK_PERIOD = 4ns;
  localparam int RESET_REG_CYCLES = 32;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 16;
  localparam int RELEASE_TIMEOUT = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   adc_valid = '0;
  logic [107:0] adc_data [8];
  logic [15:0]  adc_word_time [8];
  logic [7:0]   adc_skip = '0;
  logic [5:0]   adc_phase [8];
  logic         ev_valid;
  logic [63:0]  ev_data;
  logic         ev_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_start = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  initial begin
    foreach (adc_data[i]) begin
      adc_data[i] = '0;
      adc_word_time[i] = '0;
    end
  end

  prx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc0_valid(adc_valid[0]),
    .adc0_data(adc_data[0]),
    .adc0_word_time(adc_word_time[0]),
    .adc0_skip(adc_skip[0]),
    .adc0_phase(adc_phase[0]),
    .adc1_valid(adc_valid[1]),
    .adc1_data(adc_data[1]),
    .adc1_word_time(adc_word_time[1]),
    .adc1_skip(adc_skip[1]),
    .adc1_phase(adc_phase[1]),
    .adc2_valid(adc_valid[2]),
    .adc2_data(adc_data[2]),
    .adc2_word_time(adc_word_time[2]),
    .adc2_skip(adc_skip[2]),
    .adc2_phase(adc_phase[2]),
    .adc3_valid(adc_valid[3]),
    .adc3_data(adc_data[3]),
    .adc3_word_time(adc_word_time[3]),
    .adc3_skip(adc_skip[3]),
    .adc3_phase(adc_phase[3]),
    .adc4_valid(adc_valid[4]),
    .adc4_data(adc_data[4]),
    .adc4_word_time(adc_word_time[4]),
    .adc4_skip(adc_skip[4]),
    .adc4_phase(adc_phase[4]),
    .adc5_valid(adc_valid[5]),
    .adc5_data(adc_data[5]),
    .adc5_word_time(adc_word_time[5]),
    .adc5_skip(adc_skip[5]),
    .adc5_phase(adc_phase[5]),
    .adc6_valid(adc_valid[6]),
    .adc6_data(adc_data[6]),
    .adc6_word_time(adc_word_time[6]),
    .adc6_skip(adc_skip[6]),
    .adc6_phase(adc_phase[6]),
    .adc7_valid(adc_valid[7]),
    .adc7_data(adc_data[7]),
    .adc7_word_time(adc_word_time[7]),
    .adc7_skip(adc_skip[7]),
    .adc7_phase(adc_phase[7]),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Registers with a reset value in the register map, read after the idle window
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
    string       name;
  } reset_read_t;

  reset_read_t reads[] = '{
    '{16'h0000, 32'h5052_5801, "ID"},
    '{16'h0001, 32'h0000_0000, "STATUS"},
    '{16'h0002, 32'h0000_0000, "BIST_FAIL_MAP"},
    '{16'h0003, 32'h0000_0000, "EV_DROPS"},
    '{16'h0004, 32'h0000_0000, "CHAN_EN"},
    '{16'h0005, 32'h0000_0000, "EV_COUNT"},
    '{16'h0006, 32'h0000_0000, "ADC_DELAY"},
    '{16'h1000, 32'h0000_000E, "channel 0 CTRL"},
    '{16'h2000, 32'h0000_000E, "channel 1 CTRL"},
    '{16'h3000, 32'h0000_000E, "channel 2 CTRL"},
    '{16'h4000, 32'h0000_000E, "channel 3 CTRL"},
    '{16'h5000, 32'h0000_000E, "channel 4 CTRL"},
    '{16'h6000, 32'h0000_000E, "channel 5 CTRL"},
    '{16'h7000, 32'h0000_000E, "channel 6 CTRL"},
    '{16'h8000, 32'h0000_000E, "channel 7 CTRL"},
    '{16'h1001, 32'h0000_0000, "channel 0 STATUS"},
    '{16'h8032, 32'h0000_0000, "channel 7 EVENTS"}
  };

  bit released;
  bit reading;
  int clk_cycles;
  int reg_cycles;
  int control_unknown;
  int control_active;
  int data_unknown_valid;
  int data_unknown_idle;
  int read_mismatches;
  int read_timeouts;

  task automatic count_unknown(input string name, input int cycle, input logic [3:0] values);
    control_unknown++;
    if (control_unknown <= 5) begin
      $display("XCHECK unknown control output %s at cycle %0d: %b", name, cycle, values);
    end
  endtask

  task automatic count_active(input string name, input int cycle, input logic [3:0] values);
    control_active++;
    if (control_active <= 5) begin
      $display("XCHECK control output %s not idle at cycle %0d: %b", name, cycle, values);
    end
  endtask

  // Per-cycle checks from the release of reset, clk outputs at clk and reg_ack at reg_clk
  // Control outputs must be known in every cycle and idle (0), but for reg_ack during a read.
  // Data outputs may be unknown only while their valid is low.
  always @(negedge clk) begin
    if (released) begin
      clk_cycles++;
      if ($isunknown({ev_valid, bist_done, bist_fail})) begin
        count_unknown("ev_valid, bist_done, bist_fail", clk_cycles, {1'b0, ev_valid, bist_done, bist_fail});
      end else if (ev_valid || bist_done || bist_fail) begin
        count_active("ev_valid, bist_done, bist_fail", clk_cycles, {1'b0, ev_valid, bist_done, bist_fail});
      end
      // The phase commands hold 0 after reset while every channel is disabled
      foreach (adc_phase[n]) begin
        if ($isunknown(adc_phase[n])) begin
          count_unknown($sformatf("adc%0d_phase", n), clk_cycles, adc_phase[n][3:0]);
        end else if (adc_phase[n] != 6'd0) begin
          count_active($sformatf("adc%0d_phase", n), clk_cycles, adc_phase[n][3:0]);
        end
      end
      if (ev_valid === 1'b1 && $isunknown(ev_data)) begin
        data_unknown_valid++;
      end
      if (ev_valid !== 1'b1 && $isunknown(ev_data)) begin
        data_unknown_idle++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      reg_cycles++;
      if ($isunknown(reg_ack)) begin
        count_unknown("reg_ack", reg_cycles, {3'b000, reg_ack});
      end else if (reg_ack && !reading) begin
        count_active("reg_ack", reg_cycles, {3'b000, reg_ack});
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        data_unknown_valid++;
      end
      if (reg_ack !== 1'b1 && $isunknown(reg_rdata)) begin
        data_unknown_idle++;
      end
    end
  end

  task automatic read_register(input reset_read_t entry);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= entry.address;
    waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      read_timeouts++;
      $display("XCHECK read of %s: no acknowledge in %0d reg_clk cycles", entry.name, ACK_TIMEOUT);
    end else if (reg_rdata !== entry.value) begin
      read_mismatches++;
      $display("XCHECK read of %s: %h, reset value %h", entry.name, reg_rdata, entry.value);
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    reg_addr <= '0;
    waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 && waited < RELEASE_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      read_timeouts++;
      $display("XCHECK read of %s: acknowledge still %b %0d reg_clk cycles after the request fell",
               entry.name, reg_ack, RELEASE_TIMEOUT);
    end
  endtask

  initial begin
    string label;
    if (!$value$plusargs("label=%s", label)) begin
      label = "prx_top";
    end

    // Both resets from an unknown state, clocks running and inputs idle
    // The design's own assertions are off until release, because their disable conditions are
    // the local resets, which are still unknown in the first cycles.
    $assertoff(0, dut);
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    released = 1'b1;
    $asserton(0, dut);

    // Idle window, then a read of registers with a reset value through the register port
    repeat (IDLE_CYCLES) @(posedge clk);
    reading = 1'b1;
    foreach (reads[i]) begin
      read_register(reads[i]);
    end
    repeat (2) @(posedge reg_clk);
    reading = 1'b0;
    repeat (8) @(posedge reg_clk);

    $display("XCHECK %s: %0d clk and %0d reg_clk cycles checked, control unknown %0d, control not idle %0d, data unknown with valid %0d, reads %0d with %0d wrong and %0d unanswered, data unknown without valid %0d",
             label, clk_cycles, reg_cycles, control_unknown, control_active, data_unknown_valid, reads.size(),
             read_mismatches, read_timeouts, data_unknown_idle);
    if (control_unknown == 0 && control_active == 0 && data_unknown_valid == 0 && read_mismatches == 0
        && read_timeouts == 0 && clk_cycles > 0 && reg_cycles > 0) begin
      $display("XCHECK RESULT PASS");
    end else begin
      $display("XCHECK RESULT FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
