// Stream station

module trsv_station #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             skid_valid_next;
  logic             head_enable;
  logic             skid_enable;
  logic             head_clk;
  logic             skid_clk;

  // Handshakes straight from registers
  // The valid and ready registers clear one cycle ahead of the reset
  // (rst_next_n is rst_n one cycle early), so no transfer completes at the
  // edge at which this station enters reset. After it, ready rises one cycle
  // late, so none completes at the edge at which it leaves.
  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Refill the head when it is empty or drained
  assign head_load = !head_valid || pop;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid || push);

  // Flags and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else if (!rst_next_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // Clock the data only when it changes
  assign head_enable = head_load && (skid_valid || push);
  assign skid_enable = !head_load && push;

  trsv_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  trsv_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Skid holds a beat only behind a full head
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) skid_valid |-> head_valid);

  // Input never pushes into a full skid
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) push |-> !skid_valid);

endmodule
