// Round-robin arbiter

module trsv_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters after the last accepted grant go first
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] preferred;
  logic [WIDTH-1:0] preferred_first;
  logic [WIDTH-1:0] any_first;
  logic [WIDTH-1:0] after_grant;

  assign preferred = request & after_last;

  // Pick the lowest set bit of each group
  always_comb begin
    logic seen_preferred;
    logic seen_any;
    seen_preferred = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      preferred_first[i] = preferred[i] && !seen_preferred;
      any_first[i] = request[i] && !seen_any;
      seen_preferred = seen_preferred || preferred[i];
      seen_any = seen_any || request[i];
    end
  end

  assign grant = (|preferred) ? preferred_first : any_first;

  // Mark the requesters above the grant
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_grant[i] = seen;
      seen = seen || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= after_grant;
    end
  end

endmodule
