// Partition with an unreset credit

module gemv_partition (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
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
  output logic hold_free,
  input  logic fill_valid,
  input  logic fill_column,
  input  logic fill_bank,
  input  logic [6:0] fill_word,
  input  logic [255:0] fill_data,
  output logic fill_credit,
  input  logic result_pop,
  output logic result_avail,
  output logic result_valid,
  output logic [63:0] result_data,
  input  logic bist_active,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic bist_data,
  input  logic [7:0] bist_addr,
  output logic [4:0] bist_fail
);

  logic reset;

  assign scan_out = '0;
  assign result_data = '0;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_free <= 1'b1;
      result_avail <= 1'b0;
      result_valid <= 1'b0;
      bist_fail <= '0;
    end
  end

  // The credit is set by a fill beat and never reset, so it stays unknown while the partition is idle.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_credit <= 1'b1;
    end
  end

endmodule
