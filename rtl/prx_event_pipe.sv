// Event pipeline from one channel to the combiner
module prx_event_pipe #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [12:0] in_cw,
  input  logic [9:0]  in_time,
  output logic        out_valid,
  output logic [12:0] out_cw,
  output logic [9:0]  out_time
);

  logic [STAGES-1:0]       valid;
  logic [STAGES-1:0][12:0] cw;
  logic [STAGES-1:0][9:0]  event_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cw[0] <= in_cw;
    event_time[0] <= in_time;
    for (int s = 1; s < STAGES; s++) begin
      cw[s] <= cw[s - 1];
      event_time[s] <= event_time[s - 1];
    end
  end

  assign out_valid = valid[STAGES - 1];
  assign out_cw = cw[STAGES - 1];
  assign out_time = event_time[STAGES - 1];

endmodule
