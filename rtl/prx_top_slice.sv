// Channel slice of the top's strip
//
// A slice sits over its partition and holds that channel's share of the top:
// the leaf of the core reset, one register of every trunk that passes it, the
// event pipeline, a copy of the cycle count for stamps, the two-entry event
// buffer and the event trunk stage. The request and BIST command trunks run
// outward from the centre and the return, BIST status, event and drop count
// trunks run inward, so every trunk moves one slice per cycle. Field 0 of the
// request and status trunks belongs to this slice and field i to the slice i
// steps further out.
module prx_top_slice #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        branch_reset,
  input  logic        scan_en,

  // Partition
  output logic        channel_rst_n,
  input  logic        ev_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ev_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic        mbist_en,
  output logic        mbist_we,
  output logic        mbist_re,
  output logic [7:0]  mbist_addr,
  output logic        mbist_bg,
  output logic        mbist_inv,
  output logic [2:0]  mbist_sel,
  output logic        mbist_clear,
  input  logic [2:0]  mbist_fail,

  // Request trunk, outward. The outer slices use fewer bits of the request
  // and status trunks than the inner ones.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  request_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        request_we_in,
  input  logic [11:0] request_addr_in,
  input  logic [31:0] request_wdata_in,
  input  logic [1:0]  request_tag_in,
  output logic [3:0]  request_out,
  output logic        request_we_out,
  output logic [11:0] request_addr_out,
  output logic [31:0] request_wdata_out,
  output logic [1:0]  request_tag_out,

  // Return trunk, inward
  input  logic        return_ack_in,
  input  logic [1:0]  return_tag_in,
  input  logic [31:0] return_rdata_in,
  output logic        return_ack_out,
  output logic [1:0]  return_tag_out,
  output logic [31:0] return_rdata_out,

  // BIST command {en, we, re, clear, addr[7:0], bg, inv}, outward, and status, inward
  input  logic [13:0] command_in,
  output logic [13:0] command_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] status_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] status_out,

  // Event trunk, inward
  input  logic        upstream_valid,
  input  logic [63:0] upstream_data,
  output logic        upstream_accept,
  output logic        trunk_valid,
  output logic [63:0] trunk_data,
  input  logic        trunk_accept,

  // Drop count trunk, inward
  input  logic [2:0]  drops_in,
  output logic [2:0]  drops_out
);

  localparam int DEPTH = (CHANNEL >= 4) ? CHANNEL - 3 : 4 - CHANNEL;
  localparam bit OUTER = DEPTH == 4;
  localparam int REQUEST_BITS = 5 - DEPTH;
  localparam int STATUS_BITS = 3 * REQUEST_BITS;
  localparam logic [11:0] CHANNEL_ADC = 12'h008;

  // An event leaves the channel 12 cycles after the middle word of its window
  // was on adc_data and then spends two cycles in the event pipeline
  localparam int CHANNEL_LATENCY = 12;
  localparam int PIPE_STAGES = 2;
  localparam int STAMP_OFFSET = 18 * (CHANNEL_LATENCY + PIPE_STAGES);
  localparam logic [47:0] TIME_RESET = 48'd0 - 48'(STAMP_OFFSET);

  logic                    leaf_rst_n;
  logic                    reset;
  logic [REQUEST_BITS-1:0] request;
  logic                    request_we;
  logic [11:0]             request_addr;
  logic [31:0]             request_wdata;
  logic [1:0]              request_tag;
  logic [1:0]              held_tag;
  logic [3:0]              adc_delay;
  logic [3:0]              adc_delay_next;
  logic [13:0]             command;
  logic [STATUS_BITS-1:0]  status;
  logic [1:0]              pipe_valid;
  logic [1:0][22:0]        pipe_word;
  logic                    arrival_valid;
  logic [12:0]             arrival_cw;
  logic [9:0]              arrival_time;
  logic [9:0]              time_low;
  logic [47:10]            time_high;
  logic [10:0]             time_low_next;
  logic [47:10]            time_high_up;
  logic [47:10]            time_high_down;
  logic [8:0]              delay_samples;
  logic [10:0]             estimate_low;
  logic [10:0]             estimate_low_next;
  logic                    borrow;
  logic [10:0]             distance;
  logic                    time_ahead;
  logic                    time_wrapped;
  logic [47:10]            stamp_high;
  logic [60:0]             local_word;
  logic                    push;
  logic                    drop;
  logic [1:0]              buffer_count;
  logic                    buffer_write_ptr;
  logic                    buffer_read_ptr;
  logic [1:0][60:0]        entry;
  logic [60:0]             buffer_head;
  logic                    local_ready;
  logic                    inner_valid;
  logic                    upstream_first;
  logic                    take_upstream;
  logic                    take_local;
  logic                    pop;

  // Leaf of the core reset, for the partition and the slice
  always_ff @(posedge clk) begin
    leaf_rst_n <= ~branch_reset;
  end

  assign channel_rst_n = leaf_rst_n;
  assign reset = ~leaf_rst_n;

  // Request stage
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end else begin
      request <= request_in[REQUEST_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    request_we <= request_we_in;
    request_addr <= request_addr_in;
    request_wdata <= request_wdata_in;
    request_tag <= request_tag_in;
  end

  assign cfg_req = request[0];
  assign cfg_we = request_we;
  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

  assign request_out = 4'(request >> 1);
  assign request_we_out = request_we;
  assign request_addr_out = request_addr;
  assign request_wdata_out = request_wdata;
  assign request_tag_out = request_tag;

  // Tag of this channel's last request, returned with its acknowledge
  always_ff @(posedge clk) begin
    if (request[0]) begin
      held_tag <= request_tag;
    end
  end

  // Local copy of ADC.delay for the stamps
  always_comb begin
    if (request[0] && request_we && request_addr == CHANNEL_ADC) begin
      adc_delay_next = request_wdata[3:0];
    end else begin
      adc_delay_next = adc_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      adc_delay <= '0;
    end else begin
      adc_delay <= adc_delay_next;
    end
  end

  // Return stage. A channel that is not answering adds zeros, because the
  // trunk is an OR of every slice and only one access is outstanding.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_ack_out <= 1'b0;
      return_tag_out <= '0;
    end else begin
      return_ack_out <= (return_ack_in & !OUTER) | cfg_ack;
      return_tag_out <= (return_tag_in & {2{!OUTER}}) | (cfg_ack ? held_tag : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    return_rdata_out <= (return_rdata_in & {32{!OUTER}}) | (cfg_ack ? cfg_rdata : 32'd0);
  end

  // BIST command stage
  always_ff @(posedge clk) begin
    if (reset) begin
      command[13:10] <= '0;
    end else begin
      command[13:10] <= command_in[13:10];
    end
  end

  always_ff @(posedge clk) begin
    command[9:0] <= command_in[9:0];
  end

  assign mbist_en = command[13];
  assign mbist_we = command[12];
  assign mbist_re = command[11];
  assign mbist_clear = command[10];
  assign mbist_addr = command[9:2];
  assign mbist_bg = command[1];
  assign mbist_inv = command[0];
  assign mbist_sel = {3{command[13]}};
  assign command_out = command;

  // BIST status stage, own flags in field 0
  if (OUTER) begin : g_status_outer
    always_ff @(posedge clk) begin
      status <= mbist_fail;
    end
  end else begin : g_status_inner
    always_ff @(posedge clk) begin
      status <= {status_in[STATUS_BITS-4:0], mbist_fail};
    end
  end

  assign status_out = 12'(status);

  // Event pipeline, cw_num[12:0] and time of each event word
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], ev_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_word <= {pipe_word[0], ev_data[30:8]};
  end

  assign arrival_valid = pipe_valid[1];
  assign arrival_cw = pipe_word[1][22:10];
  assign arrival_time = pipe_word[1][9:0];

  // Grid time estimate, 18 times the cycle count less the offset. Every slice
  // keeps its own copy, which leaves reset with the slice.
  assign time_low_next = {1'b0, time_low} + 11'd18;
  assign time_high_up = time_high + 38'd1;
  assign time_high_down = time_high - 38'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_low <= TIME_RESET[9:0];
      time_high <= TIME_RESET[47:10];
    end else begin
      time_low <= time_low_next[9:0];
      if (time_low_next[10]) begin
        time_high <= time_high_up;
      end
    end
  end

  // Estimate, low bits less 18 * ADC_DELAY, with the borrow on top. We
  // register it from the next count and delay, so that it holds exactly the
  // value of the current ones and the stamp's cycle starts from a register.
  assign delay_samples = {1'b0, adc_delay_next, 4'd0} + {4'd0, adc_delay_next, 1'b0};
  assign estimate_low_next = {1'b0, time_low_next[9:0]} - {2'b0, delay_samples};

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_low <= {1'b0, TIME_RESET[9:0]};
    end else begin
      estimate_low <= estimate_low_next;
    end
  end

  assign borrow = estimate_low[10];

  // Stamp, the value nearest the estimate with the event's time as low bits.
  // Its high bits are the count's, one less for a borrow or a time more than
  // half the range ahead, one more for a time that has wrapped. A borrow
  // leaves the low bits at 754 or more, so it never meets a time ahead.
  assign distance = {1'b0, arrival_time} - {1'b0, estimate_low[9:0]};
  assign time_ahead = $signed(distance) > 11'sd511;
  assign time_wrapped = $signed(distance) < -11'sd512;

  always_comb begin
    if (time_wrapped && !borrow) begin
      stamp_high = time_high_up;
    end else if (time_ahead || (borrow && !time_wrapped)) begin
      stamp_high = time_high_down;
    end else begin
      stamp_high = time_high;
    end
  end

  assign local_word = {arrival_cw, stamp_high, arrival_time};

  // Two-entry buffer. A full buffer drops the event even when a word leaves
  // in the same cycle.
  assign push = arrival_valid & (buffer_count != 2'd2);
  assign drop = arrival_valid & (buffer_count == 2'd2);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [60:0] word;

    prx_clock_gate u_gate (
      .clk(clk),
      .enable(push & (buffer_write_ptr == 1'(e))),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= local_word;
    end

    assign entry[e] = word;
  end

  assign buffer_head = buffer_read_ptr ? entry[1] : entry[0];
  assign local_ready = buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (push) begin
        buffer_write_ptr <= ~buffer_write_ptr;
      end
      if (pop) begin
        buffer_read_ptr <= ~buffer_read_ptr;
      end
    end
  end

  // Event trunk stage. It loads only when empty, from the buffer or from the
  // stage further out, and alternates between them when both have a word.
  assign inner_valid = upstream_valid & !OUTER;
  assign take_upstream = inner_valid & (upstream_first | ~local_ready);
  assign take_local = local_ready & ~take_upstream;
  assign pop = ~trunk_valid & take_local;

  if (OUTER) begin : g_priority_outer
    assign upstream_first = 1'b0;
  end else begin : g_priority_inner
    logic after_local;

    always_ff @(posedge clk) begin
      if (reset) begin
        after_local <= 1'b0;
      end else if (!trunk_valid && (inner_valid || local_ready)) begin
        after_local <= take_local;
      end
    end

    assign upstream_first = after_local;
  end

  // The stage further out learns from this that its word is taken in this
  // cycle if it has one, which keeps its own valid off the path.
  assign upstream_accept = ~trunk_valid & (upstream_first | ~local_ready) & !OUTER;

  always_ff @(posedge clk) begin
    if (reset) begin
      trunk_valid <= 1'b0;
    end else if (trunk_valid) begin
      trunk_valid <= ~trunk_accept;
    end else begin
      trunk_valid <= inner_valid | local_ready;
    end
  end

  // Trunk data is never gated, like every trunk's data
  always_ff @(posedge clk) begin
    if (!trunk_valid) begin
      trunk_data <= take_upstream ? upstream_data : {3'(CHANNEL), buffer_head};
    end
  end

  // Drop count stage
  always_ff @(posedge clk) begin
    if (reset) begin
      drops_out <= '0;
    end else begin
      drops_out <= (drops_in & {3{!OUTER}}) + 3'(drop);
    end
  end

endmodule
