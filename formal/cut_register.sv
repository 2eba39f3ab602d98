// Clock-gated register bank, cut

module trsv_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Leave q undriven
  // The gate is a latch on a derived clock, which the proof does not follow.
  // The scripts drive every undriven net with a free value in every cycle.

endmodule
