// Outlier flags and slots

module outlier_select
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // beat under work
  input  logic [255:0] beat_data,
  input  logic [3:0] beat_index,
  input  logic beat_start,
  input  logic word_write,
  input  logic [1:0] word_index,
  output logic flags_idle,

  // tile state
  input  logic tile_start,
  input  logic [3:0] tile_number,
  input  logic [14:0] threshold,
  output logic [4:0] exponent,
  output logic [4:0] slot_count,

  // second pass
  input  logic [1:0] gather_index,
  output logic [63:0] gather_word,
  input  logic [5:0] mask_index,
  output logic [3:0] mask_bits,

  // requests
  input  logic end_marker,
  output logic request_valid,
  output logic request_end,
  output logic [3:0] request_tile,
  output logic [7:0] request_channel,
  output logic [4:0] overflow_count
);

  logic [15:0][15:0] element;
  logic [3:0][15:0] word_element;
  logic [15:0][4:0] field;
  logic [15:0] beat_flagged;
  logic [15:0] over;
  logic [15:0] candidates;
  logic [15:0] candidates_next;
  logic [3:0] lowest;
  logic search_pending;
  logic [31:2] presence;
  logic [31:2] found;
  logic [4:0] largest;
  logic [3:0] pick_index;
  logic [15:0] pick;
  logic slots_full;
  logic allocate;
  logic spill;
  logic [4:0] spill_count;
  logic mask_clk;
  logic [CHANNELS-1:0] flagged;
  logic [SLOTS-1:0][7:0] slot_channel;
  logic [SLOTS-1:0][15:0] gather;

  assign element = beat_data;
  assign word_element = beat_data[64*word_index +: 64];

  // The beat index moves two cycles before the next beat arrives, and the
  // beat's own flags are set only from its second cycle, so a register of
  // its mask segment serves both the compare and the exponent search.
  always_ff @(posedge clk) begin
    beat_flagged <= flagged[16*beat_index +: 16];
  end

  // compare with the threshold
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      over[i] = element[i][14:0] > threshold;
      field[i] = (element[i][14:10] == 5'd0) ? 5'd1 : element[i][14:10];
    end
  end

  // load the beat's candidates
  always_comb begin
    candidates_next = candidates;
    if (beat_start) begin
      candidates_next = over & ~beat_flagged;
    end else if (spill) begin
      candidates_next = '0;
    end else if (allocate) begin
      candidates_next = candidates & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
      search_pending <= 1'b0;
    end else begin
      search_pending <= beat_start;
      candidates <= candidates_next;
    end
  end

  // Pick the lowest candidate from the next candidates and register it, so
  // that the request channel and the slot loads start from a register.
  always_comb begin
    lowest = '0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates_next[i]) begin
        lowest = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_index <= '0;
    end else begin
      pick_index <= lowest;
    end
  end

  assign pick = 16'd1 << pick_index;
  assign slots_full = slot_count[4];
  assign allocate = |candidates && !slots_full;
  assign spill = |candidates && slots_full;
  assign flags_idle = !beat_start && (spill || (candidates & ~pick) == '0);

  // Once the slots are gone, the rest of the beat's candidates are counted
  // in one cycle rather than one a cycle.
  always_comb begin
    spill_count = '0;
    for (int i = 0; i < 16; i++) begin
      spill_count = spill_count + 5'(candidates[i]);
    end
  end

  // Largest exponent field of the token. The search runs in the cycle after
  // the compare, when the beat is still held and no flag of it is set yet.
  // The candidates then still hold that compare, so an element neither
  // flagged nor a candidate is one under the threshold, which keeps the
  // compare itself off the search. A field of 1 is the default and needs no
  // flag.
  always_comb begin
    for (int v = 2; v < 32; v++) begin
      found[v] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (!candidates[i] && !beat_flagged[i] && field[i] == 5'(v)) begin
          found[v] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start && beat_index == 4'd0) begin
      presence <= '0;
    end else if (search_pending) begin
      presence <= presence | found;
    end
  end

  always_comb begin
    largest = 5'd1;
    for (int v = 2; v < 32; v++) begin
      if (presence[v]) begin
        largest = 5'(v);
      end
    end
  end

  // Register the encoded exponent. The last search of a token comes at least
  // two cycles before its last beat is released, and the exponent is read
  // only in the outlier phase that follows the release.
  always_ff @(posedge clk) begin
    exponent <= largest;
  end

  // record flagged channels
  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (tile_start || allocate),
    .test_mode (test_mode),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (tile_start) begin
      flagged <= '0;
    end else begin
      flagged[{beat_index, pick_index}] <= 1'b1;
    end
  end

  assign mask_bits = flagged[4*mask_index +: 4];

  // allocate slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (tile_start) begin
      slot_count <= '0;
    end else if (allocate) begin
      slot_count <= slot_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_channel[slot_count[3:0]] <= {beat_index, pick_index};
    end
  end

  // Gather the token's outlier values, one register per slot. A new slot
  // takes its value when allocated, and older slots pick theirs up as each
  // staging word is written.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic direct;
    logic from_word;
    logic slot_clk;
    logic [15:0] value;

    assign direct = allocate && slot_count[3:0] == s;
    assign from_word = word_write
                    && 5'(s) < slot_count
                    && slot_channel[s][7:2] == {beat_index, word_index};

    clock_gate u_gate (
      .clk       (clk),
      .enable    (tile_start || direct || from_word),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (tile_start) begin
        value <= '0;
      end else if (direct) begin
        value <= element[pick_index];
      end else begin
        value <= word_element[slot_channel[s][1:0]];
      end
    end

    assign gather[s] = value;
  end

  assign gather_word = {gather[4*gather_index+3], gather[4*gather_index+2], gather[4*gather_index+1], gather[4*gather_index]};

  // send requests toward the spine
  assign request_valid = allocate || end_marker;
  assign request_end = end_marker;
  assign request_tile = tile_number;
  assign request_channel = {beat_index, pick_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= spill ? spill_count : 5'd0;
    end
  end

  marker_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(end_marker && allocate));
  pick_lowest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    candidates == '0 || (candidates[pick_index] && (candidates & (pick - 16'd1)) == '0));
  search_compare: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    search_pending |-> candidates == (over & ~beat_flagged));

endmodule
