// SRAM model fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [64];

  // store a whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // read one cycle later, unknown otherwise
  always_ff @(posedge clk) begin
    logic [255:0] word;
    word = memory[addr_in];
    if (sram_fault_pkg::armed()) begin
      if (sram_fault_pkg::selects($sformatf("%m"))) begin
        word[sram_fault_pkg::fault_bit] = 1'b0;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
