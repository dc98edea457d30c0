// FP32 accumulate adder of the FMA loop

module fp_fma_add (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [4:0]        stage_enable,
  input  logic              product_sign,
  input  logic signed [9:0] product_exponent,
  input  logic [46:0]       product_fraction,
  input  logic              product_nan,
  input  logic              product_inf,
  input  logic              product_zero,
  input  logic [31:0]       addend,
  output logic [31:0]       result
);

  // Special results, carried beside the datapath
  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  logic [4:0] stage_clk;

  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gclk        (stage_clk[stage])
    );
  end

  // Stage 1: classify the addend, order the terms

  logic              addend_sign;
  logic signed [9:0] addend_exponent;
  logic [46:0]       addend_fraction;
  logic              addend_zero;
  logic              addend_special;
  logic              addend_nan;
  logic              addend_inf;

  assign addend_sign = addend[31];
  assign addend_exponent = signed'({2'b00, addend[30:23]});
  assign addend_fraction = {addend[22:0], 24'd0};
  assign addend_zero = addend[30:23] == 8'h00;
  assign addend_special = addend[30:23] == 8'hFF;
  assign addend_nan = addend_special & (addend[22:0] != 23'd0);
  assign addend_inf = addend_special & (addend[22:0] == 23'd0);

  logic [1:0] special;
  logic       special_sign;

  always_comb begin
    if (product_nan | addend_nan | (product_inf & addend_inf & (product_sign ^ addend_sign))) begin
      special = SPECIAL_NAN;
      special_sign = 1'b0;
    end else if (product_inf | addend_inf) begin
      special = SPECIAL_INF;
      special_sign = product_inf ? product_sign : addend_sign;
    end else if (product_zero & addend_zero) begin
      special = SPECIAL_ZERO;
      special_sign = product_sign & addend_sign;
    end else begin
      special = SPECIAL_NONE;
      special_sign = 1'b0;
    end
  end

  logic              product_larger;
  logic              take_product;
  logic signed [10:0] difference;
  logic [10:0]       distance;
  logic [5:0]        distance_limited;
  logic [46:0]       big_fraction;
  logic [47:0]       small_significand;

  assign product_larger = (product_exponent > addend_exponent)
                        || ((product_exponent == addend_exponent) && (product_fraction >= addend_fraction));
  assign take_product = addend_zero | (~product_zero & product_larger);
  assign difference = 11'(product_exponent) - 11'(addend_exponent);
  assign distance = take_product ? difference : -difference;
  assign distance_limited = (distance[10:6] != 5'd0) ? 6'd63 : distance[5:0];
  assign big_fraction = take_product ? product_fraction : addend_fraction;

  // Zero the smaller term when it is a zero, because its fraction field is not cleared
  always_comb begin
    if (take_product) begin
      small_significand = addend_zero ? 48'd0 : {1'b1, addend_fraction};
    end else begin
      small_significand = product_zero ? 48'd0 : {1'b1, product_fraction};
    end
  end

  logic [46:0]       big_fraction_1;
  logic [47:0]       small_significand_1;
  logic [5:0]        distance_1;
  logic signed [9:0] exponent_1;
  logic              sign_1;
  logic              subtract_1;
  logic [1:0]        special_1;
  logic              special_sign_1;

  always_ff @(posedge stage_clk[0]) begin
    big_fraction_1 <= big_fraction;
    small_significand_1 <= small_significand;
    distance_1 <= distance_limited;
    exponent_1 <= take_product ? product_exponent : addend_exponent;
    sign_1 <= take_product ? product_sign : addend_sign;
    subtract_1 <= product_sign ^ addend_sign;
    special_1 <= special;
    special_sign_1 <= special_sign;
  end

  // Stage 2: align the smaller term, bit 0 collects the sticky bits, invert it to subtract

  logic [49:0] small_window;
  logic [49:0] small_shifted;
  logic [49:0] lost_mask;
  logic        sticky;

  assign small_window = {small_significand_1, 2'b00};
  assign small_shifted = small_window >> distance_1;
  assign lost_mask = (distance_1 >= 6'd50) ? {50{1'b1}} : ((50'd1 << distance_1) - 50'd1);
  assign sticky = (small_window & lost_mask) != 50'd0;

  logic [46:0]       big_fraction_2;
  logic [50:0]       small_operand_2;
  logic signed [9:0] exponent_2;
  logic              sign_2;
  logic              subtract_2;
  logic [1:0]        special_2;
  logic              special_sign_2;

  always_ff @(posedge stage_clk[1]) begin
    big_fraction_2 <= big_fraction_1;
    small_operand_2 <= {1'b0, small_shifted[49:1], small_shifted[0] | sticky} ^ {51{subtract_1}};
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    subtract_2 <= subtract_1;
    special_2 <= special_1;
    special_sign_2 <= special_sign_1;
  end

  // Stage 3: add or subtract, never negative because the bigger term leads

  logic [50:0] big_window;
  logic [50:0] sum;

  assign big_window = {2'b01, big_fraction_2, 2'b00};
  assign sum = big_window + small_operand_2 + {50'd0, subtract_2};

  logic [50:0]       sum_3;
  logic signed [9:0] exponent_3;
  logic              sign_3;
  logic [1:0]        special_3;
  logic              special_sign_3;

  always_ff @(posedge stage_clk[2]) begin
    sum_3 <= sum;
    exponent_3 <= exponent_2;
    sign_3 <= sign_2;
    special_3 <= special_2;
    special_sign_3 <= special_sign_2;
  end

  // Stage 4: normalize to bit 50

  function automatic logic [5:0] leading_zeros(input logic [50:0] value);
    leading_zeros = 6'd51;
    for (int index = 0; index <= 50; index++) begin
      if (value[index]) begin
        leading_zeros = 6'(50 - index);
      end
    end
  endfunction

  logic [5:0]  shift;
  logic [50:0] normalized;

  assign shift = leading_zeros(sum_3);
  assign normalized = sum_3 << shift;

  logic [22:0]       kept_4;
  logic              guard_4;
  logic              sticky_4;
  logic signed [9:0] exponent_4;
  logic              zero_4;
  logic              sign_4;
  logic [1:0]        special_4;
  logic              special_sign_4;

  always_ff @(posedge stage_clk[3]) begin
    kept_4 <= normalized[49:27];
    guard_4 <= normalized[26];
    sticky_4 <= normalized[25:0] != 26'd0;
    exponent_4 <= exponent_3 + 10'sd1 - signed'({4'd0, shift});
    zero_4 <= ~normalized[50];
    sign_4 <= sign_3;
    special_4 <= special_3;
    special_sign_4 <= special_sign_3;
  end

  // Stage 5: round to nearest even

  logic        round_up;
  logic [23:0] rounded;

  assign round_up = guard_4 & (sticky_4 | kept_4[0]);
  assign rounded = {1'b0, kept_4} + {23'd0, round_up};

  logic [22:0]       fraction_5;
  logic signed [9:0] exponent_5;
  logic              zero_5;
  logic              sign_5;
  logic [1:0]        special_5;
  logic              special_sign_5;

  always_ff @(posedge stage_clk[4]) begin
    fraction_5 <= rounded[22:0];
    exponent_5 <= exponent_4 + signed'({9'd0, rounded[23]});
    zero_5 <= zero_4;
    sign_5 <= sign_4;
    special_5 <= special_4;
    special_sign_5 <= special_sign_4;
  end

  // Stage 6: flush, overflow and pack

  always_comb begin
    if (special_5 == SPECIAL_NAN) begin
      result = 32'h7FC00000;
    end else if (special_5 == SPECIAL_INF) begin
      result = {special_sign_5, 31'h7F800000};
    end else if (special_5 == SPECIAL_ZERO) begin
      result = {special_sign_5, 31'd0};
    end else if (zero_5) begin
      result = 32'd0;
    end else if (exponent_5 <= 10'sd0) begin
      result = {sign_5, 31'd0};
    end else if (exponent_5 >= 10'sd255) begin
      result = {sign_5, 31'h7F800000};
    end else begin
      result = {sign_5, exponent_5[7:0], fraction_5};
    end
  end

endmodule
