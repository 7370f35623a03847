// FP32 to BF16, round to nearest even

module fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic is_nan;
  logic round_up;

  assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
  assign result = is_nan ? 16'h7FC0 : (value[31:16] + {15'd0, round_up});

endmodule
