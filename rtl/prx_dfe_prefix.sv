// DFE decision carry, stage 6.
// Each lane's map from the previous decision to its own is composed with the
// maps of all lanes before it in a Sklansky prefix, five levels of 4:1
// selection for 18 lanes. The last lane's decision of the previous valid cycle
// (dprev) then picks every lane's decision through one more selection, so
// dprev is the only loop and it closes in one cycle.
module prx_dfe_prefix #(
  parameter int SIGN_BITS = 23
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         s5_valid,
  input  logic [17:0][3:0][1:0]        s5_map,
  input  logic [17:0][11:0]            s5_y,
  input  logic [9:0]                   s5_time,
  input  logic                         s5_slip,
  input  logic                         s5_pre_slip,
  input  logic [SIGN_BITS-1:0]         s5_operand_sign,
  output logic                         s6_valid,
  output logic [17:0][1:0]             s6_decision,
  output logic [1:0]                   s6_first_previous,
  output logic [17:0][11:0]            s6_y,
  output logic [9:0]                   s6_time,
  output logic                         s6_slip,
  output logic                         s6_pre_slip,
  output logic [SIGN_BITS-1:0]         s6_operand_sign
);

  localparam int LEVELS = 5;

  function automatic logic [3:0][1:0] compose(input logic [3:0][1:0] later, input logic [3:0][1:0] earlier);
    logic [3:0][1:0] result;
    for (int previous = 0; previous < 4; previous++) begin
      result[previous] = later[earlier[previous]];
    end
    return result;
  endfunction

  logic [17:0][1:0]      decision;
  logic [1:0]            dprev;
  logic                  stage_clk;

  // Prefix of the lane maps
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [17:0][3:0][1:0] prefix;

    if (level == 0) begin : g_first
      assign prefix = s5_map;
    end else begin : g_compose
      for (genvar lane = 0; lane < 18; lane++) begin : g_lane
        localparam int BIT = level - 1;

        if (((lane >> BIT) & 1) == 1) begin : g_join
          localparam int BASE = ((lane >> BIT) << BIT) - 1;
          assign prefix[lane] = compose(g_level[level-1].prefix[lane], g_level[level-1].prefix[BASE]);
        end else begin : g_pass
          assign prefix[lane] = g_level[level-1].prefix[lane];
        end
      end
    end
  end

  // Decisions from the carried-in symbol
  for (genvar lane = 0; lane < 18; lane++) begin : g_decision
    assign decision[lane] = g_level[LEVELS].prefix[lane][dprev];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dprev <= 2'd0;
    end else if (s5_valid) begin
      dprev <= decision[17];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  prx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s6_decision <= decision;
    s6_first_previous <= dprev;
    s6_y <= s5_y;
    s6_operand_sign <= s5_operand_sign;
    s6_time <= s5_time;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s6_slip <= 1'b0;
      s6_pre_slip <= 1'b0;
    end else begin
      s6_slip <= s5_slip;
      s6_pre_slip <= s5_pre_slip;
    end
  end

  // Carry check against a plain ripple through the lanes
  function automatic logic [1:0] ripple(input logic [17:0][3:0][1:0] map, input logic [1:0] first);
    logic [1:0] symbol;
    symbol = first;
    for (int lane = 0; lane < 18; lane++) begin
      symbol = map[lane][symbol];
    end
    return symbol;
  endfunction

  // The next cycle's dprev must be the lane 17 decision of this cycle's maps
  // and this cycle's dprev, so a register anywhere in the carry fails it.
  dfe_carry_one_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> dprev == $past(s5_valid ? ripple(s5_map, dprev) : dprev));

endmodule
