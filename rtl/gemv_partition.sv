// GEMV partition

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

  localparam int LANES = gemv_pkg::LANES;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset edge register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // broadcast and pass position
  logic pass_valid;
  logic pass_first;
  logic pass_last;
  logic bank;
  logic [2:0] row_offset;
  logic [5:0] pairs;
  logic [4:0] slots;
  logic [4:0] exponent0;
  logic [4:0] exponent1;
  logic [7:0] act0;
  logic [7:0] act1;
  logic [15:0] out0;
  logic [15:0] out1;
  logic channel_valid;
  logic [7:0] channel;
  logic product_valid;
  logic [4:0] lane_pair;
  logic [4:0] slot;

  pass_tracker #(
    .LANES (LANES)
  ) u_pass (
    .clk           (clk),
    .reset         (reset),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_bank       (bc_bank),
    .bc_first_pair (bc_first_pair),
    .bc_pairs      (bc_pairs),
    .bc_slots      (bc_slots),
    .bc_exp0       (bc_exp0),
    .bc_exp1       (bc_exp1),
    .bc_act0       (bc_act0),
    .bc_act1       (bc_act1),
    .bc_out0       (bc_out0),
    .bc_out1       (bc_out1),
    .pass_valid    (pass_valid),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .bank          (bank),
    .row_offset    (row_offset),
    .pairs         (pairs),
    .slots         (slots),
    .exponent0     (exponent0),
    .exponent1     (exponent1),
    .act0          (act0),
    .act1          (act1),
    .out0          (out0),
    .out1          (out1),
    .channel_valid (channel_valid),
    .channel       (channel),
    .product_valid (product_valid),
    .lane_pair     (lane_pair),
    .slot          (slot)
  );

  // SRAM ports
  logic bank_enable [4];
  logic bank_write [4];
  logic [7:0] bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];
  logic gather_enable;
  logic gather_write;
  logic [5:0] gather_address;
  logic [255:0] gather_write_data;
  logic [255:0] gather_read_data;

  sram_256x64 u_wbank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_wbank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_wbank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_wbank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  sram_64x256 u_gather (
    .clk        (clk),
    .enable     (gather_enable),
    .write      (gather_write),
    .address    (gather_address),
    .write_data (gather_write_data),
    .read_data  (gather_read_data)
  );

  // INT8 lanes
  logic [19:0] int_hold [LANES];
  logic int_ready;

  int_path #(
    .LANES (LANES)
  ) u_int (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .pass_valid    (pass_valid),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .channel_valid (channel_valid),
    .bank          (bank),
    .row_offset    (row_offset),
    .act0          (act0),
    .act1          (act1),
    .bank_data     (bank_read_data),
    .int_hold      (int_hold),
    .int_ready     (int_ready)
  );

  // FP16 outlier path
  logic gather_read;
  logic [5:0] gather_read_address;
  logic [31:0] fp_hold [LANES];
  logic fp_ready;

  fp_path #(
    .LANES (LANES)
  ) u_fp (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .pass_valid     (pass_valid),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .bank           (bank),
    .row_offset     (row_offset),
    .slots          (slots),
    .product_valid  (product_valid),
    .lane_pair      (lane_pair),
    .slot           (slot),
    .out0           (out0),
    .out1           (out1),
    .gather_read    (gather_read),
    .gather_address (gather_read_address),
    .gather_data    (gather_read_data),
    .fp_hold        (fp_hold),
    .fp_ready       (fp_ready)
  );

  // merge and results
  logic word_taken;
  logic word_valid;
  logic [63:0] word;

  merge_unit #(
    .LANES (LANES)
  ) u_merge (
    .clk        (clk),
    .reset      (reset),
    .pass_end   (pass_valid && pass_last),
    .exponent0  (exponent0),
    .exponent1  (exponent1),
    .row_offset (row_offset),
    .pairs      (pairs),
    .int_ready  (int_ready),
    .fp_ready   (fp_ready),
    .int_hold   (int_hold),
    .fp_hold    (fp_hold),
    .word_taken (word_taken),
    .hold_free  (hold_free),
    .word_valid (word_valid),
    .word       (word)
  );

  result_fifo u_results (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .result_pop   (result_pop),
    .write        (word_valid),
    .write_data   (word),
    .result_avail (result_avail),
    .result_valid (result_valid),
    .result_data  (result_data),
    .word_taken   (word_taken)
  );

  // fill queue
  logic weight_write;
  logic weight_bank;
  logic [7:0] weight_address;
  logic [63:0] weight_low;
  logic [63:0] weight_high;
  logic column_write;
  logic [5:0] column_address;
  logic [255:0] column_data;

  fill_queue u_fill (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .fill_valid     (fill_valid),
    .fill_column    (fill_column),
    .fill_bank      (fill_bank),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .int_read       (channel_valid),
    .int_bank       (bank),
    .gather_read    (gather_read),
    .fill_credit    (fill_credit),
    .weight_write   (weight_write),
    .weight_bank    (weight_bank),
    .weight_address (weight_address),
    .weight_low     (weight_low),
    .weight_high    (weight_high),
    .column_write   (column_write),
    .column_address (column_address),
    .column_data    (column_data)
  );

  // MBIST collar
  bist_collar u_bist (
    .clk                 (clk),
    .reset               (reset),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_data           (bist_data),
    .bist_addr           (bist_addr),
    .bist_fail           (bist_fail),
    .int_read            (channel_valid),
    .int_bank            (bank),
    .int_address         (channel),
    .weight_write        (weight_write),
    .weight_bank         (weight_bank),
    .weight_address      (weight_address),
    .weight_low          (weight_low),
    .weight_high         (weight_high),
    .gather_read         (gather_read),
    .gather_read_address (gather_read_address),
    .column_write        (column_write),
    .column_address      (column_address),
    .column_data         (column_data),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data),
    .gather_enable       (gather_enable),
    .gather_write        (gather_write),
    .gather_address      (gather_address),
    .gather_write_data   (gather_write_data),
    .gather_read_data    (gather_read_data)
  );

endmodule
