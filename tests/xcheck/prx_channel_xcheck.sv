// Four-state reset check of the channel partition, for the RTL and the placed netlist
`timescale 1ps/100fs

module prx_channel_xcheck;

  localparam realtime CLK_PERIOD = 677.6ps;
  // 32 reg_clk cycles of 4 ns, in clk cycles
  localparam int RESET_CYCLES = 189;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic [107:0] adc_data = '0;
  logic [15:0]  adc_word_time = '0;
  logic         adc_skip = 1'b0;
  logic [5:0]   adc_phase;
  logic         ev_valid;
  logic [31:0]  ev_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         mbist_en = 1'b0;
  logic         mbist_we = 1'b0;
  logic         mbist_re = 1'b0;
  logic [7:0]   mbist_addr = '0;
  logic         mbist_bg = 1'b0;
  logic         mbist_inv = 1'b0;
  logic [2:0]   mbist_sel = '0;
  logic         mbist_clear = 1'b0;
  logic [2:0]   mbist_fail;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  prx_channel dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Registers with a reset value in the register map, read after the idle window
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    string       name;
  } reset_read_t;

  reset_read_t reads[] = '{
    '{12'h000, 32'h0000_000E, "CTRL"},
    '{12'h001, 32'h0000_0000, "STATUS"},
    '{12'h002, 32'h0000_0010, "THRESH"},
    '{12'h003, 32'h0000_0020, "SLICER"},
    '{12'h004, 32'h0000_0202, "LOOP"},
    '{12'h005, 32'h0000_0000, "PHASE_INIT"},
    '{12'h007, 32'h0000_0080, "LOG_POST"},
    '{12'h008, 32'h0000_0000, "ADC"},
    '{12'h010, 32'h0000_0000, "COEF0"},
    '{12'h011, 32'h0000_0040, "COEF1"},
    '{12'h017, 32'h0000_0000, "H1"},
    '{12'h020, 32'h0000_0000, "PHASE"},
    '{12'h022, 32'h0000_0000, "TRIM"},
    '{12'h023, 32'h0000_0000, "ADC_PHASE"},
    '{12'h030, 32'h0000_0000, "CW_COUNT"},
    '{12'h031, 32'h0000_0000, "ERR_SYMBOLS"},
    '{12'h032, 32'h0000_0000, "EVENTS"},
    '{12'h033, 32'h0000_0000, "SLIPS"},
    '{12'h034, 32'h0000_0000, "UNCHECKED"},
    '{12'h035, 32'h0000_0000, "LOG_DROPS"},
    '{12'h036, 32'h0000_0000, "EMPTY"}
  };

  int checked_cycles;
  int control_unknown;
  int control_active;
  int data_unknown_valid;
  int data_unknown_idle;
  int read_mismatches;
  int read_timeouts;
  bit reading;

  // Per-cycle checks from the release of reset
  // Control outputs must be known in every cycle, and idle (0) but for cfg_ack during a read. The
  // phase command counts as one: after reset it holds 0 while the channel is disabled.
  // Data outputs may be unknown only while their valid is low.
  always @(negedge clk) begin
    if (rst_n) begin
      checked_cycles++;
      if ($isunknown({ev_valid, cfg_ack, mbist_fail, adc_phase})) begin
        control_unknown++;
        if (control_unknown <= 5) begin
          $display("XCHECK unknown control output at cycle %0d: ev_valid %b cfg_ack %b mbist_fail %b adc_phase %b",
                   checked_cycles, ev_valid, cfg_ack, mbist_fail, adc_phase);
        end
      end else if (ev_valid || mbist_fail != 3'b000 || adc_phase != 6'd0 || (cfg_ack && !reading)) begin
        control_active++;
        if (control_active <= 5) begin
          $display("XCHECK control output not idle at cycle %0d: ev_valid %b cfg_ack %b mbist_fail %b adc_phase %b",
                   checked_cycles, ev_valid, cfg_ack, mbist_fail, adc_phase);
        end
      end
      if ((ev_valid === 1'b1 && $isunknown(ev_data)) || (cfg_ack === 1'b1 && $isunknown(cfg_rdata))) begin
        data_unknown_valid++;
      end
      if ((ev_valid !== 1'b1 && $isunknown(ev_data)) || (cfg_ack !== 1'b1 && $isunknown(cfg_rdata))) begin
        data_unknown_idle++;
      end
    end
  end

  task automatic read_register(input reset_read_t entry);
    int waited;
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= entry.address;
    @(posedge clk);
    cfg_req <= 1'b0;
    cfg_addr <= '0;
    waited = 0;
    @(negedge clk);
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      read_timeouts++;
      $display("XCHECK read of %s: no acknowledge in %0d cycles", entry.name, ACK_TIMEOUT);
    end else if (cfg_rdata !== entry.value) begin
      read_mismatches++;
      $display("XCHECK read of %s: %h, reset value %h", entry.name, cfg_rdata, entry.value);
    end
  endtask

  initial begin
    string label;
    if (!$value$plusargs("label=%s", label)) begin
      label = "prx_channel";
    end

    // Reset from an unknown state, clocks running and inputs idle
    // The design's own assertions are off until release, because their disable conditions are
    // the local resets, which are still unknown in the first cycles.
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $asserton(0, dut);

    // Idle window, then a read of every register with a reset value
    repeat (IDLE_CYCLES) @(posedge clk);
    reading = 1'b1;
    foreach (reads[i]) begin
      read_register(reads[i]);
    end
    repeat (4) @(posedge clk);
    reading = 1'b0;
    repeat (4) @(posedge clk);

    $display("XCHECK %s: %0d cycles checked, control unknown %0d, control not idle %0d, data unknown with valid %0d, reads %0d with %0d wrong and %0d unanswered, data unknown without valid %0d",
             label, checked_cycles, control_unknown, control_active, data_unknown_valid, reads.size(),
             read_mismatches, read_timeouts, data_unknown_idle);
    if (control_unknown == 0 && control_active == 0 && data_unknown_valid == 0 && read_mismatches == 0
        && read_timeouts == 0 && checked_cycles > 0) begin
      $display("XCHECK RESULT PASS");
    end else begin
      $display("XCHECK RESULT FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
