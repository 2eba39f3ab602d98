// Core control and counters

module trsv_control
  import trsv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Register block, on clk_axi
  input  logic                        start_request,
  input  logic                        ctrl_mode,
  output logic                        core_busy,
  output logic                        core_ack,
  output logic [7:0]                  core_errors,
  output logic [31:0]                 nnz_count,
  output logic [31:0]                 result_count,
  output logic [31:0]                 cycle_count,
  output logic [31:0]                 level_count,

  // Configuration toward the lanes
  output logic                        cfg_start,
  output logic                        cfg_mode,

  // Events
  input  logic [LANES-1:0]            nz_taken,
  input  logic                        res_taken,
  input  logic                        res_second,
  input  logic                        level_released,
  input  logic                        operation_end,
  input  logic                        last_mismatch,
  input  logic [LANES-1:0][LANE_ERRORS-1:0] st_error
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  logic                              request_q;
  logic                              mode_q;
  logic                              take;
  logic [LANES-1:0]                  nz_taken_q;
  logic [$clog2(LANES+1)-1:0]        nz_beats;
  logic [$clog2(LANES+1)-1:0]        nz_beats_q;
  logic                              res_taken_q;
  logic                              res_second_q;
  logic                              level_released_q;
  logic                              operation_end_q;
  logic                              last_mismatch_q;
  logic [LANES-1:0][LANE_ERRORS-1:0] st_error_q;
  logic [LANE_ERRORS-1:0]            lane_errors;

  // Receive the start request and mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= start_request;
    end
  end

  always_ff @(posedge clk) begin
    mode_q <= ctrl_mode;
  end

  // Take a new request once, and acknowledge it until it drops
  assign take = request_q && !core_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      cfg_start <= 1'b0;
      cfg_mode <= 1'b0;
    end else begin
      core_ack <= request_q;
      cfg_start <= take;
      if (take) begin
        core_busy <= 1'b1;
        cfg_mode <= mode_q;
      end else if (operation_end_q) begin
        core_busy <= 1'b0;
      end
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nz_taken_q <= '0;
      nz_beats_q <= '0;
      res_taken_q <= 1'b0;
      res_second_q <= 1'b0;
      level_released_q <= 1'b0;
      operation_end_q <= 1'b0;
    end else begin
      nz_taken_q <= core_busy ? nz_taken : '0;
      nz_beats_q <= nz_beats;
      res_taken_q <= res_taken;
      res_second_q <= res_taken && res_second;
      level_released_q <= level_released;
      operation_end_q <= operation_end;
    end
  end

  // Count the nonzero beats of one cycle
  always_comb begin
    nz_beats = '0;
    for (int l = 0; l < LANES; l++) begin
      nz_beats = nz_beats + nz_taken_q[l];
    end
  end

  // Saturating counters, cleared by a start
  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nnz_count <= '0;
      result_count <= '0;
      cycle_count <= '0;
      level_count <= '0;
    end else if (take) begin
      nnz_count <= '0;
      result_count <= '0;
      cycle_count <= '0;
      level_count <= '0;
    end else begin
      nnz_count <= saturate(nnz_count, 4'(nz_beats_q));
      result_count <= saturate(result_count, {2'b00, res_second_q, res_taken_q && !res_second_q});
      cycle_count <= saturate(cycle_count, {3'b000, core_busy});
      level_count <= saturate(level_count, {3'b000, level_released_q});
    end
  end

  // Collect the lanes' sticky errors
  always_ff @(posedge clk) begin
    st_error_q <= st_error;
    last_mismatch_q <= last_mismatch;
  end

  always_comb begin
    lane_errors = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_errors = lane_errors | st_error_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_errors <= '0;
    end else begin
      core_errors[LANE_ERRORS-1:0] <= lane_errors;
      core_errors[ERR_LAST_MISMATCH] <= last_mismatch_q;
    end
  end

  // One start per request
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) take |=> !take);

  // No operation ends while idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) operation_end_q |-> core_busy);

endmodule
