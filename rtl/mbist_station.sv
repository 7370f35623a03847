// Spine MBIST station

module mbist_station (
  input  logic clk,
  input  logic rst_n,

  // test bus from the controller
  input  logic active_in,
  input  logic clear_in,
  input  logic valid_in,
  input  logic write_in,
  input  logic data_in,
  input  logic [7:0] address_in,

  // test bus to every partition
  output logic bist_active,
  output logic bist_clear,
  output logic bist_valid,
  output logic bist_write,
  output logic bist_data,
  output logic [7:0] bist_addr
);

  // pass bus controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      bist_active <= active_in;
      bist_clear <= clear_in;
      bist_valid <= valid_in;
    end
  end

  // pass operation fields
  always_ff @(posedge clk) begin
    bist_write <= write_in;
    bist_data <= data_in;
    bist_addr <= address_in;
  end

endmodule
