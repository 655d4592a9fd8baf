// Reset synchronizer with a test mode bypass
module prx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // These flops have no reset and sample the raw port, so assertion and release
  // both take two cycles, which the minimum reset length allows for.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // The bypass is one kept AND-OR cell of the kit, built apart from the logic
  // behind it: with test_mode at 0 its first product is 0, so rst_n reaches no
  // register past the synchronizer, in function and in structure. Synthesis
  // built an inferred choice with a shared term (rst_n | stage2) that kept
  // such a path in the gates.
  logic rst_n_inverted;
  logic stage2_inverted;
  logic test_mode_inverted;

  assign rst_n_inverted = ~rst_n;
  assign stage2_inverted = ~stage2;
  assign test_mode_inverted = ~test_mode;

  (* keep *) AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_inverted),
    .B1(test_mode_inverted),
    .B2(stage2_inverted),
    .Y(reset)
  );

endmodule
