// Broadcast input and pass position

module pass_tracker #(
  parameter int LANES = gemv_pkg::LANES
) (
  input  logic clk,
  input  logic reset,
  input  logic bc_valid,
  input  logic bc_first,
  input  logic bc_last,
  input  logic bc_bank,
  input  logic [7:0] bc_first_pair,
  input  logic [5:0] bc_pairs,
  input  logic [4:0] bc_slots,
  input  logic [4:0] bc_exp0,
  input  logic [4:0] bc_exp1,
  input  logic [7:0] bc_act0,
  input  logic [7:0] bc_act1,
  input  logic [15:0] bc_out0,
  input  logic [15:0] bc_out1,
  output logic pass_valid,
  output logic pass_first,
  output logic pass_last,
  output logic bank,
  output logic [2:0] row_offset,
  output logic [5:0] pairs,
  output logic [4:0] slots,
  output logic [4:0] exponent0,
  output logic [4:0] exponent1,
  output logic [7:0] act0,
  output logic [7:0] act1,
  output logic [15:0] out0,
  output logic [15:0] out1,
  output logic channel_valid,
  output logic [7:0] channel,
  output logic product_valid,
  output logic [4:0] lane_pair,
  output logic [4:0] slot
);

  localparam int HALF = LANES / 2;

  // edge registers
  logic first_edge;
  logic bank_edge;
  logic [2:0] offset_edge;
  logic [5:0] pairs_edge;
  logic [4:0] slots_edge;
  logic [4:0] exponent0_edge;
  logic [4:0] exponent1_edge;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      first_edge <= 1'b0;
      pass_last <= 1'b0;
    end else begin
      pass_valid <= bc_valid;
      first_edge <= bc_valid && bc_first;
      pass_last <= bc_valid && bc_last;
    end
  end

  always_ff @(posedge clk) begin
    bank_edge <= bc_bank;
    offset_edge <= bc_first_pair[4:2];
    pairs_edge <= bc_pairs;
    slots_edge <= bc_slots;
    exponent0_edge <= bc_exp0;
    exponent1_edge <= bc_exp1;
    act0 <= bc_act0;
    act1 <= bc_act1;
    out0 <= bc_out0;
    out1 <= bc_out1;
  end

  assign pass_first = first_edge;

  // hold the pass parameters after its first cycle
  logic bank_held;
  logic [2:0] offset_held;
  logic [5:0] pairs_held;
  logic [4:0] slots_held;
  logic [4:0] exponent0_held;
  logic [4:0] exponent1_held;

  always_ff @(posedge clk) begin
    if (first_edge) begin
      bank_held <= bank_edge;
      offset_held <= offset_edge;
      pairs_held <= pairs_edge;
      slots_held <= slots_edge;
      exponent0_held <= exponent0_edge;
      exponent1_held <= exponent1_edge;
    end
  end

  assign bank = first_edge ? bank_edge : bank_held;
  assign row_offset = first_edge ? offset_edge : offset_held;
  assign pairs = first_edge ? pairs_edge : pairs_held;
  assign slots = first_edge ? slots_edge : slots_held;
  assign exponent0 = first_edge ? exponent0_edge : exponent0_held;
  assign exponent1 = first_edge ? exponent1_edge : exponent1_held;

  // count pass cycles, lane pairs and slots
  logic [8:0] cycle_count;
  logic [4:0] pair_count;
  logic [4:0] slot_count;
  logic [8:0] cycle_index;

  assign cycle_index = first_edge ? 9'd0 : cycle_count;
  assign lane_pair = first_edge ? 5'd0 : pair_count;
  assign slot = first_edge ? 5'd0 : slot_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 9'd0;
      pair_count <= 5'd0;
      slot_count <= 5'd0;
    end else if (pass_valid) begin
      cycle_count <= cycle_index + 9'd1;
      if (lane_pair == 5'(HALF - 1)) begin
        pair_count <= 5'd0;
        slot_count <= slot + 5'd1;
      end else begin
        pair_count <= lane_pair + 5'd1;
        slot_count <= slot;
      end
    end
  end

  assign channel = cycle_index[7:0];
  assign channel_valid = pass_valid && !cycle_index[8];
  assign product_valid = pass_valid && (slot < slots);

  // schedule rules the datapath relies on
  property first_pair_aligned;
    @(posedge clk) disable iff (reset !== 1'b0) (bc_valid && bc_first) |-> (bc_first_pair[1:0] == 2'd0);
  endproperty
  assert property (first_pair_aligned);

  property pairs_in_words;
    @(posedge clk) disable iff (reset !== 1'b0) (bc_valid && bc_first) |-> ((bc_pairs != 6'd0) && (bc_pairs[1:0] == 2'd0) && (bc_pairs <= 6'(LANES)));
  endproperty
  assert property (pairs_in_words);

  property slots_in_range;
    @(posedge clk) disable iff (reset !== 1'b0) (bc_valid && bc_first) |-> (bc_slots <= 5'd16);
  endproperty
  assert property (slots_in_range);

endmodule
