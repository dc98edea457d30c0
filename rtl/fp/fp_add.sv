// FP32 pipelined adder

module fp_add (
  input  logic                            clk,
  input  logic                            test_enable,
  input  logic [trsv_pkg::ADD_STAGES-1:0] stage_enable,
  input  logic [31:0]                     a,
  input  logic [31:0]                     b,
  output logic [31:0]                     sum
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  logic [trsv_pkg::ADD_STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < trsv_pkg::ADD_STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gclk        (stage_clk[stage])
    );
  end

  // Stage 1: classify, order by magnitude

  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);
  assign a_inf = a_special & (a[22:0] == 23'd0);
  assign b_inf = b_special & (b[22:0] == 23'd0);

  logic [1:0] special;
  logic       special_sign;

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]))) begin
      special = SPECIAL_NAN;
      special_sign = 1'b0;
    end else if (a_inf | b_inf) begin
      special = SPECIAL_INF;
      special_sign = a_inf ? a[31] : b[31];
    end else if (a_zero & b_zero) begin
      special = SPECIAL_ZERO;
      special_sign = a[31] & b[31];
    end else begin
      special = SPECIAL_NONE;
      special_sign = 1'b0;
    end
  end

  // Compare magnitudes on the patterns, which order normal numbers
  logic        take_a;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic        small_zero;
  logic [7:0]  distance;

  assign take_a = b_zero | (~a_zero & (a[30:0] >= b[30:0]));
  assign larger = take_a ? a : b;
  assign smaller = take_a ? b[30:0] : a[30:0];
  assign small_zero = take_a ? b_zero : a_zero;
  assign distance = larger[30:23] - smaller[30:23];

  logic [22:0] big_fraction_1;
  logic [23:0] small_significand_1;
  logic [7:0]  exponent_1;
  logic [4:0]  distance_1;
  logic        sign_1;
  logic        subtract_1;
  logic [1:0]  special_1;
  logic        special_sign_1;

  always_ff @(posedge stage_clk[0]) begin
    big_fraction_1 <= larger[22:0];
    small_significand_1 <= small_zero ? 24'd0 : {1'b1, smaller[22:0]};
    exponent_1 <= larger[30:23];
    distance_1 <= (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
    sign_1 <= larger[31];
    subtract_1 <= a[31] ^ b[31];
    special_1 <= special;
    special_sign_1 <= special_sign;
  end

  // Stage 2: align with guard, round and sticky bits, then add

  logic [26:0] small_window;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] small_aligned;
  logic [27:0] big_window;
  logic [27:0] total;

  assign small_window = {small_significand_1, 3'b000};
  assign small_shifted = small_window >> distance_1;
  assign lost_mask = (distance_1 >= 5'd27) ? {27{1'b1}} : ((27'd1 << distance_1) - 27'd1);
  assign sticky = (small_window & lost_mask) != 27'd0;
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};
  assign big_window = {2'b01, big_fraction_1, 3'b000};
  assign total = subtract_1 ? (big_window - {1'b0, small_aligned}) : (big_window + {1'b0, small_aligned});

  logic [27:0] total_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic [1:0]  special_2;
  logic        special_sign_2;

  always_ff @(posedge stage_clk[1]) begin
    total_2 <= total;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    special_2 <= special_1;
    special_sign_2 <= special_sign_1;
  end

  // Stage 3: normalize, round to nearest even, pack

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd28;
    for (int index = 0; index <= 27; index++) begin
      if (value[index]) begin
        leading_zeros = 5'(27 - index);
      end
    end
  endfunction

  logic [4:0]        shift;
  logic [27:0]       normalized;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       packed_sum;

  assign shift = leading_zeros(total_2);
  assign normalized = total_2 << shift;
  assign round_up = normalized[3] & ((normalized[2:0] != 3'd0) | normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exponent = signed'({2'b00, exponent_2}) + 10'sd1 - signed'({5'd0, shift}) + signed'({9'd0, rounded[23]});

  always_comb begin
    if (special_2 == SPECIAL_NAN) begin
      packed_sum = 32'h7FC00000;
    end else if (special_2 == SPECIAL_INF) begin
      packed_sum = {special_sign_2, 31'h7F800000};
    end else if (special_2 == SPECIAL_ZERO) begin
      packed_sum = {special_sign_2, 31'd0};
    end else if (~normalized[27]) begin
      packed_sum = 32'd0;
    end else if (exponent <= 10'sd0) begin
      packed_sum = {sign_2, 31'd0};
    end else if (exponent >= 10'sd255) begin
      packed_sum = {sign_2, 31'h7F800000};
    end else begin
      packed_sum = {sign_2, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    sum <= packed_sum;
  end

endmodule
