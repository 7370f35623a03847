// Scaled integer to FP32

module int_to_fp32 (
  input  logic clk,
  input  logic signed [19:0] value,
  input  logic [4:0] exponent,
  output logic [31:0] result
);

  // take the magnitude
  logic [19:0] magnitude;
  logic magnitude_sign;
  logic [4:0] magnitude_exponent;

  always_ff @(posedge clk) begin
    magnitude <= value[19] ? 20'(-value) : 20'(value);
    magnitude_sign <= value[19];
    magnitude_exponent <= exponent;
  end

  // normalize magnitude x 2^(exponent - 21)
  logic [4:0] leading_zeros;
  logic [19:0] normalized;
  logic [7:0] field;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(19 - bit_index);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;
  assign field = 8'd125 + {3'd0, magnitude_exponent} - {3'd0, leading_zeros};

  always_ff @(posedge clk) begin
    if (magnitude == 20'd0) begin
      result <= 32'd0;
    end else begin
      result <= {magnitude_sign, field, normalized[18:0], 4'd0};
    end
  end

endmodule
