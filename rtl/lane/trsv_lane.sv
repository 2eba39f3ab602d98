// Norham-TRSV lane

module trsv_lane
  import trsv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Nonzero stream
  input  logic                 nz_valid,
  output logic                 nz_ready,
  input  logic [95:0]          nz_data,

  // Gather requests
  output logic                 gq_valid,
  output logic [LANE_BITS-1:0] gq_lane,
  output logic                 gq_bank,
  output logic [7:0]           gq_addr,
  output logic [3:0]           gq_tag,
  input  logic                 gq_credit,

  // Gather service
  input  logic [1:0]           gs_valid,
  input  logic [15:0]          gs_addr,
  output logic [127:0]         gs_data,
  output logic [1:0]           gs_write_wait,

  // Gather responses
  input  logic                 gr_valid,
  input  logic [3:0]           gr_tag,
  input  logic [63:0]          gr_data,

  // Level sync
  output logic                 lv_done,
  output logic                 lv_last,
  input  logic                 lv_release,
  input  logic                 lv_finish,

  // Results
  output logic                 rs_valid,
  input  logic                 rs_ready,
  output logic [73:0]          rs_data,

  // Configuration and status
  input  logic                 cfg_start,
  input  logic                 cfg_mode,
  output logic [LANE_ERRORS-1:0] st_error,

  // Scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // Register the reset and control inputs
  // Every unit takes the registered reset, so all of them leave reset in the same cycle.
  logic reset_n;
  logic start;
  logic solve_mode;
  logic release_level;
  logic release_finish;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      solve_mode <= 1'b0;
      release_level <= 1'b0;
      release_finish <= 1'b0;
    end else begin
      start <= cfg_start;
      if (cfg_start) begin
        solve_mode <= cfg_mode;
      end
      release_level <= lv_release;
      release_finish <= lv_finish;
    end
  end

  // Intake to gather
  logic        beat_valid;
  logic        beat_space;
  logic        beat_barrier;
  logic        beat_gather;
  logic [63:0] beat_value;
  logic [11:0] beat_column;
  logic [8:0]  beat_row;
  logic [2:0]  beat_slot;
  logic        beat_first;
  logic        beat_last;
  logic        beat_level_last;

  // Intake writes
  logic         pair_write_valid;
  logic         pair_write_done;
  logic [8:0]   pair_write_row;
  logic [127:0] pair_write_data;
  logic         load_x_valid;
  logic [8:0]   load_x_row;
  logic [63:0]  load_x_data;

  // Gather to accumulator
  logic        term_valid;
  logic        term_take;
  logic [63:0] term_value;
  logic [63:0] term_x;
  logic [8:0]  term_row;
  logic [2:0]  term_slot;
  logic        term_first;
  logic        term_last;
  logic        term_zero;

  // Accumulator to finisher and x store
  logic        result_space;
  logic [1:0]  write_space;
  logic        reserve_result;
  logic        reserve_write;
  logic        reserve_write_bank;
  logic        b_read_valid;
  logic [8:0]  b_read_row;
  logic [63:0] b_value;
  logic        dinv_read_valid;
  logic [8:0]  dinv_read_row;
  logic [63:0] dinv_value;
  logic        sum_valid;
  logic [63:0] sum_value;
  logic [8:0]  sum_row;
  logic        x_valid;
  logic [63:0] x_value;
  logic [8:0]  x_row;
  logic        x_write_valid;
  logic [8:0]  x_write_row;
  logic [63:0] x_write_data;

  // Activity and errors
  logic gather_idle;
  logic reorder_idle;
  logic accum_busy_next;
  logic accum_idle;
  logic writes_idle_next;
  logic terms_idle;
  logic drained;
  logic error_bad_kind;
  logic error_bad_column;
  logic error_bad_pair;
  logic error_row_limit;
  logic error_row_open;
  logic flag_invalid;
  logic flag_overflow;

  // Intake
  trsv_intake u_intake (
    .clk              (clk),
    .rst_n            (reset_n),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .nz_valid         (nz_valid),
    .nz_ready         (nz_ready),
    .nz_data          (nz_data),
    .start            (start),
    .release_level    (release_level),
    .release_finish   (release_finish),
    .terms_idle       (terms_idle),
    .beat_valid       (beat_valid),
    .beat_space       (beat_space),
    .beat_barrier     (beat_barrier),
    .beat_gather      (beat_gather),
    .beat_value       (beat_value),
    .beat_column      (beat_column),
    .beat_row         (beat_row),
    .beat_slot        (beat_slot),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_level_last  (beat_level_last),
    .pair_write_valid (pair_write_valid),
    .pair_write_done  (pair_write_done),
    .pair_write_row   (pair_write_row),
    .pair_write_data  (pair_write_data),
    .load_x_valid     (load_x_valid),
    .load_x_space     (write_space),
    .load_x_row       (load_x_row),
    .load_x_data      (load_x_data),
    .error_bad_kind   (error_bad_kind),
    .error_bad_column (error_bad_column),
    .error_bad_pair   (error_bad_pair),
    .error_row_limit  (error_row_limit),
    .error_row_open   (error_row_open)
  );

  // Gather unit
  trsv_gather u_gather (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (start),
    .release_level   (release_level),
    .release_finish  (release_finish),
    .drained         (drained),
    .lv_done         (lv_done),
    .lv_last         (lv_last),
    .idle            (gather_idle),
    .reorder_idle    (reorder_idle),
    .beat_valid      (beat_valid),
    .beat_space      (beat_space),
    .beat_barrier    (beat_barrier),
    .beat_gather     (beat_gather),
    .beat_value      (beat_value),
    .beat_column     (beat_column),
    .beat_row        (beat_row),
    .beat_slot       (beat_slot),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_level_last (beat_level_last),
    .gq_valid        (gq_valid),
    .gq_lane         (gq_lane),
    .gq_bank         (gq_bank),
    .gq_addr         (gq_addr),
    .gq_tag          (gq_tag),
    .gq_credit       (gq_credit),
    .gr_valid        (gr_valid),
    .gr_tag          (gr_tag),
    .gr_data         (gr_data),
    .term_valid      (term_valid),
    .term_take       (term_take),
    .term_value      (term_value),
    .term_x          (term_x),
    .term_row        (term_row),
    .term_slot       (term_slot),
    .term_first      (term_first),
    .term_last       (term_last),
    .term_zero       (term_zero)
  );

  // Accumulator
  trsv_accum u_accum (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .solve_mode              (solve_mode),
    .term_valid         (term_valid),
    .term_take          (term_take),
    .term_value         (term_value),
    .term_x             (term_x),
    .term_row           (term_row),
    .term_slot          (term_slot),
    .term_first         (term_first),
    .term_last          (term_last),
    .term_zero          (term_zero),
    .result_space       (result_space),
    .write_space        (write_space),
    .reserve_result     (reserve_result),
    .reserve_write      (reserve_write),
    .reserve_write_bank (reserve_write_bank),
    .b_read_valid       (b_read_valid),
    .b_read_row         (b_read_row),
    .b_value            (b_value),
    .dinv_read_valid    (dinv_read_valid),
    .dinv_read_row      (dinv_read_row),
    .dinv_value         (dinv_value),
    .sum_valid          (sum_valid),
    .sum_value          (sum_value),
    .sum_row            (sum_row),
    .x_valid            (x_valid),
    .x_value            (x_value),
    .x_row              (x_row),
    .flag_invalid       (flag_invalid),
    .flag_overflow      (flag_overflow),
    .busy_next          (accum_busy_next),
    .pipe_idle          (accum_idle)
  );

  // Finisher
  trsv_finisher u_finisher (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .solve_mode            (solve_mode),
    .pair_write_valid (pair_write_valid),
    .pair_write_row   (pair_write_row),
    .pair_write_data  (pair_write_data),
    .pair_write_done  (pair_write_done),
    .b_read_valid     (b_read_valid),
    .b_read_row       (b_read_row),
    .b_value          (b_value),
    .dinv_read_valid  (dinv_read_valid),
    .dinv_read_row    (dinv_read_row),
    .dinv_value       (dinv_value),
    .reserve_result   (reserve_result),
    .result_space     (result_space),
    .sum_valid        (sum_valid),
    .sum_value        (sum_value),
    .sum_row          (sum_row),
    .x_valid          (x_valid),
    .x_value          (x_value),
    .x_row            (x_row),
    .x_write_valid    (x_write_valid),
    .x_write_row      (x_write_row),
    .x_write_data     (x_write_data),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_data          (rs_data)
  );

  // x store
  trsv_xstore u_xstore (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .gs_valid         (gs_valid),
    .gs_addr          (gs_addr),
    .gs_data          (gs_data),
    .gs_write_wait    (gs_write_wait),
    .x_write_valid    (x_write_valid),
    .x_write_row      (x_write_row),
    .x_write_data     (x_write_data),
    .load_valid       (load_x_valid),
    .load_row         (load_x_row),
    .load_data        (load_x_data),
    .reserve_valid    (reserve_write),
    .reserve_bank     (reserve_write_bank),
    .write_space      (write_space),
    .writes_idle_next (writes_idle_next)
  );

  // Loads wait for every earlier term, so that b, 1/d and x change in stream order
  assign terms_idle = gather_idle && accum_idle;

  // Complete a barrier at the edge of the last write ahead of it
  // Everything ahead of a barrier is behind the gather unit's queue once the barrier reaches it,
  // so the barrier is complete when the reorder buffer, the accumulator, the result path and the
  // x store's write queues are empty after this edge.
  assign drained = reorder_idle && !accum_busy_next && writes_idle_next &&
                   (!pair_write_valid || pair_write_done);

  // Sticky errors
  logic [LANE_ERRORS-1:0] error_flags;

  assign error_flags[ERR_BAD_KIND] = error_bad_kind;
  assign error_flags[ERR_BAD_COLUMN] = error_bad_column;
  assign error_flags[ERR_BAD_PAIR] = error_bad_pair;
  assign error_flags[ERR_ROW_LIMIT] = error_row_limit;
  assign error_flags[ERR_ROW_OPEN] = error_row_open;
  assign error_flags[ERR_INVALID] = flag_invalid;
  assign error_flags[ERR_OVERFLOW] = flag_overflow;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      st_error <= '0;
    end else begin
      st_error <= st_error | error_flags;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
