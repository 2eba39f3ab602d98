// Lane finisher

module trsv_finisher
  import trsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         solve_mode,

  // b and 1/d writes from the intake
  input  logic         pair_write_valid,
  input  logic [8:0]   pair_write_row,
  input  logic [127:0] pair_write_data,
  output logic         pair_write_done,

  // b and 1/d reads for the accumulator
  input  logic         b_read_valid,
  input  logic [8:0]   b_read_row,
  output logic [63:0]  b_value,
  input  logic         dinv_read_valid,
  input  logic [8:0]   dinv_read_row,
  output logic [63:0]  dinv_value,

  // Row results
  input  logic         reserve_result,
  output logic         result_space,
  input  logic         sum_valid,
  input  logic [63:0]  sum_value,
  input  logic [8:0]   sum_row,
  input  logic         x_valid,
  input  logic [63:0]  x_value,
  input  logic [8:0]   x_row,

  // x writes to the x store
  output logic         x_write_valid,
  output logic [8:0]   x_write_row,
  output logic [63:0]  x_write_data,

  // Result stream
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [73:0]  rs_data
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int RESULT_DEPTH = 8;

  // b and 1/d banks
  // A bank word holds 1/d in bits 127:64 and b in bits 63:0. Reads win over the intake's write,
  // which waits in its register.
  logic [1:0]   bank_read_b;
  logic [1:0]   bank_read_dinv;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_bank
    assign bank_read_b[i] = b_read_valid && b_read_row[0] == i;
    assign bank_read_dinv[i] = dinv_read_valid && dinv_read_row[0] == i;
    assign bank_write[i] = pair_write_valid && pair_write_row[0] == i && !bank_read_b[i] &&
                           !bank_read_dinv[i];

    always_comb begin
      if (bank_read_dinv[i]) begin
        bank_address[i] = dinv_read_row[8:1];
      end else if (bank_read_b[i]) begin
        bank_address[i] = b_read_row[8:1];
      end else begin
        bank_address[i] = pair_write_row[8:1];
      end
    end

    trsv_sram_256x128 u_sram (
      .clk    (clk),
      .enable (bank_read_b[i] || bank_read_dinv[i] || bank_write[i]),
      .write  (bank_write[i]),
      .addr   (bank_address[i]),
      .wdata  (pair_write_data),
      .rdata  (bank_data[i])
    );
  end

  assign pair_write_done = |bank_write;

  // Capture b after its read
  logic b_read_done;
  logic b_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_read_done <= 1'b0;
    end else begin
      b_read_done <= b_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_read_bank <= b_read_row[0];
  end

  always_ff @(posedge clk) begin
    if (b_read_done) begin
      b_value <= bank_data[b_read_bank][63:0];
    end
  end

  // Pass 1/d straight from its bank
  // The 1/d read data goes to the multiplier's operand register in the cycle after the read.
  logic dinv_read_bank;

  always_ff @(posedge clk) begin
    dinv_read_bank <= dinv_read_row[0];
  end

  assign dinv_value = bank_data[dinv_read_bank][127:64];

  // Send x to the x store
  assign x_write_valid = x_valid;
  assign x_write_row = x_row;
  assign x_write_data = x_value;

  // Result queue
  // Every closing term reaches its result a fixed number of cycles after issue in a given mode,
  // so results enter the queue, and leave on rs_, in the order of their rows' closing beats.
  logic [73:0] result_entry [RESULT_DEPTH];
  logic [73:0] result_word;
  logic [2:0]  result_write_pointer;
  logic [2:0]  result_read_pointer;
  logic [3:0]  result_count;
  logic [3:0]  result_reserved;
  logic [3:0]  result_reserved_next;
  logic        result_push;
  logic        result_pop;

  assign result_push = sum_valid || x_valid;
  assign result_word = x_valid ? {1'b1, x_row, x_value} : {solve_mode, sum_row, sum_value};

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    trsv_gated_register #(.WIDTH(74)) u_entry (
      .clk         (clk),
      .enable      (result_push && result_write_pointer == i),
      .test_enable (scan_en),
      .d           (result_word),
      .q           (result_entry[i])
    );
  end

  // Count entries held from the closing term's issue until they leave the queue
  assign result_reserved_next = result_reserved + {3'd0, reserve_result} - {3'd0, result_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_pointer <= '0;
      result_read_pointer <= '0;
      result_count <= '0;
      result_reserved <= '0;
      result_space <= 1'b0;
    end else begin
      result_write_pointer <= result_write_pointer + {2'd0, result_push};
      result_read_pointer <= result_read_pointer + {2'd0, result_pop};
      result_count <= result_count + {3'd0, result_push} - {3'd0, result_pop};
      result_reserved <= result_reserved_next;
      result_space <= result_reserved_next < 4'(RESULT_DEPTH);
    end
  end

  // Output pair
  // The queue fills two output registers without looking at rs_ready, which arrives late, and
  // rs_ready only moves data between them. rs_data stays a register output.
  logic        spare_valid;
  logic [73:0] spare_data;
  logic [73:0] head_word;
  logic        output_take;

  assign head_word = result_entry[result_read_pointer];
  assign result_pop = result_count != 4'd0 && !(rs_valid && spare_valid);
  assign output_take = rs_valid && rs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!rs_valid || output_take) begin
        rs_valid <= spare_valid || result_pop;
        spare_valid <= spare_valid && result_pop;
      end else begin
        spare_valid <= spare_valid || result_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rs_valid || output_take) begin
      rs_data <= spare_valid ? spare_data : head_word;
    end
  end

  // Load the spare on every pop behind a valid output, so that its enable does not see rs_ready
  always_ff @(posedge clk) begin
    if (result_pop && rs_valid) begin
      spare_data <= head_word;
    end
  end

  // Checks
  a_result_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !(sum_valid && x_valid));
  a_result_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    result_count <= result_reserved && result_reserved <= 4'(RESULT_DEPTH));
  a_spare_behind_output: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !spare_valid || rs_valid);
  a_bank_single_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !(b_read_valid && dinv_read_valid && b_read_row[0] == dinv_read_row[0]));

endmodule
