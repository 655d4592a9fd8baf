// Core reset distribution, root and branches at the centre of the strip
//
// The leaf stage of each branch sits in the channel slices and in the centre's
// units, so every partition and every unit of the top leaves reset three
// cycles after the synchronizer, in the same cycle.
module prx_reset_pipe (
  input  logic clk,
  input  logic reset_in,
  output logic west_branch,
  output logic east_branch,
  output logic register_reset,
  output logic event_reset,
  output logic bist_reset
);

  logic root;
  logic centre_branch;

  always_ff @(posedge clk) begin
    root <= reset_in;
  end

  // West, centre and east branches
  always_ff @(posedge clk) begin
    west_branch <= root;
    centre_branch <= root;
    east_branch <= root;
  end

  // Leaves of the centre's units
  always_ff @(posedge clk) begin
    register_reset <= centre_branch;
    event_reset <= centre_branch;
    bist_reset <= centre_branch;
  end

endmodule
