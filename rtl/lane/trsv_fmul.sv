// FP64 multiplier

module trsv_fmul #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [63:0]           in_a,
  input  logic [63:0]           in_b,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [63:0]           out_product,
  output logic                  out_invalid,
  output logic                  out_overflow,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int ROWS = 27;
  localparam int WIDTH = 106;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 106'h2AA_AAAA_AAAA_AAC0_0000_0000_0000;

  // Classify operands
  logic a_exponent_max;
  logic b_exponent_max;
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic a_fraction_zero;
  logic b_fraction_zero;
  logic any_nan;
  logic any_infinity;
  logic any_zero;

  assign a_exponent_max = &in_a[62:52];
  assign b_exponent_max = &in_b[62:52];
  assign a_exponent_zero = ~|in_a[62:52];
  assign b_exponent_zero = ~|in_b[62:52];
  assign a_fraction_zero = ~|in_a[51:0];
  assign b_fraction_zero = ~|in_b[51:0];

  assign any_nan = (a_exponent_max & ~a_fraction_zero) | (b_exponent_max & ~b_fraction_zero);
  assign any_infinity = (a_exponent_max & a_fraction_zero) | (b_exponent_max & b_fraction_zero);
  assign any_zero = a_exponent_zero | b_exponent_zero;

  // Add biased exponents
  logic [11:0] exponent_sum;

  assign exponent_sum = {1'b0, in_a[62:52]} + {1'b0, in_b[62:52]};

  // Recode the multiplier in radix 4
  // The hidden bit is taken as 1 even for a zero operand, because the
  // special path overrides whatever product comes out.
  logic [54:0] multiplier;
  logic [53:0] multiplicand_once;
  logic [53:0] multiplicand_twice;
  logic [ROWS-1:0] booth_one;
  logic [ROWS-1:0] booth_two;
  logic [ROWS-1:0] booth_neg;

  assign multiplier = {2'b01, in_b[51:0], 1'b0};
  assign multiplicand_once = {2'b01, in_a[51:0]};
  assign multiplicand_twice = {1'b1, in_a[51:0], 1'b0};

  for (genvar j = 0; j < ROWS; j++) begin : booth_digit
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*j+2];
    assign middle = multiplier[2*j+1];
    assign low = multiplier[2*j];

    assign booth_one[j] = middle ^ low;
    assign booth_two[j] = (high & ~middle & ~low) | (~high & middle & low);
    assign booth_neg[j] = high;
  end

  // Select partial products
  // A negative row holds the one's complement of its multiple, and its +1
  // goes into the next row two places below that row's first bit. The sign
  // extension leaves an inverted sign bit on each row and SIGN_CONSTANT,
  // which joins the tree in stage 2 so that no register holds a constant.
  logic [WIDTH-1:0] partial [ROWS];

  for (genvar j = 0; j < ROWS; j++) begin : booth_row
    logic [53:0] multiple;
    logic [53:0] signed_multiple;

    assign multiple = ({54{booth_one[j]}} & multiplicand_once) | ({54{booth_two[j]}} & multiplicand_twice);
    assign signed_multiple = multiple ^ {54{booth_neg[j]}};

    if (j == 0) begin : first
      assign partial[j] = {51'd0, ~booth_neg[j], signed_multiple};
    end else if (j < ROWS - 1) begin : middle
      assign partial[j] = (WIDTH'({~booth_neg[j], signed_multiple}) << (2 * j)) | (WIDTH'(booth_neg[j-1]) << (2 * j - 2));
    end else begin : last
      assign partial[j] = {signed_multiple, 1'b0, booth_neg[j-1], 50'd0};
    end
  end

  // Reduce 27 rows to 8
  logic [WIDTH-1:0] tree1 [18];
  logic [WIDTH-1:0] tree2 [12];
  logic [WIDTH-1:0] tree3 [8];

  for (genvar g = 0; g < 9; g++) begin : csa1
    assign tree1[2*g] = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
    assign tree1[2*g+1] = ((partial[3*g] & partial[3*g+1]) | (partial[3*g] & partial[3*g+2]) | (partial[3*g+1] & partial[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 6; g++) begin : csa2
    assign tree2[2*g] = tree1[3*g] ^ tree1[3*g+1] ^ tree1[3*g+2];
    assign tree2[2*g+1] = ((tree1[3*g] & tree1[3*g+1]) | (tree1[3*g] & tree1[3*g+2]) | (tree1[3*g+1] & tree1[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 4; g++) begin : csa3
    assign tree3[2*g] = tree2[3*g] ^ tree2[3*g+1] ^ tree2[3*g+2];
    assign tree3[2*g+1] = ((tree2[3*g] & tree2[3*g+1]) | (tree2[3*g] & tree2[3*g+2]) | (tree2[3*g+1] & tree2[3*g+2])) << 1;
  end

  // Register stage 1
  // Only the bits that can be set are stored. Each row is zero below
  // ROW_LOW and above ROW_HIGH, and every row but the first is also zero
  // at ROW_LOW + 1.
  localparam int ROW_LOW [8] = '{0, 3, 11, 17, 25, 30, 38, 44};
  localparam int ROW_HIGH [8] = '{70, 65, 82, 78, 100, 89, 105, 105};

  logic stage1_valid;
  logic [WIDTH-1:0] stage1_rows [8];
  logic [11:0] stage1_exponent;
  logic stage1_sign;
  logic stage1_nan;
  logic stage1_invalid;
  logic stage1_infinity;
  logic stage1_zero;
  logic [SIDE_WIDTH-1:0] stage1_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : stage1_row
    if (k == 0) begin : whole
      logic [ROW_HIGH[k]:ROW_LOW[k]] bits;

      always_ff @(posedge clk) begin
        bits <= tree3[k][ROW_HIGH[k]:ROW_LOW[k]];
      end

      assign stage1_rows[k] = WIDTH'(bits) << ROW_LOW[k];
    end else begin : split
      logic [ROW_HIGH[k]:ROW_LOW[k]+2] upper;
      logic lowest;

      always_ff @(posedge clk) begin
        upper <= tree3[k][ROW_HIGH[k]:ROW_LOW[k]+2];
        lowest <= tree3[k][ROW_LOW[k]];
      end

      assign stage1_rows[k] = (WIDTH'(upper) << (ROW_LOW[k] + 2)) | (WIDTH'(lowest) << ROW_LOW[k]);
    end
  end

  always_ff @(posedge clk) begin
    stage1_exponent <= exponent_sum;
    stage1_sign <= in_a[63] ^ in_b[63];
    stage1_nan <= any_nan | (any_infinity & any_zero);
    stage1_invalid <= ~any_nan & any_infinity & any_zero;
    stage1_infinity <= any_infinity;
    stage1_zero <= any_zero;
    stage1_side <= in_side;
  end

  // Reduce 8 rows and the sign constant to 2
  logic [WIDTH-1:0] tree4_input [9];
  logic [WIDTH-1:0] tree4 [6];
  logic [WIDTH-1:0] tree5 [4];
  logic [WIDTH-1:0] tree6 [3];
  logic [WIDTH-1:0] tree7 [2];

  assign tree4_input[0:7] = stage1_rows;
  assign tree4_input[8] = SIGN_CONSTANT;

  for (genvar g = 0; g < 3; g++) begin : csa4
    assign tree4[2*g] = tree4_input[3*g] ^ tree4_input[3*g+1] ^ tree4_input[3*g+2];
    assign tree4[2*g+1] = ((tree4_input[3*g] & tree4_input[3*g+1]) | (tree4_input[3*g] & tree4_input[3*g+2]) | (tree4_input[3*g+1] & tree4_input[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : csa5
    assign tree5[2*g] = tree4[3*g] ^ tree4[3*g+1] ^ tree4[3*g+2];
    assign tree5[2*g+1] = ((tree4[3*g] & tree4[3*g+1]) | (tree4[3*g] & tree4[3*g+2]) | (tree4[3*g+1] & tree4[3*g+2])) << 1;
  end

  assign tree6[0] = tree5[0] ^ tree5[1] ^ tree5[2];
  assign tree6[1] = ((tree5[0] & tree5[1]) | (tree5[0] & tree5[2]) | (tree5[1] & tree5[2])) << 1;
  assign tree6[2] = tree5[3];

  assign tree7[0] = tree6[0] ^ tree6[1] ^ tree6[2];
  assign tree7[1] = ((tree6[0] & tree6[1]) | (tree6[0] & tree6[2]) | (tree6[1] & tree6[2])) << 1;

  // Remove the exponent bias
  logic [12:0] exponent_biased;

  assign exponent_biased = {1'b0, stage1_exponent} - 13'd1023;

  // Register stage 2
  // The carry row is zero below bit 7 and at bit 8.
  logic stage2_valid;
  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:9] stage2_carry_upper;
  logic stage2_carry_lowest;
  logic [12:0] stage2_exponent;
  logic stage2_sign;
  logic stage2_nan;
  logic stage2_invalid;
  logic stage2_infinity;
  logic stage2_zero;
  logic [SIDE_WIDTH-1:0] stage2_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sum <= tree7[0];
    stage2_carry_upper <= tree7[1][WIDTH-1:9];
    stage2_carry_lowest <= tree7[1][7];
    stage2_exponent <= exponent_biased;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_invalid <= stage1_invalid;
    stage2_infinity <= stage1_infinity;
    stage2_zero <= stage1_zero;
    stage2_side <= stage1_side;
  end

  // Add the carry-save rows
  logic [WIDTH-1:0] stage2_carry;
  logic [WIDTH-1:0] product;

  assign stage2_carry = {stage2_carry_upper, 1'b0, stage2_carry_lowest, 7'd0};
  assign product = stage2_sum + stage2_carry;

  // Detect a zero lower half from the carry-save form
  // The low 51 bits of sum + carry are zero exactly when every bit's
  // half-sum equals the OR of the bit pair below it, so the sticky bit
  // needs no carry chain.
  logic [50:0] lower_half_sum;
  logic [50:0] lower_carry_in;
  logic lower_sticky;

  assign lower_half_sum = stage2_sum[50:0] ^ stage2_carry[50:0];
  assign lower_carry_in = {stage2_sum[49:0] | stage2_carry[49:0], 1'b0};
  assign lower_sticky = |(lower_half_sum ^ lower_carry_in);

  // Register stage 3
  logic stage3_valid;
  logic [54:0] stage3_product;
  logic stage3_sticky;
  logic [12:0] stage3_exponent;
  logic stage3_sign;
  logic stage3_nan;
  logic stage3_invalid;
  logic stage3_infinity;
  logic stage3_zero;
  logic [SIDE_WIDTH-1:0] stage3_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_product <= product[105:51];
    stage3_sticky <= lower_sticky;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
    stage3_invalid <= stage2_invalid;
    stage3_infinity <= stage2_infinity;
    stage3_zero <= stage2_zero;
    stage3_side <= stage2_side;
  end

  // Normalize by at most one place
  logic product_high;
  logic [52:0] mantissa;
  logic guard;
  logic sticky;

  assign product_high = stage3_product[54];
  assign mantissa = product_high ? stage3_product[54:2] : stage3_product[53:1];
  assign guard = product_high ? stage3_product[1] : stage3_product[0];
  assign sticky = stage3_sticky | (product_high & stage3_product[0]);

  // Round to nearest even
  logic round_up;
  logic [53:0] mantissa_rounded;
  logic mantissa_carry;

  assign round_up = guard & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + {53'd0, round_up};
  assign mantissa_carry = mantissa_rounded[53];

  // Check the exponent range for both carry outcomes
  logic [12:0] exponent_normal;
  logic [12:0] exponent_next;
  logic [12:0] exponent_final;
  logic overflow;
  logic underflow;

  assign exponent_normal = stage3_exponent + {12'd0, product_high};
  assign exponent_next = exponent_normal + 13'd1;
  assign exponent_final = mantissa_carry ? exponent_next : exponent_normal;
  assign overflow = ~exponent_final[12] & (exponent_final[11] | (&exponent_final[10:0]));
  assign underflow = exponent_final[12] | ~|exponent_final[11:0];

  // Select the result
  logic [63:0] result;

  always_comb begin
    if (stage3_nan) begin
      result = trsv_pkg::FP64_QNAN;
    end else if (stage3_infinity | (~stage3_zero & overflow)) begin
      result = {stage3_sign, 11'h7FF, 52'd0};
    end else if (stage3_zero | underflow) begin
      result = {stage3_sign, 63'd0};
    end else begin
      result = {stage3_sign, exponent_final[10:0], mantissa_rounded[51:0]};
    end
  end

  // Register stage 4
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_product <= result;
    out_invalid <= stage3_invalid;
    out_overflow <= ~stage3_nan & ~stage3_infinity & ~stage3_zero & overflow;
    out_side <= stage3_side;
  end

  assign out_valid = stage4_valid;

endmodule
