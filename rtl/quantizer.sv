// Activation quantizer

module quantizer (
  input  logic clk,
  input  logic load,
  input  logic [63:0] elements,
  input  logic [3:0] outlier,
  input  logic [5:0] base,
  output logic [31:0] codes
);

  for (genvar e = 0; e < 4; e++) begin : gen_element
    logic [15:0] value;
    logic [4:0] field;
    logic [10:0] significand;
    logic [3:0] distance;
    logic negative;
    logic beyond;
    logic [21:0] shifted;
    logic [10:0] quotient;
    logic round_bit;
    logic sticky;
    logic keep;

    logic sign;
    logic [6:0] kept;
    logic round_up;
    logic saturate;
    logic [7:0] magnitude;
    logic [6:0] limited;

    // Find the shift d = E + 4 - F'. Only d from 0 to 11 shifts, so four
    // bits of the difference do, and both ends are compares beside it.
    assign value = elements[16*e +: 16];
    assign field = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];
    assign significand = {value[14:10] != 5'd0, value[9:0]};
    assign distance = base[3:0] - field[3:0];
    assign negative = {1'b0, field} > base;
    assign beyond = {2'b00, field} + 7'd11 < {1'b0, base};
    assign keep = !outlier[e] && !negative && !beyond;

    // align and find the rounding bits
    assign shifted = {significand, 11'd0} >> distance;
    assign quotient = shifted[21:11];
    assign round_bit = shifted[10];
    assign sticky = |shifted[9:0];

    // register the first stage
    always_ff @(posedge clk) begin
      if (load) begin
        sign <= value[15] && !outlier[e];
        kept <= keep ? quotient[6:0] : 7'd0;
        round_up <= keep && round_bit && (sticky || quotient[0]);
        saturate <= !outlier[e] && (negative || (keep && quotient[10:7] != 4'd0));
      end
    end

    // round, limit to 127 and apply the sign
    assign magnitude = {1'b0, kept} + 8'(round_up);
    assign limited = (saturate || magnitude[7]) ? 7'd127 : magnitude[6:0];
    assign codes[8*e +: 8] = sign ? -{1'b0, limited} : {1'b0, limited};
  end

endmodule
