// Lane barrier rules

module lane_rules (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic cfg_start,
  input  logic lv_release,
  input  logic lv_finish,
  input  logic lv_done,
  output logic armed,
  output logic release_ok,
  output logic done_ok
);

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  // Register the inputs as the lane does
  logic reset_n;
  logic start;
  logic release_level;
  logic release_finish;

  always @(posedge clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      start <= 1'b0;
      release_level <= 1'b0;
      release_finish <= 1'b0;
    end else begin
      start <= cfg_start;
      release_level <= lv_release;
      release_finish <= lv_finish;
    end
  end

  // Keep them one cycle more
  // lv_done shows the lane's report of the cycle before, so the gate is
  // judged against that cycle's inputs and state.
  logic       last_reset_n;
  logic       last_start;
  logic       last_release;
  logic       last_finish;
  logic [1:0] last_state;
  logic [1:0] state;

  always @(posedge clk) begin
    last_reset_n <= reset_n;
    last_start <= start;
    last_release <= release_level;
    last_finish <= release_finish;
    last_state <= state;
  end

  // Follow the gate
  always @(*) begin
    if (!last_reset_n) begin
      state = CLOSED;
    end else if (lv_done) begin
      state = WAITING;
    end else if (last_start) begin
      state = last_state == WAITING && !last_release ? WAITING : OPEN;
    end else if (last_release) begin
      state = last_finish ? CLOSED : OPEN;
    end else begin
      state = last_state;
    end
  end

  // Arm once the lane has been in reset
  // The rules hold from the edge after the lane's own reset register has
  // taken rst_n low, since the registers above start unknown. A reset
  // before enable rises does not count.
  logic reset_seen;

  initial reset_seen = 1'b0;
  initial armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || (enable && !rst_n);
    armed <= reset_seen;
  end

  // A report needs an open gate, or a release without finish while waiting
  assign done_ok = !lv_done ||
                   (last_reset_n && (last_state == OPEN ||
                                     (last_state == WAITING && last_release && !last_finish)));

  // A release comes only for a reported barrier, and never two in a row
  assign release_ok = !lv_release || (state == WAITING && !release_level);

endmodule
