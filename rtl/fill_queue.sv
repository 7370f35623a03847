// Fill beat queue

module fill_queue #(
  parameter int DEPTH = gemv_pkg::FILL_QUEUE
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic fill_valid,
  input  logic fill_column,
  input  logic fill_bank,
  input  logic [6:0] fill_word,
  input  logic [255:0] fill_data,
  input  logic int_read,
  input  logic int_bank,
  input  logic gather_read,
  output logic fill_credit,
  output logic weight_write,
  output logic weight_bank,
  output logic [7:0] weight_address,
  output logic [63:0] weight_low,
  output logic [63:0] weight_high,
  output logic column_write,
  output logic [5:0] column_address,
  output logic [255:0] column_data
);

  localparam int POINTER = $clog2(DEPTH);

  function automatic logic [POINTER-1:0] advance(logic [POINTER-1:0] pointer, logic enable);
    if (!enable) begin
      return pointer;
    end
    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // the entry behind the last beat takes the port every cycle, and the valid bit a cycle later keeps it
  logic arrived;
  logic [POINTER:0] count;
  logic [POINTER:0] count_all;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] target;
  logic phase;
  logic pop;
  logic next_head;

  assign count_all = count + {{POINTER{1'b0}}, arrived};
  assign target = advance(write_pointer, arrived);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      phase <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      arrived <= fill_valid;
      count <= count_all - {{POINTER{1'b0}}, pop};
      write_pointer <= target;
      read_pointer <= advance(read_pointer, pop);
      if (weight_write) begin
        phase <= !phase;
      end
      fill_credit <= next_head;
    end
  end

  // beat storage
  logic entry_column [DEPTH];
  logic entry_bank [DEPTH];
  logic [6:0] entry_word [DEPTH];
  logic [255:0] entry_data [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((target == POINTER'(index)) && (count_all < (POINTER + 1)'(DEPTH))),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    logic [264:0] beat;

    always_ff @(posedge entry_clock) begin
      beat <= {fill_column, fill_bank, fill_word, fill_data};
    end

    assign {entry_column[index], entry_bank[index], entry_word[index], entry_data[index]} = beat;
  end

  // head beat
  logic head_valid;
  logic head_column;
  logic head_bank;
  logic [6:0] head_word;
  logic [255:0] head_data;

  assign head_valid = (count_all != '0);
  assign head_column = entry_column[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign head_word = entry_word[read_pointer];
  assign head_data = entry_data[read_pointer];

  // write a weight beat as channel 2w, then 2w + 1, into both SRAMs of the bank
  assign weight_write = head_valid && !head_column && !(int_read && (int_bank == head_bank));
  assign weight_bank = head_bank;
  assign weight_address = {head_word, phase};
  assign weight_low = phase ? head_data[191:128] : head_data[63:0];
  assign weight_high = phase ? head_data[255:192] : head_data[127:64];

  // write a column beat as one gather word in a cycle the FP path leaves free
  assign column_write = head_valid && head_column && !gather_read;
  assign column_address = {head_bank, head_word[4:0]};
  assign column_data = head_data;

  assign pop = column_write || (weight_write && phase);

  // Return a beat's credit in the cycle before it becomes the head, not when it
  // leaves. A beat sent on that credit reaches the queue 5 cycles later at the
  // soonest, while the head leaves within 2 cycles, since no pass reads a bank
  // being filled and the FP path reads the gather buffer at most every other cycle.
  assign next_head = (fill_valid && count_all == (POINTER + 1)'(pop))
                  || (pop && count_all > (POINTER + 1)'(1));

  // credits keep the queue from overflowing
  property no_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) fill_valid |-> (count_all < (POINTER + 1)'(DEPTH));
  endproperty
  assert property (no_overflow);

  // early credits rely on these
  property weight_head_unblocked;
    @(posedge clk) disable iff (reset !== 1'b0) (head_valid && !head_column) |-> !(int_read && (int_bank == head_bank));
  endproperty
  assert property (weight_head_unblocked);

  property column_head_waits_one;
    @(posedge clk) disable iff (reset !== 1'b0) gather_read |=> !gather_read;
  endproperty
  assert property (column_head_waits_one);

endmodule
