// Pass sequencer

module sequencer
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tiles from the ingress and the fill side
  input  logic ingress_done,
  input  logic done_parity,
  input  logic [3:0] done_tokens,
  input  logic [4:0] done_slots,
  input  logic [1:0][MAX_TOKENS-1:0][4:0] exponents,
  input  logic tile_ready,
  output logic [1:0] tile_end,

  // activation buffers
  output logic act_read,
  output logic act_parity,
  output logic [7:0] act_address,
  input  logic [1:0][63:0] act_read_data,

  // outlier buffer
  output logic outlier_read,
  output logic [6:0] outlier_address,
  input  logic [63:0] outlier_read_data,

  // broadcast toward the station
  input  logic hold_free_all,
  output logic bc_valid,
  output logic bc_first,
  output logic bc_last,
  output logic bc_bank,
  output logic [7:0] bc_first_pair,
  output logic [5:0] bc_pairs,
  output logic [4:0] bc_slots,
  output logic [4:0] bc_exp0,
  output logic [4:0] bc_exp1,
  output logic [7:0] bc_act0,
  output logic [7:0] bc_act1,
  output logic [15:0] bc_out0,
  output logic [15:0] bc_out1
);

  localparam int HALF = LANES / 2;
  localparam logic [8:0] LANE_COUNT = 9'(LANES);
  localparam logic [5:0] LAST_POSITION = 6'(HALF - 1);

  logic [1:0] ingress_ready;
  logic [1:0] fill_ready;
  logic fill_parity;
  logic [1:0][3:0] tile_tokens;
  logic [1:0][4:0] tile_slots;

  logic active;
  logic parity;
  logic start;
  logic [3:0] tokens;
  logic [4:0] slots;
  logic [7:0] first_pair;
  logic [5:0] pairs;
  logic last_pass;
  logic [8:0] cycle;
  logic [8:0] last_cycle;
  logic [8:0] cycle_next;
  logic [5:0] lane_position;
  logic [4:0] slot;

  logic [3:0] start_tokens;
  logic [4:0] start_slots;
  logic [8:0] start_total;
  logic [8:0] start_length;
  logic [8:0] next_first;
  logic [8:0] next_remaining;

  logic stall;
  logic issue;
  logic pass_end;
  logic even;
  logic [2:0] token0;
  logic [3:0] token1;
  logic token1_valid;
  logic slot_phase;

  logic read_parity;
  logic even_return;
  logic odd_return;
  logic act_zero;
  logic [1:0] byte_pair;
  logic second;
  logic [15:0] early;
  logic [7:0] late;
  logic [63:0] read_word;
  logic [7:0] low_byte;
  logic [7:0] high_byte;

  logic outlier1_return;
  logic outlier0_return;
  logic outlier_zero;
  logic [1:0] outlier_field;
  logic [15:0] outlier_value;
  logic [15:0] pending1;

  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;
  logic [2:0] final_pipe;
  logic [2:0] parity_pipe;

  // collect tiles waiting to start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= '0;
      fill_ready <= '0;
      fill_parity <= 1'b0;
    end else begin
      if (ingress_done) begin
        ingress_ready[done_parity] <= 1'b1;
      end
      if (tile_ready) begin
        fill_ready[fill_parity] <= 1'b1;
        fill_parity <= !fill_parity;
      end
      if (start) begin
        ingress_ready[parity] <= 1'b0;
        fill_ready[parity] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_done) begin
      tile_tokens[done_parity] <= done_tokens;
      tile_slots[done_parity] <= done_slots;
    end
  end

  // start the next tile
  assign start = !active && ingress_ready[parity] && fill_ready[parity];
  assign start_tokens = tile_tokens[parity];
  assign start_slots = tile_slots[parity];
  assign start_total = {start_tokens, 5'd0};

  // A pass lasts max(256, LANES x S / 2) cycles.
  always_comb begin
    start_length = 9'(HALF * start_slots);
    if (start_length < 9'd256) begin
      start_length = 9'd256;
    end
  end

  // prepare the next pass
  assign next_first = {1'b0, first_pair} + LANE_COUNT;
  assign next_remaining = {tokens, 5'd0} - next_first;

  // The last cycle of a pass waits for every partition's hold_free. The
  // check is made one cycle early, where both channel reads of the last
  // pair can still be held back together.
  assign cycle_next = cycle + 9'd1;
  assign stall = cycle_next == last_cycle && !hold_free_all;
  assign issue = active && !stall;
  assign pass_end = issue && cycle == last_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      parity <= 1'b0;
      cycle <= '0;
      lane_position <= '0;
      slot <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
      lane_position <= '0;
      slot <= '0;
    end else if (issue) begin
      if (pass_end) begin
        cycle <= '0;
        lane_position <= '0;
        slot <= '0;
        if (last_pass) begin
          active <= 1'b0;
          parity <= !parity;
        end
      end else begin
        cycle <= cycle_next;
        if (lane_position == LAST_POSITION) begin
          lane_position <= '0;
          slot <= slot + 5'd1;
        end else begin
          lane_position <= lane_position + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tokens <= start_tokens;
      slots <= start_slots;
      last_cycle <= start_length - 9'd1;
      first_pair <= '0;
      if (start_total > LANE_COUNT) begin
        pairs <= 6'(LANES);
        last_pass <= 1'b0;
      end else begin
        pairs <= start_total[5:0];
        last_pass <= 1'b1;
      end
    end else if (pass_end && !last_pass) begin
      first_pair <= next_first[7:0];
      if (next_remaining > LANE_COUNT) begin
        pairs <= 6'(LANES);
        last_pass <= 1'b0;
      end else begin
        pairs <= next_remaining[5:0];
        last_pass <= 1'b1;
      end
    end
  end

  // find the tokens of the pass
  assign token0 = first_pair[7:5];
  assign token1 = {1'b0, token0} + 4'd1;
  assign token1_valid = token1 < tokens;
  assign even = !cycle[0];
  assign slot_phase = slot < slots;

  // Activation codes: token t0 is read on even cycles and t0 + 1 on odd
  // cycles, each read giving the codes of two channels.
  assign act_read = issue && !cycle[8] && (even || token1_valid);
  assign act_parity = parity;
  assign act_address = {even ? token0 : token1[2:0], cycle[7:3]};

  // Outlier values: t0 + 1 at the first lane position of a slot, t0 at the second.
  assign outlier_read = issue
                     && slot_phase
                     && ((lane_position == 6'd0 && token1_valid) || lane_position == 6'd1);
  assign outlier_address = {1'b0, parity, (lane_position == 6'd0) ? token1[2:0] : token0, slot[3:2]};

  // follow the read returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_return <= 1'b0;
      odd_return <= 1'b0;
      second <= 1'b0;
      outlier1_return <= 1'b0;
      outlier0_return <= 1'b0;
    end else begin
      even_return <= issue && even;
      odd_return <= issue && !even;
      second <= odd_return;
      outlier1_return <= issue && lane_position == 6'd0 && slot <= slots;
      outlier0_return <= issue && lane_position == 6'd1 && slot <= slots;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_parity <= parity;
      act_zero <= cycle[8] || (!even && !token1_valid);
      byte_pair <= cycle[2:1];
      outlier_zero <= !slot_phase || (lane_position == 6'd0 && !token1_valid);
      outlier_field <= slot[1:0];
    end
  end

  assign read_word = act_read_data[read_parity];
  assign {high_byte, low_byte} = read_word[16*byte_pair +: 16];
  assign outlier_value = outlier_read_data[16*outlier_field +: 16];

  // align both tokens' codes to the same cycle
  always_ff @(posedge clk) begin
    if (even_return) begin
      early <= act_zero ? 16'd0 : {high_byte, low_byte};
    end
    if (odd_return) begin
      bc_act0 <= early[7:0];
      bc_act1 <= act_zero ? 8'd0 : low_byte;
      late <= act_zero ? 8'd0 : high_byte;
    end else if (second) begin
      bc_act0 <= early[15:8];
      bc_act1 <= late;
    end
  end

  // load the slot's outlier values
  always_ff @(posedge clk) begin
    if (outlier1_return) begin
      pending1 <= outlier_zero ? 16'd0 : outlier_value;
    end
    if (outlier0_return) begin
      bc_out0 <= outlier_zero ? 16'd0 : outlier_value;
      bc_out1 <= pending1;
    end
  end

  // delay the pass markers to the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      final_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      first_pipe <= {first_pipe[1:0], issue && cycle == 9'd0};
      last_pipe <= {last_pipe[1:0], pass_end};
      final_pipe <= {final_pipe[1:0], pass_end && last_pass};
    end
  end

  always_ff @(posedge clk) begin
    parity_pipe <= {parity_pipe[1:0], parity};
  end

  assign bc_valid = valid_pipe[2];
  assign bc_first = first_pipe[2];
  assign bc_last = last_pipe[2];
  assign tile_end = {final_pipe[2] && parity_pipe[2], final_pipe[2] && !parity_pipe[2]};

  // Pass fields hold from a pass's first issue to its last, so they are
  // steady when bc_first leaves three cycles later and need no stage.
  assign bc_bank = parity;
  assign bc_first_pair = first_pair;
  assign bc_pairs = pairs;
  assign bc_slots = slots;
  assign bc_exp0 = exponents[parity][token0];
  assign bc_exp1 = token1_valid ? exponents[parity][token1[2:0]] : 5'd1;

endmodule
