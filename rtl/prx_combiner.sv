// Event combiner with time stamps, channel buffers, round robin and output FIFO
//
// Each event is stamped in the cycle it arrives from its pipeline and written
// into its channel's two-entry buffer, or dropped and reported when that buffer
// already holds two. A round robin picks one buffered event per cycle, starting
// after the channel served last, into a write register and from there into a
// 32-entry FIFO whose head feeds the event link.
module prx_combiner #(
  parameter int PIPE_STAGES = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0][3:0] adc_delay,
  input  logic [7:0]      arrival_valid,
  input  logic [7:0][12:0] arrival_cw,
  input  logic [7:0][9:0] arrival_time,
  output logic [7:0]      drop,
  output logic            head_valid,
  output logic [63:0]     head_data,
  input  logic            head_pop
);

  // An event leaves the channel 12 cycles after the middle word of its window
  // was on the channel's adc_data, and then spends PIPE_STAGES cycles in the
  // event pipeline. The ADC's own delay is taken off per channel.
  localparam int CHANNEL_LATENCY = 12;
  localparam int STAMP_OFFSET = 18 * (CHANNEL_LATENCY + PIPE_STAGES);
  localparam int DEPTH = 32;

  localparam logic [47:0] TIME_RESET = 48'd0 - 48'(STAMP_OFFSET);

  logic [9:0]        time_low;
  logic [47:10]      time_high;
  logic [47:10]      time_high_up;
  logic [47:10]      time_high_down;
  logic [10:0]       time_low_next;
  logic [7:0]        push;
  logic [7:0][1:0]   buffer_count;
  logic [7:0]        buffer_write_ptr;
  logic [7:0]        buffer_read_ptr;
  logic [7:0][60:0]  buffer_head;
  logic [7:0]        pending;
  logic              space;
  logic [7:0]        request;
  logic [7:0]        priority_mask;
  logic [7:0]        masked_request;
  logic [7:0]        grant;
  logic              granted;
  logic [2:0]        grant_index;
  logic [60:0]       selected;
  logic              write_clk;
  logic              write_valid;
  logic [63:0]       write_data;
  logic [5:0]        fifo_write_ptr;
  logic [5:0]        fifo_read_ptr;
  logic [5:0]        fifo_fill;
  logic [DEPTH-1:0]  word_clk;
  logic [DEPTH-1:0][63:0] fifo_word;

  // Grid time estimate, 18 times the cycle count less the offset. The upper
  // bits are also kept plus and minus one, so that a stamp needs only ten-bit
  // arithmetic and a select instead of a 48-bit adder per channel.
  assign time_low_next = {1'b0, time_low} + 11'd18;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_low <= TIME_RESET[9:0];
      time_high <= TIME_RESET[47:10];
      time_high_up <= TIME_RESET[47:10] + 38'd1;
      time_high_down <= TIME_RESET[47:10] - 38'd1;
    end else begin
      time_low <= time_low_next[9:0];
      time_high <= time_high + 38'(time_low_next[10]);
      time_high_up <= time_high_up + 38'(time_low_next[10]);
      time_high_down <= time_high_down + 38'(time_low_next[10]);
    end
  end

  // Channel buffers
  for (genvar n = 0; n < 8; n++) begin : g_buffer
    logic [8:0]  delay_samples;
    logic [10:0] estimate_low;
    logic        borrow;
    logic [10:0] distance;
    logic        time_ahead;
    logic        time_wrapped;
    logic [47:10] stamp_high;
    logic [47:0] stamp;
    logic [1:0]  entry_write;
    logic [1:0]  entry_clk;
    logic [1:0][60:0] entry;

    // Estimate, low bits less 18 * ADC_DELAY
    assign delay_samples = {1'b0, adc_delay[n], 4'd0} + {4'd0, adc_delay[n], 1'b0};
    assign estimate_low = {1'b0, time_low} - {2'b0, delay_samples};
    assign borrow = estimate_low[10];

    // Stamp, the value nearest the estimate with the event's time as low bits.
    // Its high bits are the count's, one less for a borrow or a time more than
    // half the range ahead, one more for a time that has wrapped. A borrow
    // leaves the low bits at 754 or more, so it never meets a time ahead.
    assign distance = {1'b0, arrival_time[n]} - {1'b0, estimate_low[9:0]};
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

    assign stamp = {stamp_high, arrival_time[n]};

    assign push[n] = arrival_valid[n] & (buffer_count[n] != 2'd2);
    assign drop[n] = arrival_valid[n] & (buffer_count[n] == 2'd2);
    assign pending[n] = buffer_count[n] != 2'd0;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [60:0] word;

      assign entry_write[e] = push[n] & (buffer_write_ptr[n] == 1'(e));

      prx_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[e]),
        .test_enable(scan_en),
        .reset(reset),
        .gated_clk(entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        word <= {arrival_cw[n], stamp};
      end

      assign entry[e] = word;
    end

    assign buffer_head[n] = buffer_read_ptr[n] ? entry[1] : entry[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_count[n] <= 2'd0;
        buffer_write_ptr[n] <= 1'b0;
        buffer_read_ptr[n] <= 1'b0;
      end else begin
        buffer_count[n] <= buffer_count[n] + 2'(push[n]) - 2'(grant[n]);
        if (push[n]) begin
          buffer_write_ptr[n] <= ~buffer_write_ptr[n];
        end
        if (grant[n]) begin
          buffer_read_ptr[n] <= ~buffer_read_ptr[n];
        end
      end
    end
  end

  // Round robin, first pending channel after the one served last
  assign request = pending & {8{space}};
  assign masked_request = request & priority_mask;
  assign grant = (masked_request != 8'd0) ? (masked_request & (~masked_request + 8'd1)) : (request & (~request + 8'd1));
  assign granted = grant != 8'd0;

  always_comb begin
    grant_index = '0;
    selected = '0;
    for (int n = 0; n < 8; n++) begin
      if (grant[n]) begin
        grant_index = grant_index | 3'(n);
      end
      selected = selected | ({61{grant[n]}} & buffer_head[n]);
    end
  end

  // Priority to the channels above the one granted
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 8'hff;
    end else if (granted) begin
      priority_mask <= ~((grant << 1) - 8'd1);
    end
  end

  // FIFO write register
  prx_clock_gate u_write_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {grant_index, selected};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= granted;
    end
  end

  // FIFO storage, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_write;
    logic [63:0] word;

    assign word_write = write_valid & (fifo_write_ptr[4:0] == 5'(i));

    prx_clock_gate u_gate (
      .clk(clk),
      .enable(word_write),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      word <= write_data;
    end

    assign fifo_word[i] = word;
  end

  // FIFO pointers, one bit wider than the index. The fill is their
  // difference, so ev_ready, which arrives late, only steps the read pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      if (write_valid) begin
        fifo_write_ptr <= fifo_write_ptr + 6'd1;
      end
      if (head_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 6'd1;
      end
    end
  end

  assign fifo_fill = fifo_write_ptr - fifo_read_ptr;

  // Room for one more grant next cycle, counting the word that this cycle's
  // grant puts into the write register. We register it to keep the fill off the
  // round robin path, and leave this cycle's read out to keep ev_ready off it,
  // so the FIFO settles one or two words below full while it drains.
  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 1'b1;
    end else begin
      space <= (fifo_fill + 6'(write_valid) + 6'(granted)) < 6'(DEPTH);
    end
  end

  assign head_valid = fifo_fill != 6'd0;
  assign head_data = fifo_word[fifo_read_ptr[4:0]];

endmodule
