// Top testbench for the strip's register trunks, crossing resets, event storage, BIST depth and adapting lines
module prx_top_strip_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import prx_tb_pkg::*;

  localparam int CHANNELS = 8;

  // The design's cycle counter leaves reset three cycles after the
  // synchronizer output from which the model counts
  localparam int STAMP_ORIGIN = -3;

  localparam int RESET_REG_CYCLES = 32;
  localparam int BIST_LIMIT = 5200;

  // Words held between the channels and the port with every one full
  localparam int HELD_WORDS = 49;

  // The link register and the FIFO behind it, which the link empties at one word a cycle
  localparam int LINK_AND_FIFO_WORDS = 25;

  // Clocks
  real  period_ns = 0.6776;
  real  reg_period_ns = 4.0;
  real  reg_clock_start = 1.13;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_clock_start);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Inputs, shared by the design and the model
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         adc_valid[CHANNELS];
  logic [107:0] adc_data[CHANNELS];
  logic [15:0]  adc_word_time[CHANNELS];
  logic         adc_skip[CHANNELS];
  logic         ev_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         bist_start = 1'b0;
  logic [35:0]  scan_in = '0;

  // The model answers on other cycles, so it has its own request
  logic         model_reg_req = 1'b0;

  // Outputs
  logic [5:0]   dut_adc_phase[CHANNELS];
  logic [5:0]   model_adc_phase[CHANNELS];
  logic         dut_ev_valid;
  logic [63:0]  dut_ev_data;
  logic         dut_reg_ack;
  logic [31:0]  dut_reg_rdata;
  logic [35:0]  dut_scan_out;
  logic         dut_bist_done;
  logic         dut_bist_fail;
  logic         model_ev_valid;
  logic [63:0]  model_ev_data;
  logic         model_reg_ack;
  logic [31:0]  model_reg_rdata;
  logic [35:0]  model_scan_out;
  logic         model_bist_done;
  logic         model_bist_fail;

  initial begin
    for (int n = 0; n < CHANNELS; n++) begin
      adc_valid[n] = 1'b0;
      adc_data[n] = '0;
      adc_word_time[n] = '0;
      adc_skip[n] = 1'b0;
    end
  end

  prx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (adc_valid[0]),
    .adc0_data      (adc_data[0]),
    .adc0_word_time (adc_word_time[0]),
    .adc0_skip      (adc_skip[0]),
    .adc0_phase     (dut_adc_phase[0]),
    .adc1_valid     (adc_valid[1]),
    .adc1_data      (adc_data[1]),
    .adc1_word_time (adc_word_time[1]),
    .adc1_skip      (adc_skip[1]),
    .adc1_phase     (dut_adc_phase[1]),
    .adc2_valid     (adc_valid[2]),
    .adc2_data      (adc_data[2]),
    .adc2_word_time (adc_word_time[2]),
    .adc2_skip      (adc_skip[2]),
    .adc2_phase     (dut_adc_phase[2]),
    .adc3_valid     (adc_valid[3]),
    .adc3_data      (adc_data[3]),
    .adc3_word_time (adc_word_time[3]),
    .adc3_skip      (adc_skip[3]),
    .adc3_phase     (dut_adc_phase[3]),
    .adc4_valid     (adc_valid[4]),
    .adc4_data      (adc_data[4]),
    .adc4_word_time (adc_word_time[4]),
    .adc4_skip      (adc_skip[4]),
    .adc4_phase     (dut_adc_phase[4]),
    .adc5_valid     (adc_valid[5]),
    .adc5_data      (adc_data[5]),
    .adc5_word_time (adc_word_time[5]),
    .adc5_skip      (adc_skip[5]),
    .adc5_phase     (dut_adc_phase[5]),
    .adc6_valid     (adc_valid[6]),
    .adc6_data      (adc_data[6]),
    .adc6_word_time (adc_word_time[6]),
    .adc6_skip      (adc_skip[6]),
    .adc6_phase     (dut_adc_phase[6]),
    .adc7_valid     (adc_valid[7]),
    .adc7_data      (adc_data[7]),
    .adc7_word_time (adc_word_time[7]),
    .adc7_skip      (adc_skip[7]),
    .adc7_phase     (dut_adc_phase[7]),
    .ev_valid       (dut_ev_valid),
    .ev_data        (dut_ev_data),
    .ev_ready       (ev_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (dut_reg_ack),
    .reg_rdata      (dut_reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out),
    .bist_done      (dut_bist_done),
    .bist_fail      (dut_bist_fail)
  );

  prx_top_model #(
    .STAMP_ORIGIN     (STAMP_ORIGIN),
    .EVENT_PIPE_DEPTH (2)
  ) model (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc0_valid     (adc_valid[0]),
    .adc0_data      (adc_data[0]),
    .adc0_word_time (adc_word_time[0]),
    .adc0_skip      (adc_skip[0]),
    .adc0_phase     (model_adc_phase[0]),
    .adc1_valid     (adc_valid[1]),
    .adc1_data      (adc_data[1]),
    .adc1_word_time (adc_word_time[1]),
    .adc1_skip      (adc_skip[1]),
    .adc1_phase     (model_adc_phase[1]),
    .adc2_valid     (adc_valid[2]),
    .adc2_data      (adc_data[2]),
    .adc2_word_time (adc_word_time[2]),
    .adc2_skip      (adc_skip[2]),
    .adc2_phase     (model_adc_phase[2]),
    .adc3_valid     (adc_valid[3]),
    .adc3_data      (adc_data[3]),
    .adc3_word_time (adc_word_time[3]),
    .adc3_skip      (adc_skip[3]),
    .adc3_phase     (model_adc_phase[3]),
    .adc4_valid     (adc_valid[4]),
    .adc4_data      (adc_data[4]),
    .adc4_word_time (adc_word_time[4]),
    .adc4_skip      (adc_skip[4]),
    .adc4_phase     (model_adc_phase[4]),
    .adc5_valid     (adc_valid[5]),
    .adc5_data      (adc_data[5]),
    .adc5_word_time (adc_word_time[5]),
    .adc5_skip      (adc_skip[5]),
    .adc5_phase     (model_adc_phase[5]),
    .adc6_valid     (adc_valid[6]),
    .adc6_data      (adc_data[6]),
    .adc6_word_time (adc_word_time[6]),
    .adc6_skip      (adc_skip[6]),
    .adc6_phase     (model_adc_phase[6]),
    .adc7_valid     (adc_valid[7]),
    .adc7_data      (adc_data[7]),
    .adc7_word_time (adc_word_time[7]),
    .adc7_skip      (adc_skip[7]),
    .adc7_phase     (model_adc_phase[7]),
    .ev_valid       (model_ev_valid),
    .ev_data        (model_ev_data),
    .ev_ready       (ev_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (model_reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (model_reg_ack),
    .reg_rdata      (model_reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out),
    .bist_done      (model_bist_done),
    .bist_fail      (model_bist_fail)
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

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
  endfunction

  // Watchdog
  longint watchdog_cycles = 30000;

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

  task automatic reg_tick(int count = 1);
    repeat (count)
      @(negedge reg_clk);
  endtask

  //--------------------------------------------------------------------------
  // Sample streams, one ADC interface per channel on the design's adcN_phase.
  // The grid follows the top's cycle count, the model's counter plus
  // STAMP_ORIGIN, and restarts with it after a core reset.
  pam4_line     line[CHANNELS];
  adc_interface adc[CHANNELS];
  bit           stream_on[CHANNELS];
  longint       grid_cycle = 0;

  always @(negedge clk) begin
    longint count;
    count = longint'(model.cycle_counter) + longint'(STAMP_ORIGIN);
    if (count != grid_cycle + 1) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (adc[n] != null)
          adc[n].restart();
        if (line[n] != null)
          line[n].pause += 18.0 * real'(count - grid_cycle - 1);
      end
    end
    grid_cycle = count;
    for (int n = 0; n < CHANNELS; n++) begin
      if (adc[n] == null)
        continue;
      adc[n].step(count, stream_on[n], dut_adc_phase[n]);
      adc_valid[n] = adc[n].out_valid;
      adc_data[n] = adc[n].out_data;
      adc_word_time[n] = adc[n].out_time;
      adc_skip[n] = adc[n].out_skip;
    end
  end

  // Events leaving the model's channels, which reach the slices two cycles later
  function automatic bit model_channel_event(int channel);
    case (channel)
      0: return model.g_channel[0].u_channel.ev_valid;
      1: return model.g_channel[1].u_channel.ev_valid;
      2: return model.g_channel[2].u_channel.ev_valid;
      3: return model.g_channel[3].u_channel.ev_valid;
      4: return model.g_channel[4].u_channel.ev_valid;
      5: return model.g_channel[5].u_channel.ev_valid;
      6: return model.g_channel[6].u_channel.ev_valid;
      default: return model.g_channel[7].u_channel.ev_valid;
    endcase
  endfunction

  // An error log entry of a model channel, and whether the model knows all of it
  function automatic logic [31:0] model_log(int channel, int index, output bit known);
    logic [31:0] mask;
    logic [31:0] value;
    case (channel)
      0: begin value = model.g_channel[0].u_channel.log_mem[index]; mask = model.g_channel[0].u_channel.log_known[index]; end
      1: begin value = model.g_channel[1].u_channel.log_mem[index]; mask = model.g_channel[1].u_channel.log_known[index]; end
      2: begin value = model.g_channel[2].u_channel.log_mem[index]; mask = model.g_channel[2].u_channel.log_known[index]; end
      3: begin value = model.g_channel[3].u_channel.log_mem[index]; mask = model.g_channel[3].u_channel.log_known[index]; end
      4: begin value = model.g_channel[4].u_channel.log_mem[index]; mask = model.g_channel[4].u_channel.log_known[index]; end
      5: begin value = model.g_channel[5].u_channel.log_mem[index]; mask = model.g_channel[5].u_channel.log_known[index]; end
      6: begin value = model.g_channel[6].u_channel.log_mem[index]; mask = model.g_channel[6].u_channel.log_known[index]; end
      default: begin value = model.g_channel[7].u_channel.log_mem[index]; mask = model.g_channel[7].u_channel.log_known[index]; end
    endcase
    known = mask === '1;
    return value;
  endfunction

  // A 32-bit half of a model channel's history at {bank, word[7:0], half}
  function automatic logic [31:0] model_history(int channel, int address, output bit known);
    logic [63:0] mask;
    logic [63:0] value;
    int          bank;
    int          index;
    bank = (address >> 9) & 1;
    index = (address >> 1) & 255;
    case (channel)
      0: begin value = model.g_channel[0].u_channel.hist_mem[bank][index]; mask = model.g_channel[0].u_channel.hist_known[bank][index]; end
      1: begin value = model.g_channel[1].u_channel.hist_mem[bank][index]; mask = model.g_channel[1].u_channel.hist_known[bank][index]; end
      2: begin value = model.g_channel[2].u_channel.hist_mem[bank][index]; mask = model.g_channel[2].u_channel.hist_known[bank][index]; end
      3: begin value = model.g_channel[3].u_channel.hist_mem[bank][index]; mask = model.g_channel[3].u_channel.hist_known[bank][index]; end
      4: begin value = model.g_channel[4].u_channel.hist_mem[bank][index]; mask = model.g_channel[4].u_channel.hist_known[bank][index]; end
      5: begin value = model.g_channel[5].u_channel.hist_mem[bank][index]; mask = model.g_channel[5].u_channel.hist_known[bank][index]; end
      6: begin value = model.g_channel[6].u_channel.hist_mem[bank][index]; mask = model.g_channel[6].u_channel.hist_known[bank][index]; end
      default: begin value = model.g_channel[7].u_channel.hist_mem[bank][index]; mask = model.g_channel[7].u_channel.hist_known[bank][index]; end
    endcase
    if (address & 1) begin
      known = mask[63:32] === '1;
      return value[63:32];
    end
    known = mask[31:0] === '1;
    return value[31:0];
  endfunction

  // From a random start the channel models write their macros before the
  // first reset reaches them, and mark those words as known. Every run still
  // holds rst_n after six reg_clk cycles, so the marks are cleared then.
  event forget_writes;

  initial begin
    reg_tick(6);
    -> forget_writes;
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : g_forget
    always @(forget_writes)
      for (int w = 0; w < 256; w++)
        model.g_channel[n].u_channel.log_known[w] = '0;
  end

  //--------------------------------------------------------------------------
  // Event link. ev_ready is decided first, then a word offered with ev_ready
  // high is taken at the next rising edge.
  int          ready_percent = 100;
  logic [63:0] seen_events[$];
  longint      seen_cycle[$];
  logic [63:0] pending_events[$];
  int          compared_events = 0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  int          core_reset_cycles = 0;

  // Arrival cycles of each channel's events while the wait is measured
  bit          record_arrivals = 1'b0;
  bit          check_waits = 1'b0;
  longint      arrival_cycle[CHANNELS][$];
  longint      longest_wait[CHANNELS];
  int          wait_limit = 0;

  // Monitors start once the first reset has acted, because a random start
  // state can show anything before it. Every run holds both resets from
  // time 0 for at least 32 reg_clk cycles.
  bit monitors_on = 1'b0;

  initial begin
    reg_tick(10);
    monitors_on = 1'b1;
  end

  // The design's own assertions read the start state until the first reset
  // has reached every unit
  initial begin
    $assertoff;
    reg_tick(6);
    $asserton;
  end

  always @(negedge clk) begin
    if (ready_percent >= 100)
      ev_ready = 1'b1;
    else if (ready_percent <= 0)
      ev_ready = 1'b0;
    else
      ev_ready = rng.below(100) < ready_percent;

    if (record_arrivals)
      for (int n = 0; n < CHANNELS; n++)
        if (model_channel_event(n))
          arrival_cycle[n].push_back(cycle + 2);

    if (monitors_on) begin
      if (held_valid && dut_ev_valid !== 1'b1 && rst_n === 1'b1)
        fail("ev_valid fell before the word was taken");
      else if (held_valid && dut_ev_valid === 1'b1 && dut_ev_data !== held_data)
        fail($sformatf("ev_data changed from %h to %h before it was taken", held_data, dut_ev_data));
      if (dut_ev_valid === 1'bx)
        fail("ev_valid unknown");

      if (dut_ev_valid === 1'b1 && ev_ready) begin
        seen_events.push_back(dut_ev_data);
        seen_cycle.push_back(cycle);
        pending_events.push_back(dut_ev_data);
        held_valid = 1'b0;
        if (check_waits)
          note_wait(dut_ev_data);
      end else begin
        held_valid = dut_ev_valid === 1'b1;
        held_data = dut_ev_data;
      end
    end

    // Compare in order once the model has the word
    while (pending_events.size() > 0 && model.expected_events.size() > 0) begin
      logic [63:0] expected;
      logic [63:0] seen;
      expected = model.expected_events.pop_front();
      seen = pending_events.pop_front();
      compared_events++;
      if (seen !== expected)
        fail($sformatf("event word: model %h (channel %0d, codeword %0d, stamp %0d), design %h (channel %0d, codeword %0d, stamp %0d)",
                       expected, expected[63:61], expected[60:48], expected[47:0],
                       seen, seen[63:61], seen[60:48], seen[47:0]));
    end

    // No event while the core is in reset, once the reset has reached the link
    core_reset_cycles = rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles >= 10) begin
      if (dut_ev_valid !== 1'b0)
        fail("ev_valid during the core reset");
      if (dut_bist_done !== 1'b0 || dut_bist_fail !== 1'b0)
        fail("bist_done or bist_fail during the core reset");
    end
  end

  // Cycles from a word's arrival in its slice to its transfer on the link,
  // with ev_ready high so that the transfer is in the first cycle offered
  function automatic void note_wait(logic [63:0] word);
    int     channel;
    longint waited;
    channel = int'(word[63:61]);
    if (arrival_cycle[channel].size() == 0) begin
      fail($sformatf("channel %0d word %h sent with no event raised for it", channel, word));
      return;
    end
    waited = cycle - arrival_cycle[channel].pop_front();
    if (waited > longest_wait[channel])
      longest_wait[channel] = waited;
    if (waited > longint'(wait_limit))
      fail($sformatf("channel %0d word %h sent %0d cycles after its arrival, at most %0d", channel, word,
                     waited, wait_limit));
  endfunction

  // Every word sent must have been expected, and every expected word sent
  task automatic drain_events(int limit = 400);
    int waited;
    tick(40);
    waited = 0;
    while ((model.expected_events.size() > 0 || pending_events.size() > 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (pending_events.size() > 0)
      fail($sformatf("%0d event words sent that the model did not expect, first %h",
                     pending_events.size(), pending_events[0]));
    if (model.expected_events.size() > 0)
      fail($sformatf("%0d event words expected and not sent, first %h",
                     model.expected_events.size(), model.expected_events[0]));
  endtask

  //--------------------------------------------------------------------------
  // Register port monitor on reg_clk
  int          reg_reset_cycles = 0;
  int          core_reset_reg_cycles = 0;
  logic        last_ack = 1'b0;
  logic        last_req = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(negedge reg_clk) begin
    reg_reset_cycles = reg_rst_n === 1'b0 ? reg_reset_cycles + 1 : 0;
    core_reset_reg_cycles = rst_n === 1'b0 ? core_reset_reg_cycles + 1 : 0;
    if (monitors_on) begin
      if (dut_reg_ack === 1'bx)
        fail("reg_ack unknown");
      if (dut_reg_ack !== 1'b1 && dut_reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h without reg_ack", dut_reg_rdata));
      if (last_ack && dut_reg_ack === 1'b1 && dut_reg_rdata !== last_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", last_rdata, dut_reg_rdata));
      if (last_ack && dut_reg_ack !== 1'b1 && last_req && rst_n === 1'b1 && reg_rst_n === 1'b1)
        fail("reg_ack fell while reg_req was high");
      if (dut_reg_ack === 1'b1 && !last_ack && !last_req)
        fail($sformatf("reg_ack rose without a request, reg_rdata %h", dut_reg_rdata));

      // Six reg_clk cycles cover the synchronizer and the local reset register
      if ((reg_reset_cycles >= 6 || core_reset_reg_cycles >= 6) && dut_reg_ack !== 1'b0)
        fail($sformatf("reg_ack during reset (reg_rst_n %b, rst_n %b)", reg_rst_n, rst_n));
    end

    last_ack = dut_reg_ack === 1'b1;
    last_req = reg_req;
    last_rdata = dut_reg_rdata;
  end

  //--------------------------------------------------------------------------
  // Register access. One process serves every access, on the design alone or
  // on the design and the model, and each side drops its request when it sees
  // its own acknowledge. An access made at once raises its request at the
  // falling edge of reg_clk that ended the last one, so the port sees it high
  // at the first rising edge after reg_ack fell.
  int          access_count = 0;
  bit          request_waiting = 1'b0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  bit          request_with_model;
  int          request_limit;
  bit          request_at_once;
  logic [31:0] request_rdata;
  logic [31:0] request_model_rdata;
  longint      request_cycles;

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit with_model = 1'b0,
                        input int limit = 17, input bit at_once = 1'b0);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_with_model = with_model;
    request_limit = limit;
    request_at_once = at_once;
    request_waiting = 1'b1;
    wait (!request_waiting);
    rdata = request_rdata;
  endtask

  initial forever begin
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          with_model;
    int          limit;
    bit          dut_done;
    bit          model_done;
    bit          dut_low;
    bit          model_low;
    logic [31:0] dut_value;
    logic [31:0] model_value;
    int          edges;
    longint      raised;

    wait (request_waiting);
    write = request_write;
    addr = request_addr;
    wdata = request_wdata;
    with_model = request_with_model;
    limit = request_limit;
    if (!request_at_once)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    model_reg_req = with_model;
    raised = cycle;
    dut_done = 1'b0;
    model_done = !with_model;
    dut_value = '0;
    model_value = 'x;
    edges = 0;
    while (!(dut_done && model_done)) begin
      @(negedge reg_clk);
      edges++;
      if (!dut_done && dut_reg_ack === 1'b1) begin
        dut_done = 1'b1;
        dut_value = dut_reg_rdata;
        request_cycles = cycle - raised;
        reg_req = 1'b0;
        if (edges > limit)
          fail($sformatf("access %s %h: reg_ack after %0d reg_clk edges, at most %0d",
                         write ? "write" : "read", addr, edges, limit));
      end
      if (!model_done && model_reg_ack === 1'b1) begin
        model_done = 1'b1;
        model_value = model_reg_rdata;
        model_reg_req = 1'b0;
      end
      if (edges > 64) begin
        fail($sformatf("access %s %h: no acknowledge (design %b, model %b)",
                       write ? "write" : "read", addr, dut_done, model_done));
        reg_req = 1'b0;
        model_reg_req = 1'b0;
        break;
      end
    end

    // Acknowledges fall, the design's within four edges of the request falling
    edges = 0;
    dut_low = 1'b0;
    model_low = !with_model;
    while (!(dut_low && model_low) && edges < 64) begin
      @(negedge reg_clk);
      edges++;
      if (!dut_low && dut_reg_ack !== 1'b1) begin
        dut_low = 1'b1;
        if (edges > 5)
          fail($sformatf("access %h: reg_ack fell %0d reg_clk edges after reg_req", addr, edges));
      end
      if (!model_low && model_reg_ack !== 1'b1)
        model_low = 1'b1;
    end
    if (!dut_low)
      fail($sformatf("access %h: reg_ack held after reg_req fell", addr));
    reg_we = 1'(rng.next());
    reg_addr = 16'(rng.next());
    reg_wdata = 32'(rng.next());
    access_count++;

    if (write && dut_done && dut_value !== 32'd0)
      fail($sformatf("write %h returned data %h", addr, dut_value));
    request_rdata = dut_value;
    request_model_rdata = model_value;
    request_waiting = 1'b0;
  end

  function automatic logic [15:0] channel_addr(int channel, logic [11:0] addr);
    return {4'(channel + 1), addr};
  endfunction

  // Writes that configure traffic go to the model too
  task automatic write_both(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, 1'b1);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s (register %h): expected %h, seen %h", what, addr, expected, value));
  endtask

  // A read of the design and the model. The model answers in other cycles,
  // so only state that holds still while the read crosses can be compared.
  task automatic expect_model(logic [15:0] addr, string what, output logic [31:0] value);
    access(1'b0, addr, 32'd0, value, 1'b1);
    if (value !== request_model_rdata)
      fail($sformatf("%s (register %h): model %h, design %h", what, addr, request_model_rdata, value));
  endtask

  // Back to back on the design alone
  task automatic write_now(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, 1'b0, 17, 1'b1);
  endtask

  task automatic expect_now(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value, 1'b0, 17, 1'b1);
    if (value !== expected)
      fail($sformatf("%s (register %h): expected %h, seen %h", what, addr, expected, value));
  endtask

  //--------------------------------------------------------------------------
  // Both resets, released away from the clock edges
  task automatic reset_both();
    @(negedge reg_clk);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_tick(RESET_REG_CYCLES);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // back_to_back: channels on one side of the centre hold complementary
  // values in PHASE_INIT and are read with no idle cycle between accesses.
  // Every read returns its own channel's value, also right after a write to
  // another channel, and a top register or an address of no channel read
  // right after a channel returns the top's value or zero.
  logic [31:0] phase_value[CHANNELS];

  task automatic set_phase_init(int channel, logic [31:0] value);
    write_now(channel_addr(channel, REG_PHASE_INIT), value);
    phase_value[channel] = value;
  endtask

  task automatic expect_phase_init(int channel, string what);
    expect_now(channel_addr(channel, REG_PHASE_INIT), phase_value[channel],
               $sformatf("%s: channel %0d PHASE_INIT", what, channel));
  endtask

  // Patterns whose OR differs from each of them
  function automatic logic [31:0] spread_value(int channel, bit inverted);
    logic [15:0] value;
    value = channel < 4 ? 16'h000F << (4 * channel) : 16'h1111 << (channel - 4);
    return {16'd0, inverted ? ~value : value};
  endfunction

  // Up to eight pairs of log entries, one of each channel, neither of whose
  // upper halves holds the other's
  task automatic read_log_pairs(int first, int second);
    int found;
    found = 0;
    for (int i = 0; i < 64 && found < 8; i++) begin
      logic [31:0] first_value;
      bit          first_known;
      first_value = model_log(first, i, first_known);
      if (!first_known)
        continue;
      for (int j = 0; j < 64; j++) begin
        logic [31:0] second_value;
        bit          second_known;
        logic [15:0] either;
        second_value = model_log(second, j, second_known);
        either = first_value[31:16] | second_value[31:16];
        if (!second_known || either == first_value[31:16] || either == second_value[31:16])
          continue;
        expect_now(channel_addr(first, REG_LOG | 12'(i)), first_value, $sformatf("channel %0d log entry %0d", first, i));
        expect_now(channel_addr(second, REG_LOG | 12'(j)), second_value, $sformatf("channel %0d log entry %0d", second, j));
        expect_now(channel_addr(first, REG_LOG | 12'(i)), first_value, $sformatf("channel %0d log entry %0d", first, i));
        found++;
        break;
      end
    end
    $display("back_to_back: %0d pairs of log entries of channels %0d and %0d read", found, first, second);
    if (found == 0)
      fail($sformatf("no log entries of channels %0d and %0d with different upper halves", first, second));
  endtask

  // Pairs of history halves, one of each channel, among the first four words
  // of both banks, whose bits 31:19 each hold a one that the other lacks.
  // These bits are the counts of codewords 4 to 7 and 12 to 15, which no
  // PHASE_INIT value or log entry of a short run reaches.
  localparam logic [31:0] HIGH_BITS = 32'hFFF8_0000;

  task automatic read_history_pairs(int first, int second);
    int found;
    found = 0;
    for (int a = 0; a < 32 && found < 8; a++) begin
      int          first_addr;
      logic [31:0] first_value;
      bit          first_known;
      first_addr = ((a >> 4) << 9) | (a & 15);
      first_value = model_history(first, first_addr, first_known);
      if (!first_known || (first_value & HIGH_BITS) == 0)
        continue;
      for (int b = 0; b < 32; b++) begin
        int          second_addr;
        logic [31:0] second_value;
        bit          second_known;
        logic [31:0] either;
        second_addr = ((b >> 4) << 9) | (b & 15);
        second_value = model_history(second, second_addr, second_known);
        either = (first_value | second_value) & HIGH_BITS;
        if (!second_known || either == (first_value & HIGH_BITS) || either == (second_value & HIGH_BITS))
          continue;
        expect_now(channel_addr(first, REG_HISTORY | 12'(first_addr)), first_value,
                   $sformatf("channel %0d history half %h", first, first_addr));
        expect_now(channel_addr(second, REG_HISTORY | 12'(second_addr)), second_value,
                   $sformatf("channel %0d history half %h", second, second_addr));
        expect_now(channel_addr(first, REG_HISTORY | 12'(first_addr)), first_value,
                   $sformatf("channel %0d history half %h", first, first_addr));
        found++;
        break;
      end
    end
    $display("back_to_back: %0d pairs of history halves of channels %0d and %0d read", found, first, second);
    if (found == 0)
      fail($sformatf("no history halves of channels %0d and %0d with complementary bits 31:19", first, second));
  endtask

  task automatic test_back_to_back();
    logic [31:0] pair_values[4][2] = '{'{32'h0000_00FF, 32'h0000_FF00}, '{32'h0000_FF00, 32'h0000_00FF},
                                       '{32'h0000_FFFF, 32'h0000_0000}, '{32'h0000_0000, 32'h0000_FFFF}};
    int          pairs[2][2] = '{'{1, 2}, '{5, 6}};
    int          log_offset[CHANNELS] = '{0, 50, 250, 0, 0, 150, 350, 0};
    logic [31:0] adc_delays;
    int          first;
    int          second;

    reset_both();
    reg_tick(4);

    // Error log entries hold the codeword number in their upper half, which
    // PHASE_INIT does not reach. Traffic fills the logs of both pairs, and
    // entries of the two channels of a pair whose upper halves differ are read
    // back to back.
    // Errors every 290 symbols on channels 1 and 5 and every 400 on channels
    // 2 and 6 give counts of 9 or 10 and of 6 or 7 per codeword, so history
    // bytes of a pair always differ both ways in bits 3:0.
    error_spacing[1] = 290;
    error_spacing[5] = 290;
    start_traffic(8'b0110_0110, log_offset, 70);
    tick(1000);
    stop_streams();
    tick(50);
    foreach (pairs[p]) begin
      read_log_pairs(pairs[p][0], pairs[p][1]);
      read_history_pairs(pairs[p][0], pairs[p][1]);
      read_history_pairs(pairs[p][1], pairs[p][0]);
    end

    // The top's ADC.delay copies give ADC_DELAY a value in all 32 bits
    adc_delays = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      write_now(channel_addr(n, REG_ADC), 32'(n + 1));
      adc_delays[4 * n +: 4] = 4'(n + 1);
    end
    for (int n = 0; n < CHANNELS; n++)
      set_phase_init(n, 32'd0);

    // Complementary pairs, channels 1 and 2 and channels 5 and 6
    foreach (pairs[p]) begin
      first = pairs[p][0];
      second = pairs[p][1];
      foreach (pair_values[v]) begin
        string what;
        what = $sformatf("pair %0d and %0d, values %h and %h", first, second, pair_values[v][0], pair_values[v][1]);
        set_phase_init(first, pair_values[v][0]);
        set_phase_init(second, pair_values[v][1]);
        expect_phase_init(first, what);
        expect_phase_init(second, what);
        expect_phase_init(first, what);
        expect_phase_init(second, what);
        expect_phase_init(second, what);
        expect_phase_init(first, what);

        // A read right after a write to the other channel of the pair
        set_phase_init(second, ~pair_values[v][1] & 32'h0000_FFFF);
        expect_phase_init(first, {what, ", after a write to the other"});
        set_phase_init(first, ~pair_values[v][0] & 32'h0000_FFFF);
        expect_phase_init(second, {what, ", after a write to the other"});
        expect_phase_init(first, {what, ", after a write to the other"});
      end
    end

    // Every ordered pair on each side, with one nibble or bit per channel
    // set and then with it clear
    for (int inverted = 0; inverted < 2; inverted++) begin
      for (int n = 0; n < CHANNELS; n++)
        set_phase_init(n, spread_value(n, inverted == 1));
      for (int side = 0; side < 2; side++)
        for (int a = 4 * side; a < 4 * side + 4; a++)
          for (int b = 4 * side; b < 4 * side + 4; b++)
            if (a != b) begin
              expect_phase_init(a, $sformatf("pair %0d then %0d", a, b));
              expect_phase_init(b, $sformatf("pair %0d then %0d", a, b));
            end

      // Across the centre
      for (int n = 0; n < 4; n++) begin
        expect_phase_init(n, "west then east");
        expect_phase_init(7 - n, "west then east");
        expect_phase_init(4 + n, "east then west");
        expect_phase_init(3 - n, "east then west");
      end
    end

    // Top registers, addresses of no channel and unlisted channel addresses
    // right after a channel read
    for (int n = 0; n < CHANNELS; n++)
      set_phase_init(n, 32'h0000_FFFF);
    expect_phase_init(1, "before ID");
    expect_now(TOP_ID, TOP_ID_VALUE, "ID after a channel read");
    expect_phase_init(6, "before ADC_DELAY");
    expect_now(TOP_ADC_DELAY, adc_delays, "ADC_DELAY after a channel read");
    expect_phase_init(2, "before EV_DROPS");
    expect_now(TOP_EV_DROPS, 32'd0, "EV_DROPS after a channel read");
    expect_phase_init(5, "before CHAN_EN");
    expect_now(TOP_CHAN_EN, 32'h0000_0066, "CHAN_EN after a channel read");
    expect_phase_init(0, "before an unlisted top address");
    expect_now(16'h0FFF, 32'd0, "unlisted top address after a channel read");
    for (int a = 9; a < 16; a++) begin
      logic [15:0] none;
      none = {4'(a), 12'(rng.next())};
      expect_phase_init(a % CHANNELS, $sformatf("before an access to %h", none));
      expect_now(none, 32'd0, "address of no channel after a channel read");
      expect_phase_init((a + 3) % CHANNELS, $sformatf("before a write to %h", none));
      write_now({4'(a), REG_PHASE_INIT}, 32'(rng.next()));
      expect_now({4'(a), REG_PHASE_INIT}, 32'd0, "address of no channel after a write to it");
    end
    for (int n = 0; n < CHANNELS; n++) begin
      int other;
      other = (n % 4 == 3) ? n - 3 : n + 1;
      expect_phase_init(n, "before an unlisted address");
      expect_now(channel_addr(other, 12'h009), 32'd0,
                 $sformatf("channel %0d unlisted address after channel %0d", other, n));
      expect_phase_init(n, "before a counter");
      expect_now(channel_addr(other, REG_LOG_DROPS), 32'd0,
                 $sformatf("channel %0d LOG_DROPS after channel %0d", other, n));
    end

    // A top read, then the channel again
    expect_now(TOP_ID, TOP_ID_VALUE, "ID");
    expect_phase_init(3, "after ID");
    expect_now({4'd9, 12'h000}, 32'd0, "address of no channel");
    expect_phase_init(4, "after an address of no channel");
  endtask

  //--------------------------------------------------------------------------
  // reg_reset_sweep: reg_rst_n alone, for the minimum length, asserted in
  // every clk cycle of a read of a far channel and a few past it, and a read
  // of the next channel on the same side raised as the reset ends. That read
  // returns its own value. The abandoned read may go unanswered, and an
  // answer before the reset takes effect carries the far channel's value.
  task automatic test_reg_reset_sweep();
    int          far_channels[2] = '{0, 7};
    int          near_channels[2] = '{1, 6};
    logic [31:0] value;
    int          transfer;
    int          answered;
    int          points;

    reset_both();
    reg_tick(4);
    phase_value[0] = 32'h0000_C35A;
    phase_value[1] = 32'h0000_3CA5;
    phase_value[6] = 32'h0000_691E;
    phase_value[7] = 32'h0000_96E1;
    foreach (far_channels[k]) begin
      write_now(channel_addr(far_channels[k], REG_PHASE_INIT), phase_value[far_channels[k]]);
      write_now(channel_addr(near_channels[k], REG_PHASE_INIT), phase_value[near_channels[k]]);
    end

    answered = 0;
    points = 0;
    foreach (far_channels[k]) begin
      access(1'b0, channel_addr(far_channels[k], REG_PHASE_INIT), 32'd0, value);
      transfer = int'(request_cycles);
      if (value !== phase_value[far_channels[k]])
        fail($sformatf("channel %0d PHASE_INIT %h, %h expected", far_channels[k], value,
                       phase_value[far_channels[k]]));
      $display("reg_reset_sweep: a read of channel %0d takes %0d clk cycles to its reg_ack", far_channels[k], transfer);
      for (int delay = 0; delay <= transfer + 4; delay++) begin
        bit acked;
        abandon_point(far_channels[k], near_channels[k], delay, acked);
        answered += acked;
        points++;
      end
    end
    $display("reg_reset_sweep: %0d resets, %0d abandoned reads answered before the reset took effect", points, answered);
  endtask

  task automatic abandon_point(int far, int near, int delay, output bit acked);
    logic [31:0] value;
    bit          asserted;
    bit          released;
    int          edges;
    int          reset_edges;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = channel_addr(far, REG_PHASE_INIT);
    reg_wdata = 32'(rng.next());
    acked = 1'b0;
    asserted = 1'b0;
    released = 1'b0;
    fork
      begin
        tick(delay);
        #0.1;
        reg_rst_n = 1'b0;
        asserted = 1'b1;
        #(RESET_REG_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
        released = 1'b1;

        // The next read, raised with the release
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = channel_addr(near, REG_PHASE_INIT);
      end
      begin
        // The host holds the request until its acknowledge, or until the
        // reset has held the port for six reg_clk cycles
        reset_edges = 0;
        while (!released) begin
          @(negedge reg_clk);
          if (released)
            break;
          if (asserted)
            reset_edges++;
          if (reg_req && dut_reg_ack === 1'b1) begin
            acked = 1'b1;
            value = dut_reg_rdata;
            reg_req = 1'b0;
            if (value !== phase_value[far])
              fail($sformatf("reset at %0d: channel %0d read answered %h before the reset, %h expected", delay,
                             far, value, phase_value[far]));
          end else if (reg_req && reset_edges >= 6) begin
            reg_req = 1'b0;
          end
        end
      end
    join

    // The read raised with the release
    edges = 0;
    while (dut_reg_ack !== 1'b1 && edges <= 25) begin
      @(negedge reg_clk);
      edges++;
    end
    if (dut_reg_ack !== 1'b1) begin
      fail($sformatf("reset at %0d after channel %0d's read: no reg_ack for channel %0d within 24 reg_clk cycles of the release",
                     delay, far, near));
    end else if (dut_reg_rdata === phase_value[far]) begin
      fail($sformatf("reset at %0d: channel %0d read returned the abandoned channel %0d's %h", delay, near, far,
                     dut_reg_rdata));
    end else if (dut_reg_rdata !== phase_value[near]) begin
      fail($sformatf("reset at %0d after channel %0d's read: channel %0d read %h, %h expected", delay, far, near,
                     dut_reg_rdata, phase_value[near]));
    end
    reg_req = 1'b0;
    reg_tick(6);
    if (dut_reg_ack !== 1'b0)
      fail($sformatf("reset at %0d: reg_ack held after reg_req fell", delay));
  endtask

  //--------------------------------------------------------------------------
  // reg_reset_short: reg_rst_n alone for 2, 3 and 4 reg_clk cycles, below the
  // minimum, asserted in every clk cycle of a read of a far channel, with the
  // next read on the same side raised as the reset ends. Below the minimum
  // the port promises only that the late answer of the abandoned read is never
  // taken, so a read that returns the abandoned channel's value fails, and so
  // does one that returns anything but its own channel's value, which
  // reg_rst_n leaves unchanged. Each point ends with a reset of the minimum
  // length, so that every point starts from a port that is specified.
  int short_answered;
  int short_unanswered;
  bit short_released;

  task automatic test_reg_reset_short();
    int          far_channels[2] = '{0, 7};
    int          near_channels[2] = '{1, 6};
    int          lengths[3] = '{2, 3, 4};
    logic [31:0] value;
    int          transfer;
    int          points;

    reset_both();
    reg_tick(4);
    phase_value[0] = 32'h0000_C35A;
    phase_value[1] = 32'h0000_3CA5;
    phase_value[6] = 32'h0000_691E;
    phase_value[7] = 32'h0000_96E1;
    foreach (far_channels[k]) begin
      write_now(channel_addr(far_channels[k], REG_PHASE_INIT), phase_value[far_channels[k]]);
      write_now(channel_addr(near_channels[k], REG_PHASE_INIT), phase_value[near_channels[k]]);
    end

    short_answered = 0;
    short_unanswered = 0;
    points = 0;
    foreach (far_channels[k]) begin
      access(1'b0, channel_addr(far_channels[k], REG_PHASE_INIT), 32'd0, value);
      transfer = int'(request_cycles);
      foreach (lengths[l])
        for (int delay = 0; delay <= transfer + 4; delay++) begin
          short_point(far_channels[k], near_channels[k], delay, lengths[l]);
          points++;
        end
    end
    $display("reg_reset_short: %0d resets, the next read answered after %0d and unanswered after %0d",
             points, short_answered, short_unanswered);
    if (short_answered == 0)
      fail("no read after a short reset was answered, so the tag went unchecked");
  endtask

  task automatic far_answer(int far, int delay, int length);
    if (dut_reg_rdata !== phase_value[far])
      fail($sformatf("short reset of %0d at %0d: channel %0d read answered %h before the reset, %h expected",
                     length, delay, far, dut_reg_rdata, phase_value[far]));
    reg_req = 1'b0;
  endtask

  task automatic short_point(int far, int near, int delay, int length);
    int edges;

    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = channel_addr(far, REG_PHASE_INIT);
    reg_wdata = 32'(rng.next());
    short_released = 1'b0;
    fork
      begin
        tick(delay);
        #0.1;
        reg_rst_n = 1'b0;
        #(length * reg_period_ns);
        reg_rst_n = 1'b1;
        short_released = 1'b1;
      end
      begin
        // The host holds its request through the reset and takes an answer
        // that comes before the reset acts
        while (!short_released) begin
          @(negedge reg_clk or posedge short_released);
          if (short_released)
            break;
          if (reg_req && dut_reg_ack === 1'b1)
            far_answer(far, delay, length);
        end
      end
    join
    if (reg_req && dut_reg_ack === 1'b1)
      far_answer(far, delay, length);

    // The next read as soon as the last acknowledge is down. The port's own
    // reset outlasts the pin by its synchronizer, so an address changed here
    // under a held request is first seen out of reset.
    edges = 0;
    while (dut_reg_ack === 1'b1 && edges < 8) begin
      @(negedge reg_clk);
      edges++;
    end
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = channel_addr(near, REG_PHASE_INIT);

    edges = 0;
    while (dut_reg_ack !== 1'b1 && edges < 64) begin
      @(negedge reg_clk);
      edges++;
    end
    if (dut_reg_ack !== 1'b1) begin
      short_unanswered++;
    end else begin
      short_answered++;
      if (dut_reg_rdata === phase_value[far])
        fail($sformatf("short reset of %0d at %0d: channel %0d read took the abandoned channel %0d's answer %h",
                       length, delay, near, far, dut_reg_rdata));
      else if (dut_reg_rdata !== phase_value[near])
        fail($sformatf("short reset of %0d at %0d after channel %0d's read: channel %0d read %h, %h expected",
                       length, delay, far, near, dut_reg_rdata, phase_value[near]));
    end
    reg_req = 1'b0;
    reg_tick(6);

    // A reset of the minimum length with the port idle
    #0.1;
    reg_rst_n = 1'b0;
    reg_tick(RESET_REG_CYCLES);
    #0.1;
    reg_rst_n = 1'b1;
    reg_tick(4);
  endtask

  //--------------------------------------------------------------------------
  // Traffic on clean lines: a pulse one UI wide, symbols centred half a grid
  // sample into it, decided without error by the reset gains, the loop open
  // with P at the symbol centres, and an event for every codeword that holds
  // an error
  function automatic void set_clean_line(int channel);
    real taps[$];
    taps.push_back(1.0);
    line[channel].set_pulse(taps, 0, 1.0);
    line[channel].noise_rms = 0.0;
    line[channel].phase = 0.5;
    line[channel].set_pattern(1'b1);
  endfunction

  task automatic configure_fixed(int channel);
    write_both(channel_addr(channel, REG_PHASE_INIT), phase_word(-line[channel].phase));
    write_both(channel_addr(channel, REG_ADC), 32'(adc[channel].latency));
    write_both(channel_addr(channel, REG_THRESH), 32'd0);
    write_both(channel_addr(channel, REG_CTRL), ctrl_word(1'b1, 1'b0, 1'b0, 1'b1));
  endtask

  task automatic wait_lock(int channel, int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      read_reg(channel_addr(channel, REG_STATUS), status);
      if (status[0])
        return;
    end
    fail($sformatf("channel %0d not locked within %0d cycles", channel, limit));
  endtask

  // Start the given channels, then errors from their offsets, every 400
  // symbols unless a run sets another spacing
  int error_spacing[CHANNELS] = '{default: 400};

  task automatic start_traffic(bit [7:0] channels, int offset[CHANNELS], int errors);
    for (int n = 0; n < CHANNELS; n++)
      if (channels[n]) begin
        set_clean_line(n);
        configure_fixed(n);
      end
    for (int n = 0; n < CHANNELS; n++)
      stream_on[n] = channels[n];
    tick(100);
    for (int n = 0; n < CHANNELS; n++)
      if (channels[n])
        wait_lock(n, 300);
    for (int n = 0; n < CHANNELS; n++)
      if (channels[n]) begin
        longint unsigned index;
        index = line[n].symbols_sent + longint'(offset[n]);
        repeat (errors) begin
          line[n].inject(index);
          index = index + longint'(error_spacing[n]);
        end
      end
  endtask

  task automatic stop_streams();
    for (int n = 0; n < CHANNELS; n++)
      stream_on[n] = 1'b0;
  endtask

  task automatic events_raised(output int raised);
    logic [31:0] value;
    raised = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      read_reg(channel_addr(n, REG_EVENTS), value);
      raised += int'(value);
    end
  endtask

  // Each channel's words leave in the order raised: codewords and stamps rise
  task automatic check_channel_order(int first);
    int     last_codeword[CHANNELS];
    longint last_stamp[CHANNELS];
    bit     seen[CHANNELS];
    for (int n = 0; n < CHANNELS; n++)
      seen[n] = 1'b0;
    for (int i = first; i < seen_events.size(); i++) begin
      int     channel;
      int     codeword;
      longint stamp;
      channel = int'(seen_events[i][63:61]);
      codeword = int'(seen_events[i][60:48]);
      stamp = longint'(seen_events[i][47:0]);
      if (seen[channel] && (codeword <= last_codeword[channel] || stamp <= last_stamp[channel]))
        fail($sformatf("channel %0d: codeword %0d stamped %0d sent after codeword %0d stamped %0d", channel,
                       codeword, stamp, last_codeword[channel], last_stamp[channel]));
      seen[channel] = 1'b1;
      last_codeword[channel] = codeword;
      last_stamp[channel] = stamp;
    end
  endtask

  // Drops counted by the design against the model's, once the last event has
  // passed the event pipelines and the drop counts
  task automatic check_drops(output logic [31:0] drops);
    read_reg(TOP_EV_DROPS, drops);
    expect_equal("EV_DROPS against the model", drops, model.expected_drops);
  endtask

  //--------------------------------------------------------------------------
  // full_stall: ev_ready low while every channel raises an event on every
  // codeword, all eight in the same cycle, until every buffer, trunk stage
  // and FIFO entry is full and further events are dropped
  task automatic test_full_stall();
    int          offset[CHANNELS] = '{50, 50, 50, 50, 50, 50, 50, 50};
    logic [31:0] drops;
    int          raised;
    int          mark;
    int          consecutive;

    reset_both();
    reg_tick(4);
    ready_percent = 0;
    start_traffic(8'hFF, offset, 120);
    tick(2600);
    stop_streams();
    tick(60);
    mark = seen_events.size();
    expect_equal("words taken while ev_ready was low", mark, 0);
    if (dut_ev_valid !== 1'b1)
      fail("no word offered while ev_ready was low");

    check_drops(drops);
    events_raised(raised);
    $display("full_stall: %0d events raised, %0d dropped", raised, drops);
    if (raised < HELD_WORDS + 2 * CHANNELS)
      fail($sformatf("%0d events raised, too few to fill every buffer and drop", raised));

    // Release with ev_ready high: the link register and the whole FIFO leave
    // in consecutive cycles. Then a random ready.
    ready_percent = 100;
    tick(HELD_WORDS + 20);
    consecutive = 1;
    while (mark + consecutive < seen_events.size()
           && seen_cycle[mark + consecutive] == seen_cycle[mark + consecutive - 1] + 1)
      consecutive++;
    $display("full_stall: %0d words taken in consecutive cycles after the release", consecutive);
    if (consecutive < LINK_AND_FIFO_WORDS)
      fail($sformatf("%0d words in consecutive cycles after the release, %0d expected", consecutive,
                     LINK_AND_FIFO_WORDS));
    ready_percent = 40;
    drain_events(2000);
    expect_equal("words held while ev_ready was low", seen_events.size() - mark, HELD_WORDS);
    expect_equal("events raised against words sent and drops", raised, seen_events.size() + int'(drops));
    ready_percent = 100;
    expect_reg(TOP_EV_COUNT, 32'(seen_events.size()), "EV_COUNT after the release");
    expect_reg(TOP_EV_DROPS, drops, "EV_DROPS after the release");
    check_channel_order(0);
  endtask

  //--------------------------------------------------------------------------
  // drops_adjacent: ev_ready low until every buffer is full, then events of
  // neighbouring channels on one side (1 and 2, 6 and 5) dropped in the same
  // cycle and one cycle apart in both orders. The upstream slice's drop reaches
  // its neighbour's drop-count stage one cycle later, so a drop of channel 1 (6)
  // followed by one of channel 2 (5) meets there in one cycle.
  int adjacent_pairs[2][2] = '{'{1, 2}, '{6, 5}};
  bit watch_drops = 1'b0;
  bit dropped_before[CHANNELS];
  int same_cycle_drops[2];
  int upstream_first_drops[2];
  int local_first_drops[2];

  // The model's state at the falling edge is the state at the start of the
  // next cycle, so an event leaving the pipeline then finds this buffer fill
  always @(negedge clk) begin
    bit dropping[CHANNELS];
    for (int n = 0; n < CHANNELS; n++)
      dropping[n] = !model.core_rst && model.pipe_valid[1][n] === 1'b1 && model.buffer[n].size() >= 2;
    if (watch_drops)
      foreach (adjacent_pairs[p]) begin
        int upstream;
        int local_channel;
        upstream = adjacent_pairs[p][0];
        local_channel = adjacent_pairs[p][1];
        if (dropping[upstream] && dropping[local_channel])
          same_cycle_drops[p]++;
        if (dropped_before[upstream] && dropping[local_channel])
          upstream_first_drops[p]++;
        if (dropped_before[local_channel] && dropping[upstream])
          local_first_drops[p]++;
      end
    for (int n = 0; n < CHANNELS; n++)
      dropped_before[n] = dropping[n];
  end

  // Each pair's second channel has its errors 18 symbols (one cycle) before,
  // on or after its first channel's, in turn, so the first error of each
  // codeword and its event fall in every relation
  localparam int ADJACENT_ERRORS = 300;
  localparam int ADJACENT_MIN = 6;

  task automatic test_drops_adjacent();
    int          offset[CHANNELS] = '{200, 50, 50, 200, 200, 50, 50, 200};
    int          shift[3] = '{0, 18, -18};
    logic [31:0] drops;
    int          raised;
    int          mark;

    reset_both();
    reg_tick(4);
    ready_percent = 0;
    foreach (adjacent_pairs[p]) begin
      same_cycle_drops[p] = 0;
      upstream_first_drops[p] = 0;
      local_first_drops[p] = 0;
    end
    start_traffic(8'hFF, offset, 0);
    for (int n = 0; n < CHANNELS; n++) begin
      longint unsigned base;
      base = line[n].symbols_sent + longint'(offset[n]);
      for (int k = 0; k < ADJACENT_ERRORS; k++) begin
        longint moved;
        moved = 0;
        if (n == 2)
          moved = shift[k % 3];
        else if (n == 5)
          moved = shift[(k + 1) % 3];
        line[n].inject(base + 64'(400 * k) + 64'(moved));
      end
    end
    watch_drops = 1'b1;
    tick(5000);
    stop_streams();
    tick(60);
    watch_drops = 1'b0;
    mark = seen_events.size();
    expect_equal("words taken while ev_ready was low", mark, 0);

    foreach (adjacent_pairs[p]) begin
      $display("drops_adjacent: channels %0d and %0d dropped in one cycle %0d times, %0d then %0d in consecutive cycles %0d times, %0d then %0d %0d times",
               adjacent_pairs[p][0], adjacent_pairs[p][1], same_cycle_drops[p], adjacent_pairs[p][0],
               adjacent_pairs[p][1], upstream_first_drops[p], adjacent_pairs[p][1], adjacent_pairs[p][0],
               local_first_drops[p]);
      if (same_cycle_drops[p] < ADJACENT_MIN || upstream_first_drops[p] < ADJACENT_MIN
          || local_first_drops[p] < ADJACENT_MIN)
        fail($sformatf("channels %0d and %0d: fewer than %0d drops of each kind", adjacent_pairs[p][0],
                       adjacent_pairs[p][1], ADJACENT_MIN));
    end

    check_drops(drops);
    events_raised(raised);
    $display("drops_adjacent: %0d events raised, %0d dropped", raised, drops);

    ready_percent = 100;
    drain_events(2000);
    expect_equal("words held while ev_ready was low", seen_events.size() - mark, HELD_WORDS);
    expect_equal("events raised against words sent and drops", raised, seen_events.size() + int'(drops));
    expect_reg(TOP_EV_COUNT, 32'(seen_events.size()), "EV_COUNT after the release");
    expect_reg(TOP_EV_DROPS, drops, "EV_DROPS after the release");
    check_channel_order(0);
  endtask

  //--------------------------------------------------------------------------
  // random_ready: heavy traffic with ev_ready random at rates that change
  // every few hundred cycles, and a long stall among them. Channels 0, 3 and
  // 6, 1, 4 and 7, and 2 and 5 raise their events in the same cycles.
  task automatic test_random_ready();
    int          offset[CHANNELS] = '{50, 147, 244, 50, 147, 244, 50, 147};
    int          rates[6] = '{0, 1, 3, 10, 40, 100};
    logic [31:0] drops;
    int          raised;
    longint      stop;

    reset_both();
    reg_tick(4);
    start_traffic(8'hFF, offset, 160);
    stop = cycle + 1500;
    while (cycle < stop) begin
      ready_percent = rates[rng.below(6)];
      tick(rng.range(80, 500));
    end
    ready_percent = 0;
    tick(1200);
    stop = cycle + 2000;
    while (cycle < stop) begin
      ready_percent = rates[rng.below(6)];
      tick(rng.range(80, 500));
    end
    stop_streams();
    tick(60);
    ready_percent = 100;
    drain_events(2000);
    check_drops(drops);
    events_raised(raised);
    $display("random_ready: %0d events raised, %0d sent, %0d dropped", raised, seen_events.size(), drops);
    if (drops == 0)
      fail("no event dropped, the traffic never filled the storage");
    expect_equal("events raised against words sent and drops", raised, seen_events.size() + int'(drops));
    expect_reg(TOP_EV_COUNT, 32'(seen_events.size()), "EV_COUNT");
    check_channel_order(0);
  endtask

  //--------------------------------------------------------------------------
  // far_near: the far channels 0 and 7 and the near channels 3 and 4 raise
  // their events in the same cycles, so the near slices and the centre choose
  // between them on every codeword. With ev_ready high every word leaves
  // within a bound of its arrival. Then a stall fills the storage and every
  // channel gets words out of the trunks after the release.
  // The event rules give 4 cycles for channel 3 and 8 for channel 7 here
  localparam int FAR_NEAR_WAIT = 8;

  task automatic test_far_near();
    int          offset[CHANNELS] = '{50, 0, 0, 50, 50, 0, 0, 50};
    bit [7:0]    active = 8'b1001_1001;
    logic [31:0] drops;
    int          raised;
    int          mark;
    int          sent[CHANNELS];
    int          late[CHANNELS];

    reset_both();
    reg_tick(4);
    for (int n = 0; n < CHANNELS; n++) begin
      arrival_cycle[n].delete();
      longest_wait[n] = 0;
    end
    wait_limit = FAR_NEAR_WAIT;
    record_arrivals = 1'b1;
    check_waits = 1'b1;
    start_traffic(active, offset, 160);

    // With ev_ready high, until every event raised has been sent
    tick(1500);
    record_arrivals = 1'b0;
    tick(FAR_NEAR_WAIT + 2);
    check_waits = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (arrival_cycle[n].size() > 0)
        fail($sformatf("channel %0d: %0d events not sent within %0d cycles", n, arrival_cycle[n].size(),
                       FAR_NEAR_WAIT));
      if (!active[n])
        continue;
      $display("far_near: channel %0d, longest wait %0d cycles from arrival to transfer", n, longest_wait[n]);
      if (longest_wait[n] == 0)
        fail($sformatf("channel %0d sent no word with ev_ready high", n));
    end
    read_reg(TOP_EV_DROPS, drops);
    expect_equal("EV_DROPS with ev_ready high", drops, 0);

    // Stall, then a random ready
    ready_percent = 0;
    tick(30);
    mark = seen_events.size();
    tick(2200);
    stop_streams();
    tick(60);
    check_drops(drops);
    if (drops == 0)
      fail("no event dropped in the stall");
    ready_percent = 30;
    drain_events(2000);
    for (int n = 0; n < CHANNELS; n++) begin
      sent[n] = 0;
      late[n] = 0;
    end
    for (int i = mark; i < seen_events.size(); i++) begin
      sent[int'(seen_events[i][63:61])]++;
      if (i >= mark + LINK_AND_FIFO_WORDS)
        late[int'(seen_events[i][63:61])]++;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      if (!active[n]) begin
        expect_equal($sformatf("words of the idle channel %0d", n), sent[n], 0);
        continue;
      end
      $display("far_near: channel %0d, %0d words after the stall, %0d of them behind the FIFO", n, sent[n], late[n]);
      if (late[n] == 0)
        fail($sformatf("channel %0d: no word of it left the trunks after the release", n));
    end
    expect_equal("words held in the stall", seen_events.size() - mark, HELD_WORDS - 2 * 4);
    events_raised(raised);
    expect_equal("events raised against words sent and drops", raised, seen_events.size() + int'(drops));
    check_channel_order(0);
  endtask

  //--------------------------------------------------------------------------
  // bist_done_depth: SRAM faults given by +sram_fault in the far channels 0
  // and 7 are in BIST_FAIL_MAP and bist_fail when bist_done rises, within
  // 5,200 cycles of the start at the pin
  task automatic test_bist_done_depth();
    string       faults;
    logic [31:0] expected_map;
    logic [31:0] value;
    longint      start;
    int          waited;

    if (!$value$plusargs("sram_fault=%s", faults)) begin
      fail("bist_done_depth needs +sram_fault=<instance>:<addr>:<bit>:<value>[,...]");
      return;
    end
    expected_map = fault_map(faults);
    if (expected_map == 0)
      return;

    reset_both();
    reg_tick(4);
    @(negedge clk);
    #0.2;
    bist_start = 1'b1;
    start = cycle;
    waited = 0;
    while (dut_bist_done !== 1'b1 && waited < BIST_LIMIT) begin
      tick();
      waited++;
      if (waited == 8) begin
        #0.2;
        bist_start = 1'b0;
      end
      if (dut_bist_fail === 1'b1 && dut_bist_done !== 1'b1)
        fail("bist_fail before bist_done");
    end
    $display("bist_done_depth: bist_done %0d cycles after the start at the pin", cycle - start);
    if (dut_bist_done !== 1'b1) begin
      fail($sformatf("bist_done not set within %0d cycles of the start", BIST_LIMIT));
      return;
    end
    if (dut_bist_fail !== 1'b1)
      fail($sformatf("bist_fail not set with bist_done for the faults %s", faults));
    tick(40);
    if (dut_bist_done !== 1'b1 || dut_bist_fail !== 1'b1)
      fail("bist_done or bist_fail fell after the run");
    read_reg(TOP_BIST_FAIL_MAP, value);
    if (value !== expected_map)
      fail($sformatf("BIST_FAIL_MAP %h for the faults %s, %h expected", value, faults, expected_map));
    expect_reg(TOP_STATUS, 32'b0110, "STATUS after a failing run");
  endtask

  // Expected map of a fault list; every fault must lie in channel 0 or 7
  function automatic logic [31:0] fault_map(string faults);
    logic [31:0] map;
    int          start;
    map = '0;
    start = 0;
    for (int i = 0; i <= faults.len(); i++) begin
      string entry;
      int    channel;
      int    macro;
      if (i < faults.len() && faults.getc(i) != ",")
        continue;
      entry = faults.substr(start, i - 1);
      start = i + 1;
      channel = -1;
      macro = -1;
      for (int k = 0; k + 11 <= entry.len(); k++) begin
        if (entry.substr(k, k + 9) == "u_channel_")
          channel = entry.getc(k + 10) - "0";
        if (entry.substr(k, k + 10) == "u_hist_even")
          macro = 0;
        if (entry.substr(k, k + 9) == "u_hist_odd")
          macro = 1;
        if (entry.substr(k, k + 10) == "u_error_log")
          macro = 2;
      end
      if ((channel != 0 && channel != 7) || macro < 0) begin
        fail($sformatf("+sram_fault entry %s: a macro of channel 0 or 7 expected", entry));
        return '0;
      end
      map[3 * channel + macro] = 1'b1;
    end
    return map;
  endfunction

  //--------------------------------------------------------------------------
  // test_mode_resets: each reset alone, with scan_en at 0 and both clocks
  // running, measured in clock edges at the ports with test_mode at 0 and then
  // at 1. The bypass must take exactly two edges off rst_n to bist_done falling
  // after a refused start (clk edges) and off rst_n and reg_rst_n to reg_ack
  // falling under a held read (reg_clk edges). A write whose request sees
  // reg_rst_n a swept number of clk edges later reaches its channel only if the
  // clk half of the crossing is reset after the write has left it, so the
  // earliest edge at which it lands must move two edges later. Each held read
  // is served again within 24 reg_clk cycles of the release.
  localparam int RESET_SERVE_LIMIT = 24;
  localparam int BYPASSED_EDGES = 2;

  // Rising edges of clk, in ps
  longint clk_rise_ps = 0;
  longint clk_period_ps = 0;

  always @(posedge clk) begin
    longint now_ps;
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
    if (clk_rise_ps > 0)
      clk_period_ps = now_ps - clk_rise_ps;
    clk_rise_ps = now_ps;
  end

  // Called at a falling edge of reg_clk: ps from the next rising edge of
  // reg_clk to the first rising edge of clk after it
  function automatic longint next_reg_phase();
    longint rise_ps;
    rise_ps = longint'($rtoi($realtime * 1000.0 + 0.5)) + longint'($rtoi(reg_period_ns * 500.0 + 0.5));
    return clk_period_ps - (rise_ps - clk_rise_ps) % clk_period_ps;
  endfunction

  // Counts of clk edges from a rising edge of reg_clk to each of the next four.
  // Points of one class have the same clk edges between the edge that sees a
  // request and each edge at which the port can launch it, so a sweep's delays
  // mean the same in both modes.
  function automatic longint phase_class(longint phase_ps);
    longint reg_ps;
    longint signature;
    reg_ps = longint'($rtoi(reg_period_ns * 1000.0 + 0.5));
    signature = 0;
    for (int n = 1; n <= 4; n++)
      signature = signature * 64 + (longint'(n) * reg_ps - phase_ps) / clk_period_ps;
    return signature;
  endfunction

  task automatic wait_phase_class();
    longint wanted;
    int     tries;
    wanted = phase_class(clk_period_ps / 20);
    tries = 0;
    do begin
      @(negedge reg_clk);
      tries++;
    end while (phase_class(next_reg_phase()) != wanted && tries < 100);
    if (tries >= 100)
      fail("no reg_clk edge in the chosen phase class within 100 cycles");
  endtask

  // Clock edges from a reset's assertion until the output is seen low
  task automatic clk_edges_to_bist_done_low(output int edges);
    edges = 0;
    while (dut_bist_done !== 1'b0 && edges < 40) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end
    if (dut_bist_done !== 1'b0)
      fail("bist_done held through the core reset");
  endtask

  task automatic reg_edges_to_ack_low(output int edges);
    edges = 0;
    while (dut_reg_ack !== 1'b0 && edges < 40) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end
    if (dut_reg_ack !== 1'b0)
      fail("reg_ack held through the reset");
  endtask

  // A read raised at a falling edge of reg_clk and held after its acknowledge
  task automatic hold_read(logic [15:0] addr, logic [31:0] expected, string what);
    int edges;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    reg_wdata = '0;
    edges = 0;
    while (dut_reg_ack !== 1'b1 && edges < 17) begin
      @(negedge reg_clk);
      edges++;
    end
    if (dut_reg_ack !== 1'b1)
      fail($sformatf("%s: no reg_ack to the read of %h", what, addr));
    else if (dut_reg_rdata !== expected)
      fail($sformatf("%s: read of %h returned %h, %h expected", what, addr, dut_reg_rdata, expected));
  endtask

  // Holds a reset asserted at asserted_at for the minimum length, then stops
  // just after a falling edge of reg_clk
  task automatic hold_reset(realtime asserted_at);
    while ($realtime - asserted_at < real'(RESET_REG_CYCLES) * reg_period_ns)
      @(negedge reg_clk);
    #0.1;
  endtask

  // The held read served again after the release, then dropped
  task automatic serve_after_release(logic [31:0] expected, string what, output int edges);
    int falling;
    edges = 0;
    while (dut_reg_ack !== 1'b1 && edges < 40) begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end
    if (dut_reg_ack !== 1'b1 || edges > RESET_SERVE_LIMIT)
      fail($sformatf("%s: held read not served within %0d reg_clk cycles of the release", what,
                     RESET_SERVE_LIMIT));
    else if (dut_reg_rdata !== expected)
      fail($sformatf("%s: held read served with %h after the release, %h expected", what, dut_reg_rdata,
                     expected));
    reg_req = 1'b0;
    falling = 0;
    while (dut_reg_ack !== 1'b0 && falling < 6) begin
      @(negedge reg_clk);
      falling++;
    end
    if (dut_reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack held after reg_req fell", what));
    reg_tick(2);
  endtask

  // A write of channel 3's PHASE_INIT with reg_rst_n asserted after the given
  // number of clk edges from the first reg_clk edge that sees the request. The
  // host drops the request at its acknowledge, or six reg_clk cycles into the
  // reset, so that it is not served again.
  task automatic write_under_port_reset(int delay, logic [15:0] old_value, logic [15:0] new_value,
                                        string what, output bit landed);
    logic [31:0] value;
    bit          asserted;
    bit          released;
    int          reset_edges;

    wait_phase_class();
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = channel_addr(3, REG_PHASE_INIT);
    reg_wdata = {16'd0, new_value};
    asserted = 1'b0;
    released = 1'b0;
    fork
      begin
        @(posedge reg_clk);
        repeat (delay)
          @(posedge clk);
        @(negedge clk);
        #0.1;
        reg_rst_n = 1'b0;
        asserted = 1'b1;
        reg_tick(RESET_REG_CYCLES + 1);
        #0.1;
        reg_rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        reset_edges = 0;
        while (!released) begin
          @(negedge reg_clk);
          if (released)
            break;
          if (asserted)
            reset_edges++;
          if (reg_req && dut_reg_ack === 1'b1)
            reg_req = 1'b0;
          else if (reg_req && reset_edges >= 6)
            reg_req = 1'b0;
        end
      end
    join

    reg_tick(4);
    read_reg(channel_addr(3, REG_PHASE_INIT), value);
    landed = value === {16'd0, new_value};
    if (!landed && value !== {16'd0, old_value})
      fail($sformatf("%s: reg_rst_n %0d clk edges into a write of %h over %h left PHASE_INIT at %h", what, delay,
                     new_value, old_value, value));
  endtask

  // Earliest delay at which the write lands, with every later one landing too
  task automatic port_reset_write_threshold(string what, output int threshold);
    logic [31:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit          landed;
    int          landed_run;

    read_reg(channel_addr(3, REG_PHASE_INIT), value);
    old_value = value[15:0];
    threshold = -1;
    landed_run = 0;
    for (int delay = 0; delay <= 40 && landed_run < 3; delay++) begin
      do
        new_value = 16'(rng.next());
      while (new_value == old_value);
      write_under_port_reset(delay, old_value, new_value, what, landed);
      if (landed) begin
        if (threshold < 0)
          threshold = delay;
        landed_run++;
        old_value = new_value;
      end else if (threshold >= 0) begin
        fail($sformatf("%s: write lost with reg_rst_n %0d clk edges after the request, landed at %0d", what, delay,
                       threshold));
      end
    end
    if (threshold < 0)
      fail($sformatf("%s: no write landed under reg_rst_n", what));
    else if (threshold == 0)
      fail($sformatf("%s: the write landed with reg_rst_n at the request, so no edge was measured", what));
  endtask

  task automatic reset_latencies(bit bypass, output int core_clk, output int core_reg, output int core_serve,
                                 output int port_reg, output int port_serve, output int threshold);
    string   what;
    realtime asserted_at;

    what = $sformatf("test_mode %0d", bypass);

    // A refused BIST start leaves bist_done high
    write_now(channel_addr(6, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1));
    expect_now(TOP_CHAN_EN, 32'h0000_0040, {what, ": CHAN_EN with channel 6 enabled"});
    @(negedge clk);
    #0.2;
    bist_start = 1'b1;
    tick(8);
    #0.2;
    bist_start = 1'b0;
    tick(20);
    if (dut_bist_done !== 1'b1 || dut_bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b, bist_fail %b after a refused start", what, dut_bist_done, dut_bist_fail));
    expect_now(TOP_STATUS, 32'b1010, {what, ": STATUS after a refused start"});

    // rst_n alone under a held read of channel 0
    hold_read(channel_addr(0, REG_CTRL), 32'h0000_000E, {what, ", before rst_n"});
    @(negedge reg_clk);
    #0.1;
    rst_n = 1'b0;
    asserted_at = $realtime;
    fork
      clk_edges_to_bist_done_low(core_clk);
      reg_edges_to_ack_low(core_reg);
    join
    hold_reset(asserted_at);
    rst_n = 1'b1;
    serve_after_release(32'h0000_000E, {what, ", rst_n"}, core_serve);
    expect_now(TOP_CHAN_EN, 32'd0, {what, ": CHAN_EN after rst_n"});
    expect_now(TOP_STATUS, 32'd0, {what, ": STATUS after rst_n"});
    if (dut_bist_done !== 1'b0)
      fail($sformatf("%s: bist_done high after rst_n", what));

    // reg_rst_n alone under a held read of channel 7
    write_now(channel_addr(7, REG_PHASE_INIT), 32'h0000_A55A);
    hold_read(channel_addr(7, REG_PHASE_INIT), 32'h0000_A55A, {what, ", before reg_rst_n"});
    @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    asserted_at = $realtime;
    reg_edges_to_ack_low(port_reg);
    hold_reset(asserted_at);
    reg_rst_n = 1'b1;
    serve_after_release(32'h0000_A55A, {what, ", reg_rst_n"}, port_serve);

    port_reset_write_threshold(what, threshold);

    $display("test_mode_resets %s: rst_n to bist_done low %0d clk edges, to reg_ack low %0d reg_clk edges, served %0d reg_clk edges after the release",
             what, core_clk, core_reg, core_serve);
    $display("test_mode_resets %s: reg_rst_n to reg_ack low %0d reg_clk edges, served %0d reg_clk edges after the release",
             what, port_reg, port_serve);
    $display("test_mode_resets %s: a write lands under reg_rst_n from %0d clk edges after its request",
             what, threshold);
  endtask

  // test_mode changes only while both resets are asserted
  task automatic reset_into_mode(bit mode);
    @(negedge reg_clk);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_tick(4);
    test_mode = mode;
    reg_tick(RESET_REG_CYCLES);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_tick(4);
  endtask

  task automatic expect_bypass(string what, int function_edges, int test_edges, int change);
    if (test_edges != function_edges + change)
      fail($sformatf("%s: %0d with test_mode 1 and %0d with test_mode 0, %0d expected", what, test_edges,
                     function_edges, function_edges + change));
  endtask

  task automatic test_test_mode_resets();
    int core_clk[2];
    int core_reg[2];
    int core_serve[2];
    int port_reg[2];
    int port_serve[2];
    int threshold[2];

    scan_en = 1'b0;
    reset_both();
    reg_tick(4);
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        reset_into_mode(1'b1);
      reset_latencies(mode == 1, core_clk[mode], core_reg[mode], core_serve[mode], port_reg[mode],
                      port_serve[mode], threshold[mode]);
    end
    reset_into_mode(1'b0);

    expect_bypass("rst_n to bist_done low, in clk edges", core_clk[0], core_clk[1], -BYPASSED_EDGES);
    expect_bypass("rst_n to reg_ack low, in reg_clk edges", core_reg[0], core_reg[1], -BYPASSED_EDGES);
    expect_bypass("reg_rst_n to reg_ack low, in reg_clk edges", port_reg[0], port_reg[1], -BYPASSED_EDGES);
    expect_bypass("first clk edge for reg_rst_n after a write that still lands", threshold[0], threshold[1],
                  BYPASSED_EDGES);
  endtask

  //--------------------------------------------------------------------------
  // adapting_lines: every channel on PRBS31Q through a pulse with ISI and
  // noise, with the timing loop and the LMS on, and the odd channels on
  // inverted lines, so that their main tap is negative. Injected errors raise
  // events on every channel. With the streams stopped, each channel's taps,
  // h1, loop state, command and counters must equal the model's, and every
  // main tap must have left its start value.

  // Symbol-spaced samples 0.1, 1.0, 0.35 and 0.1 of a pulse that starts 1.5 UI
  // ahead of its peak
  real ISI_PULSE[$] = '{0.0, 0.1, 0.55, 1.0, 0.7, 0.35, 0.2, 0.1, 0.04};

  localparam int ADAPT_CYCLES = 1500;
  localparam int ADAPT_ERROR_SPACING = 300;

  // adc_phase against the model in every cycle of the run. Watching starts
  // once the commands have settled after the enables, which the model takes in
  // other cycles than the design.
  bit     watch_phase = 1'b0;
  longint phase_compared = 0;
  int     phase_mismatches[CHANNELS] = '{default: 0};

  always @(negedge clk)
    if (watch_phase)
      for (int n = 0; n < CHANNELS; n++) begin
        phase_compared++;
        if (dut_adc_phase[n] !== model_adc_phase[n]) begin
          if (phase_mismatches[n] == 0)
            fail($sformatf("channel %0d adc_phase: model %0d, design %0d", n, model_adc_phase[n],
                           dut_adc_phase[n]));
          phase_mismatches[n]++;
        end
      end

  function automatic void set_adapting_line(int channel, bit inverted);
    real taps[$];
    foreach (ISI_PULSE[k])
      taps.push_back(inverted ? -ISI_PULSE[k] : ISI_PULSE[k]);
    line[channel].set_pulse(taps, 3, 0.5);
    line[channel].noise_rms = 0.4;
    line[channel].phase = 0.35 + 0.04 * real'(channel);
    line[channel].set_pattern(1'b1);
  endfunction

  // Start taps for the pulse, of the opposite sign on an inverted line, P
  // 0.06 UI off the symbol centres, and taps 1 and 2 and h1 adapting. Tap 3
  // lies above the FFE's three taps, so its write must change nothing.
  task automatic configure_adapting(int channel, bit inverted);
    write_both(channel_addr(channel, REG_COEF0), inverted ? 32'h06 : 32'hFA);
    if (inverted)
      write_both(channel_addr(channel, REG_COEF0 + 12'd1), 32'hC0);
    write_both(channel_addr(channel, REG_COEF0 + 12'd3), 32'hFA);
    write_both(channel_addr(channel, REG_H1), 32'd11);
    write_both(channel_addr(channel, REG_LMS), 32'h0000_8601);
    write_both(channel_addr(channel, REG_THRESH), 32'd2);
    write_both(channel_addr(channel, REG_ADC), 32'(adc[channel].latency));
    write_both(channel_addr(channel, REG_PHASE_INIT), phase_word(0.06 - line[channel].phase));
    write_both(channel_addr(channel, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1));
  endtask

  task automatic test_adapting_lines();
    logic [11:0] state_regs[5] = '{REG_H1, REG_PHASE, REG_FREQ, REG_TRIM, REG_ADC_PHASE};
    string       state_names[5] = '{"H1", "PHASE", "FREQ", "TRIM", "ADC_PHASE"};
    logic [11:0] count_regs[5] = '{REG_STATUS, REG_CW_COUNT, REG_ERR_SYMBOLS, REG_EVENTS, REG_SLIPS};
    string       count_names[5] = '{"STATUS", "CW_COUNT", "ERR_SYMBOLS", "EVENTS", "SLIPS"};
    logic [31:0] coef[7];
    logic [31:0] state[5];
    logic [31:0] counts[5];
    int          sent[CHANNELS];

    // Symbols centred between 0.35 and 0.63 of a grid sample and interfaces of
    // 2 to 5 cycles' latency. The streams start after every enable has been
    // acknowledged, so that the design and the model fill their windows alike.
    reset_both();
    reg_tick(4);
    for (int n = 0; n < CHANNELS; n++) begin
      set_adapting_line(n, n % 2 == 1);
      adc[n].latency = 2 + n % 4;
      configure_adapting(n, n % 2 == 1);
    end
    tick(30);
    watch_phase = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      stream_on[n] = 1'b1;
    tick(250);
    for (int n = 0; n < CHANNELS; n++)
      wait_lock(n, 300);

    // Errors every 300 symbols, nine or ten a codeword against a threshold of 2
    for (int n = 0; n < CHANNELS; n++) begin
      longint unsigned index;
      index = line[n].symbols_sent + longint'(20 + 37 * n);
      repeat (18 * ADAPT_CYCLES / ADAPT_ERROR_SPACING) begin
        line[n].inject(index);
        index = index + longint'(ADAPT_ERROR_SPACING);
      end
    end
    tick(ADAPT_CYCLES);

    // Without words the loop, the LMS and the counters hold, so every read
    // below is exact however many cycles the model answers apart
    stop_streams();
    drain_events();
    tick(60);
    for (int n = 0; n < CHANNELS; n++)
      sent[n] = 0;
    foreach (seen_events[i])
      sent[int'(seen_events[i][63:61])]++;

    for (int n = 0; n < CHANNELS; n++) begin
      for (int k = 0; k < 7; k++)
        expect_model(channel_addr(n, REG_COEF0 + 12'(k)), $sformatf("channel %0d COEF%0d", n, k), coef[k]);
      if (coef[1] === (n % 2 == 1 ? 32'hC0 : 32'h40))
        fail($sformatf("channel %0d main tap still at its start value %0d", n, $signed(coef[1][7:0])));
      foreach (state_regs[r])
        expect_model(channel_addr(n, state_regs[r]), $sformatf("channel %0d %s", n, state_names[r]), state[r]);
      if (state[4] !== 32'(dut_adc_phase[n]))
        fail($sformatf("channel %0d ADC_PHASE %0d, adc_phase %0d", n, state[4], dut_adc_phase[n]));
      foreach (count_regs[r])
        expect_model(channel_addr(n, count_regs[r]), $sformatf("channel %0d %s", n, count_names[r]), counts[r]);
      if (counts[3] == 0)
        fail($sformatf("channel %0d raised no event", n));
      expect_equal($sformatf("channel %0d EVENTS against its words sent", n), counts[3], sent[n]);
      $display("adapting_lines: channel %0d taps %0d %0d %0d, h1 %0d, PHASE %0d, FREQ %0d, TRIM %0d, %0d events",
               n, $signed(coef[0][7:0]), $signed(coef[1][7:0]), $signed(coef[2][7:0]), $signed(state[0][7:0]),
               state[1], $signed(state[2][23:0]), state[3], counts[3]);
    end
    expect_reg(TOP_EV_COUNT, 32'(seen_events.size()), "EV_COUNT against words taken");
    expect_reg(TOP_EV_DROPS, 32'd0, "EV_DROPS with ev_ready high");

    watch_phase = 1'b0;
    $display("adapting_lines: adc_phase compared in %0d channel cycles", phase_compared);
    for (int n = 0; n < CHANNELS; n++)
      if (phase_mismatches[n] > 0)
        fail($sformatf("channel %0d adc_phase differed from the model's in %0d cycles", n, phase_mismatches[n]));
  endtask

  //--------------------------------------------------------------------------
  // line_polarity: an inverted line must be received as well as the same line
  // upright. Channels 2m and 2m+1 take twin lines, the same pulse with its
  // symbols centred at the same point and the same interface latency, the odd
  // one inverted, with the timing loop and the LMS on and no injected error.
  // After the taps have settled, each inverted channel must hold its twin's
  // taps of the opposite sign, its h1 and its recovered phase, and no channel
  // may count an errored symbol. The reads are compared with the model too.
  localparam int POLARITY_CYCLES = 3000;
  localparam int POLARITY_TAP_SLACK = 3;
  localparam int POLARITY_PHASE_SLACK = 1966;  // 0.03 UI of the 16-bit PHASE

  task automatic test_line_polarity();
    logic [31:0] coef[CHANNELS][3];
    logic [31:0] h1[CHANNELS];
    logic [31:0] phase[CHANNELS];
    logic [31:0] errored[CHANNELS];
    logic [31:0] value;

    reset_both();
    reg_tick(4);
    for (int n = 0; n < CHANNELS; n++) begin
      set_adapting_line(n, n % 2 == 1);
      line[n].phase = 0.35 + 0.08 * real'(n / 2);
      adc[n].latency = 2 + (n / 2) % 4;
      configure_adapting(n, n % 2 == 1);
    end
    tick(30);
    watch_phase = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      stream_on[n] = 1'b1;
    tick(250);
    for (int n = 0; n < CHANNELS; n++)
      wait_lock(n, 300);
    for (int n = 0; n < CHANNELS; n++)
      write_both(channel_addr(n, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR));
    tick(POLARITY_CYCLES);

    // Streams stopped, so that every read below is exact
    stop_streams();
    drain_events();
    tick(60);
    for (int n = 0; n < CHANNELS; n++) begin
      for (int k = 0; k < 3; k++)
        expect_model(channel_addr(n, REG_COEF0 + 12'(k)), $sformatf("channel %0d COEF%0d", n, k), coef[n][k]);
      expect_model(channel_addr(n, REG_H1), $sformatf("channel %0d H1", n), h1[n]);
      expect_model(channel_addr(n, REG_PHASE), $sformatf("channel %0d PHASE", n), phase[n]);
      expect_model(channel_addr(n, REG_ERR_SYMBOLS), $sformatf("channel %0d ERR_SYMBOLS", n), errored[n]);
      $display("line_polarity: channel %0d (%s) taps %0d %0d %0d, h1 %0d, PHASE %0d, %0d errored symbols",
               n, n % 2 == 1 ? "inverted" : "upright", $signed(coef[n][0][7:0]), $signed(coef[n][1][7:0]),
               $signed(coef[n][2][7:0]), $signed(h1[n][7:0]), phase[n], errored[n]);
      if (errored[n] != 0)
        fail($sformatf("channel %0d (%s line) counted %0d errored symbols with none injected", n,
                       n % 2 == 1 ? "inverted" : "upright", errored[n]));
    end
    for (int m = 0; m < CHANNELS / 2; m++) begin
      int upright;
      int inverted;
      int gap;
      upright = 2 * m;
      inverted = 2 * m + 1;
      for (int k = 1; k < 3; k++) begin
        gap = int'($signed(coef[inverted][k][7:0])) + int'($signed(coef[upright][k][7:0]));
        if (gap > POLARITY_TAP_SLACK || gap < -POLARITY_TAP_SLACK)
          fail($sformatf("channel %0d tap %0d is %0d on the inverted twin of channel %0d, whose tap is %0d", inverted,
                         k, $signed(coef[inverted][k][7:0]), upright, $signed(coef[upright][k][7:0])));
      end
      gap = int'($signed(h1[inverted][7:0])) - int'($signed(h1[upright][7:0]));
      if (gap > POLARITY_TAP_SLACK || gap < -POLARITY_TAP_SLACK)
        fail($sformatf("channel %0d h1 is %0d on the inverted twin of channel %0d, whose h1 is %0d", inverted,
                       $signed(h1[inverted][7:0]), upright, $signed(h1[upright][7:0])));
      gap = int'($signed(16'(phase[inverted][15:0] - phase[upright][15:0])));
      if (gap > POLARITY_PHASE_SLACK || gap < -POLARITY_PHASE_SLACK)
        fail($sformatf("channel %0d settled %0.3f UI from its upright twin, channel %0d (PHASE %0d against %0d)",
                       inverted, real'(gap) / 65536.0, upright, phase[inverted], phase[upright]));
    end
    expect_reg(TOP_EV_COUNT, 32'(seen_events.size()), "EV_COUNT against words taken");

    watch_phase = 1'b0;
    for (int n = 0; n < CHANNELS; n++)
      if (phase_mismatches[n] > 0)
        fail($sformatf("channel %0d adc_phase differed from the model's in %0d cycles", n, phase_mismatches[n]));
  endtask

  //--------------------------------------------------------------------------
  // invert_reset_sweep: channels 0 and 7 receive inverted clean lines with
  // the loop open, so each locks with CTRL.line_invert set and never without
  // it. reg_rst_n alone, for the minimum length, is asserted in every clk
  // cycle of a write of CTRL that sets line_invert and a few past it, and a
  // read of that CTRL is raised as the reset ends. The read must return CTRL
  // as it was before or after the write, and the channel must be locked
  // exactly when it returns the new value. The write is then repeated: CTRL
  // must read the new value, and the channel must lock, or stay locked if the
  // first write had landed. A write that clears line_invert again must drop
  // the lock. Neither channel may count an errored symbol. The writes and
  // resets reach the design alone, so the model's channels stay unlocked.
  localparam int INVERT_LINE_INVERT = 6;
  localparam int INVERT_LOCK_LIMIT = 300;

  logic [31:0] invert_clear_ctrl;
  logic [31:0] invert_set_ctrl;
  longint      invert_slowest_lock;

  task automatic test_invert_reset_sweep();
    int          far_channels[2] = '{0, 7};
    real         inverted_pulse[$];
    logic [31:0] value;
    logic [31:0] unused;
    int          transfer;
    int          landed_count;
    int          first_landed;
    int          points;
    bit          landed;

    reset_both();
    reg_tick(4);
    invert_clear_ctrl = ctrl_word(1'b1, 1'b0, 1'b0, 1'b1);
    invert_set_ctrl = invert_clear_ctrl | (32'd1 << INVERT_LINE_INVERT);
    invert_slowest_lock = 0;
    inverted_pulse.push_back(-1.0);
    foreach (far_channels[k]) begin
      set_clean_line(far_channels[k]);
      line[far_channels[k]].set_pulse(inverted_pulse, 0, 1.0);
      configure_fixed(far_channels[k]);
      stream_on[far_channels[k]] = 1'b1;
    end
    tick(100);

    // Without line_invert no lock, with it a lock, and cleared again
    foreach (far_channels[k]) begin
      expect_unlocked(far_channels[k], "inverted line with line_invert 0");
      access(1'b1, channel_addr(far_channels[k], REG_CTRL), invert_set_ctrl, unused);
      transfer = int'(request_cycles);
      wait_lock(far_channels[k], INVERT_LOCK_LIMIT);
      clear_invert(far_channels[k], "before the sweep");
      $display("invert_reset_sweep: a write of channel %0d's CTRL takes %0d clk cycles to its reg_ack",
               far_channels[k], transfer);
    end

    points = 0;
    foreach (far_channels[k]) begin
      landed_count = 0;
      first_landed = -1;
      for (int delay = 0; delay <= transfer + 4; delay++) begin
        invert_point(far_channels[k], delay, landed);
        if (landed && first_landed < 0)
          first_landed = delay;
        landed_count += landed;
        points++;
      end
      $display("invert_reset_sweep: channel %0d, the first write landed at %0d of %0d points, first with the reset %0d clk cycles after the request",
               far_channels[k], landed_count, transfer + 5, first_landed);
    end
    $display("invert_reset_sweep: %0d resets, every channel locked within %0d cycles of the repeated write's acknowledge",
             points, invert_slowest_lock);

    foreach (far_channels[k]) begin
      expect_reg(channel_addr(far_channels[k], REG_ERR_SYMBOLS), 32'd0,
                 $sformatf("channel %0d ERR_SYMBOLS", far_channels[k]));
      expect_reg(channel_addr(far_channels[k], REG_EVENTS), 32'd0, $sformatf("channel %0d EVENTS", far_channels[k]));
    end
    stop_streams();
  endtask

  // STATUS.locked low in four reads over about 200 cycles
  task automatic expect_unlocked(int channel, string what);
    logic [31:0] status;
    repeat (4) begin
      read_reg(channel_addr(channel, REG_STATUS), status);
      if (status[0] !== 1'b0)
        fail($sformatf("channel %0d locked, %s", channel, what));
      tick(20);
    end
  endtask

  // line_invert cleared by a write, which drops the lock at once
  task automatic clear_invert(int channel, string what);
    logic [31:0] unused;
    access(1'b1, channel_addr(channel, REG_CTRL), invert_clear_ctrl, unused);
    expect_reg(channel_addr(channel, REG_CTRL), invert_clear_ctrl, $sformatf("channel %0d CTRL cleared, %s", channel, what));
    expect_unlocked(channel, $sformatf("line_invert cleared %s", what));
  endtask

  task automatic invert_point(int channel, int delay, output bit landed);
    logic [31:0] value;
    logic [31:0] unused;
    bit          asserted;
    bit          released;
    int          edges;
    int          reset_edges;
    longint      acknowledged;
    longint      locked;
    string       what;

    what = $sformatf("reset at %0d of channel %0d's CTRL write", delay, channel);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = channel_addr(channel, REG_CTRL);
    reg_wdata = invert_set_ctrl;
    asserted = 1'b0;
    released = 1'b0;
    fork
      begin
        tick(delay);
        #0.1;
        reg_rst_n = 1'b0;
        asserted = 1'b1;
        #(RESET_REG_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
        released = 1'b1;

        // The read of CTRL, raised with the release
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = channel_addr(channel, REG_CTRL);
      end
      begin
        // The host holds the write until its acknowledge, or until the reset
        // has held the port for six reg_clk cycles
        reset_edges = 0;
        while (!released) begin
          @(negedge reg_clk);
          if (released)
            break;
          if (asserted)
            reset_edges++;
          if (reg_req && dut_reg_ack === 1'b1) begin
            reg_req = 1'b0;
            if (dut_reg_rdata !== 32'd0)
              fail($sformatf("%s: the write answered with data %h", what, dut_reg_rdata));
          end else if (reg_req && reset_edges >= 6) begin
            reg_req = 1'b0;
          end
        end
      end
    join

    // The read raised with the release: CTRL before or after the write
    edges = 0;
    while (dut_reg_ack !== 1'b1 && edges <= 25) begin
      @(negedge reg_clk);
      edges++;
    end
    landed = 1'b0;
    if (dut_reg_ack !== 1'b1) begin
      fail($sformatf("%s: no reg_ack for the read of CTRL within 24 reg_clk cycles of the release", what));
    end else begin
      value = dut_reg_rdata;
      landed = value === invert_set_ctrl;
      if (!landed && value !== invert_clear_ctrl)
        fail($sformatf("%s: CTRL read %h after the reset, %h before the write or %h after it", what, value,
                       invert_clear_ctrl, invert_set_ctrl));
    end
    reg_req = 1'b0;
    reg_tick(6);
    if (dut_reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack held after reg_req fell", what));

    // Locked exactly when the write landed
    read_reg(channel_addr(channel, REG_STATUS), value);
    if (value[0] !== landed)
      fail($sformatf("%s: STATUS.locked %b with CTRL %s", what, value[0], landed ? "written" : "as before"));

    // The repeated write
    access(1'b1, channel_addr(channel, REG_CTRL), invert_set_ctrl, unused);
    acknowledged = cycle;
    expect_reg(channel_addr(channel, REG_CTRL), invert_set_ctrl, {what, ", CTRL after the repeated write"});
    locked = -1;
    while (locked < 0 && cycle - acknowledged < INVERT_LOCK_LIMIT) begin
      read_reg(channel_addr(channel, REG_STATUS), value);
      if (value[0])
        locked = cycle;
      else if (landed)
        fail($sformatf("%s: the repeated write dropped the lock", what));
    end
    if (locked < 0)
      fail($sformatf("%s: no lock within %0d cycles of the repeated write", what, INVERT_LOCK_LIMIT));
    else if (locked - acknowledged > invert_slowest_lock)
      invert_slowest_lock = locked - acknowledged;

    clear_invert(channel, $sformatf("after the %s", what));
  endtask

  //--------------------------------------------------------------------------
  // levels_ssc: all eight channels at once on clean PRBS31Q lines (cursors
  // 0.04, 1, 0.15 and 0.03 around the main one, no noise) at 6 to 9 ADC LSB a
  // level, each with SLICER at its line's level and ADC.delay at its
  // interface's latency of 2 to 7 cycles. The taps adapt with the loop open at
  // the symbol centre for 2,000 cycles after lock, the loop closes, the counts
  // are cleared, and after 20,000 cycles at the nominal rate every line runs
  // one period of the specified down-spread SSC. No channel may count an
  // errored symbol or raise an event (THRESH 0), and each must be locked at the
  // end. The run is judged against the specification alone, so the model's
  // channels stay disabled and expect no event. The configuration's list of
  // runs is full, so make runs this one.
  real LEVEL_CURSORS[$] = '{0.04, 1.0, 0.15, 0.03};
  real LEVEL_LSB[CHANNELS] = '{6.0, 6.5, 7.0, 7.5, 8.0, 8.5, 9.0, 7.0};

  localparam int LEVEL_LOCK_LIMIT = 2000;
  localparam int LEVEL_ADAPT_CYCLES = 2000;
  localparam int LEVEL_NOMINAL_CYCLES = 20000;
  localparam int LEVEL_SSC_PERIOD = 44718;
  localparam real LEVEL_SSC_PPM = 5000.0;

  // STATUS of every channel in turn. A loss of lock always comes with errored
  // symbols, which ERR_SYMBOLS shows whatever these reads miss.
  task automatic watch_levels(int cycles, inout int losses[CHANNELS]);
    logic [31:0] status;
    longint      stop;
    stop = cycle + longint'(cycles);
    while (cycle < stop)
      for (int n = 0; n < CHANNELS; n++) begin
        read_reg(channel_addr(n, REG_STATUS), status);
        if (!status[0])
          losses[n]++;
      end
  endtask

  task automatic test_levels_ssc();
    logic [31:0] value;
    logic [31:0] errors[CHANNELS];
    logic [31:0] events[CHANNELS];
    logic [31:0] taps[3];
    int          losses[CHANNELS];
    int          words_before;
    int          errored_channels;
    longint      errored_total;
    longint      events_total;

    reset_both();
    reg_tick(4);
    for (int n = 0; n < CHANNELS; n++) begin
      line[n].set_pulse(LEVEL_CURSORS, 1, 1.0);
      line[n].lsb_per_level = LEVEL_LSB[n];
      line[n].noise_rms = 0.0;
      line[n].phase = 0.35 + 0.04 * real'(n);
      line[n].set_pattern(1'b1);
      adc[n].latency = 2 + n % 6;
      write_now(channel_addr(n, REG_SLICER), 32'(int'($floor(4.0 * LEVEL_LSB[n] + 0.5))));
      write_now(channel_addr(n, REG_LOOP), 32'h0000_0001);
      write_now(channel_addr(n, REG_ADC), 32'(adc[n].latency));
      write_now(channel_addr(n, REG_THRESH), 32'd0);
      write_now(channel_addr(n, REG_PHASE_INIT), phase_word(-line[n].phase));
      write_now(channel_addr(n, REG_CTRL), ctrl_word(1'b1, 1'b0, 1'b1, 1'b1));
      losses[n] = 0;
    end
    tick(30);
    for (int n = 0; n < CHANNELS; n++)
      stream_on[n] = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      wait_lock(n, LEVEL_LOCK_LIMIT);
    tick(LEVEL_ADAPT_CYCLES);
    for (int n = 0; n < CHANNELS; n++)
      write_now(channel_addr(n, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1));
    for (int n = 0; n < CHANNELS; n++)
      write_now(channel_addr(n, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR));
    words_before = seen_events.size();

    watch_levels(LEVEL_NOMINAL_CYCLES, losses);
    for (int n = 0; n < CHANNELS; n++)
      line[n].start_ssc(LEVEL_SSC_PPM, 18.0 * real'(LEVEL_SSC_PERIOD), 18.0 * real'(grid_cycle));
    watch_levels(LEVEL_SSC_PERIOD, losses);

    errored_channels = 0;
    errored_total = 0;
    events_total = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      read_reg(channel_addr(n, REG_ERR_SYMBOLS), errors[n]);
      read_reg(channel_addr(n, REG_EVENTS), events[n]);
      read_reg(channel_addr(n, REG_STATUS), value);
      if (!value[0])
        losses[n]++;
      for (int k = 0; k < 3; k++)
        read_reg(channel_addr(n, REG_COEF0 + 12'(k)), taps[k]);
      read_reg(channel_addr(n, REG_H1), value);
      $display("levels_ssc: channel %0d at %0.1f LSB a level, SLICER %0d, ADC latency %0d: %0d errored symbols, %0d events, unlocked in %0d reads, taps %0d %0d %0d, h1 %0d",
               n, LEVEL_LSB[n], int'($floor(4.0 * LEVEL_LSB[n] + 0.5)), adc[n].latency, errors[n], events[n], losses[n],
               $signed(taps[0][7:0]), $signed(taps[1][7:0]), $signed(taps[2][7:0]), $signed(value[7:0]));
      if (errors[n] != 0) begin
        errored_channels++;
        errored_total += longint'(errors[n]);
        fail($sformatf("levels_ssc: channel %0d at %0.1f LSB a level counted %0d errored symbols on a clean line", n,
                       LEVEL_LSB[n], errors[n]));
      end
      if (events[n] != 0)
        fail($sformatf("levels_ssc: channel %0d raised %0d events", n, events[n]));
      if (losses[n] != 0)
        fail($sformatf("levels_ssc: channel %0d unlocked in %0d reads", n, losses[n]));
      events_total += longint'(events[n]);
    end
    if (seen_events.size() != words_before)
      fail($sformatf("levels_ssc: %0d event words on the link", seen_events.size() - words_before));
    $display("measured: errored symbols %0d on %0d channels, events %0d, over %0d cycles", errored_total,
             errored_channels, events_total, LEVEL_NOMINAL_CYCLES + LEVEL_SSC_PERIOD);
  endtask

  //--------------------------------------------------------------------------
  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "back_to_back";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    for (int n = 0; n < CHANNELS; n++) begin
      line[n] = new(longint'(seed) * 64'd1000 + longint'(n), 1'b1);
      adc[n] = new(line[n], 3, longint'(seed) * 64'd77 + longint'(n));
      stream_on[n] = 1'b0;
      phase_value[n] = '0;
      longest_wait[n] = 0;
    end

    case (test_name)
      "reg_reset_sweep": watchdog_cycles = 80000;
      "invert_reset_sweep": watchdog_cycles = 90000;
      "reg_reset_short": watchdog_cycles = 100000;
      "random_ready": watchdog_cycles = 20000;
      "full_stall", "far_near", "bist_done_depth": watchdog_cycles = 15000;
      "drops_adjacent": watchdog_cycles = 12000;
      "test_mode_resets": watchdog_cycles = 40000;
      "adapting_lines": watchdog_cycles = 20000;
      "line_polarity": watchdog_cycles = 20000;
      "levels_ssc": watchdog_cycles = 90000;
      default: watchdog_cycles = 30000;
    endcase
    case (test_name)
      "back_to_back": test_back_to_back();
      "reg_reset_sweep": test_reg_reset_sweep();
      "invert_reset_sweep": test_invert_reset_sweep();
      "reg_reset_short": test_reg_reset_short();
      "full_stall": test_full_stall();
      "drops_adjacent": test_drops_adjacent();
      "random_ready": test_random_ready();
      "far_near": test_far_near();
      "bist_done_depth": test_bist_done_depth();
      "test_mode_resets": test_test_mode_resets();
      "adapting_lines": test_adapting_lines();
      "line_polarity": test_line_polarity();
      "levels_ssc": test_levels_ssc();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_events();
    $display("%s: %0d register accesses, %0d event words compared, %0d cycles", test_name, access_count,
             compared_events, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
