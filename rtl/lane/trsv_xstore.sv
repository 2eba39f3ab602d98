// Lane x store

module trsv_xstore
  import trsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Gather service
  input  logic [1:0]   gs_valid,
  input  logic [15:0]  gs_addr,
  output logic [127:0] gs_data,
  output logic [1:0]   gs_write_wait,

  // Local writes
  input  logic         x_write_valid,
  input  logic [8:0]   x_write_row,
  input  logic [63:0]  x_write_data,
  input  logic         load_valid,
  input  logic [8:0]   load_row,
  input  logic [63:0]  load_data,

  // Write reservations
  input  logic         reserve_valid,
  input  logic         reserve_bank,
  output logic [1:0]   write_space,
  output logic         writes_idle_next
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int WRITE_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(WRITE_DEPTH);
  localparam int COUNT_BITS = $clog2(WRITE_DEPTH + 1);

  // Register the read requests
  logic [1:0]  read_valid;
  logic [15:0] read_address;
  logic [1:0]  read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_done <= '0;
    end else begin
      read_valid <= gs_valid;
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= gs_addr;
  end

  logic [1:0] queue_empty_next;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    // Write queue
    logic        push;
    logic [71:0] push_word;
    logic [71:0] entry [WRITE_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;
    logic [COUNT_BITS-1:0]   outstanding;
    logic [COUNT_BITS-1:0]   outstanding_next;
    logic        write_go;
    logic        write_direct;
    logic [71:0] head_word;
    logic [71:0] write_word;

    // Write an x straight into an idle bank
    // An x from the finisher that finds the queue empty and no read in the bank takes the SRAM in
    // its own cycle and is never queued. The last x of a level then completes the barrier a cycle
    // sooner.
    assign write_direct = x_write_valid && x_write_row[0] == b && count == '0 && !read_valid[b];

    assign push = ((x_write_valid && x_write_row[0] == b) || (load_valid && load_row[0] == b)) &&
                  !write_direct;
    assign push_word = x_write_valid ? {x_write_row[8:1], x_write_data} : {load_row[8:1], load_data};

    for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_entry
      trsv_gated_register #(.WIDTH(72)) u_entry (
        .clk         (clk),
        .enable      (push && write_pointer == i),
        .test_enable (scan_en),
        .d           (push_word),
        .q           (entry[i])
      );
    end

    // Take the bank in a cycle without a read
    // A granted read always wins, so the round trip keeps its fixed latency. The crossbar leaves the
    // bank free at least one cycle in four while gs_write_wait is set.
    assign head_word = entry[read_pointer];
    assign write_go = count != '0 && !read_valid[b];
    assign write_word = write_direct ? {x_write_row[8:1], x_write_data} : head_word;

    // Count queued and reserved writes
    // A finisher write is counted from its closing term's issue, so the queue always has room when
    // the x arrives from the multiplier, which cannot wait.
    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(write_go);
    assign outstanding_next = outstanding + COUNT_BITS'(reserve_valid && reserve_bank == b) +
                              COUNT_BITS'(load_valid && load_row[0] == b) - COUNT_BITS'(write_go) -
                              COUNT_BITS'(write_direct);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        outstanding <= '0;
        write_space[b] <= 1'b0;
        gs_write_wait[b] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(push);
        read_pointer <= read_pointer + POINTER_BITS'(write_go);
        count <= count_next;
        outstanding <= outstanding_next;
        write_space[b] <= outstanding_next < COUNT_BITS'(WRITE_DEPTH);
        gs_write_wait[b] <= count_next != '0;
      end
    end

    assign queue_empty_next[b] = count_next == '0;

    // SRAM
    logic [63:0] read_data;

    trsv_sram_256x64 u_sram (
      .clk    (clk),
      .enable (read_valid[b] || write_go || write_direct),
      .write  (write_go || write_direct),
      .addr   (read_valid[b] ? read_address[8*b +: 8] : write_word[71:64]),
      .wdata  (write_word[63:0]),
      .rdata  (read_data)
    );

    // Register the read data
    trsv_gated_register #(.WIDTH(64)) u_read_data (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .d           (read_data),
      .q           (gs_data[64*b +: 64])
    );

    // Checks
    a_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
      !push || count < COUNT_BITS'(WRITE_DEPTH) || write_go);
    a_reserved_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
      outstanding <= COUNT_BITS'(WRITE_DEPTH) && count <= outstanding);
  end

  assign writes_idle_next = &queue_empty_next;

  // Checks
  a_one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !(x_write_valid && load_valid));

endmodule
