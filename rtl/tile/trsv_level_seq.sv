// Level sequencer

module trsv_level_seq
  import trsv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Barriers completed by the lanes
  input  logic [LANES-1:0] lv_done,
  input  logic [LANES-1:0] lv_last,

  // Release to the lanes
  output logic [LANES-1:0] lv_release,
  output logic [LANES-1:0] lv_finish,

  // Control side
  input  logic             start,
  output logic             level_released,
  output logic             operation_end,
  output logic             last_mismatch
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  // Release stations between the release register and the lanes' ports
  localparam int SPINE_STAGES = 4;

  // A lane can complete barriers ahead of their release
  localparam int PENDING = 3;

  logic [LANES-1:0]                      done_q;
  logic [LANES-1:0]                      last_q;
  logic [LANES-1:0][1:0]                 pending;
  logic [LANES-1:0][PENDING-1:0]         pending_last;
  logic [LANES-1:0]                      complete;
  logic [LANES-1:0]                      head_last;
  logic                                  release_now;
  logic                                  release_q;
  logic                                  finish_q;
  logic                                  start_q;
  logic [1:0]                            spine;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      last_q <= '0;
    end else begin
      done_q <= lv_done;
      last_q <= lv_last & lv_done;
    end
  end

  // Release once every lane has completed the oldest barrier
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      complete[l] = pending[l] != '0 || done_q[l];
      head_last[l] = pending[l] != '0 ? pending_last[l][0] : last_q[l];
    end
  end

  assign release_now = &complete;

  // Count completed barriers per lane and queue their last flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pending[l] <= pending[l] + done_q[l] - release_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [PENDING-1:0] shifted;
      shifted = release_now ? pending_last[l] >> 1 : pending_last[l];
      if (done_q[l]) begin
        shifted[pending[l] - release_now] = last_q[l];
      end
      pending_last[l] <= shifted;
    end
  end

  // Release register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      finish_q <= 1'b0;
      start_q <= 1'b0;
      last_mismatch <= 1'b0;
    end else begin
      release_q <= release_now;
      finish_q <= release_now && |head_last;
      start_q <= start;
      if (start_q) begin
        last_mismatch <= 1'b0;
      end else if (release_now && |head_last && !(&head_last)) begin
        last_mismatch <= 1'b1;
      end
    end
  end

  assign level_released = release_q;
  assign operation_end = release_q && finish_q;

  // Stations along the spine
  trsv_pipe #(.WIDTH(2), .DEPTH(SPINE_STAGES - 1), .RESET(1'b1)) u_spine (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({finish_q, release_q}),
    .out   (spine)
  );

  // Last station, one register a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lv_release <= '0;
      lv_finish <= '0;
    end else begin
      lv_release <= {LANES{spine[0]}};
      lv_finish <= {LANES{spine[1]}};
    end
  end

  // Never more barriers pending than the queue holds
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) !(pending[lane] == 2'(PENDING) && done_q[lane] && !release_now));
  end

endmodule
