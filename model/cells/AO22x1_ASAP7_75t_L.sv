// Simulation model of the kit's AND-OR cell AO22x1_ASAP7_75t_L, written from its pin list and
// its Liberty function, (A1 * A2) + (B1 * B2). The reset synchronizer instantiates the cell for
// its test bypass; the final netlists take the kit's own cell models.
/* verilator coverage_off */
module AO22x1_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
/* verilator coverage_on */
