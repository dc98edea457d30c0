// FP32 multiply front end

module fp_mul (
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic [trsv_pkg::FMA_MUL_STAGES-1:0] stage_enable,
  input  logic [31:0]                         a,
  input  logic [31:0]                         x,
  input  logic                                negate,
  output logic                                product_sign,
  output logic signed [9:0]                   product_exponent,
  output logic [46:0]                         product_fraction,
  output logic                                product_nan,
  output logic                                product_inf,
  output logic                                product_zero
);

  logic [trsv_pkg::FMA_MUL_STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < trsv_pkg::FMA_MUL_STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gclk        (stage_clk[stage])
    );
  end

  // Recode x into radix-4 Booth digits ahead of the input registers. The
  // hidden bit makes digit 11 always negative and digit 12 always +1.
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[2] = bits[0] ^ bits[1];
    booth[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth[0] = bits[2];
  endfunction

  logic [24:0] x_digits;
  logic [11:0] x_one;
  logic [11:0] x_two;
  logic [10:0] x_negative;

  assign x_digits = {1'b1, x[22:0], 1'b0};

  always_comb begin
    logic [2:0] code;
    for (int digit = 0; digit < 12; digit++) begin
      code = booth(x_digits[2 * digit +: 3]);
      x_one[digit] = code[2];
      x_two[digit] = code[1];
      if (digit < 11) begin
        x_negative[digit] = code[0];
      end
    end
  end

  // Input registers
  logic [31:0] a_q;
  logic [8:0]  x_sign_exponent_q;
  logic        x_fraction_zero_q;
  logic [11:0] x_one_q;
  logic [11:0] x_two_q;
  logic [10:0] x_negative_q;

  always_ff @(posedge stage_clk[0]) begin
    a_q <= {a[31] ^ negate, a[30:0]};
    x_sign_exponent_q <= x[31:23];
    x_fraction_zero_q <= x[22:0] == 23'd0;
    x_one_q <= x_one;
    x_two_q <= x_two;
    x_negative_q <= x_negative;
  end

  // Classify operands, subnormals read as zero
  logic a_zero;
  logic x_zero;
  logic a_special;
  logic x_special;
  logic a_nan;
  logic x_nan;
  logic a_inf;
  logic x_inf;

  assign a_zero = a_q[30:23] == 8'h00;
  assign x_zero = x_sign_exponent_q[7:0] == 8'h00;
  assign a_special = a_q[30:23] == 8'hFF;
  assign x_special = x_sign_exponent_q[7:0] == 8'hFF;
  assign a_nan = a_special & (a_q[22:0] != 23'd0);
  assign x_nan = x_special & ~x_fraction_zero_q;
  assign a_inf = a_special & (a_q[22:0] == 23'd0);
  assign x_inf = x_special & x_fraction_zero_q;

  // Form the Booth rows. Row i holds digit i times a at bit 2i, with the
  // negative digits' sign extension folded into constant and inverted bits.
  logic [23:0] a_significand;
  logic [12:0] one;
  logic [12:0] two;
  logic [12:0] negative;
  logic [47:0] rows [13];

  assign a_significand = {1'b1, a_q[22:0]};
  assign one = {1'b1, x_one_q};
  assign two = {1'b0, x_two_q};
  assign negative = {2'b01, x_negative_q};

  always_comb begin
    logic [24:0] magnitude;
    logic [24:0] selected;
    for (int digit = 0; digit < 13; digit++) begin
      magnitude = ({25{one[digit]}} & {1'b0, a_significand}) | ({25{two[digit]}} & {a_significand, 1'b0});
      selected = magnitude ^ {25{negative[digit]}};
      rows[digit] = 48'(selected) << (2 * digit);
      if (digit == 0) begin
        rows[digit][27:25] = {~negative[digit], negative[digit], negative[digit]};
      end else begin
        if (2 * digit + 25 < 48) begin
          rows[digit][2 * digit + 25] = ~negative[digit];
        end
        if (digit <= 10) begin
          rows[digit][2 * digit + 26] = 1'b1;
        end
        rows[digit][2 * digit - 2] = negative[digit - 1];
      end
    end
  end

  // Reduce 13 rows to two with carry-save adders: 9, 6, 4, 3, 2
  function automatic logic [47:0] csa_sum(input logic [47:0] first, input logic [47:0] second,
                                          input logic [47:0] third);
    csa_sum = first ^ second ^ third;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] first, input logic [47:0] second,
                                            input logic [47:0] third);
    csa_carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] sum_row;
  logic [40:0] carry_high;
  logic        carry_five;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[2 * group] = csa_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level1[2 * group + 1] = csa_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      level2[2 * group] = csa_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = csa_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2 * group] = csa_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = csa_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    sum_row = csa_sum(level4[0], level4[1], level4[2]);

    // Keep only the carries that can be set: weights 1 to 4 and 6 are always zero in this tree
    carry_high = (level4[0][46:6] & level4[1][46:6]) | (level4[0][46:6] & level4[2][46:6])
               | (level4[1][46:6] & level4[2][46:6]);
    carry_five = (level4[0][4] & level4[1][4]) | (level4[0][4] & level4[2][4]) | (level4[1][4] & level4[2][4]);
  end

  logic [47:0] sum_row_q;
  logic [40:0] carry_high_q;
  logic        carry_five_q;
  logic [8:0]  exponent_sum_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;

  always_ff @(posedge stage_clk[1]) begin
    sum_row_q <= sum_row;
    carry_high_q <= carry_high;
    carry_five_q <= carry_five;
    exponent_sum_q <= {1'b0, a_q[30:23]} + {1'b0, x_sign_exponent_q[7:0]};
    sign_q <= a_q[31] ^ x_sign_exponent_q[8];
    nan_q <= a_nan | x_nan | (a_inf & x_zero) | (x_inf & a_zero);
    inf_q <= (a_inf | x_inf) & ~a_nan & ~x_nan & ~a_zero & ~x_zero;
    zero_q <= (a_zero | x_zero) & ~a_special & ~x_special;
  end

  // Sum the partial products and normalize to bit 47
  logic [47:0]       full_product;
  logic signed [9:0] exponent_base;

  assign full_product = sum_row_q + {carry_high_q, 1'b0, carry_five_q, 5'd0};
  assign exponent_base = signed'({1'b0, exponent_sum_q}) - 10'sd127;

  always_ff @(posedge stage_clk[2]) begin
    product_sign <= sign_q;
    product_nan <= nan_q;
    product_inf <= inf_q;
    product_zero <= zero_q;
    if (full_product[47]) begin
      product_exponent <= exponent_base + 10'sd1;
      product_fraction <= full_product[46:0];
    end else begin
      product_exponent <= exponent_base;
      product_fraction <= {full_product[45:0], 1'b0};
    end
  end

endmodule
