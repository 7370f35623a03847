// DMA channel model

`timescale 1ns/1ps

module dma_model
  import gemv_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] fill_tdata,
  output logic [16:0]  fill_tuser,
  output logic         fill_tlast,
  output logic         fill_tvalid,
  input  logic         fill_tready,
  input  logic [1:0]   fill_bank_free,
  input  logic [11:0]  req_channel,
  input  logic         req_valid,
  output logic         req_ready
);

  // weight tiles to send, in tile order
  gemv_model_tile weight_queue[$];

  // requests the engine must make, in order
  gemv_model_tile request_tiles[$];
  int request_slots[$];

  // columns to send, in request order, each with the cycle it is ready
  gemv_model_tile column_tiles[$];
  int column_slots[$];
  longint column_ready[$];

  // settings
  int latency;
  int gap_percent;
  int ready_percent;
  bit weights_enabled;
  bit interleave;
  bit keep_on_reset;
  longint fill_stall_from;
  longint fill_stall_to;
  longint request_stall_from;
  longint request_stall_to;
  int stall_at_beat;
  int stall_cycles;
  int wrong_tag_columns;
  int repeat_weight_beat;
  int stray_beats;
  longint stray_from;
  int reset_lag;

  // state
  longint cycle;
  bit presenting;
  bit sending_column;
  bit sending_wrong;
  bit repeat_pending;
  bit sending_repeat;
  bit sending_stray;
  bit prefer_column;
  gemv_model_tile weight_tile;
  bit weight_active;
  int weight_index;
  int weights_taken;
  int column_index;
  int reset_cycles;

  // records
  longint requests_taken;
  longint beats_taken;
  longint tiles_sent;
  int wait_cycles;
  int longest_wait;
  longint low_cycles;
  longint refill_start[$];
  longint refill_start_low[$];
  longint refill_weights_end[$];
  longint refill_weights_end_low[$];
  int refill_numbers[$];
  longint column_end[$];
  longint column_end_low[$];
  int column_numbers[$];
  logic [255:0] offer_data;
  logic [16:0] offer_user;
  logic offer_last;
  int stale_beats;
  int misfit_beats;
  int stale_weight_left;
  int stale_column_left;
  longint stray_cycles[$];
  int errors;
  string first_error;

  initial begin
    fill_tdata = '0;
    fill_tuser = '0;
    fill_tlast = 1'b0;
    fill_tvalid = 1'b0;
    req_ready = 1'b0;
    latency = 300;
    gap_percent = 0;
    ready_percent = 100;
    weights_enabled = 1'b1;
    interleave = 1'b0;
    keep_on_reset = 1'b0;
    fill_stall_from = 0;
    fill_stall_to = 0;
    request_stall_from = 0;
    request_stall_to = 0;
    stall_at_beat = -1;
    stall_cycles = 0;
    wrong_tag_columns = 0;
    repeat_weight_beat = -1;
    stray_beats = 0;
    stray_from = 0;
    reset_lag = 0;
    reset_cycles = 0;
    sending_stray = 1'b0;
    sending_wrong = 1'b0;
    repeat_pending = 1'b0;
    sending_repeat = 1'b0;
    misfit_beats = 0;
    cycle = 0;
    presenting = 1'b0;
    sending_column = 1'b0;
    prefer_column = 1'b0;
    weight_tile = null;
    weight_active = 1'b0;
    weight_index = 0;
    weights_taken = 0;
    column_index = 0;
    requests_taken = 0;
    beats_taken = 0;
    tiles_sent = 0;
    wait_cycles = 0;
    longest_wait = 0;
    stale_beats = 0;
    stale_weight_left = 0;
    stale_column_left = 0;
    low_cycles = 0;
    offer_data = '0;
    offer_user = '0;
    offer_last = 1'b0;
    errors = 0;
    first_error = "";
  end

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d dma: %s", cycle, message);
  endfunction

  function void push_weights(gemv_model_tile tile);
    weight_queue.push_back(tile);
  endfunction

  function void expect_request(gemv_model_tile tile, int slot);
    request_tiles.push_back(tile);
    request_slots.push_back(slot);
  endfunction

  // Nothing queued, on offer or awaited
  function bit idle();
    return weight_queue.size() == 0 && !weight_active && column_tiles.size() == 0 &&
           !presenting && request_tiles.size() == 0 && stray_beats == 0;
  endfunction

  // Drop everything, as the channel does in reset.
  function void flush();
    weight_queue.delete();
    request_tiles.delete();
    request_slots.delete();
    column_tiles.delete();
    column_slots.delete();
    column_ready.delete();
    weight_tile = null;
    weight_active = 1'b0;
    weight_index = 0;
    weights_taken = 0;
    column_index = 0;
    sending_column = 1'b0;
    stray_beats = 0;
  endfunction

  // Take one request and schedule its column.
  function void take_request(logic [11:0] tag);
    gemv_model_tile tile;
    int slot;
    requests_taken++;
    if (request_tiles.size() == 0) begin
      error($sformatf("unexpected request %h", tag));
      return;
    end
    tile = request_tiles.pop_front();
    slot = request_slots.pop_front();
    if (tag !== tile.request(slot))
      error($sformatf("request %h, expected %h (tile %0d slot %0d)", tag, tile.request(slot), tile.number, slot));
    column_tiles.push_back(tile);
    column_slots.push_back(slot);
    column_ready.push_back(cycle + latency);
  endfunction

  function logic [16:0] weight_user(int parity, int index);
    logic [16:0] user;
    user = '0;
    user[1] = parity[0];
    user[11:2] = index[9:0];
    return user;
  endfunction

  function logic [16:0] column_user(logic [11:0] tag, int index);
    logic [16:0] user;
    user = '0;
    user[0] = 1'b1;
    user[4:1] = index[3:0];
    user[16:5] = tag;
    return user;
  endfunction

  // Retire the beat on offer.
  function void retire();
    beats_taken++;

    // a stray beat belongs to no column or tile
    if (sending_stray) begin
      stray_cycles.push_back(cycle);
      stray_beats--;
      sending_stray = 1'b0;
      return;
    end

    // misfit beats leave the state as it was
    if (sending_column && sending_wrong) begin
      misfit_beats++;
      if (column_index == 15) begin
        column_index = 0;
        sending_column = 1'b0;
        sending_wrong = 1'b0;
      end else begin
        column_index++;
      end
      return;
    end
    if (!sending_column && sending_repeat) begin
      misfit_beats++;
      sending_repeat = 1'b0;
      return;
    end
    if (!sending_column && weight_index == repeat_weight_beat) begin
      repeat_pending = 1'b1;
      repeat_weight_beat = -1;
    end
    if (stale_weight_left > 0 && !sending_column) begin
      stale_weight_left--;
      stale_beats++;
    end else if (stale_column_left > 0 && sending_column) begin
      stale_column_left--;
      stale_beats++;
    end
    if (sending_column) begin
      if (column_index == 15) begin
        column_end.push_back(cycle);
        column_end_low.push_back(low_cycles);
        column_numbers.push_back(column_tiles[0].number);
        void'(column_tiles.pop_front());
        void'(column_slots.pop_front());
        void'(column_ready.pop_front());
        column_index = 0;
        sending_column = 1'b0;
      end else begin
        column_index++;
      end
    end else begin
      if (weight_index == 0) begin
        refill_start.push_back(cycle);
        refill_start_low.push_back(low_cycles);
        refill_numbers.push_back(weight_tile.number);
      end
      weights_taken = weight_index + 1;
      if (weight_index == 1023) begin
        weights_taken = 0;
        refill_weights_end.push_back(cycle);
        refill_weights_end_low.push_back(low_cycles);
        weight_tile = null;
        weight_active = 1'b0;
        weight_index = 0;
        tiles_sent++;
      end else begin
        weight_index++;
      end
    end
  endfunction

  // Choose and put the next beat on the bus.
  function bit offer();
    bit column_ok;
    bit weight_ok;
    bit pick_column;

    // Stray beats go first once due, but never inside a column. Each is
    // the last beat of a column that no request waits for, so the engine
    // discards it and counts it in ERR_FILL.
    if (stray_beats > 0 && cycle + 1 >= stray_from && !sending_column) begin
      sending_stray = 1'b1;
      offer_data = '0;
      offer_user = column_user(12'hFFF, 15);
      offer_last = 1'b1;
      return 1'b1;
    end

    column_ok = sending_column ||
                (column_tiles.size() > 0 && column_ready[0] <= cycle);
    weight_ok = weight_active ||
                (weights_enabled && weight_queue.size() > 0 && fill_bank_free[weight_queue[0].number % 2]);
    if (weight_active && stall_at_beat >= 0 && weight_index == stall_at_beat && stall_cycles > 0) begin
      weight_ok = 1'b0;
      stall_cycles--;
    end
    if (!column_ok && !weight_ok)
      return 1'b0;

    // columns first, or alternating with weights
    if (column_ok && weight_ok)
      pick_column = interleave ? prefer_column : 1'b1;
    else
      pick_column = column_ok;
    prefer_column = !pick_column;

    if (pick_column) begin
      if (!sending_column && wrong_tag_columns > 0) begin
        sending_wrong = 1'b1;
        wrong_tag_columns--;
      end
      sending_column = 1'b1;
      offer_data = column_tiles[0].column_beat(column_slots[0], column_index);
      offer_user = column_user(column_tiles[0].request(column_slots[0]) ^ {11'd0, sending_wrong}, column_index);
      offer_last = column_index == 15;
    end else begin
      sending_column = 1'b0;
      if (!weight_active) begin
        weight_tile = weight_queue.pop_front();
        weight_active = 1'b1;
        weight_index = 0;
      end
      if (repeat_pending) begin
        repeat_pending = 1'b0;
        sending_repeat = 1'b1;
        offer_data = weight_tile.weight_beat(weight_index - 1);
        offer_user = weight_user(weight_tile.number % 2, weight_index - 1);
        offer_last = 1'b0;
      end else begin
        offer_data = weight_tile.weight_beat(weight_index);
        offer_user = weight_user(weight_tile.number % 2, weight_index);
        offer_last = weight_index == 1023;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // the channel can follow rst_n some cycles late, as the source does
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles > reset_lag) begin
      fill_tvalid <= 1'b0;
      req_ready <= 1'b0;
      wait_cycles = 0;
      if (presenting && sending_column && column_index == 0)
        sending_column = 1'b0;
      presenting = 1'b0;
      sending_stray = 1'b0;
      if (keep_on_reset) begin
        // the in-flight weight tile and columns arrive after reset
        request_tiles.delete();
        request_slots.delete();
        weight_queue.delete();
        stale_weight_left = weight_active ? 1024 - weight_index : 0;
        stale_column_left = 16 * column_tiles.size() - column_index;
      end else begin
        flush();
      end
    end else begin

      // request port
      if (req_valid && req_ready)
        take_request(req_channel);
      if (cycle + 1 >= request_stall_from && cycle + 1 < request_stall_to)
        req_ready <= 1'b0;
      else
        req_ready <= ($urandom_range(99) < ready_percent);

      // longest wait of a beat on offer, and cycles with none
      if (!fill_tvalid)
        low_cycles++;
      if (presenting && !fill_tready) begin
        wait_cycles++;
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
      end else begin
        wait_cycles = 0;
      end

      // fill port
      if (presenting && fill_tready) begin
        retire();
        presenting = 1'b0;
      end
      if (!presenting) begin
        if (cycle + 1 >= fill_stall_from && cycle + 1 < fill_stall_to)
          presenting = 1'b0;
        else if ($urandom_range(99) >= gap_percent)
          presenting = offer();
        fill_tvalid <= presenting;
        if (presenting) begin
          fill_tdata <= offer_data;
          fill_tuser <= offer_user;
          fill_tlast <= offer_last;
        end
      end
    end
  end

endmodule
