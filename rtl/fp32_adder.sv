// FP32 adder, round to nearest even

module fp32_adder (
  input  logic clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  // unpack, treating exponent field 0 as zero
  logic [7:0] a_field;
  logic [7:0] b_field;
  logic a_zero;
  logic b_zero;
  logic a_infinity;
  logic b_infinity;
  logic a_nan;
  logic b_nan;

  assign a_field = a[30:23];
  assign b_field = b[30:23];
  assign a_zero = (a_field == 8'd0);
  assign b_zero = (b_field == 8'd0);
  assign a_infinity = (a_field == 8'hFF) && (a[22:0] == 23'd0);
  assign b_infinity = (b_field == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_field == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_field == 8'hFF) && (b[22:0] != 23'd0);

  // exponent differences both ways
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic a_larger;

  assign a_minus_b = {1'b0, a_field} - {1'b0, b_field};
  assign b_minus_a = {1'b0, b_field} - {1'b0, a_field};
  assign a_larger = !a_minus_b[8];

  // shift each operand by the exponent difference, then keep the smaller one
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic [26:0] shifted;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign a_shifted = (b_minus_a[7:0] >= 8'd27) ? '0 : ({a_significand, 3'b000} >> b_minus_a[7:0]);
  assign b_shifted = (a_minus_b[7:0] >= 8'd27) ? '0 : ({b_significand, 3'b000} >> a_minus_b[7:0]);
  assign shifted = a_larger ? b_shifted : a_shifted;

  // set the sticky bit when a set bit is shifted out
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic sticky;

  always_comb begin
    a_trailing = 5'd24;
    b_trailing = 5'd24;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (a_significand[bit_index]) begin
        a_trailing = 5'(bit_index);
      end
      if (b_significand[bit_index]) begin
        b_trailing = 5'(bit_index);
      end
    end
  end

  assign sticky = a_larger ? (!b_zero && (a_minus_b[7:0] >= {3'd0, b_trailing} + 8'd4))
                           : (!a_zero && (b_minus_a[7:0] >= {3'd0, a_trailing} + 8'd4));

  // classify special results
  logic [1:0] kind;
  logic special_sign;

  always_comb begin
    if (a_nan || b_nan || (a_infinity && b_infinity && (a[31] != b[31]))) begin
      kind = KIND_NAN;
      special_sign = 1'b0;
    end else if (a_infinity || b_infinity) begin
      kind = KIND_INFINITY;
      special_sign = a_infinity ? a[31] : b[31];
    end else if (a_zero && b_zero) begin
      kind = KIND_ZERO;
      special_sign = a[31] && b[31];
    end else begin
      kind = KIND_NUMBER;
      special_sign = 1'b0;
    end
  end

  logic [23:0] align_big;
  logic [26:0] align_small;
  logic [7:0] align_field;
  logic align_sign;
  logic align_subtract;
  logic [1:0] align_kind;
  logic align_special_sign;

  always_ff @(posedge clk) begin
    align_big <= a_larger ? a_significand : b_significand;
    align_small <= {shifted[26:1], shifted[0] | sticky};
    align_field <= a_larger ? a_field : b_field;
    align_sign <= a_larger ? a[31] : b[31];
    align_subtract <= a[31] ^ b[31];
    align_kind <= kind;
    align_special_sign <= special_sign;
  end

  // add or subtract magnitudes
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] total;
  logic [27:0] difference;
  logic [27:0] reverse_difference;

  assign big_extended = {1'b0, align_big, 3'b000};
  assign small_extended = {1'b0, align_small};
  assign total = big_extended + small_extended;
  assign difference = big_extended - small_extended;
  assign reverse_difference = small_extended - big_extended;

  logic [27:0] magnitude;
  logic [7:0] magnitude_field;
  logic magnitude_sign;
  logic [1:0] magnitude_kind;
  logic magnitude_special_sign;

  always_ff @(posedge clk) begin
    if (!align_subtract) begin
      magnitude <= total;
      magnitude_sign <= align_sign;
    end else if (difference[27]) begin
      magnitude <= reverse_difference;
      magnitude_sign <= !align_sign;
    end else begin
      magnitude <= difference;
      magnitude_sign <= align_sign;
    end
    magnitude_field <= align_field;
    magnitude_kind <= align_kind;
    magnitude_special_sign <= align_special_sign;
  end

  // normalize
  logic [4:0] leading_zeros;
  logic [27:0] normalized;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;

  logic [22:0] round_fraction;
  logic round_guard;
  logic round_sticky;
  logic [7:0] round_field;
  logic [4:0] round_shift;
  logic round_sign;
  logic round_zero;
  logic [1:0] round_kind;
  logic round_special_sign;

  always_ff @(posedge clk) begin
    round_fraction <= normalized[26:4];
    round_guard <= normalized[3];
    round_sticky <= |normalized[2:0];
    round_field <= magnitude_field;
    round_shift <= leading_zeros;
    round_sign <= magnitude_sign;
    round_zero <= (magnitude == 28'd0);
    round_kind <= magnitude_kind;
    round_special_sign <= magnitude_special_sign;
  end

  // round to nearest even and pack
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] final_exponent;

  assign round_up = round_guard && (round_sticky || round_fraction[0]);
  assign rounded = {2'b01, round_fraction} + {24'd0, round_up};
  assign final_exponent = $signed({2'b00, round_field}) + 10'sd1 - $signed({5'd0, round_shift}) + $signed({9'd0, rounded[24]});

  always_ff @(posedge clk) begin
    if (round_kind == KIND_NAN) begin
      sum <= 32'h7FC0_0000;
    end else if (round_kind == KIND_INFINITY) begin
      sum <= {round_special_sign, 8'hFF, 23'd0};
    end else if (round_kind == KIND_ZERO) begin
      sum <= {round_special_sign, 31'd0};
    end else if (round_zero) begin
      sum <= 32'd0;
    end else if (final_exponent >= 10'sd255) begin
      sum <= {round_sign, 8'hFF, 23'd0};
    end else if (final_exponent <= 10'sd0) begin
      sum <= {round_sign, 31'd0};
    end else begin
      sum <= {round_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
