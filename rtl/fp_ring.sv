// FP32 accumulator ring

module fp_ring #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic test_mode,
  input  logic step,
  input  logic clear,
  input  logic [31:0] product,
  output logic [31:0] head
);

  // pipeline registers of the adder count as ring positions
  localparam int ADDER_LATENCY = 4;
  localparam int DELAY = DEPTH - ADDER_LATENCY;

  // advance only on a step
  logic ring_clock;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gated_clk (ring_clock)
  );

  // add the product to the head, or to +0 on a pass's first slot
  logic [31:0] sum;

  fp32_adder u_adder (
    .clk (ring_clock),
    .a   (clear ? 32'd0 : head),
    .b   (product),
    .sum (sum)
  );

  // delay the sums back round to the head
  logic [31:0] delay [DELAY];

  always_ff @(posedge ring_clock) begin
    delay[0] <= sum;
    for (int position = 1; position < DELAY; position++) begin
      delay[position] <= delay[position - 1];
    end
  end

  assign head = delay[DELAY - 1];

endmodule
