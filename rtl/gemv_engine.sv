// GEMV engine top

module gemv_engine
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out,

  // activation stream
  input  logic [255:0] act_tdata,
  input  logic [1:0] act_tuser,
  input  logic act_tlast,
  input  logic act_tvalid,
  output logic act_tready,

  // result stream
  output logic [255:0] res_tdata,
  output logic [1:0] res_tuser,
  output logic res_tlast,
  output logic res_tvalid,
  input  logic res_tready,

  // fill stream
  input  logic [255:0] fill_tdata,
  input  logic [TUSER_FILL-1:0] fill_tuser,
  input  logic fill_tlast,
  input  logic fill_tvalid,
  output logic fill_tready,
  output logic [1:0] fill_bank_free,

  // column requests
  output logic [11:0] req_channel,
  output logic req_valid,
  input  logic req_ready
);

  // resets
  logic rst_sync_n;
  logic [1:0] partition_rst_n;
  logic north_rst_n;
  logic middle_rst_n;
  logic south_rst_n;

  // command and status
  logic command_valid;
  logic command_framing;
  logic [7:0] command_opcode;
  logic [7:0] command_address;
  logic [31:0] command_data;
  logic command_done;
  logic [14:0] threshold;
  logic act_error;
  logic [4:0] overflow_count;
  logic [3:0] tile_count;
  logic status_request;
  logic [123:0] status_word;
  logic status_loaded;
  logic status_sent;

  // tiles
  logic tile_push;
  logic [3:0] tile_tokens;
  logic tile_queue_full;
  logic tiles_pending;
  logic [1:0] tile_end;
  logic ingress_done;
  logic done_parity;
  logic [3:0] done_tokens;
  logic [4:0] done_slots;
  logic [1:0][MAX_TOKENS-1:0][4:0] exponents;

  // requests along the spine
  logic north_request_valid;
  logic north_request_end;
  logic [3:0] north_request_tile;
  logic [7:0] north_request_channel;
  logic south_request_valid;
  logic south_request_end;
  logic [3:0] south_request_tile;
  logic [7:0] south_request_channel;
  logic [1:0] south_release;
  logic south_hold;

  // fill side state along the spine
  logic south_tile_ready;
  logic south_fill_error;
  logic south_requests_idle;
  logic south_banks_empty;
  logic north_tile_ready;
  logic north_fill_error;
  logic north_requests_idle;
  logic north_banks_empty;

  // column matching
  logic match_ready;
  logic [11:0] match_tag;
  logic match_taken;

  // fill beats
  logic [255:0] beat_data;
  logic [PARTITIONS-1:0] beat_valid;
  logic beat_column;
  logic beat_bank;
  logic [6:0] beat_word;
  logic [PARTITIONS-1:0] credit;
  logic [255:0] fill_data;
  logic [PARTITIONS-1:0] fill_valid;
  logic fill_column;
  logic fill_bank;
  logic [6:0] fill_word;
  logic [PARTITIONS-1:0] fill_credit;

  // broadcast
  logic sequence_valid;
  logic sequence_first;
  logic sequence_last;
  logic sequence_bank;
  logic [7:0] sequence_first_pair;
  logic [5:0] sequence_pairs;
  logic [4:0] sequence_slots;
  logic [4:0] sequence_exp0;
  logic [4:0] sequence_exp1;
  logic [7:0] sequence_act0;
  logic [7:0] sequence_act1;
  logic [15:0] sequence_out0;
  logic [15:0] sequence_out1;
  logic bc_valid;
  logic bc_first;
  logic bc_last;
  logic bc_bank;
  logic [7:0] bc_first_pair;
  logic [5:0] bc_pairs;
  logic [4:0] bc_slots;
  logic [4:0] bc_exp0;
  logic [4:0] bc_exp1;
  logic [7:0] bc_act0;
  logic [7:0] bc_act1;
  logic [15:0] bc_out0;
  logic [15:0] bc_out1;
  logic [PARTITIONS-1:0] hold_free;
  logic hold_free_all;

  // results
  logic [PARTITIONS-1:0] pop;
  logic [PARTITIONS-1:0] avail;
  logic word_valid;
  logic [63:0] word_data;
  logic [PARTITIONS-1:0] result_pop;
  logic [PARTITIONS-1:0] result_avail;
  logic [PARTITIONS-1:0] result_valid;
  logic [PARTITIONS-1:0][63:0] result_data;

  // MBIST
  logic mbist_start;
  logic mbist_release;
  logic mbist_hold;
  logic mbist_finished;
  logic mbist_rejected;
  logic [42:0] mbist_fail;
  logic mbist_done;
  logic test_active;
  logic test_clear;
  logic test_valid;
  logic test_write;
  logic test_data;
  logic [7:0] test_address;
  logic bist_active;
  logic bist_clear;
  logic bist_valid;
  logic bist_write;
  logic bist_data;
  logic [7:0] bist_addr;
  logic [PARTITIONS-1:0][4:0] bist_fail;

  // top SRAM ports
  logic ingress_act_write;
  logic ingress_act_parity;
  logic [7:0] ingress_act_address;
  logic [63:0] ingress_act_data;
  logic ingress_outlier_enable;
  logic ingress_outlier_write;
  logic [6:0] ingress_outlier_address;
  logic [63:0] ingress_outlier_data;
  logic sequencer_act_read;
  logic sequencer_act_parity;
  logic [7:0] sequencer_act_address;
  logic sequencer_outlier_read;
  logic [6:0] sequencer_outlier_address;
  logic [1:0] act_enable;
  logic [1:0] act_write;
  logic [1:0][7:0] act_address;
  logic [1:0][63:0] act_write_data;
  logic [1:0][63:0] act_read_data;
  logic outlier_enable;
  logic outlier_write;
  logic [6:0] outlier_address;
  logic [63:0] outlier_write_data;
  logic [63:0] outlier_read_data;

  // reset at the south end
  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .partition_rst_n (partition_rst_n),
    .north_rst_n     (north_rst_n),
    .middle_rst_n    (middle_rst_n),
    .south_rst_n     (south_rst_n)
  );

  // north end
  ingress u_ingress (
    .clk                (clk),
    .rst_n              (north_rst_n),
    .test_mode          (test_mode),
    .act_tdata          (act_tdata),
    .act_tuser          (act_tuser),
    .act_tlast          (act_tlast),
    .act_tvalid         (act_tvalid),
    .act_tready         (act_tready),
    .command_valid      (command_valid),
    .command_framing    (command_framing),
    .command_opcode     (command_opcode),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_done       (command_done),
    .threshold          (threshold),
    .act_error          (act_error),
    .overflow_count     (overflow_count),
    .tile_count         (tile_count),
    .tile_push          (tile_push),
    .tile_tokens        (tile_tokens),
    .tile_queue_full    (tile_queue_full),
    .tile_end           (tile_end),
    .ingress_done       (ingress_done),
    .done_parity        (done_parity),
    .done_tokens        (done_tokens),
    .done_slots         (done_slots),
    .exponents          (exponents),
    .request_valid      (north_request_valid),
    .request_end        (north_request_end),
    .request_tile       (north_request_tile),
    .request_channel    (north_request_channel),
    .outlier_busy       (sequencer_outlier_read),
    .outlier_enable     (ingress_outlier_enable),
    .outlier_write      (ingress_outlier_write),
    .outlier_address    (ingress_outlier_address),
    .outlier_write_data (ingress_outlier_data),
    .outlier_read_data  (outlier_read_data),
    .act_write          (ingress_act_write),
    .act_parity         (ingress_act_parity),
    .act_address        (ingress_act_address),
    .act_write_data     (ingress_act_data)
  );

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .ingress_done      (ingress_done),
    .done_parity       (done_parity),
    .done_tokens       (done_tokens),
    .done_slots        (done_slots),
    .exponents         (exponents),
    .tile_ready        (north_tile_ready),
    .tile_end          (tile_end),
    .act_read          (sequencer_act_read),
    .act_parity        (sequencer_act_parity),
    .act_address       (sequencer_act_address),
    .act_read_data     (act_read_data),
    .outlier_read      (sequencer_outlier_read),
    .outlier_address   (sequencer_outlier_address),
    .outlier_read_data (outlier_read_data),
    .hold_free_all     (hold_free_all),
    .bc_valid          (sequence_valid),
    .bc_first          (sequence_first),
    .bc_last           (sequence_last),
    .bc_bank           (sequence_bank),
    .bc_first_pair     (sequence_first_pair),
    .bc_pairs          (sequence_pairs),
    .bc_slots          (sequence_slots),
    .bc_exp0           (sequence_exp0),
    .bc_exp1           (sequence_exp1),
    .bc_act0           (sequence_act0),
    .bc_act1           (sequence_act1),
    .bc_out0           (sequence_out0),
    .bc_out1           (sequence_out1)
  );

  result_collector u_result_collector (
    .clk             (clk),
    .rst_n           (north_rst_n),
    .test_mode       (test_mode),
    .tile_push       (tile_push),
    .tile_tokens     (tile_tokens),
    .tile_queue_full (tile_queue_full),
    .tiles_pending   (tiles_pending),
    .pop             (pop),
    .avail           (avail),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .status_request  (status_request),
    .status_word     (status_word),
    .status_loaded   (status_loaded),
    .status_sent     (status_sent),
    .res_tdata       (res_tdata),
    .res_tuser       (res_tuser),
    .res_tlast       (res_tlast),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready)
  );

  command_unit u_command_unit (
    .clk             (clk),
    .rst_n           (north_rst_n),
    .command_valid   (command_valid),
    .command_framing (command_framing),
    .command_opcode  (command_opcode),
    .command_address (command_address),
    .command_data    (command_data),
    .command_done    (command_done),
    .act_error       (act_error),
    .fill_error      (north_fill_error),
    .overflow_count  (overflow_count),
    .tile_count      (tile_count),
    .tiles_pending   (tiles_pending),
    .requests_idle   (north_requests_idle),
    .threshold       (threshold),
    .mbist_start     (mbist_start),
    .mbist_finished  (mbist_finished),
    .mbist_rejected  (mbist_rejected),
    .mbist_release   (mbist_release),
    .mbist_fail      (mbist_fail),
    .mbist_done      (mbist_done),
    .status_request  (status_request),
    .status_word     (status_word),
    .status_loaded   (status_loaded),
    .status_sent     (status_sent)
  );

  mbist_controller u_mbist_controller (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .start             (mbist_start),
    .release_hold      (mbist_release),
    .banks_empty       (north_banks_empty),
    .hold              (mbist_hold),
    .finished          (mbist_finished),
    .rejected          (mbist_rejected),
    .fail              (mbist_fail),
    .done              (mbist_done),
    .bist_active       (test_active),
    .bist_clear        (test_clear),
    .bist_valid        (test_valid),
    .bist_write        (test_write),
    .bist_data         (test_data),
    .bist_addr         (test_address),
    .act_read_data     (act_read_data),
    .outlier_read_data (outlier_read_data),
    .partition_fail    (word_data[5*PARTITIONS-1:0])
  );

  memory_ports u_memory_ports (
    .ingress_act_write         (ingress_act_write),
    .ingress_act_parity        (ingress_act_parity),
    .ingress_act_address       (ingress_act_address),
    .ingress_act_data          (ingress_act_data),
    .ingress_outlier_enable    (ingress_outlier_enable),
    .ingress_outlier_write     (ingress_outlier_write),
    .ingress_outlier_address   (ingress_outlier_address),
    .ingress_outlier_data      (ingress_outlier_data),
    .sequencer_act_read        (sequencer_act_read),
    .sequencer_act_parity      (sequencer_act_parity),
    .sequencer_act_address     (sequencer_act_address),
    .sequencer_outlier_read    (sequencer_outlier_read),
    .sequencer_outlier_address (sequencer_outlier_address),
    .bist_active               (test_active),
    .bist_valid                (test_valid),
    .bist_write                (test_write),
    .bist_data                 (test_data),
    .bist_addr                 (test_address),
    .act_enable                (act_enable),
    .act_write                 (act_write),
    .act_address               (act_address),
    .act_write_data            (act_write_data),
    .outlier_enable            (outlier_enable),
    .outlier_write             (outlier_write),
    .outlier_address           (outlier_address),
    .outlier_write_data        (outlier_write_data)
  );

  sram_256x64 u_act_buf0 (
    .clk        (clk),
    .enable     (act_enable[0]),
    .write      (act_write[0]),
    .address    (act_address[0]),
    .write_data (act_write_data[0]),
    .read_data  (act_read_data[0])
  );

  sram_256x64 u_act_buf1 (
    .clk        (clk),
    .enable     (act_enable[1]),
    .write      (act_write[1]),
    .address    (act_address[1]),
    .write_data (act_write_data[1]),
    .read_data  (act_read_data[1])
  );

  sram_128x64 u_outlier_buf (
    .clk        (clk),
    .enable     (outlier_enable),
    .write      (outlier_write),
    .address    (outlier_address),
    .write_data (outlier_write_data),
    .read_data  (outlier_read_data)
  );

  // middle of the spine
  control_station u_control_station (
    .clk                 (clk),
    .rst_n               (middle_rst_n),
    .request_valid_in    (north_request_valid),
    .request_end_in      (north_request_end),
    .request_tile_in     (north_request_tile),
    .request_channel_in  (north_request_channel),
    .release_in          (tile_end),
    .hold_in             (mbist_hold),
    .request_valid_out   (south_request_valid),
    .request_end_out     (south_request_end),
    .request_tile_out    (south_request_tile),
    .request_channel_out (south_request_channel),
    .release_out         (south_release),
    .hold_out            (south_hold),
    .tile_ready_in       (south_tile_ready),
    .fill_error_in       (south_fill_error),
    .requests_idle_in    (south_requests_idle),
    .banks_empty_in      (south_banks_empty),
    .tile_ready_out      (north_tile_ready),
    .fill_error_out      (north_fill_error),
    .requests_idle_out   (north_requests_idle),
    .banks_empty_out     (north_banks_empty)
  );

  broadcast_station u_broadcast_station (
    .clk           (clk),
    .rst_n         (middle_rst_n),
    .valid_in      (sequence_valid),
    .first_in      (sequence_first),
    .last_in       (sequence_last),
    .bank_in       (sequence_bank),
    .first_pair_in (sequence_first_pair),
    .pairs_in      (sequence_pairs),
    .slots_in      (sequence_slots),
    .exponent0_in  (sequence_exp0),
    .exponent1_in  (sequence_exp1),
    .act0_in       (sequence_act0),
    .act1_in       (sequence_act1),
    .outlier0_in   (sequence_out0),
    .outlier1_in   (sequence_out1),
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
    .hold_free     (hold_free),
    .hold_free_all (hold_free_all)
  );

  result_station u_result_station (
    .clk          (clk),
    .rst_n        (middle_rst_n),
    .pop_in       (pop),
    .result_pop   (result_pop),
    .result_avail (result_avail),
    .result_valid (result_valid),
    .result_data  (result_data),
    .avail_out    (avail),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .bist_fail    (bist_fail)
  );

  mbist_station u_mbist_station (
    .clk         (clk),
    .rst_n       (middle_rst_n),
    .active_in   (test_active),
    .clear_in    (test_clear),
    .valid_in    (test_valid),
    .write_in    (test_write),
    .data_in     (test_data),
    .address_in  (test_address),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr)
  );

  fill_station u_fill_station (
    .clk         (clk),
    .rst_n       (middle_rst_n),
    .data_in     (beat_data),
    .valid_in    (beat_valid),
    .column_in   (beat_column),
    .bank_in     (beat_bank),
    .word_in     (beat_word),
    .fill_data   (fill_data),
    .fill_valid  (fill_valid),
    .fill_column (fill_column),
    .fill_bank   (fill_bank),
    .fill_word   (fill_word),
    .fill_credit (fill_credit),
    .credit_out  (credit)
  );

  // south end
  request_queue u_request_queue (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .test_mode       (test_mode),
    .request_valid   (south_request_valid),
    .request_end     (south_request_end),
    .request_tile    (south_request_tile),
    .request_channel (south_request_channel),
    .req_channel     (req_channel),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .match_ready     (match_ready),
    .match_tag       (match_tag),
    .match_taken     (match_taken),
    .requests_idle   (south_requests_idle)
  );

  fill_port u_fill_port (
    .clk            (clk),
    .rst_n          (south_rst_n),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_bank_free (fill_bank_free),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_column    (beat_column),
    .beat_bank      (beat_bank),
    .beat_word      (beat_word),
    .credit         (credit),
    .match_ready    (match_ready),
    .match_tag      (match_tag),
    .match_taken    (match_taken),
    .request_valid  (south_request_valid),
    .request_end    (south_request_end),
    .request_parity (south_request_tile[0]),
    .release_bank   (south_release),
    .hold           (south_hold),
    .tile_ready     (south_tile_ready),
    .fill_error     (south_fill_error),
    .banks_empty    (south_banks_empty)
  );

  // the top's own scan chains are stitched after synthesis
  assign scan_out[67:64] = 4'd0;

  // partitions
  gemv_partition u_part0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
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
    .hold_free     (hold_free[0]),
    .fill_valid    (fill_valid[0]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[0]),
    .result_pop    (result_pop[0]),
    .result_avail  (result_avail[0]),
    .result_valid  (result_valid[0]),
    .result_data   (result_data[0]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[0])
  );

  gemv_partition u_part1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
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
    .hold_free     (hold_free[1]),
    .fill_valid    (fill_valid[1]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[1]),
    .result_pop    (result_pop[1]),
    .result_avail  (result_avail[1]),
    .result_valid  (result_valid[1]),
    .result_data   (result_data[1]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[1])
  );

  gemv_partition u_part2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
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
    .hold_free     (hold_free[2]),
    .fill_valid    (fill_valid[2]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[2]),
    .result_pop    (result_pop[2]),
    .result_avail  (result_avail[2]),
    .result_valid  (result_valid[2]),
    .result_data   (result_data[2]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[2])
  );

  gemv_partition u_part3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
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
    .hold_free     (hold_free[3]),
    .fill_valid    (fill_valid[3]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[3]),
    .result_pop    (result_pop[3]),
    .result_avail  (result_avail[3]),
    .result_valid  (result_valid[3]),
    .result_data   (result_data[3]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[3])
  );

  gemv_partition u_part4 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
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
    .hold_free     (hold_free[4]),
    .fill_valid    (fill_valid[4]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[4]),
    .result_pop    (result_pop[4]),
    .result_avail  (result_avail[4]),
    .result_valid  (result_valid[4]),
    .result_data   (result_data[4]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[4])
  );

  gemv_partition u_part5 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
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
    .hold_free     (hold_free[5]),
    .fill_valid    (fill_valid[5]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[5]),
    .result_pop    (result_pop[5]),
    .result_avail  (result_avail[5]),
    .result_valid  (result_valid[5]),
    .result_data   (result_data[5]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[5])
  );

  gemv_partition u_part6 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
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
    .hold_free     (hold_free[6]),
    .fill_valid    (fill_valid[6]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[6]),
    .result_pop    (result_pop[6]),
    .result_avail  (result_avail[6]),
    .result_valid  (result_valid[6]),
    .result_data   (result_data[6]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[6])
  );

  gemv_partition u_part7 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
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
    .hold_free     (hold_free[7]),
    .fill_valid    (fill_valid[7]),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[7]),
    .result_pop    (result_pop[7]),
    .result_avail  (result_avail[7]),
    .result_valid  (result_valid[7]),
    .result_data   (result_data[7]),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail[7])
  );

endmodule
