// Lane accumulator

module trsv_accum
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solve_mode,

  // Terms in stream order
  input  logic        term_valid,
  output logic        term_take,
  input  logic [63:0] term_value,
  input  logic [63:0] term_x,
  input  logic [8:0]  term_row,
  input  logic [2:0]  term_slot,
  input  logic        term_first,
  input  logic        term_last,
  input  logic        term_zero,

  // Reservations for a closing term
  input  logic        result_space,
  input  logic [1:0]  write_space,
  output logic        reserve_result,
  output logic        reserve_write,
  output logic        reserve_write_bank,

  // b and 1/d reads
  output logic        b_read_valid,
  output logic [8:0]  b_read_row,
  input  logic [63:0] b_value,
  output logic        dinv_read_valid,
  output logic [8:0]  dinv_read_row,
  input  logic [63:0] dinv_value,

  // Row results
  output logic        sum_valid,
  output logic [63:0] sum_value,
  output logic [8:0]  sum_row,
  output logic        x_valid,
  output logic [63:0] x_value,
  output logic [8:0]  x_row,

  // Status
  output logic        flag_invalid,
  output logic        flag_overflow,
  output logic        busy_next,
  output logic        pipe_idle
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int DEPTH = 9;
  localparam logic [63:0] NEGATIVE_ZERO = 64'h8000_0000_0000_0000;

  // Operation history, index k holds what entered the multiplier k cycles ago
  logic [DEPTH-1:0] history_term;
  logic [4:0]       history_finish;
  logic [4:0]       history_first;
  logic [DEPTH-1:0] history_last;
  logic [DEPTH-1:0][2:0] history_slot;
  logic [DEPTH-1:0][8:0] history_row;

  // Multiplier and adder ports
  logic [63:0] multiplier_a;
  logic [63:0] multiplier_b;
  logic        product_valid;
  logic [63:0] product;
  logic        product_invalid;
  logic        product_overflow;
  logic        product_finish;
  logic        adder_valid;
  logic [63:0] adder_operand;
  logic        sum_out_valid;
  logic [63:0] sum_out;
  logic        sum_out_invalid;
  logic        sum_out_overflow;
  logic        sum_out_last;

  // Closing sum and its hold register
  logic        closing_sum;
  logic        hold_valid;
  logic [63:0] hold_sum;
  logic [63:0] hold_dinv;
  logic [8:0]  hold_row;

  assign closing_sum = solve_mode && history_term[8] && history_last[8];

  // Check spacing within a row
  // A later term of a row may enter the multiplier only four cycles after the one before it, so
  // that the row's sum leaves the adder by the time the product reaches it. A first term reads no
  // sum and needs no spacing, which lets a new row reuse the slot of a row still in flight.
  logic slot_conflict;
  logic spacing_ok;

  always_comb begin
    slot_conflict = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (history_term[k] && history_slot[k] == term_slot) begin
        slot_conflict = 1'b1;
      end
    end
  end

  assign spacing_ok = term_first || !slot_conflict;

  // Reserve the result and the x write
  // A closing term enters only with a result entry, and in a solve an x write entry, already held
  // for it. The adder and the multiplier then never wait on the result stream.
  logic reserve_ok;

  assign reserve_ok = !term_last || (result_space && (!solve_mode || write_space[term_row[0]]));

  // Avoid a b read meeting a 1/d read
  // The b of a first term is read one cycle after issue and the 1/d of a closing term seven
  // cycles after, so a first term waits when a closing term issued five cycles before uses its bank.
  logic bank_ok;

  assign bank_ok = !(solve_mode && term_first && history_term[5] && history_last[5] &&
                     history_row[5][0] == term_row[0]);

  // Share the multiplier with the finisher
  // A closing sum that meets a ready term is held, and the term, which has further to go, issues
  // first. The held sum takes the multiplier in the next cycle without a term, or at once when
  // the next closing sum leaves the adder. One entry is then enough, results keep their closing
  // order and the adder never waits.
  logic term_ready;
  logic hold_first;
  logic hold_load;
  logic finish_claim;
  logic finish_held;

  assign term_ready = term_valid && spacing_ok && reserve_ok && bank_ok;
  assign hold_first = hold_valid && closing_sum;
  assign finish_held = hold_valid && (closing_sum || !term_ready);
  assign hold_load = closing_sum && (hold_valid || term_ready);
  assign finish_claim = finish_held || (closing_sum && !hold_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !finish_held);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_sum <= sum_out;
      hold_dinv <= dinv_value;
      hold_row <= history_row[8];
    end
  end

  // Issue a term
  assign term_take = term_ready && !hold_first;
  assign reserve_result = term_take && term_last;
  assign reserve_write = term_take && term_last && solve_mode;
  assign reserve_write_bank = term_row[0];

  // Shift the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_term <= '0;
      history_finish <= '0;
    end else begin
      history_term <= {history_term[DEPTH-2:0], term_take};
      history_finish <= {history_finish[3:0], finish_claim};
    end
  end

  always_ff @(posedge clk) begin
    history_first <= {history_first[3:0], term_first};
    history_last <= {history_last[DEPTH-2:0], term_last && !finish_claim};
    history_slot[0] <= term_slot;
    if (finish_held) begin
      history_row[0] <= hold_row;
    end else if (finish_claim) begin
      history_row[0] <= history_row[8];
    end else begin
      history_row[0] <= term_row;
    end
    for (int k = 1; k < DEPTH; k++) begin
      history_slot[k] <= history_slot[k-1];
      history_row[k] <= history_row[k-1];
    end
  end

  // Select multiplier operands
  // In a solve the value's sign is inverted, which gives -p exactly and keeps a NaN product
  // canonical. A zero term multiplies -0 by +0, so it adds -0 and raises no flag.
  always_ff @(posedge clk) begin
    if (finish_held) begin
      multiplier_a <= hold_sum;
      multiplier_b <= hold_dinv;
    end else if (finish_claim) begin
      multiplier_a <= sum_out;
      multiplier_b <= dinv_value;
    end else if (term_take && term_zero) begin
      multiplier_a <= NEGATIVE_ZERO;
      multiplier_b <= '0;
    end else if (term_take) begin
      multiplier_a <= {term_value[63] ^ solve_mode, term_value[62:0]};
      multiplier_b <= term_x;
    end
  end

  trsv_fmul #(.SIDE_WIDTH(1)) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (history_term[0] || history_finish[0]),
    .in_a         (multiplier_a),
    .in_b         (multiplier_b),
    .in_side      (history_finish[0]),
    .out_valid    (product_valid),
    .out_product  (product),
    .out_invalid  (product_invalid),
    .out_overflow (product_overflow),
    .out_side     (product_finish)
  );

  // Read b one cycle after issue
  assign b_read_valid = solve_mode && history_term[1] && history_first[1];
  assign b_read_row = history_row[1];

  // Read 1/d one cycle before the closing sum
  assign dinv_read_valid = solve_mode && history_term[7] && history_last[7];
  assign dinv_read_row = history_row[7];

  // Running sums
  logic [63:0] slot_sum [8];

  for (genvar i = 0; i < 8; i++) begin : g_slot
    trsv_gated_register #(.WIDTH(64)) u_sum (
      .clk         (clk),
      .enable      (history_term[8] && !history_last[8] && history_slot[8] == i),
      .test_enable (scan_en),
      .d           (sum_out),
      .q           (slot_sum[i])
    );
  end

  // Prepare the sum operand
  // The operand is formed one cycle ahead of the adder. A sum that leaves the adder in that cycle
  // is taken from its output, and one that leaves in the adder's own cycle is forwarded there.
  logic        operand_bypass;
  logic        late_bypass;
  logic [63:0] operand_next;
  logic [63:0] operand;

  assign late_bypass = history_term[8] && !history_last[8] && history_slot[8] == history_slot[3];

  always_comb begin
    if (history_first[3]) begin
      operand_next = solve_mode ? b_value : '0;
    end else if (late_bypass) begin
      operand_next = sum_out;
    end else begin
      operand_next = slot_sum[history_slot[3]];
    end
  end

  always_ff @(posedge clk) begin
    if (history_term[3]) begin
      operand <= operand_next;
      operand_bypass <= history_term[7] && !history_last[7] && history_slot[7] == history_slot[3] &&
                        !history_first[3];
    end
  end

  assign adder_valid = history_term[4];
  assign adder_operand = operand_bypass ? sum_out : operand;

  trsv_fadd #(.SIDE_WIDTH(1)) u_adder (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (adder_valid),
    .in_a         (product),
    .in_b         (adder_operand),
    .in_side      (history_last[4]),
    .out_valid    (sum_out_valid),
    .out_sum      (sum_out),
    .out_invalid  (sum_out_invalid),
    .out_overflow (sum_out_overflow),
    .out_side     (sum_out_last)
  );

  // Send row results
  assign sum_valid = !solve_mode && history_term[8] && history_last[8];
  assign sum_value = sum_out;
  assign sum_row = history_row[8];
  assign x_valid = history_finish[4];
  assign x_value = product;
  assign x_row = history_row[4];

  // Raise arithmetic flags
  assign flag_invalid = (product_valid && product_invalid) || (sum_out_valid && sum_out_invalid);
  assign flag_overflow = (product_valid && product_overflow) || (sum_out_valid && sum_out_overflow);

  // Report activity
  assign busy_next = term_take || finish_claim || hold_load || (hold_valid && !finish_held) ||
                     |history_term[7:0] || |history_finish[3:0];
  assign pipe_idle = !(|history_term) && !(|history_finish) && !hold_valid;

  // Checks
  a_product_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    product_valid == (history_term[4] || history_finish[4]) &&
    (!product_valid || product_finish == history_finish[4]));
  a_sum_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    sum_out_valid == history_term[8] && (!sum_out_valid || sum_out_last == history_last[8]));
  a_adder_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !adder_valid || history_first[4] ||
    !((history_term[5] && history_slot[5] == history_slot[4]) ||
      (history_term[6] && history_slot[6] == history_slot[4]) ||
      (history_term[7] && history_slot[7] == history_slot[4])));
  a_one_multiplier_user: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !(history_term[0] && history_finish[0]));

endmodule
