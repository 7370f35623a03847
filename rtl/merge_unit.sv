// Merge of INT and FP sums into BF16 results

module merge_unit #(
  parameter int LANES = gemv_pkg::LANES,
  parameter int RESULT_WORDS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic pass_end,
  input  logic [4:0] exponent0,
  input  logic [4:0] exponent1,
  input  logic [2:0] row_offset,
  input  logic [5:0] pairs,
  input  logic int_ready,
  input  logic fp_ready,
  input  logic [19:0] int_hold [LANES],
  input  logic [31:0] fp_hold [LANES],
  input  logic word_taken,
  output logic hold_free,
  output logic word_valid,
  output logic [63:0] word
);

  localparam int MERGE_LATENCY = 6;
  localparam int INDEX = $clog2(LANES);

  // parameters of the held pass
  logic [4:0] held_exponent0;
  logic [4:0] held_exponent1;
  logic [2:0] held_offset;
  logic [5:0] held_pairs;

  always_ff @(posedge clk) begin
    if (pass_end) begin
      held_exponent0 <= exponent0;
      held_exponent1 <= exponent1;
      held_offset <= row_offset;
      held_pairs <= pairs;
    end
  end

  // start once both sums are held
  logic int_held;
  logic fp_held;
  logic launching;
  logic [5:0] index;
  logic [3:0] reserved;
  logic launch;
  logic last_pair;
  logic finished;

  assign launch = launching && ((index[1:0] != 2'd0) || (reserved < 4'(RESULT_WORDS)));
  assign last_pair = (index == held_pairs - 6'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      int_held <= 1'b0;
      fp_held <= 1'b0;
      launching <= 1'b0;
      index <= 6'd0;
      hold_free <= 1'b1;
    end else begin
      if (pass_end) begin
        hold_free <= 1'b0;
      end else if (finished) begin
        hold_free <= 1'b1;
      end
      if (int_ready) begin
        int_held <= 1'b1;
      end
      if (fp_ready) begin
        fp_held <= 1'b1;
      end
      if (int_held && fp_held && !launching) begin
        int_held <= 1'b0;
        fp_held <= 1'b0;
        launching <= 1'b1;
        index <= 6'd0;
      end else if (launch) begin
        index <= index + 6'd1;
        if (last_pair) begin
          launching <= 1'b0;
        end
      end
    end
  end

  // reserve a result word before its first pair enters the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, launch && (index[1:0] == 2'd0)} - {3'd0, word_taken};
    end
  end

  // convert the scaled integer sum
  logic token;
  logic [31:0] converted;

  assign token = ({2'd0, held_offset, 2'b00} + {1'b0, index}) >= 7'd32;

  int_to_fp32 u_convert (
    .clk      (clk),
    .value    (int_hold[INDEX'(index)]),
    .exponent (token ? held_exponent1 : held_exponent0),
    .result   (converted)
  );

  // read the FP sum a cycle later to meet the converted value
  logic [INDEX-1:0] index_delay;
  logic [31:0] fp_sum;

  always_ff @(posedge clk) begin
    index_delay <= INDEX'(index);
    fp_sum <= fp_hold[index_delay];
  end

  // one IEEE addition
  logic [31:0] total;

  fp32_adder u_add (
    .clk (clk),
    .a   (converted),
    .b   (fp_sum),
    .sum (total)
  );

  // round to BF16
  logic [15:0] result;

  fp32_to_bf16 u_round (
    .value  (total),
    .result (result)
  );

  // track each pair to the result word
  logic [MERGE_LATENCY-1:0] valid_delay;
  logic [MERGE_LATENCY-1:0] word_end_delay;
  logic [MERGE_LATENCY-1:0] pass_end_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[MERGE_LATENCY-2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    word_end_delay <= {word_end_delay[MERGE_LATENCY-2:0], index[1:0] == 2'd3};
    pass_end_delay <= {pass_end_delay[MERGE_LATENCY-2:0], last_pair};
  end

  // pack four results, the first in the low bits
  logic [47:0] packed_results;

  always_ff @(posedge clk) begin
    if (valid_delay[MERGE_LATENCY-1]) begin
      packed_results <= {result, packed_results[47:16]};
    end
  end

  assign word_valid = valid_delay[MERGE_LATENCY-1] && word_end_delay[MERGE_LATENCY-1];
  assign word = {result, packed_results};
  assign finished = valid_delay[MERGE_LATENCY-1] && pass_end_delay[MERGE_LATENCY-1];

  // the sequencer ends a pass only while the hold is free
  property pass_end_while_free;
    @(posedge clk) disable iff (reset !== 1'b0) pass_end |-> hold_free;
  endproperty
  assert property (pass_end_while_free);

endmodule
