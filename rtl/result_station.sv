// Spine result station

module result_station
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pops from the collector
  input  logic [PARTITIONS-1:0] pop_in,
  output logic [PARTITIONS-1:0] result_pop,

  // words from the partitions
  input  logic [PARTITIONS-1:0] result_avail,
  input  logic [PARTITIONS-1:0] result_valid,
  input  logic [PARTITIONS-1:0][63:0] result_data,
  output logic [PARTITIONS-1:0] avail_out,
  output logic word_valid,
  output logic [63:0] word_data,

  // MBIST fail flags of the partitions
  input  logic [PARTITIONS-1:0][4:0] bist_fail
);

  logic [63:0] selected;

  // The collector pops one partition at a time, so at most one valid is
  // high. With none high the register shows the MBIST flags, which status
  // packets read only while no result word is on its way.
  always_comb begin
    selected = (result_valid == '0) ? 64'(bist_fail) : '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected = selected | (result_data[p] & {64{result_valid[p]}});
    end
  end

  // pass pops, word valid and availability
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pop <= '0;
      avail_out <= '0;
      word_valid <= 1'b0;
    end else begin
      result_pop <= pop_in;
      avail_out <= result_avail;
      word_valid <= |result_valid;
    end
  end

  // hold the selected word
  always_ff @(posedge clk) begin
    word_data <= selected;
  end

  one_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (result_valid & (result_valid - 1'b1)) == '0);

endmodule
