// Spine control station

module control_station (
  input  logic clk,
  input  logic rst_n,

  // north to south
  input  logic request_valid_in,
  input  logic request_end_in,
  input  logic [3:0] request_tile_in,
  input  logic [7:0] request_channel_in,
  input  logic [1:0] release_in,
  input  logic hold_in,
  output logic request_valid_out,
  output logic request_end_out,
  output logic [3:0] request_tile_out,
  output logic [7:0] request_channel_out,
  output logic [1:0] release_out,
  output logic hold_out,

  // south to north
  input  logic tile_ready_in,
  input  logic fill_error_in,
  input  logic requests_idle_in,
  input  logic banks_empty_in,
  output logic tile_ready_out,
  output logic fill_error_out,
  output logic requests_idle_out,
  output logic banks_empty_out
);

  // pass events and levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_out <= 1'b0;
      release_out <= 2'b00;
      hold_out <= 1'b0;
      tile_ready_out <= 1'b0;
      fill_error_out <= 1'b0;
      requests_idle_out <= 1'b1;
      banks_empty_out <= 1'b1;
    end else begin
      request_valid_out <= request_valid_in;
      release_out <= release_in;
      hold_out <= hold_in;
      tile_ready_out <= tile_ready_in;
      fill_error_out <= fill_error_in;
      requests_idle_out <= requests_idle_in;
      banks_empty_out <= banks_empty_in;
    end
  end

  // pass request fields
  always_ff @(posedge clk) begin
    request_end_out <= request_end_in;
    request_tile_out <= request_tile_in;
    request_channel_out <= request_channel_in;
  end

endmodule
