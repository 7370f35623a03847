// SRAM port select and MBIST compare

module bist_collar (
  input  logic clk,
  input  logic reset,
  input  logic bist_active,
  input  logic bist_clear,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic bist_data,
  input  logic [7:0] bist_addr,
  output logic [4:0] bist_fail,
  input  logic int_read,
  input  logic int_bank,
  input  logic [7:0] int_address,
  input  logic weight_write,
  input  logic weight_bank,
  input  logic [7:0] weight_address,
  input  logic [63:0] weight_low,
  input  logic [63:0] weight_high,
  input  logic gather_read,
  input  logic [5:0] gather_read_address,
  input  logic column_write,
  input  logic [5:0] column_address,
  input  logic [255:0] column_data,
  output logic bank_enable [4],
  output logic bank_write [4],
  output logic [7:0] bank_address [4],
  output logic [63:0] bank_write_data [4],
  input  logic [63:0] bank_read_data [4],
  output logic gather_enable,
  output logic gather_write,
  output logic [5:0] gather_address,
  output logic [255:0] gather_write_data,
  input  logic [255:0] gather_read_data
);

  // edge registers
  logic active;
  logic clear;
  logic operation;
  logic write;
  logic background;
  logic [7:0] address;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      clear <= 1'b0;
      operation <= 1'b0;
    end else begin
      active <= bist_active;
      clear <= bist_clear;
      operation <= bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= bist_write;
    background <= bist_data;
    address <= bist_addr;
  end

  // weight banks
  for (genvar index = 0; index < 4; index++) begin : g_bank
    localparam logic BANK = 1'(index / 2);
    localparam bit HIGH_ROWS = (index % 2) == 1;
    logic read_here;
    logic write_here;

    assign read_here = int_read && (int_bank == BANK);
    assign write_here = weight_write && (weight_bank == BANK);

    always_comb begin
      if (active) begin
        bank_enable[index] = operation;
        bank_write[index] = write;
        bank_address[index] = address;
        bank_write_data[index] = {64{background}};
      end else begin
        bank_enable[index] = read_here || write_here;
        bank_write[index] = write_here;
        bank_address[index] = read_here ? int_address : weight_address;
        bank_write_data[index] = HIGH_ROWS ? weight_high : weight_low;
      end
    end
  end

  // gather buffer, which has no words at addresses 64 and up
  always_comb begin
    if (active) begin
      gather_enable = operation && (address[7:6] == 2'd0);
      gather_write = write;
      gather_address = address[5:0];
      gather_write_data = {256{background}};
    end else begin
      gather_enable = gather_read || column_write;
      gather_write = column_write;
      gather_address = gather_read ? gather_read_address : column_address;
      gather_write_data = column_data;
    end
  end

  // compare read data a cycle after the read, in groups of 16 bits
  logic [4:0] compare;
  logic expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare <= 5'd0;
    end else begin
      compare[3:0] <= {4{active && operation && !write}};
      compare[4] <= active && operation && !write && (address[7:6] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    expected <= background;
  end

  logic [3:0] bank_mismatch [4];
  logic [15:0] gather_mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 4; index++) begin
        bank_mismatch[index] <= 4'd0;
      end
      gather_mismatch <= 16'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        for (int group = 0; group < 4; group++) begin
          bank_mismatch[index][group] <= compare[index] && (bank_read_data[index][16 * group +: 16] != {16{expected}});
        end
      end
      for (int group = 0; group < 16; group++) begin
        gather_mismatch[group] <= compare[4] && (gather_read_data[16 * group +: 16] != {16{expected}});
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      bist_fail <= 5'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        bist_fail[index] <= bist_fail[index] || (bank_mismatch[index] != 4'd0);
      end
      bist_fail[4] <= bist_fail[4] || (gather_mismatch != 16'd0);
    end
  end

endmodule
