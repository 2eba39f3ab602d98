// Crossbar input queue

module trsv_xbar_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             first_valid,
  output logic [WIDTH-1:0] first_entry,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_entry,
  input  logic             pop_first,
  input  logic             pop_second,
  output logic             credit
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  // The oldest two entries sit in a window that the allocator reads
  // directly, and the rest wait in a circular backlog. A grant then steers
  // only the two window registers, which keeps the fanout of the allocation
  // result small. The backlog holds entries only while the window is full.
  localparam int BACKLOG = DEPTH - 2;
  localparam int POINTER = $clog2(BACKLOG);

  logic [1:0]                  window_valid;
  logic [1:0][WIDTH-1:0]       window;
  logic [BACKLOG-1:0][WIDTH-1:0] backlog;
  logic [POINTER-1:0]          head;
  logic [POINTER-1:0]          tail;
  logic [POINTER:0]            count;
  logic                        backlog_empty;
  logic [WIDTH-1:0]            backlog_head;
  logic [WIDTH-1:0]            refill;
  logic [1:0]                  left_valid;
  logic [1:0][WIDTH-1:0]       left;
  logic [1:0]                  next_valid;
  logic [1:0][WIDTH-1:0]       next;
  logic                        take_backlog;
  logic                        push_to_window;
  logic                        push_to_backlog;

  assign first_valid = window_valid[0];
  assign first_entry = window[0];
  assign second_valid = window_valid[1];
  assign second_entry = window[1];

  assign backlog_empty = count == '0;
  // Read the backlog head
  always_comb begin
    backlog_head = backlog[0];
    for (int i = 1; i < BACKLOG; i++) begin
      if (head == POINTER'(i)) begin
        backlog_head = backlog[i];
      end
    end
  end

  assign refill = backlog_empty ? push_entry : backlog_head;

  // Keep the window entries that were not granted, oldest first
  always_comb begin
    if (pop_first) begin
      left_valid = {1'b0, window_valid[1]};
      left = {window[1], window[1]};
    end else if (pop_second) begin
      left_valid = {1'b0, window_valid[0]};
      left = {window[0], window[0]};
    end else begin
      left_valid = window_valid;
      left = window;
    end
  end

  // Refill the window from the backlog, then from the arriving entry
  always_comb begin
    next = left;
    next_valid = left_valid;
    take_backlog = 1'b0;
    push_to_window = 1'b0;
    if (!left_valid[0]) begin
      next[0] = push_entry;
      next_valid[0] = push;
      next_valid[1] = 1'b0;
      push_to_window = push;
    end else if (!left_valid[1]) begin
      next[1] = refill;
      next_valid[1] = !backlog_empty || push;
      take_backlog = !backlog_empty;
      push_to_window = push && backlog_empty;
    end
  end

  assign push_to_backlog = push && !push_to_window;

  // Window and backlog pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      window_valid <= next_valid;
      if (take_backlog) begin
        head <= head == POINTER'(BACKLOG - 1) ? '0 : head + 1'b1;
      end
      if (push_to_backlog) begin
        tail <= tail == POINTER'(BACKLOG - 1) ? '0 : tail + 1'b1;
      end
      count <= count + push_to_backlog - take_backlog;
      credit <= pop_first || pop_second;
    end
  end

  always_ff @(posedge clk) begin
    window <= next;
  end

  // Write every arriving entry at the tail
  // The slot is free whenever the entry goes to the window instead, so the
  // write does not wait for the grant. Each slot is clocked only in the
  // cycle that writes it.
  for (genvar i = 0; i < BACKLOG; i++) begin : g_slot
    logic slot_clk;

    trsv_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      backlog[i] <= push_entry;
    end
  end

  // Never overflow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) !(push_to_backlog && !take_backlog && count == (POINTER+1)'(BACKLOG)));

  // Backlog only behind a full window
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) !backlog_empty |-> &window_valid);

  // Pop only what is there
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) pop_first |-> window_valid[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) pop_second |-> window_valid[1] && !pop_first);

endmodule
