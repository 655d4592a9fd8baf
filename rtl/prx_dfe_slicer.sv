// DFE candidate slicer, stage 5.
// For every lane and each of the four possible previous symbols we slice the
// equalized sample against the three level thresholds moved by h1 times that
// symbol's level. The result is a map from the previous decision to this
// lane's decision, which stage 6 chains across the lanes.
module prx_dfe_slicer #(
  parameter int SIGN_BITS = 23
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [7:0]                   slicer_level,
  input  logic [7:0]                   h1_x1,
  input  logic [9:0]                   h1_x3,
  input  logic                         s4_valid,
  input  logic [17:0][11:0]            s4_y,
  input  logic [9:0]                   s4_time,
  input  logic                         s4_slip,
  input  logic                         s4_pre_slip,
  input  logic [SIGN_BITS-1:0]         s4_operand_sign,
  output logic                         s5_valid,
  output logic [17:0][3:0][1:0]        s5_map,
  output logic [17:0][11:0]            s5_y,
  output logic [9:0]                   s5_time,
  output logic                         s5_slip,
  output logic                         s5_pre_slip,
  output logic [SIGN_BITS-1:0]         s5_operand_sign
);

  logic signed [11:0]            level_x2;
  logic signed [12:0]            h1_single;
  logic signed [12:0]            h1_triple;
  logic signed [12:0]            upper [4];
  logic signed [12:0]            middle [4];
  logic signed [12:0]            lower [4];
  logic [2:0]                    stage_clk;
  logic [17:0][3:0][1:0]         map;

  assign level_x2 = signed'({3'b000, slicer_level, 1'b0});

  // Thresholds for each previous symbol, moved by h1 times its level. They
  // lie within +-894, so samples are clamped to 11 bits before the compares.
  assign h1_single = 13'(signed'(h1_x1));
  assign h1_triple = 13'(signed'(h1_x3));
  assign middle[0] = -h1_triple;
  assign middle[1] = -h1_single;
  assign middle[2] = h1_single;
  assign middle[3] = h1_triple;
  assign upper[0] = 13'(level_x2) - h1_triple;
  assign upper[1] = 13'(level_x2) - h1_single;
  assign upper[2] = h1_single + 13'(level_x2);
  assign upper[3] = h1_triple + 13'(level_x2);
  assign lower[0] = -h1_triple - 13'(level_x2);
  assign lower[1] = -h1_single - 13'(level_x2);
  assign lower[2] = h1_single - 13'(level_x2);
  assign lower[3] = h1_triple - 13'(level_x2);

  for (genvar group = 0; group < 3; group++) begin : g_group
    prx_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (s4_valid),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (stage_clk[group])
    );

    // Candidate decisions of the six lanes
    for (genvar lane = 6 * group; lane < 6 * group + 6; lane++) begin : g_lane
      logic signed [10:0] sample;

      assign sample = (s4_y[lane][11] == s4_y[lane][10]) ? 11'(s4_y[lane]) : {s4_y[lane][11], {10{~s4_y[lane][11]}}};

      for (genvar previous = 0; previous < 4; previous++) begin : g_candidate
        logic above_upper;
        logic above_middle;
        logic above_lower;

        assign above_upper = sample >= 11'(upper[previous]);
        assign above_middle = sample >= 11'(middle[previous]);
        assign above_lower = sample >= 11'(lower[previous]);
        assign map[lane][previous] = {above_middle, above_upper | (above_lower & ~above_middle)};
      end
    end

    logic [5:0][3:0][1:0] group_map;
    logic [5:0][11:0]     group_y;

    always_ff @(posedge stage_clk[group]) begin
      group_map <= map[6*group+5:6*group];
      group_y <= s4_y[6*group+5:6*group];
    end

    assign s5_map[6*group+5:6*group] = group_map;
    assign s5_y[6*group+5:6*group] = group_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    s5_operand_sign <= s4_operand_sign;
    s5_time <= s4_time;
  end

  always_ff @(posedge stage_clk[0]) begin
    if (rst) begin
      s5_slip <= 1'b0;
      s5_pre_slip <= 1'b0;
    end else begin
      s5_slip <= s4_slip;
      s5_pre_slip <= s4_pre_slip;
    end
  end

endmodule
