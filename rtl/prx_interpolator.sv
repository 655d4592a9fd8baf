// Linear interpolator, stage 2: z = 4*x + ((mu * d) >>> 4) for 19 points
module prx_interpolator (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              s1_valid,
  input  logic [18:0][5:0]  s1_x,
  input  logic [18:0][6:0]  s1_d,
  input  logic [5:0]        s1_mu,
  input  logic [9:0]        s1_time,
  input  logic              s1_slip,
  input  logic              s1_pre_slip,
  output logic              s2_valid,
  output logic [18:0][7:0]  s2_z,
  output logic [9:0]        s2_time,
  output logic              s2_slip,
  output logic              s2_pre_slip
);

  logic [18:0][7:0] z;
  logic             stage_clk;

  for (genvar k = 0; k < 19; k++) begin : g_point
    logic signed [13:0] product;
    logic signed [13:0] scaled;

    assign product = 14'(signed'(s1_d[k])) * 14'(signed'({1'b0, s1_mu}));
    assign scaled = product >>> 4;
    assign z[k] = 8'(14'(signed'({s1_x[k], 2'b00})) + scaled);
  end

  prx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_z <= z;
    s2_time <= s1_time;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s2_slip <= 1'b0;
      s2_pre_slip <= 1'b0;
    end else begin
      s2_slip <= s1_slip;
      s2_pre_slip <= s1_pre_slip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

endmodule
