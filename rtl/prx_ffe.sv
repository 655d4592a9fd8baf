// Feed-forward equalizer, stages 3 and 4.
// Each of the 18 lanes sums FFE_TAPS products of an interpolated point and a
// broadcast coefficient. Tap 0 is the precursor, tap 1 the main cursor. Lanes
// near the start of the cycle reach back into the previous valid cycle's
// points, which zprev holds. The coefficients arrive Booth-recoded from the
// LMS broadcast registers, one copy per group of six lanes.
module prx_ffe #(
  parameter int FFE_TAPS = 6
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               s2_valid,
  input  logic [18:0][7:0]                   s2_z,
  input  logic [9:0]                         s2_time,
  input  logic                               s2_slip,
  input  logic                               s2_pre_slip,
  input  logic [2:0][FFE_TAPS-1:0][3:0]      booth_one,
  input  logic [2:0][FFE_TAPS-1:0][3:0]      booth_two,
  input  logic [2:0][FFE_TAPS-1:0][3:0]      booth_neg,
  input  logic [2:0][17:0]                   booth_correction,
  output logic                               s4_valid,
  output logic [17:0][11:0]                  s4_y,
  output logic [9:0]                         s4_time,
  output logic                               s4_slip,
  output logic                               s4_pre_slip,
  output logic [FFE_TAPS+16:0]               s4_operand_sign
);

  // Operand u(j) for j = 2-FFE_TAPS .. 18 sits at index j+FFE_TAPS-2
  localparam int HISTORY = FFE_TAPS - 2;
  localparam int OPERANDS = FFE_TAPS + 17;

  logic [OPERANDS-1:0][7:0] operand;
  logic [OPERANDS-1:0]      operand_sign;
  logic [2:0]               stage3_clk;
  logic [2:0]               stage4_clk;
  logic                     s3_valid;
  logic [9:0]               s3_time;
  logic                     s3_slip;
  logic                     s3_pre_slip;
  logic [OPERANDS-1:0]      s3_operand_sign;

  // Stage clock gates per lane group
  for (genvar group = 0; group < 3; group++) begin : g_gate
    prx_clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (s2_valid),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (stage3_clk[group])
    );

    prx_clock_gate u_stage4_gate (
      .clk         (clk),
      .enable      (s3_valid),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (stage4_clk[group])
    );
  end

  // Points of the previous valid cycle
  if (HISTORY > 0) begin : g_history
    logic [HISTORY-1:0][7:0] zprev;

    always_ff @(posedge stage3_clk[0]) begin
      if (rst) begin
        zprev <= '0;
      end else begin
        zprev <= s2_z[17:18-HISTORY];
      end
    end

    assign operand = {s2_z, zprev};
  end else begin : g_no_history
    assign operand = s2_z;
  end

  for (genvar index = 0; index < OPERANDS; index++) begin : g_sign
    assign operand_sign[index] = operand[index][7];
  end

  // Lanes; lane i, tap k reads u(i+1-k)
  for (genvar lane = 0; lane < 18; lane++) begin : g_lane
    localparam int GROUP = lane / 6;
    logic [FFE_TAPS-1:0][7:0] lane_operand;

    for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_tap
      assign lane_operand[tap] = operand[lane+FFE_TAPS-1-tap];
    end

    prx_ffe_lane #(
      .FFE_TAPS (FFE_TAPS)
    ) u_lane (
      .stage3_clk       (stage3_clk[GROUP]),
      .stage4_clk       (stage4_clk[GROUP]),
      .operand          (lane_operand),
      .booth_one        (booth_one[GROUP]),
      .booth_two        (booth_two[GROUP]),
      .booth_neg        (booth_neg[GROUP]),
      .booth_correction (booth_correction[GROUP]),
      .y                (s4_y[lane])
    );
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Side data
  always_ff @(posedge stage3_clk[0]) begin
    s3_operand_sign <= operand_sign;
    s3_time <= s2_time;
  end

  always_ff @(posedge stage3_clk[0]) begin
    if (rst) begin
      s3_slip <= 1'b0;
      s3_pre_slip <= 1'b0;
    end else begin
      s3_slip <= s2_slip;
      s3_pre_slip <= s2_pre_slip;
    end
  end

  always_ff @(posedge stage4_clk[0]) begin
    s4_operand_sign <= s3_operand_sign;
    s4_time <= s3_time;
  end

  always_ff @(posedge stage4_clk[0]) begin
    if (rst) begin
      s4_slip <= 1'b0;
      s4_pre_slip <= 1'b0;
    end else begin
      s4_slip <= s3_slip;
      s4_pre_slip <= s3_pre_slip;
    end
  end

endmodule
