// FP16 operand unpack

module fp16_unpack (
  input  logic [15:0] value,
  output logic sign,
  output logic signed [5:0] exponent,
  output logic [9:0] fraction,
  output logic is_zero,
  output logic is_infinity,
  output logic is_nan
);

  logic [4:0] field;
  logic [9:0] mantissa;
  logic [3:0] leading_zeros;
  logic [9:0] normalized;

  assign field = value[14:10];
  assign mantissa = value[9:0];

  // count leading zeros of a subnormal
  always_comb begin
    leading_zeros = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (mantissa[bit_index]) begin
        leading_zeros = 4'(9 - bit_index);
      end
    end
  end

  // drop the leading one of a subnormal
  assign normalized = mantissa << (leading_zeros + 4'd1);

  // classify
  assign sign = value[15];
  assign is_zero = (field == 5'd0) && (mantissa == 10'd0);
  assign is_infinity = (field == 5'd31) && (mantissa == 10'd0);
  assign is_nan = (field == 5'd31) && (mantissa != 10'd0);

  // exponent biased by 15, zero or below for subnormals
  always_comb begin
    if (field == 5'd0) begin
      exponent = -$signed({2'b00, leading_zeros});
      fraction = normalized;
    end else begin
      exponent = $signed({1'b0, field});
      fraction = mantissa;
    end
  end

endmodule
