// Error signs and Mueller-Muller phase detector, stages 7 to 9.
// Stage 7 forms the DFE-corrected sample q(i) = y(i) - h1*d(i-1) of every
// lane and the sign of its slicer error for the LMS. The Mueller-Muller term
// is m(i)*d(i-1) - m(i-1)*d(i) with m(i) = y(i) - g*d(i-1), where the
// detector tap g comes from the LMS block and is held while the loop is
// closed. Lane 0 takes m of lane 17 of the previous valid cycle from
// mprev. Stages 8 and 9 add up the 18 terms, leaving out lane 0 of a slip cycle and lane 17
// of the cycle before it, which span the dropped symbol.
module prx_mm_detector #(
  parameter int SIGN_BITS = 23
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [7:0]                   slicer_level,
  input  logic [2:0][7:0]              h1_x1,
  input  logic [2:0][9:0]              h1_x3,
  input  logic [7:0]                   target_x1,
  input  logic [9:0]                   target_x3,
  input  logic [11:0]                  target_x9,
  input  logic                         s6_valid,
  input  logic [17:0][1:0]             s6_decision,
  input  logic [1:0]                   s6_first_previous,
  input  logic [17:0][11:0]            s6_y,
  input  logic [SIGN_BITS-1:0]         s6_operand_sign,
  input  logic                         s6_slip,
  input  logic                         s6_pre_slip,
  output logic                         s7_valid,
  output logic [17:0]                  s7_error_sign,
  output logic [17:0]                  s7_previous_sign,
  output logic [SIGN_BITS-1:0]         s7_operand_sign,
  output logic                         s7_slip,
  output logic                         s7_pre_slip,
  output logic                         s9_valid,
  output logic [21:0]                  s9_pd
);

  logic signed [10:0]        level_x1;
  logic signed [10:0]        level_x3;
  logic signed [10:0]        level_times [4];
  logic [18:0][1:0]          symbol;
  logic [18:0]               positive;
  logic [18:0]               triple;
  logic signed [12:0]        q [18];
  logic signed [12:0]        mlast;
  logic signed [12:0]        mprev;
  logic signed [14:0]        mprev_x1;
  logic signed [14:0]        mprev_x3;
  logic signed [14:0]        sample_x1 [18];
  logic signed [14:0]        sample_x3 [18];
  logic [17:0][14:0]         mm;
  logic [17:0]               error_sign;
  logic [17:0]               previous_sign;
  logic                      stage7_clk;
  logic                      stage8_clk;
  logic                      stage9_clk;
  logic [17:0][14:0]         s7_mm;
  logic                      s8_valid;
  logic [17:0][19:0]         terms;
  logic [3:0][19:0]          partial;
  logic [3:0][19:0]          s8_partial;
  logic [1:0][19:0]          pd_rows;
  logic signed [19:0]        pd;

  // Slicer level times each symbol level
  assign level_x1 = signed'({3'b000, slicer_level});
  assign level_x3 = level_x1 + (level_x1 <<< 1);
  assign level_times[0] = -level_x3;
  assign level_times[1] = -level_x1;
  assign level_times[2] = level_x1;
  assign level_times[3] = level_x3;

  // symbol[i] is d(i-1), so lane 0 sees the carried-in decision. A level is
  // positive for codes 2 and 3 and has magnitude 3 for codes 0 and 3.
  assign symbol = {s6_decision, s6_first_previous};

  for (genvar index = 0; index < 19; index++) begin : g_symbol
    assign positive[index] = symbol[index][1];
    assign triple[index] = symbol[index][1] ~^ symbol[index][0];
  end

  // Each sample once and three times, shared by its own lane and the next
  for (genvar lane = 0; lane < 18; lane++) begin : g_sample
    assign sample_x1[lane] = 15'(signed'(s6_y[lane]));
    assign sample_x3[lane] = sample_x1[lane] + (sample_x1[lane] <<< 1);
  end

  assign mprev_x1 = 15'(mprev);
  assign mprev_x3 = mprev_x1 + (mprev_x1 <<< 1);

  for (genvar lane = 0; lane < 18; lane++) begin : g_lane
    localparam int GROUP = lane / 6;
    logic signed [12:0] h1_magnitude;
    logic signed [14:0] now_magnitude;
    logic signed [14:0] before_magnitude;
    logic               negate_now;
    logic               negate_before;
    logic [14:0]        row_now;
    logic [14:0]        row_before;
    logic [14:0]        row_h1_square;
    logic [14:0]        row_h1_cross;
    logic [2:0]         carries;

    // DFE-corrected sample and its error sign
    assign h1_magnitude = triple[lane] ? 13'(signed'(h1_x3[GROUP])) : 13'(signed'(h1_x1[GROUP]));
    assign q[lane] = positive[lane] ? 13'(signed'(s6_y[lane])) - h1_magnitude : 13'(signed'(s6_y[lane])) + h1_magnitude;
    assign error_sign[lane] = 14'(q[lane]) < 14'(level_times[symbol[lane+1]]);
    assign previous_sign[lane] = ~positive[lane];

    // The term is formed from the samples and g rather than from m, so that
    // its rows are ready early and meet in one adder tree:
    // y(i)*d(i-1) - g*d(i-1)^2 - y(i-1)*d(i) + g*d(i-2)*d(i).
    // Negative rows are inverted here and their +1 collected in carries.
    assign negate_now = ~positive[lane];
    assign negate_before = positive[lane+1];
    assign now_magnitude = triple[lane] ? sample_x3[lane] : sample_x1[lane];
    assign row_now = now_magnitude ^ {15{negate_now}};
    assign row_before = before_magnitude ^ {15{negate_before}};
    assign row_h1_square = ~(triple[lane] ? 15'(signed'(target_x9)) : 15'(signed'(target_x1)));

    if (lane == 0) begin : g_first
      assign before_magnitude = triple[lane+1] ? mprev_x3 : mprev_x1;
      assign row_h1_cross = 15'd0;
      assign carries = 3'(negate_now) + 3'(negate_before) + 3'd1;
    end else begin : g_next
      logic [14:0] cross_magnitude;
      logic        negate_cross;

      assign before_magnitude = triple[lane+1] ? sample_x3[lane-1] : sample_x1[lane-1];
      assign cross_magnitude = (triple[lane-1] & triple[lane+1]) ? 15'(signed'(target_x9)) : (triple[lane-1] | triple[lane+1]) ? 15'(signed'(target_x3)) : 15'(signed'(target_x1));
      assign negate_cross = positive[lane-1] ^ positive[lane+1];
      assign row_h1_cross = cross_magnitude ^ {15{negate_cross}};
      assign carries = 3'(negate_now) + 3'(negate_before) + 3'(negate_cross) + 3'd1;
    end

    assign mm[lane] = row_now + row_before + row_h1_square + row_h1_cross + 15'(carries);
  end

  // m of lane 17, carried into lane 0 of the next valid cycle
  assign mlast = positive[17] ? 13'(signed'(s6_y[17])) - 13'(signed'(triple[17] ? target_x3 : 10'(signed'(target_x1)))) : 13'(signed'(s6_y[17])) + 13'(signed'(triple[17] ? target_x3 : 10'(signed'(target_x1))));

  prx_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    if (rst) begin
      mprev <= '0;
      s7_slip <= 1'b0;
      s7_pre_slip <= 1'b0;
    end else begin
      mprev <= mlast;
      s7_slip <= s6_slip;
      s7_pre_slip <= s6_pre_slip;
    end
  end

  always_ff @(posedge stage7_clk) begin
    s7_mm <= mm;
    s7_error_sign <= error_sign;
    s7_previous_sign <= previous_sign;
    s7_operand_sign <= s6_operand_sign;
  end

  // Stage 8, the 18 terms reduced to four carry-save rows
  prx_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (s7_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage8_clk)
  );

  for (genvar lane = 1; lane < 17; lane++) begin : g_term
    assign terms[lane] = 20'(signed'(s7_mm[lane]));
  end

  assign terms[0] = s7_slip ? 20'd0 : 20'(signed'(s7_mm[0]));
  assign terms[17] = s7_pre_slip ? 20'd0 : 20'(signed'(s7_mm[17]));

  prx_csa_tree #(
    .ROWS_IN  (18),
    .ROWS_OUT (4),
    .WIDTH    (20)
  ) u_stage8_tree (
    .rows_in  (terms),
    .rows_out (partial)
  );

  always_ff @(posedge stage8_clk) begin
    s8_partial <= partial;
  end

  // Stage 9, phase detector output
  prx_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (s8_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage9_clk)
  );

  prx_csa_tree #(
    .ROWS_IN  (4),
    .ROWS_OUT (2),
    .WIDTH    (20)
  ) u_stage9_tree (
    .rows_in  (s8_partial),
    .rows_out (pd_rows)
  );

  always_ff @(posedge stage9_clk) begin
    pd <= pd_rows[0] + pd_rows[1];
  end

  assign s9_pd = 22'(pd);

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

endmodule
