// Threshold and trigger events per codeword
// We keep the running count of errored RS symbols of the open codeword and raise one event when
// it first exceeds the threshold, with the grid time of the symbol that made it exceed. When a
// codeword ends and the next one also passes the threshold in the same cycle, the second event is
// held for one cycle.
module prx_event (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0]      threshold,
  input  logic            frame_valid,
  input  logic            frame_restart,
  input  logic            fourth_done,
  input  logic [3:0]      symbol_error,
  input  logic [3:0]      symbol_next,
  input  logic [3:0][9:0] symbol_position,
  input  logic            codeword_done,
  input  logic [13:0]     codeword,
  output logic            event_due,
  output logic            history_valid,
  output logic [7:0]      history_count,
  output logic            event_sent,
  output logic            ev_valid,
  output logic [31:0]     ev_data
);

  logic [7:0] count;
  logic       done;

  // The threshold is taken as it stood in the checker cycle, one cycle ahead of this stage
  logic [7:0] threshold_q;

  always_ff @(posedge clk) begin
    threshold_q <= threshold;
  end

  logic [3:0]      error_current;
  logic [3:0]      error_next;
  logic [3:0]      cross_current;
  logic [3:0]      cross_next;
  logic [7:0]      final_current;
  logic [2:0]      final_next;
  logic [9:0]      position_current;
  logic [9:0]      position_next;
  logic            due_current;
  logic            due_next;

  // The first three symbols of a cycle always complete
  logic [3:0] symbol_done;

  assign symbol_done = {fourth_done, 3'b111};
  assign error_current = symbol_error & symbol_done & ~symbol_next;
  assign error_next = symbol_error & symbol_done & symbol_next;

  // Running counts after each completed symbol. Whether the count plus k passes
  // the threshold is formed from the registers alone, ahead of the symbol flags.
  logic [4:1] over_current;
  logic [4:1] over_next;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      logic [8:0] sum;
      sum = 9'(count) + 9'(k);
      over_current[k] = sum[8] || sum[7:0] > threshold_q;
      over_next[k] = 8'(k) > threshold_q;
    end
  end

  always_comb begin
    logic [2:0] errors_current;
    logic [2:0] errors_next;
    logic [8:0] sum;
    errors_current = '0;
    errors_next = '0;
    for (int m = 0; m < 4; m++) begin
      errors_current = errors_current + 3'(error_current[m]);
      errors_next = errors_next + 3'(error_next[m]);
      cross_current[m] = 1'b0;
      cross_next[m] = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        if (error_current[m] && errors_current == 3'(k)) begin
          cross_current[m] = over_current[k];
        end
        if (error_next[m] && errors_next == 3'(k)) begin
          cross_next[m] = over_next[k];
        end
      end
    end
    sum = 9'(count) + 9'(errors_current);
    final_current = sum[8] ? 8'hFF : sum[7:0];
    final_next = errors_next;
  end

  // First symbol past the threshold
  always_comb begin
    position_current = symbol_position[3];
    position_next = symbol_position[3];
    for (int m = 2; m >= 0; m--) begin
      if (cross_current[m]) begin
        position_current = symbol_position[m];
      end
      if (cross_next[m]) begin
        position_next = symbol_position[m];
      end
    end
  end

  assign due_current = frame_valid & ~done & (|cross_current);
  assign due_next = frame_valid & (|cross_next);

  always_ff @(posedge clk) begin
    if (reset || frame_restart) begin
      count <= '0;
      done <= 1'b0;
    end else if (frame_valid && codeword_done) begin
      count <= 8'(final_next);
      done <= |cross_next;
    end else if (frame_valid) begin
      count <= final_current;
      done <= done | (|cross_current);
    end
  end

  // Stage 9 registers
  logic        s9_current;
  logic        s9_next;
  logic [31:0] s9_current_data;
  logic [31:0] s9_next_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_current <= 1'b0;
      s9_next <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      s9_current <= due_current;
      s9_next <= due_next;
      history_valid <= frame_valid & codeword_done;
    end
  end

  logic data_clk;

  prx_clock_gate u_data_gate (
    .clk(clk),
    .enable(frame_valid),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    s9_current_data <= {codeword, position_current, final_current};
    s9_next_data <= {codeword + 14'd1, position_next, 8'(final_next)};
    history_count <= final_current;
  end

  assign event_due = s9_current | s9_next;

  // Output register and the one-entry queue
  logic        queued;
  logic [31:0] queued_data;

  assign event_sent = s9_current | s9_next | queued;

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_valid <= 1'b0;
      ev_data <= '0;
      queued <= 1'b0;
      queued_data <= '0;
    end else if (s9_current) begin
      ev_valid <= 1'b1;
      ev_data <= s9_current_data;
      queued <= s9_next;
      queued_data <= s9_next_data;
    end else if (s9_next) begin
      ev_valid <= 1'b1;
      ev_data <= s9_next_data;
    end else if (queued) begin
      ev_valid <= 1'b1;
      ev_data <= queued_data;
      queued <= 1'b0;
    end else begin
      ev_valid <= 1'b0;
      ev_data <= '0;
    end
  end

  // A new codeword passes the threshold at most once in 150 cycles, so the queue never overflows
  always_ff @(posedge clk) begin
    if (!reset && queued) begin
      assert (!s9_current && !s9_next)
        else $error("event queue overrun");
    end
  end

endmodule
