// FP16 multiplier with exact FP32 product

module fp16_multiplier (
  input  logic clk,
  input  logic a_sign,
  input  logic signed [5:0] a_exponent,
  input  logic [9:0] a_fraction,
  input  logic a_zero,
  input  logic a_infinity,
  input  logic a_nan,
  input  logic b_sign,
  input  logic signed [5:0] b_exponent,
  input  logic [9:0] b_fraction,
  input  logic b_zero,
  input  logic b_infinity,
  input  logic b_nan,
  output logic [31:0] product
);

  localparam int WIDTH = 22;

  // compress three rows into two
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [10:0] a_significand;
  logic [10:0] b_significand;
  logic [WIDTH-1:0] partial [11];
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic signed [6:0] exponent_sum;
  logic product_sign;
  logic product_nan;
  logic product_infinity;
  logic product_zero;

  assign a_significand = {1'b1, a_fraction};
  assign b_significand = {1'b1, b_fraction};

  // form partial products
  always_comb begin
    for (int row = 0; row < 11; row++) begin
      partial[row] = b_significand[row] ? (WIDTH'(a_significand) << row) : '0;
    end
  end

  // reduce to two rows
  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
  assign {level1[5], level1[4]} = compress(partial[6], partial[7], partial[8]);
  assign level1[6] = partial[9];
  assign level1[7] = partial[10];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // register the carry-save product
  always_ff @(posedge clk) begin
    sum_row <= level5[0];
    carry_row <= level5[1];
    exponent_sum <= 7'(a_exponent) + 7'(b_exponent);
    product_sign <= a_sign ^ b_sign;
    product_nan <= a_nan || b_nan || (a_infinity && b_zero) || (a_zero && b_infinity);
    product_infinity <= a_infinity || b_infinity;
    product_zero <= a_zero || b_zero;
  end

  logic [WIDTH-1:0] significand;
  logic [7:0] exponent;
  logic [22:0] fraction;

  // add the rows and normalize by at most one place
  assign significand = sum_row + carry_row;
  assign exponent = 8'(exponent_sum) + 8'd97 + {7'd0, significand[WIDTH-1]};
  assign fraction = significand[WIDTH-1] ? {significand[20:0], 2'b00} : {significand[19:0], 3'b000};

  // pack with special values
  always_ff @(posedge clk) begin
    if (product_nan) begin
      product <= 32'h7FC0_0000;
    end else if (product_infinity) begin
      product <= {product_sign, 8'hFF, 23'd0};
    end else if (product_zero) begin
      product <= {product_sign, 31'd0};
    end else begin
      product <= {product_sign, exponent, fraction};
    end
  end

endmodule
