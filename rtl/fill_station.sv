// Spine fill station

module fill_station
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // beats from the south end
  input  logic [255:0] data_in,
  input  logic [PARTITIONS-1:0] valid_in,
  input  logic column_in,
  input  logic bank_in,
  input  logic [6:0] word_in,

  // beats to the partitions
  output logic [255:0] fill_data,
  output logic [PARTITIONS-1:0] fill_valid,
  output logic fill_column,
  output logic fill_bank,
  output logic [6:0] fill_word,

  // credits back to the south end
  input  logic [PARTITIONS-1:0] fill_credit,
  output logic [PARTITIONS-1:0] credit_out
);

  // pass valid bits and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      credit_out <= '0;
    end else begin
      fill_valid <= valid_in;
      credit_out <= fill_credit;
    end
  end

  // pass beat fields
  always_ff @(posedge clk) begin
    fill_data <= data_in;
    fill_column <= column_in;
    fill_bank <= bank_in;
    fill_word <= word_in;
  end

endmodule
