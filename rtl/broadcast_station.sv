// Spine broadcast station

module broadcast_station
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pass cycle from the sequencer
  input  logic valid_in,
  input  logic first_in,
  input  logic last_in,
  input  logic bank_in,
  input  logic [7:0] first_pair_in,
  input  logic [5:0] pairs_in,
  input  logic [4:0] slots_in,
  input  logic [4:0] exponent0_in,
  input  logic [4:0] exponent1_in,
  input  logic [7:0] act0_in,
  input  logic [7:0] act1_in,
  input  logic [15:0] outlier0_in,
  input  logic [15:0] outlier1_in,

  // pass cycle to every partition
  output logic bc_valid,
  output logic bc_first,
  output logic bc_last,
  output logic bc_bank,
  output logic [7:0] bc_first_pair,
  output logic [5:0] bc_pairs,
  output logic [4:0] bc_slots,
  output logic [4:0] bc_exp0,
  output logic [4:0] bc_exp1,
  output logic [7:0] bc_act0,
  output logic [7:0] bc_act1,
  output logic [15:0] bc_out0,
  output logic [15:0] bc_out1,

  // merge state of the partitions
  input  logic [PARTITIONS-1:0] hold_free,
  output logic hold_free_all
);

  // pass markers and merge state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      hold_free_all <= 1'b0;
    end else begin
      bc_valid <= valid_in;
      bc_first <= first_in;
      bc_last <= last_in;
      hold_free_all <= &hold_free;
    end
  end

  // pass fields and operands
  always_ff @(posedge clk) begin
    bc_bank <= bank_in;
    bc_first_pair <= first_pair_in;
    bc_pairs <= pairs_in;
    bc_slots <= slots_in;
    bc_exp0 <= exponent0_in;
    bc_exp1 <= exponent1_in;
    bc_act0 <= act0_in;
    bc_act1 <= act1_in;
    bc_out0 <= outlier0_in;
    bc_out1 <= outlier1_in;
  end

endmodule
