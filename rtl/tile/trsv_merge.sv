// Result merge

module trsv_merge
  import trsv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_next_n,
  input  logic                  scan_en,

  // Lane results
  input  logic [LANES-1:0]      rs_valid,
  output logic [LANES-1:0]      rs_ready,
  input  logic [LANES-1:0][73:0] rs_data,

  // Result stream
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [159:0]          res_data
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  typedef struct packed {
    logic [1:0]  zero;
    logic        kind;
    logic        valid;
    logic [11:0] row;
    logic [63:0] value;
  } slot_t;

  logic                   out_valid;
  slot_t [1:0]            out_slot;
  logic                   advance;
  logic [LANES-1:0]       after_last;
  logic [LANES-1:0]       rest;
  logic [LANES-1:0]       first;
  logic [LANES-1:0]       second;
  logic [LANES-1:0]       after_pick;
  slot_t [LANES-1:0]      candidate;
  slot_t                  first_slot;
  slot_t                  second_slot;
  logic                   slot_clk;

  // Valid straight from its register, cleared one cycle ahead of the reset
  assign res_valid = out_valid;
  assign res_data = out_slot;

  // Load the output register when it is empty or taken
  assign advance = !res_valid || res_ready;

  // Format each lane's result as a slot
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [11:0] global_row;
      global_row = 12'(rs_data[l][72:64] * LANES + l);
      candidate[l] = '{zero: 2'b00, kind: rs_data[l][73], valid: 1'b1, row: global_row, value: rs_data[l][63:0]};
    end
  end

  // Pick two lanes, starting after the last lane taken
  function automatic logic [LANES-1:0] pick(input logic [LANES-1:0] valid, input logic [LANES-1:0] preferred);
    logic [LANES-1:0] group;
    logic [LANES-1:0] lowest;
    logic             seen;
    group = (|(valid & preferred)) ? valid & preferred : valid;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lowest[i] = group[i] && !seen;
      seen = seen || group[i];
    end
    return lowest;
  endfunction

  assign first = pick(rs_valid, after_last);
  assign rest = rs_valid & ~first;
  assign second = pick(rest, after_last);

  assign rs_ready = advance ? first | second : '0;

  // Select the two slots
  always_comb begin
    first_slot = '0;
    second_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (first[l]) begin
        first_slot = first_slot | candidate[l];
      end
      if (second[l]) begin
        second_slot = second_slot | candidate[l];
      end
    end
  end

  // Move the pointer past the last lane taken
  always_comb begin
    logic [LANES-1:0] last_pick;
    logic             seen;
    last_pick = (|second) ? second : first;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      after_pick[i] = seen;
      seen = seen || last_pick[i];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      after_last <= '0;
    end else if (!rst_next_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= |rs_valid;
      if (|rs_valid) begin
        after_last <= after_pick;
      end
    end
  end

  trsv_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    out_slot[0] <= first_slot;
    out_slot[1] <= second_slot;
  end

  // Slot 0 is filled first
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) res_valid |-> out_slot[0].valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) out_slot[1].valid |-> out_slot[0].valid);

endmodule
