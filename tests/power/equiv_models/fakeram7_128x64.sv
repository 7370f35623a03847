// Access model of fakeram7_128x64

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [6:0] written_address;
  logic [63:0] written_word;

  // keep the last write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      written_address <= addr_in;
      written_word <= wd_in;
    end
  end

  // read that word at its address, and zeros elsewhere
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= addr_in == written_address ? written_word : '0;
    end
  end

endmodule
