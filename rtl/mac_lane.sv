// INT8 x INT4 multiply-accumulate lane

module mac_lane (
  input  logic clk,
  input  logic test_mode,
  input  logic first,
  input  logic flush,
  input  logic channel_valid,
  input  logic token,
  input  logic [37:0] multiples0,
  input  logic [37:0] multiples1,
  input  logic [3:0] weight,
  output logic signed [19:0] value
);

  // choose the token's multiples: {nonzero, sign, 7a, 5a, 3a, a}
  logic [37:0] multiples;
  logic code_nonzero;
  logic code_sign;
  logic [9:0] times7;
  logic [9:0] times5;
  logic [8:0] times3;
  logic [6:0] times1;

  assign multiples = token ? multiples1 : multiples0;
  assign {code_nonzero, code_sign, times7, times5, times3, times1} = multiples;

  // weight sign and magnitude
  logic weight_sign;
  logic [3:0] weight_magnitude;

  assign weight_sign = weight[3];
  assign weight_magnitude = weight_sign ? 4'(-weight) : weight;

  // product magnitude from the token's multiples
  logic [9:0] product_magnitude;

  always_comb begin
    case (weight_magnitude)
      4'd1: product_magnitude = {3'd0, times1};
      4'd2: product_magnitude = {2'd0, times1, 1'b0};
      4'd3: product_magnitude = {1'b0, times3};
      4'd4: product_magnitude = {1'b0, times1, 2'b00};
      4'd5: product_magnitude = times5;
      4'd6: product_magnitude = {times3, 1'b0};
      4'd7: product_magnitude = times7;
      4'd8: product_magnitude = {times1, 3'b000};
      default: product_magnitude = 10'd0;
    endcase
  end

  // the accumulator holds on a zero product
  logic active;
  logic negative;
  logic [9:0] addend;

  assign active = channel_valid && code_nonzero && (weight_magnitude != 4'd0);
  assign negative = active && (code_sign ^ weight_sign);
  assign addend = active ? (product_magnitude ^ {10{negative}}) : 10'd0;

  // the low half's carry enters the high half a cycle later
  logic [9:0] low;
  logic [9:0] high;
  logic carry;
  logic [10:0] low_sum;
  logic [9:0] high_sum;

  assign low_sum = {1'b0, first ? 10'd0 : low} + {1'b0, addend} + {10'd0, negative};
  assign high_sum = high + ((first || !negative) ? 10'd0 : 10'h3FF) + {9'd0, carry};

  // gate the accumulator clock
  logic lane_clock;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (first || flush || active),
    .test_mode (test_mode),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    low <= low_sum[9:0];
    carry <= low_sum[10];
    high <= first ? {10{negative}} : high_sum;
  end

  // resolved sum, read in the flush cycle
  assign value = {high_sum, low};

endmodule
