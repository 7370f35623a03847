// Fill port and tile tracking

module fill_port
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // fill stream
  input  logic [255:0] fill_tdata,
  input  logic [TUSER_FILL-1:0] fill_tuser,
  input  logic fill_tlast,
  input  logic fill_tvalid,
  output logic fill_tready,
  output logic [1:0] fill_bank_free,

  // beats toward the fill station
  output logic [255:0] beat_data,
  output logic [PARTITIONS-1:0] beat_valid,
  output logic beat_column,
  output logic beat_bank,
  output logic [6:0] beat_word,
  input  logic [PARTITIONS-1:0] credit,

  // column matching
  input  logic match_ready,
  input  logic [11:0] match_tag,
  output logic match_taken,

  // tile tracking
  input  logic request_valid,
  input  logic request_end,
  input  logic request_parity,
  input  logic [1:0] release_bank,
  input  logic hold,
  output logic tile_ready,
  output logic fill_error,
  output logic banks_empty
);

  localparam logic [2:0] QUEUE_CREDITS = 3'(FILL_QUEUE);

  logic [255:0] input_data;
  logic [TUSER_FILL-1:0] input_user;
  logic input_last;
  logic input_valid;

  logic is_column;
  logic weight_parity;
  logic [9:0] weight_index;
  logic [3:0] column_index;
  logic [11:0] column_tag;
  logic [2:0] target;

  logic expected_parity;
  logic [9:0] expected_index;
  logic [1:0] bank_free;
  logic [1:0] bank_taken;
  logic [1:0] bank_free_next;

  logic in_column;
  logic [3:0] column_next;
  logic column_bank;
  logic [3:0] start_slot;

  logic weight_fits;
  logic column_starts;
  logic column_continues;
  logic take;
  logic last_expected;

  logic [PARTITIONS-1:0][2:0] credits;
  logic [PARTITIONS-1:0] room;

  logic ready_parity;
  logic [1:0] weights_sent;
  logic [1:0] ingress_ended;
  logic [1:0][4:0] requests;
  logic [1:0][4:0] columns;
  logic tile_complete;
  logic barrier;
  logic barrier_done;
  logic [PARTITIONS-1:0][2:0] remaining;

  // register the beat at the pins
  always_ff @(posedge clk) begin
    input_data <= fill_tdata;
    input_user <= fill_tuser;
    input_last <= fill_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_tvalid && fill_tready;
    end
  end

  // split the sideband
  assign is_column = input_user[0];
  assign weight_parity = input_user[1];
  assign weight_index = input_user[11:2];
  assign column_index = input_user[4:1];
  assign column_tag = input_user[16:5];
  assign target = is_column ? column_index[3:1] : weight_index[2:0];

  // check the beat against the expected one
  assign weight_fits = !is_column
                    && weight_parity == expected_parity
                    && weight_index == expected_index
                    && (expected_index != 10'd0 || bank_free[expected_parity]);
  assign column_starts = is_column
                      && !in_column
                      && column_index == 4'd0
                      && match_ready
                      && column_tag == match_tag;
  assign column_continues = is_column
                         && in_column
                         && column_index == column_next;
  assign take = input_valid && (weight_fits || column_starts || column_continues);
  assign last_expected = is_column ? column_index == 4'd15 : weight_index == 10'd1023;
  assign fill_error = input_valid && (!take || input_last != last_expected);
  assign match_taken = input_valid && column_starts;

  // Columns of a tile complete in slot order and never interleave, so the
  // slot of a column is the count of its bank's finished columns.
  assign start_slot = columns[match_tag[8]][3:0];

  // steer the beat toward its partition
  assign beat_data = input_data;
  assign beat_column = is_column;

  always_comb begin
    beat_valid = '0;
    beat_valid[target] = take;
  end

  always_comb begin
    if (!is_column) begin
      beat_bank = expected_parity;
      beat_word = weight_index[9:3];
    end else if (column_starts) begin
      beat_bank = match_tag[8];
      beat_word = {2'b00, start_slot, column_index[0]};
    end else begin
      beat_bank = column_bank;
      beat_word = {2'b00, columns[column_bank][3:0], column_index[0]};
    end
  end

  // track the expected weight beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_parity <= 1'b0;
      expected_index <= '0;
    end else if (take && !is_column) begin
      expected_index <= expected_index + 1'b1;
      if (expected_index == 10'd1023) begin
        expected_parity <= !expected_parity;
      end
    end
  end

  // free and take the weight banks
  always_comb begin
    bank_taken = '0;
    bank_taken[expected_parity] = take && !is_column && expected_index == 10'd0;
  end

  assign bank_free_next = (bank_free | release_bank) & ~bank_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= 2'b11;
      fill_bank_free <= 2'b00;
    end else begin
      bank_free <= bank_free_next;
      fill_bank_free <= bank_free_next & {2{!hold}};
    end
  end

  assign banks_empty = &bank_free;

  // track the column in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_column <= 1'b0;
      column_next <= '0;
      column_bank <= 1'b0;
    end else if (take && column_starts) begin
      in_column <= 1'b1;
      column_next <= 4'd1;
      column_bank <= match_tag[8];
    end else if (take && column_continues) begin
      column_next <= column_next + 4'd1;
      if (column_index == 4'd15) begin
        in_column <= 1'b0;
      end
    end
  end

  // Credits count free queue entries per partition, with the credit now
  // arriving from the station. The register falls early enough for the
  // beat now decided, the beat at the pins and one more beat taken before
  // the fall is seen.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (input_valid && target == 3'(p)) begin
        room[p] = credits[p] + 3'(credit[p]) > 3'd2;
      end else begin
        room[p] = credits[p] + 3'(credit[p]) > 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {PARTITIONS{QUEUE_CREDITS}};
      fill_tready <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits[p] <= credits[p] - beat_valid[p] + credit[p];
      end
      fill_tready <= !hold && &room;
    end
  end

  // count the beats and columns of each parity's tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_sent <= '0;
      ingress_ended <= '0;
      requests <= '0;
      columns <= '0;
    end else begin
      if (take && !is_column && expected_index == 10'd1023) begin
        weights_sent[expected_parity] <= 1'b1;
      end
      if (request_valid && request_end) begin
        ingress_ended[request_parity] <= 1'b1;
      end
      if (request_valid && !request_end) begin
        requests[request_parity] <= requests[request_parity] + 5'd1;
      end
      if (take && column_continues && column_index == 4'd15) begin
        columns[column_bank] <= columns[column_bank] + 5'd1;
      end
      if (barrier_done) begin
        weights_sent[ready_parity] <= 1'b0;
        ingress_ended[ready_parity] <= 1'b0;
        requests[ready_parity] <= '0;
        columns[ready_parity] <= '0;
      end
    end
  end

  assign tile_complete = weights_sent[ready_parity]
                      && ingress_ended[ready_parity]
                      && requests[ready_parity] == columns[ready_parity];

  // A tile is ready once every beat sent for it has been written. The
  // credits outstanding when its last beat left are counted down.
  assign barrier_done = barrier && remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier <= 1'b0;
      remaining <= '0;
      ready_parity <= 1'b0;
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= barrier_done;
      if (barrier_done) begin
        barrier <= 1'b0;
        ready_parity <= !ready_parity;
      end else if (barrier) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (remaining[p] != 3'd0) begin
            remaining[p] <= remaining[p] - credit[p];
          end
        end
      end else if (tile_complete) begin
        barrier <= 1'b1;
        for (int p = 0; p < PARTITIONS; p++) begin
          remaining[p] <= QUEUE_CREDITS - credits[p] - credit[p];
        end
      end
    end
  end

  credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits[0] <= QUEUE_CREDITS && credits[PARTITIONS-1] <= QUEUE_CREDITS);

endmodule
