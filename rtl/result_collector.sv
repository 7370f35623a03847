// Result collector

module result_collector
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // tiles taken by the ingress
  input  logic tile_push,
  input  logic [3:0] tile_tokens,
  output logic tile_queue_full,
  output logic tiles_pending,

  // result words through the station
  output logic [PARTITIONS-1:0] pop,
  input  logic [PARTITIONS-1:0] avail,
  input  logic word_valid,
  input  logic [63:0] word_data,

  // status packets
  input  logic status_request,
  input  logic [123:0] status_word,
  output logic status_loaded,
  output logic status_sent,

  // result stream
  output logic [255:0] res_tdata,
  output logic [1:0] res_tuser,
  output logic res_tlast,
  output logic res_tvalid,
  input  logic res_tready
);

  localparam logic [2:0] QUEUE_SIZE = 3'(TILE_QUEUE);

  logic [TILE_QUEUE-1:0][3:0] queue_tokens;
  logic [2:0] queue_tail;
  logic [2:0] collect_head;
  logic [2:0] sent_head;
  logic collect_ready;
  logic [3:0] tokens;

  logic [2:0] token;
  logic [2:0] partition;
  logic half;
  logic [2:0] popped;
  logic [1:0] arrived;
  logic group_start;
  logic pop_now;
  logic beat_done;
  logic first_beat;
  logic last_beat;
  logic status_load;
  logic words_idle;
  logic tile_sent;
  logic [255:0] status_beat;

  // queue the tiles from header to last result beat
  always_ff @(posedge clk) begin
    if (tile_push) begin
      queue_tokens[queue_tail[1:0]] <= tile_tokens;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
      collect_head <= '0;
      sent_head <= '0;
    end else begin
      if (tile_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (beat_done && last_beat) begin
        collect_head <= collect_head + 3'd1;
      end
      if (tile_sent) begin
        sent_head <= sent_head + 3'd1;
      end
    end
  end

  assign tile_queue_full = queue_tail - sent_head == QUEUE_SIZE;
  assign tiles_pending = queue_tail != sent_head;
  assign collect_ready = queue_tail != collect_head;
  assign tokens = queue_tokens[collect_head[1:0]];

  // Words are popped only into an empty beat register, so a held beat
  // never has words arriving behind it.
  assign group_start = !half && popped == 3'd0;
  assign pop_now = collect_ready
                && !res_tvalid
                && popped != 3'd4
                && (!group_start || avail[partition]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        pop[p] <= pop_now && partition == 3'(p);
      end
    end
  end

  // track the beat being assembled
  assign beat_done = word_valid && arrived == 2'd3;
  assign first_beat = token == 3'd0 && partition == 3'd0 && !half;
  assign last_beat = {1'b0, token} == tokens - 4'd1 && partition == 3'(PARTITIONS - 1) && half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
      partition <= '0;
      half <= 1'b0;
      popped <= '0;
      arrived <= '0;
    end else begin
      if (beat_done) begin
        popped <= '0;
      end else if (pop_now) begin
        popped <= popped + 3'd1;
      end
      if (word_valid) begin
        arrived <= arrived + 2'd1;
      end
      if (beat_done) begin
        half <= !half;
        if (half) begin
          partition <= partition + 3'd1;
          if (partition == 3'(PARTITIONS - 1)) begin
            token <= last_beat ? 3'd0 : token + 3'd1;
          end
        end
      end
    end
  end

  // load a status beat while no result word is on its way
  assign status_load = status_request && !res_tvalid && !collect_ready && popped == 3'd0;
  assign status_loaded = status_load;
  assign status_beat = {132'd0, status_word};

  // Words arrive only while popped is not zero, and a status beat loads only
  // while it is zero, so popped alone selects the data of the result register.
  // It avoids the deep status_load term on the select of 256 bits.
  assign words_idle = popped == 3'd0;

  // fill the result register, one clock gate a word
  for (genvar k = 0; k < 4; k++) begin : gen_word
    logic word_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (status_load || (word_valid && arrived == k)),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (words_idle) begin
        stored <= status_beat[64*k +: 64];
      end else begin
        stored <= word_data;
      end
    end

    assign res_tdata[64*k +: 64] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tuser <= 2'b00;
      res_tlast <= 1'b0;
    end else if (status_load) begin
      res_tuser <= 2'b11;
      res_tlast <= 1'b1;
    end else if (beat_done) begin
      res_tuser <= {1'b0, first_beat};
      res_tlast <= last_beat;
    end
  end

  // hand the beat over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      tile_sent <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      if (res_tvalid) begin
        res_tvalid <= !res_tready;
      end else begin
        res_tvalid <= beat_done || status_load;
      end
      tile_sent <= res_tvalid && res_tready && res_tlast && !res_tuser[1];
      status_sent <= res_tvalid && res_tready && res_tuser[1];
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(word_valid && res_tvalid));

  words_popped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    word_valid |-> !words_idle);

endmodule
