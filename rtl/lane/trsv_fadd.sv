// FP64 adder

module trsv_fadd #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [63:0]           in_a,
  input  logic [63:0]           in_b,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [63:0]           out_sum,
  output logic                  out_invalid,
  output logic                  out_overflow,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // Classify operands
  logic a_exponent_max;
  logic b_exponent_max;
  logic a_exponent_zero;
  logic b_exponent_zero;
  logic a_fraction_zero;
  logic b_fraction_zero;
  logic a_infinity;
  logic b_infinity;
  logic any_nan;
  logic opposite_infinities;

  assign a_exponent_max = &in_a[62:52];
  assign b_exponent_max = &in_b[62:52];
  assign a_exponent_zero = ~|in_a[62:52];
  assign b_exponent_zero = ~|in_b[62:52];
  assign a_fraction_zero = ~|in_a[51:0];
  assign b_fraction_zero = ~|in_b[51:0];

  assign a_infinity = a_exponent_max & a_fraction_zero;
  assign b_infinity = b_exponent_max & b_fraction_zero;
  assign any_nan = (a_exponent_max & ~a_fraction_zero) | (b_exponent_max & ~b_fraction_zero);
  assign opposite_infinities = a_infinity & b_infinity & (in_a[63] ^ in_b[63]);

  // Order operands by magnitude
  // The raw magnitude fields compare by exponent, then fraction, so the
  // difference of the aligned significands is never negative.
  logic swap;
  logic [63:0] larger;
  logic [63:0] smaller;

  assign swap = in_a[62:0] < in_b[62:0];
  assign larger = swap ? in_b : in_a;
  assign smaller = swap ? in_a : in_b;

  // Take the exponent distance and saturate it
  logic [11:0] a_minus_b;
  logic [11:0] b_minus_a;
  logic [11:0] distance;
  logic [5:0] shift;

  assign a_minus_b = {1'b0, in_a[62:52]} - {1'b0, in_b[62:52]};
  assign b_minus_a = {1'b0, in_b[62:52]} - {1'b0, in_a[62:52]};
  assign distance = a_minus_b[11] ? b_minus_a : a_minus_b;
  assign shift = |distance[11:6] ? 6'd63 : distance[5:0];

  // Register stage 1
  logic stage1_valid;
  logic [63:0] stage1_larger;
  logic [63:0] stage1_smaller;
  logic [5:0] stage1_shift;
  logic stage1_nan;
  logic stage1_invalid;
  logic stage1_infinity;
  logic stage1_both_zero;
  logic stage1_zero_sign;
  logic [SIDE_WIDTH-1:0] stage1_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_larger <= larger;
    stage1_smaller <= smaller;
    stage1_shift <= shift;
    stage1_nan <= any_nan | opposite_infinities;
    stage1_invalid <= ~any_nan & opposite_infinities;
    stage1_infinity <= a_infinity | b_infinity;
    stage1_both_zero <= a_exponent_zero & b_exponent_zero;
    stage1_zero_sign <= in_a[63] & in_b[63];
    stage1_side <= in_side;
  end

  // Flush a subnormal smaller operand to zero
  logic smaller_present;
  logic [52:0] smaller_significand;

  assign smaller_present = |stage1_smaller[62:52];
  assign smaller_significand = {smaller_present, stage1_smaller[51:0] & {52{smaller_present}}};

  // Align the smaller significand
  // Three zero bits below the significand hold guard, round and sticky.
  logic [55:0] align [7];

  assign align[0] = {smaller_significand, 3'b000};

  for (genvar k = 0; k < 6; k++) begin : align_step
    assign align[k+1] = stage1_shift[k] ? (align[k] >> (1 << k)) : align[k];
  end

  // Collect the bits shifted out
  logic [52:0] lost;
  logic sticky_aligned;

  for (genvar k = 0; k < 53; k++) begin : lost_bit
    assign lost[k] = smaller_significand[k] & (stage1_shift > 6'(k + 3));
  end

  assign sticky_aligned = |lost;

  // Form the addend
  logic subtract;
  logic [55:0] aligned;
  logic [56:0] addend;

  assign subtract = stage1_larger[63] ^ stage1_smaller[63];
  assign aligned = {align[6][55:1], align[6][0] | sticky_aligned};
  assign addend = subtract ? {1'b1, ~aligned} : {1'b0, aligned};

  // Register stage 2
  logic stage2_valid;
  logic [51:0] stage2_fraction;
  logic [10:0] stage2_exponent;
  logic stage2_sign;
  logic [56:0] stage2_addend;
  logic stage2_nan;
  logic stage2_invalid;
  logic stage2_infinity;
  logic stage2_both_zero;
  logic stage2_zero_sign;
  logic [SIDE_WIDTH-1:0] stage2_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_fraction <= stage1_larger[51:0];
    stage2_exponent <= stage1_larger[62:52];
    stage2_sign <= stage1_larger[63];
    stage2_addend <= addend;
    stage2_nan <= stage1_nan;
    stage2_invalid <= stage1_invalid;
    stage2_infinity <= stage1_infinity;
    stage2_both_zero <= stage1_both_zero;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_side <= stage1_side;
  end

  // Add the significands
  // The addend's top bit is set for a subtraction and doubles as its carry
  // in. A subtraction wraps modulo 2^57 and is never negative, so bit 56 of
  // the total is set only by the carry of an addition.
  logic [56:0] total;

  assign total = {2'b01, stage2_fraction, 3'b000} + stage2_addend + {56'd0, stage2_addend[56]};

  // Count leading zeros
  logic [63:0] count_input;
  logic [31:0] found1;
  logic [15:0] found2;
  logic [7:0] found3;
  logic [3:0] found4;
  logic [1:0] found5;
  logic found6;
  logic count1 [32];
  logic [1:0] count2 [16];
  logic [2:0] count3 [8];
  logic [3:0] count4 [4];
  logic [4:0] count5 [2];
  logic [5:0] count6;

  assign count_input = {total, 7'd0};

  for (genvar i = 0; i < 32; i++) begin : count_level1
    assign found1[i] = count_input[2*i+1] | count_input[2*i];
    assign count1[i] = ~count_input[2*i+1];
  end

  for (genvar i = 0; i < 16; i++) begin : count_level2
    assign found2[i] = found1[2*i+1] | found1[2*i];
    assign count2[i] = found1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
  end

  for (genvar i = 0; i < 8; i++) begin : count_level3
    assign found3[i] = found2[2*i+1] | found2[2*i];
    assign count3[i] = found2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : count_level4
    assign found4[i] = found3[2*i+1] | found3[2*i];
    assign count4[i] = found3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : count_level5
    assign found5[i] = found4[2*i+1] | found4[2*i];
    assign count5[i] = found4[2*i+1] ? {1'b0, count4[2*i+1]} : {1'b1, count4[2*i]};
  end

  assign found6 = found5[1] | found5[0];
  assign count6 = found5[1] ? {1'b0, count5[1]} : {1'b1, count5[0]};

  // Register stage 3
  logic stage3_valid;
  logic [56:0] stage3_total;
  logic [5:0] stage3_count;
  logic stage3_total_zero;
  logic [10:0] stage3_exponent;
  logic stage3_sign;
  logic stage3_nan;
  logic stage3_invalid;
  logic stage3_infinity;
  logic stage3_both_zero;
  logic stage3_zero_sign;
  logic [SIDE_WIDTH-1:0] stage3_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_total <= total;
    stage3_count <= count6;
    stage3_total_zero <= ~found6;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
    stage3_invalid <= stage2_invalid;
    stage3_infinity <= stage2_infinity;
    stage3_both_zero <= stage2_both_zero;
    stage3_zero_sign <= stage2_zero_sign;
    stage3_side <= stage2_side;
  end

  // Normalize to the leading one
  logic [56:0] normalize [7];

  assign normalize[0] = stage3_total;

  for (genvar k = 0; k < 6; k++) begin : normalize_step
    assign normalize[k+1] = stage3_count[5-k] ? (normalize[k] << (32 >> k)) : normalize[k];
  end

  // Round to nearest even
  logic [52:0] mantissa;
  logic guard;
  logic sticky;
  logic round_up;
  logic [53:0] mantissa_rounded;
  logic mantissa_carry;

  assign mantissa = normalize[6][56:4];
  assign guard = normalize[6][3];
  assign sticky = |normalize[6][2:0];
  assign round_up = guard & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + {53'd0, round_up};
  assign mantissa_carry = mantissa_rounded[53];

  // Check the exponent range for both carry outcomes
  logic [12:0] exponent_normal;
  logic [12:0] exponent_next;
  logic [12:0] exponent_final;
  logic overflow;
  logic underflow;

  assign exponent_normal = {2'b00, stage3_exponent} + 13'd1 - {7'd0, stage3_count};
  assign exponent_next = exponent_normal + 13'd1;
  assign exponent_final = mantissa_carry ? exponent_next : exponent_normal;
  assign overflow = ~exponent_final[12] & (exponent_final[11] | (&exponent_final[10:0]));
  assign underflow = exponent_final[12] | ~|exponent_final[11:0];

  // Select the result
  logic finite;
  logic [63:0] result;

  assign finite = ~stage3_nan & ~stage3_infinity & ~stage3_both_zero & ~stage3_total_zero;

  always_comb begin
    if (stage3_nan) begin
      result = trsv_pkg::FP64_QNAN;
    end else if (stage3_infinity | (finite & overflow)) begin
      result = {stage3_sign, 11'h7FF, 52'd0};
    end else if (stage3_both_zero) begin
      result = {stage3_zero_sign, 63'd0};
    end else if (stage3_total_zero) begin
      result = 64'd0;
    end else if (underflow) begin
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
    out_sum <= result;
    out_invalid <= stage3_invalid;
    out_overflow <= finite & overflow;
    out_side <= stage3_side;
  end

  assign out_valid = stage4_valid;

endmodule
