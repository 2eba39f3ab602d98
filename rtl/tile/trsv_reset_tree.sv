// Core reset stretch and distribution

module trsv_reset_tree
  import trsv_pkg::*;
#(
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             west_rst_n,
  output logic             west_rst_next_n,
  output logic             middle_rst_n,
  output logic             middle_rst_next_n,
  output logic [LANES-1:0] lane_rst_n
);

  localparam logic [2:0] STRETCH_END = 3'd7;

  logic       pin_q;
  logic [2:0] count;
  logic       stretched_n;

  // Sample the pin
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // Hold reset for eight cycles after the pin is sampled high
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      count <= '0;
      stretched_n <= 1'b0;
    end else begin
      if (count != STRETCH_END) begin
        count <= count + 1'b1;
      end
      stretched_n <= count == STRETCH_END;
    end
  end

  // Distribute with the same depth to every destination
  // Each destination has its own chain, so that the placer can spread its
  // registers along the spine. None of these registers needs a reset,
  // because a low pin flushes every chain.
  trsv_pipe #(.WIDTH(1), .DEPTH(STAGES - 1), .RESET(1'b0)) u_west (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (stretched_n),
    .out   (west_rst_next_n)
  );

  trsv_pipe #(.WIDTH(1), .DEPTH(STAGES - 1), .RESET(1'b0)) u_middle (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (stretched_n),
    .out   (middle_rst_next_n)
  );

  // Last stage of the top's domains
  // The stage before it stays an output, so that the stream ports can close
  // their handshake registers one cycle ahead of the reset.
  always_ff @(posedge clk) begin
    west_rst_n <= west_rst_next_n;
    middle_rst_n <= middle_rst_next_n;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trsv_pipe #(.WIDTH(1), .DEPTH(STAGES), .RESET(1'b0)) u_chain (
      .clk   (clk),
      .rst_n (1'b1),
      .in    (stretched_n),
      .out   (lane_rst_n[lane])
    );
  end

endmodule
