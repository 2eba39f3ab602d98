// Assertion arming

module trsv_assert_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Checks start only after eight cycles of reset, because the reset
  // pipelines carry no defined value in the first cycles after power-up.
  // Nothing but assertions reads this, so synthesis keeps none of it.
  logic [3:0] low_cycles = '0;
  logic       armed_q = 1'b0;

  // Count the cycles of reset
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      low_cycles <= '0;
    end else if (low_cycles != 4'd8) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  // Arm once the count is reached
  always_ff @(posedge clk) begin
    if (low_cycles == 4'd8) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
