// Activation ingress

module ingress
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // activation stream
  input  logic [255:0] act_tdata,
  input  logic [1:0] act_tuser,
  input  logic act_tlast,
  input  logic act_tvalid,
  output logic act_tready,

  // commands and registers
  output logic command_valid,
  output logic command_framing,
  output logic [7:0] command_opcode,
  output logic [7:0] command_address,
  output logic [31:0] command_data,
  input  logic command_done,
  input  logic [14:0] threshold,
  output logic act_error,
  output logic [4:0] overflow_count,
  output logic [3:0] tile_count,

  // tiles taken
  output logic tile_push,
  output logic [3:0] tile_tokens,
  input  logic tile_queue_full,

  // sequencer
  input  logic [1:0] tile_end,
  output logic ingress_done,
  output logic done_parity,
  output logic [3:0] done_tokens,
  output logic [4:0] done_slots,
  output logic [1:0][MAX_TOKENS-1:0][4:0] exponents,

  // requests
  output logic request_valid,
  output logic request_end,
  output logic [3:0] request_tile,
  output logic [7:0] request_channel,

  // outlier buffer
  input  logic outlier_busy,
  output logic outlier_enable,
  output logic outlier_write,
  output logic [6:0] outlier_address,
  output logic [63:0] outlier_write_data,
  input  logic [63:0] outlier_read_data,

  // activation buffer being filled
  output logic act_write,
  output logic act_parity,
  output logic [7:0] act_address,
  output logic [63:0] act_write_data
);

  typedef enum logic [1:0] {
    FRONT,
    TOKEN,
    OUTLIERS,
    QUANTIZE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic beat_clk;
  logic [255:0] beat_data;
  logic [1:0] beat_user;
  logic beat_last;
  logic occupied;
  logic occupied_next;
  logic beat_new;
  logic accept;

  logic is_first;
  logic is_command;
  logic [3:0] header_tokens;
  logic misfit;
  logic header_go;
  logic front_release;
  logic front_error;
  logic data_error;

  logic [1:0] busy;
  logic [3:0] tile_number;
  logic [3:0] tokens;
  logic [2:0] token;
  logic last_token;
  logic [3:0] beat_index;
  logic [2:0] words_written;
  logic word_write;
  logic beat_start;
  logic beat_release;
  logic flags_idle;

  logic [2:0] outlier_words;
  logic outlier_store;
  logic [4:0] exponent;
  logic [5:0] token_base;
  logic [4:0] slot_count;
  logic [63:0] gather_word;

  logic [6:0] reads;
  logic read_now;
  logic read_return;
  logic [5:0] return_index;
  logic [3:0] mask_bits;
  logic [63:0] capture;
  logic [3:0] capture_mask;
  logic capture_valid;
  logic capture_odd;
  logic stage_valid;
  logic stage_odd;
  logic [31:0] codes;
  logic [31:0] low_codes;
  logic [5:0] writes;
  logic finish;

  // register the beat at the pins
  assign accept = act_tvalid && act_tready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (act_tready),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= act_tdata;
    beat_user <= act_tuser;
    beat_last <= act_tlast;
  end

  // Check a header's token count as the beat is taken, which keeps the
  // compare off the tile start and its wide fan-out.
  always_ff @(posedge beat_clk) begin
    misfit <= act_tdata[3:0] == 4'd0 || act_tdata[3:0] > 4'(MAX_TOKENS);
  end

  // decode the first beat of a packet
  assign is_first = beat_user[0];
  assign is_command = beat_user[1];
  assign header_tokens = beat_data[3:0];

  assign header_go = phase == FRONT
                  && occupied
                  && is_first
                  && !is_command
                  && !misfit
                  && !tile_queue_full
                  && !busy[tile_count[0]];

  assign command_valid = phase == FRONT && occupied && is_first && is_command;

  assign front_release = phase == FRONT
                      && occupied
                      && (!is_first || (is_command ? command_done : (misfit || header_go)));

  assign front_error = phase == FRONT
                    && occupied
                    && (!is_first
                        || (!is_command && misfit)
                        || (header_go && (beat_data[7:4] != tile_count || beat_last)));

  assign command_framing = !beat_last;
  assign command_opcode = beat_data[7:0];
  assign command_address = beat_data[15:8];
  assign command_data = beat_data[63:32];

  // write the data beats of a token
  assign last_token = {1'b0, token} == tokens - 4'd1;
  assign beat_start = phase == TOKEN && beat_new;
  assign data_error = beat_start
                   && (beat_user != 2'b00 || beat_last != (last_token && beat_index == 4'd15));

  assign word_write = phase == TOKEN && occupied && words_written != 3'd4 && !outlier_busy;
  assign beat_release = phase == TOKEN
                     && occupied
                     && flags_idle
                     && (words_written == 3'd4 || (words_written == 3'd3 && word_write));

  // store the token's outlier words
  assign outlier_store = phase == OUTLIERS && outlier_words != 3'd4 && !outlier_busy;

  // read the token back
  assign read_now = phase == QUANTIZE && !reads[6] && !outlier_busy;
  assign finish = phase == QUANTIZE && writes == 6'd32 && last_token;

  // step through the phases
  always_comb begin
    phase_next = phase;
    case (phase)
      FRONT: begin
        if (header_go) begin
          phase_next = TOKEN;
        end
      end
      TOKEN: begin
        if (beat_release && beat_index == 4'd15) begin
          phase_next = OUTLIERS;
        end
      end
      OUTLIERS: begin
        if (outlier_words == 3'd4) begin
          phase_next = QUANTIZE;
        end
      end
      default: begin
        if (writes == 6'd32) begin
          phase_next = last_token ? FRONT : TOKEN;
        end
      end
    endcase
  end

  // hand the beat register over
  assign occupied_next = accept || (occupied && !(front_release || beat_release));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FRONT;
      occupied <= 1'b0;
      beat_new <= 1'b0;
      act_tready <= 1'b0;
      act_error <= 1'b0;
    end else begin
      phase <= phase_next;
      occupied <= occupied_next;
      beat_new <= accept;
      act_tready <= !occupied_next && (phase_next == FRONT || phase_next == TOKEN);
      act_error <= front_error || data_error;
    end
  end

  // count tiles, tokens and beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= '0;
      tile_number <= '0;
      tokens <= 4'd1;
      token <= '0;
      beat_index <= '0;
      busy <= '0;
    end else begin
      busy <= busy & ~tile_end;
      if (header_go) begin
        busy[tile_count[0]] <= 1'b1;
        tile_count <= tile_count + 4'd1;
        tile_number <= tile_count;
        tokens <= header_tokens;
        token <= '0;
        beat_index <= '0;
      end
      if (beat_release) begin
        beat_index <= beat_index + 4'd1;
      end
      if (phase == QUANTIZE && writes == 6'd32) begin
        token <= token + 3'd1;
      end
    end
  end

  assign tile_push = header_go;
  assign tile_tokens = header_tokens;

  // count staging and outlier words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= '0;
      outlier_words <= '0;
    end else begin
      if (accept) begin
        words_written <= '0;
      end else if (word_write) begin
        words_written <= words_written + 3'd1;
      end
      if (phase != OUTLIERS) begin
        outlier_words <= '0;
      end else if (outlier_store) begin
        outlier_words <= outlier_words + 3'd1;
      end
    end
  end

  // keep the token exponent
  always_ff @(posedge clk) begin
    if (phase == OUTLIERS) begin
      token_base <= {1'b0, exponent} + 6'd4;
      exponents[tile_number[0]][token] <= exponent;
    end
  end

  outlier_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_start      (beat_start),
    .word_write      (word_write),
    .word_index      (words_written[1:0]),
    .flags_idle      (flags_idle),
    .tile_start      (header_go),
    .tile_number     (tile_number),
    .threshold       (threshold),
    .exponent        (exponent),
    .slot_count      (slot_count),
    .gather_index    (outlier_words[1:0]),
    .gather_word     (gather_word),
    .mask_index      (return_index),
    .mask_bits       (mask_bits),
    .end_marker      (finish),
    .request_valid   (request_valid),
    .request_end     (request_end),
    .request_tile    (request_tile),
    .request_channel (request_channel),
    .overflow_count  (overflow_count)
  );

  // count reads, returns and writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
      read_return <= 1'b0;
      return_index <= '0;
      capture_valid <= 1'b0;
      stage_valid <= 1'b0;
      writes <= '0;
    end else begin
      read_return <= read_now;
      capture_valid <= read_return;
      stage_valid <= capture_valid;
      if (phase != QUANTIZE) begin
        reads <= '0;
        return_index <= '0;
        writes <= '0;
      end else begin
        if (read_now) begin
          reads <= reads + 7'd1;
        end
        if (read_return) begin
          return_index <= return_index + 6'd1;
        end
        if (act_write) begin
          writes <= writes + 6'd1;
        end
      end
    end
  end

  // capture the staging word and its flags
  always_ff @(posedge clk) begin
    if (read_return) begin
      capture <= outlier_read_data;
      capture_mask <= mask_bits;
      capture_odd <= return_index[0];
    end
    if (capture_valid) begin
      stage_odd <= capture_odd;
    end
  end

  quantizer u_quantizer (
    .clk      (clk),
    .load     (capture_valid),
    .elements (capture),
    .outlier  (capture_mask),
    .base     (token_base),
    .codes    (codes)
  );

  // write eight codes as the odd half arrives
  always_ff @(posedge clk) begin
    if (stage_valid && !stage_odd) begin
      low_codes <= codes;
    end
  end

  assign act_write = stage_valid && stage_odd;
  assign act_parity = tile_number[0];
  assign act_address = {token, writes[4:0]};
  assign act_write_data = {codes, low_codes};

  // drive the outlier buffer when the sequencer leaves it
  assign outlier_enable = word_write || outlier_store || read_now;
  assign outlier_write = word_write || outlier_store;

  always_comb begin
    if (phase == TOKEN) begin
      outlier_address = {1'b1, beat_index, words_written[1:0]};
      outlier_write_data = beat_data[64*words_written[1:0] +: 64];
    end else if (phase == OUTLIERS) begin
      outlier_address = {1'b0, tile_number[0], token, outlier_words[1:0]};
      outlier_write_data = gather_word;
    end else begin
      outlier_address = {1'b1, reads[5:0]};
      outlier_write_data = gather_word;
    end
  end

  // report the finished tile
  assign ingress_done = finish;
  assign done_parity = tile_number[0];
  assign done_tokens = tokens;
  assign done_slots = slot_count;

  port_shared: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(outlier_enable && outlier_busy));

endmodule
