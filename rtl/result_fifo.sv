// Result word queue

module result_fifo #(
  parameter int WORDS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic result_pop,
  input  logic write,
  input  logic [63:0] write_data,
  output logic result_avail,
  output logic result_valid,
  output logic [63:0] result_data,
  output logic word_taken
);

  // the head entry drives the port, and a word is dropped after it has been shown
  logic pop;
  logic [3:0] count;
  logic [3:0] position;
  logic [3:0] next_count;

  assign word_taken = result_valid;
  assign position = count - {3'd0, word_taken};
  assign next_count = count + {3'd0, write} - {3'd0, word_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
      result_valid <= 1'b0;
      count <= 4'd0;
      result_avail <= 1'b0;
    end else begin
      pop <= result_pop;
      result_valid <= pop;
      count <= next_count;
      result_avail <= next_count >= 4'(WORDS);
    end
  end

  // shift on a drop, write behind the last word
  logic [63:0] entry [WORDS];

  for (genvar index = 0; index < WORDS; index++) begin : g_entry
    logic load;
    logic entry_clock;

    assign load = write && (position == 4'(index));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_taken || load),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    logic [63:0] stored;

    if (index == WORDS - 1) begin : g_last
      always_ff @(posedge entry_clock) begin
        stored <= write_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clock) begin
        stored <= load ? write_data : entry[index + 1];
      end
    end

    assign entry[index] = stored;
  end

  assign result_data = entry[0];

  // the merge reserves room, and the top pops only words it was offered
  property no_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) write |-> (position < 4'(WORDS));
  endproperty
  assert property (no_overflow);

  property no_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) pop |-> (position != 4'd0);
  endproperty
  assert property (no_underflow);

endmodule
