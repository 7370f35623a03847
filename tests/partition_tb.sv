// GEMV partition testbench

`timescale 1ns/1ps

module partition_tb;
  import gemv_model_pkg::fp16_multiply;
  import gemv_model_pkg::fp32_add;
  import gemv_model_pkg::merge;
  import gemv_pkg::LANES;
  import gemv_pkg::FILL_QUEUE;

  localparam int ROWS = 32;
  localparam int CHANNELS = 256;
  localparam int SLOTS = 16;
  localparam int MAX_TOKENS = 8;
  localparam int HALF = LANES / 2;
  localparam int WEIGHT_WORDS = 128;

  // A credit seen in cycle n is spent on a beat no earlier than cycle n + 4,
  // the soonest that a beat sent on it can reach the partition through the top.
  localparam int CREDIT_LATENCY = 4;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         bc_valid;
  logic         bc_first;
  logic         bc_last;
  logic         bc_bank;
  logic [7:0]   bc_first_pair;
  logic [5:0]   bc_pairs;
  logic [4:0]   bc_slots;
  logic [4:0]   bc_exp0;
  logic [4:0]   bc_exp1;
  logic [7:0]   bc_act0;
  logic [7:0]   bc_act1;
  logic [15:0]  bc_out0;
  logic [15:0]  bc_out1;
  logic         hold_free;
  logic         fill_valid;
  logic         fill_column;
  logic         fill_bank;
  logic [6:0]   fill_word;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         result_pop;
  logic         result_avail;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_valid;
  logic         bist_write;
  logic         bist_data;
  logic [7:0]   bist_addr;
  logic [4:0]   bist_fail;

  gemv_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .fill_valid    (fill_valid),
    .fill_column   (fill_column),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .result_pop    (result_pop),
    .result_avail  (result_avail),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail)
  );

  // Tile of one partition: 32 rows of weights, codes and outlier values
  class part_tile;
    int tokens;
    int slots;
    logic [3:0] weight [ROWS][CHANNELS];
    logic [15:0] column [SLOTS][ROWS];
    logic [7:0] code [MAX_TOKENS][CHANNELS];
    logic [4:0] exponent [MAX_TOKENS];
    logic [15:0] outlier [MAX_TOKENS][SLOTS];
    logic [15:0] result [MAX_TOKENS][ROWS];

    function new(int tokens, int slots);
      this.tokens = tokens;
      this.slots = slots;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          weight[r][c] = 4'd0;
      for (int s = 0; s < SLOTS; s++)
        for (int r = 0; r < ROWS; r++)
          column[s][r] = 16'h0000;
      for (int t = 0; t < MAX_TOKENS; t++) begin
        exponent[t] = 5'd1;
        for (int c = 0; c < CHANNELS; c++)
          code[t][c] = 8'd0;
        for (int s = 0; s < SLOTS; s++)
          outlier[t][s] = 16'h0000;
        for (int r = 0; r < ROWS; r++)
          result[t][r] = 16'h0000;
      end
    endfunction

    // Merge the exact INT8 sum with the FP32 slot sum of every pair.
    function void compute();
      int sum;
      logic [31:0] fp_sum;
      for (int t = 0; t < tokens; t++) begin
        for (int r = 0; r < ROWS; r++) begin
          sum = 0;
          for (int c = 0; c < CHANNELS; c++)
            sum += int'($signed(code[t][c])) * int'($signed(weight[r][c]));
          fp_sum = 32'd0;
          for (int s = 0; s < slots; s++)
            fp_sum = fp32_add(fp_sum, fp16_multiply(outlier[t][s], column[s][r]));
          result[t][r] = merge(sum, int'(exponent[t]), fp_sum);
        end
      end
    endfunction
  endclass

  // One pass over a tile's pairs
  class pass_job;
    part_tile tile;
    int bank;
    int first;
    int pairs;
    int bubble_percent;
    int pause;
  endclass

  typedef struct packed {
    logic column;
    logic bank;
    logic [6:0] word;
    logic [255:0] data;
  } fill_beat;

  // Run state
  int seed;
  real period_ns;
  realtime low_time;
  realtime high_time;
  longint cycle;
  longint deadline;
  int errors;
  string first_error;
  bit judging;

  // Clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    low_time = $floor(period_ns * 500.0) / 1000.0;
    high_time = period_ns - low_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // Reports

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d bench: %s", cycle, message);
  endfunction

  function void progress(string message);
    $display("[%0d] seed %0d: %s", cycle, seed, message);
  endfunction

  function void finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL seed %0d: %0d errors, first: %s", seed, errors, first_error);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) begin
      error($sformatf("watchdog: run not finished by cycle %0d", deadline));
      finish_run();
    end
  end

  // Fill driver

  fill_beat fill_beats[$];
  longint credit_ready[$];
  int fill_gap_percent;
  int credits_free;
  longint beats_sent;
  longint credits_taken;

  always @(posedge clk) begin
    if (!judging) begin
      fill_valid <= 1'b0;
      credits_free = FILL_QUEUE;
      credit_ready.delete();
    end else begin

      // count a credit, and make it spendable after the top's latency
      if (fill_credit === 1'b1) begin
        if (credits_taken >= beats_sent)
          error("fill_credit with no beat outstanding");
        credits_taken++;
        credit_ready.push_back(cycle - 1 + CREDIT_LATENCY);
      end else if (fill_credit !== 1'b0) begin
        error("fill_credit unknown");
      end
      while (credit_ready.size() > 0 && credit_ready[0] <= cycle) begin
        void'(credit_ready.pop_front());
        credits_free++;
      end

      // send the next beat while a credit is free
      if (fill_beats.size() > 0 && credits_free > 0 && $urandom_range(99) >= fill_gap_percent) begin
        fill_valid <= 1'b1;
        {fill_column, fill_bank, fill_word, fill_data} <= fill_beats.pop_front();
        credits_free--;
        beats_sent++;
      end else begin
        fill_valid <= 1'b0;
        fill_column <= 1'($urandom_range(1));
        fill_bank <= 1'($urandom_range(1));
        fill_word <= 7'($urandom_range(127));
        fill_data <= {8{$urandom()}};
      end
    end
  end

  // Broadcast driver

  pass_job jobs[$];
  pass_job job;
  bit pass_busy;
  int pass_index;
  int pass_length;
  int pause_left;
  longint passes_ended;
  longint words_ended;
  int held_cycles;
  int spanning_offsets [8];

  // Drive the fields that matter only with bc_first, or outside the slot
  // window, with noise, since the partition must not read them there.
  task automatic drive_idle();
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
    bc_last <= 1'b0;
    bc_bank <= 1'($urandom_range(1));
    bc_first_pair <= 8'($urandom_range(255));
    bc_pairs <= 6'($urandom_range(63));
    bc_slots <= 5'($urandom_range(31));
    bc_exp0 <= 5'($urandom_range(31));
    bc_exp1 <= 5'($urandom_range(31));
    bc_act0 <= 8'($urandom_range(255));
    bc_act1 <= 8'($urandom_range(255));
    bc_out0 <= 16'($urandom_range(65535));
    bc_out1 <= 16'($urandom_range(65535));
  endtask

  task automatic drive_pass_cycle(pass_job current, int index, int length);
    part_tile tile;
    int token;
    int slot;
    bit second;
    tile = current.tile;
    token = current.first / 32;
    second = token + 1 < tile.tokens;
    drive_idle();
    bc_valid <= 1'b1;
    bc_first <= index == 0;
    bc_last <= index == length - 1;

    // pass parameters
    if (index == 0) begin
      bc_bank <= 1'(current.bank);
      bc_first_pair <= 8'(current.first);
      bc_pairs <= 6'(current.pairs);
      bc_slots <= 5'(tile.slots);
      bc_exp0 <= tile.exponent[token];
      if (second)
        bc_exp1 <= tile.exponent[token + 1];
    end

    // codes of channel index
    if (index < CHANNELS) begin
      bc_act0 <= tile.code[token][index];
      bc_act1 <= second ? tile.code[token + 1][index] : 8'd0;
    end

    // outlier values of slot index div HALF
    if (index < LANES * tile.slots / 2) begin
      slot = index / HALF;
      bc_out0 <= tile.outlier[token][slot];
      bc_out1 <= second ? tile.outlier[token + 1][slot] : 16'h0000;
    end
  endtask

  always @(posedge clk) begin
    if (!judging) begin
      drive_idle();
      pass_busy = 1'b0;
    end else begin

      // start the next pass
      if (!pass_busy && jobs.size() > 0) begin
        job = jobs.pop_front();
        pass_busy = 1'b1;
        pass_index = 0;
        pass_length = (LANES * job.tile.slots + 1) / 2;
        if (pass_length < 256)
          pass_length = 256;
        pause_left = job.pause;
      end

      // hold the last cycle until the merge is free, pause after the first, and leave gaps now and then
      if (!pass_busy) begin
        drive_idle();
      end else if (pass_index == pass_length - 1 && hold_free !== 1'b1) begin
        drive_idle();
        held_cycles++;
      end else if (pass_index == 1 && pause_left > 0) begin
        drive_idle();
        pause_left--;
      end else if ($urandom_range(99) < job.bubble_percent) begin
        drive_idle();
      end else begin
        drive_pass_cycle(job, pass_index, pass_length);
        pass_index++;
        if (pass_index == pass_length) begin
          pass_busy = 1'b0;
          passes_ended++;
          words_ended += job.pairs / 4;
        end
      end
    end
  end

  // Result popper and checker

  logic [63:0] expected_words[$];
  string expected_labels[$];
  int pop_percent;
  int burst_left;
  int pop_pause;
  logic [2:0] pop_line;
  longint words_taken;
  logic [4:0] expected_fail;
  bit fail_checked;

  always @(posedge clk) begin
    if (!judging) begin
      result_pop <= 1'b0;
      pop_line = 3'd0;
      burst_left = 0;
      pop_pause = 0;
    end else begin

      // a word shows two cycles after its pop
      if (result_valid !== pop_line[2]) begin
        error($sformatf("result_valid %b, pop two cycles before %b", result_valid, pop_line[2]));
      end else if (result_valid) begin
        if (expected_words.size() == 0) begin
          error($sformatf("unexpected result word %h", result_data));
        end else begin
          if (result_data !== expected_words[0])
            error($sformatf("%s: result %h, expected %h", expected_labels[0], result_data, expected_words[0]));
          void'(expected_words.pop_front());
          void'(expected_labels.pop_front());
        end
      end

      // result_avail needs eight words from passes that have ended
      if (result_avail === 1'b1 && words_ended - words_taken < 8)
        error($sformatf("result_avail with %0d words ended and %0d taken", words_ended, words_taken));
      else if (result_avail !== 1'b0 && result_avail !== 1'b1)
        error("result_avail unknown");
      if (result_valid === 1'b1)
        words_taken++;

      // the MBIST flags hold between runs
      if (fail_checked && bist_fail !== expected_fail)
        error($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));

      // pop eight words once result_avail has settled from the last burst
      pop_line = {pop_line[1:0], 1'b0};
      if (burst_left > 0) begin
        if ($urandom_range(99) < pop_percent) begin
          pop_line[0] = 1'b1;
          burst_left--;
          if (burst_left == 0)
            pop_pause = 4;
        end
      end else if (pop_pause > 0) begin
        pop_pause--;
      end else if (result_avail === 1'b1 && $urandom_range(99) < pop_percent) begin
        pop_line[0] = 1'b1;
        burst_left = 7;
      end
      result_pop <= pop_line[0];
    end
  end

  // Stimulus values

  function automatic logic [7:0] random_code(bit sparse);
    int draw;
    draw = $urandom_range(99);
    if (sparse ? draw < 94 : draw < 8)
      return 8'd0;
    if (draw < 14)
      return $urandom_range(1) ? 8'd127 : 8'(-127);
    return 8'($signed($urandom_range(254)) - 127);
  endfunction

  // FP16 value of either sign with an exponent field from low to high,
  // now and then zero or subnormal
  function automatic logic [15:0] random_half(int low, int high);
    logic [15:0] value;
    int draw;
    draw = $urandom_range(99);
    value[15] = 1'($urandom_range(1));
    value[9:0] = 10'($urandom_range(1023));
    if (draw < 4)
      return {value[15], 15'd0};
    if (draw < 8)
      value[14:10] = 5'd0;
    else
      value[14:10] = 5'($urandom_range(high, low));
    return value;
  endfunction

  // Random tile; each token has an exponent of its own and dense or sparse codes.
  function automatic part_tile random_tile(int tokens, int slots);
    part_tile tile;
    bit sparse;
    int flag_token;
    tile = new(tokens, slots);
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < CHANNELS; c++)
        tile.weight[r][c] = 4'($urandom_range(15));
    for (int t = 0; t < tokens; t++) begin
      sparse = $urandom_range(3) == 0;
      for (int c = 0; c < CHANNELS; c++)
        tile.code[t][c] = random_code(sparse);
      do
        tile.exponent[t] = 5'($urandom_range(31, 1));
      while (t > 0 && tile.exponent[t] == tile.exponent[t - 1]);
    end

    // slot values from the flagging token on, and their columns
    for (int s = 0; s < slots; s++) begin
      flag_token = $urandom_range(tokens - 1);
      for (int t = flag_token; t < tokens; t++)
        tile.outlier[t][s] = random_half(12, 22);
      for (int r = 0; r < ROWS; r++)
        tile.column[s][r] = random_half(9, 17);
    end
    return tile;
  endfunction

  // Codes of +-127 against weights of -8 and 7, the largest sums
  function automatic part_tile limit_tile();
    part_tile tile;
    tile = random_tile(2, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      tile.code[0][c] = 8'd127;
      tile.code[1][c] = 8'(-127);
    end
    tile.exponent[0] = 5'd31;
    tile.exponent[1] = 5'd2;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < CHANNELS; c++)
        case (r % 4)
          0: tile.weight[r][c] = 4'(-8);
          1: tile.weight[r][c] = 4'd7;
          2: tile.weight[r][c] = c[0] ? 4'd7 : 4'(-8);
          default: tile.weight[r][c] = $urandom_range(1) ? 4'd7 : 4'(-8);
        endcase
    return tile;
  endfunction

  // Infinities, NaN and zeros among the slot values and columns
  function automatic part_tile special_tile();
    part_tile tile;
    logic [15:0] specials [5];
    specials = '{16'h7C00, 16'hFC00, 16'h7E00, 16'h0000, 16'h8000};
    tile = random_tile(3, 7);
    for (int s = 0; s < 7; s++) begin
      if ($urandom_range(2) == 0)
        tile.outlier[2][s] = specials[$urandom_range(4)];
      for (int r = 0; r < ROWS; r++)
        if ($urandom_range(15) == 0)
          tile.column[s][r] = specials[$urandom_range(4)];
    end
    return tile;
  endfunction

  // Fill

  function automatic logic [255:0] weight_beat(part_tile tile, int word);
    logic [255:0] data;
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < ROWS; r++)
        data[128 * k + 4 * r +: 4] = tile.weight[r][2 * word + k];
    return data;
  endfunction

  function automatic logic [255:0] column_beat(part_tile tile, int slot, int half);
    logic [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16 * i +: 16] = tile.column[slot][16 * half + i];
    return data;
  endfunction

  // Queue a tile's weight and column beats for a bank, in random order.
  function automatic void load_tile(part_tile tile, int bank);
    fill_beat beats[$];
    fill_beat swap;
    int other;
    for (int w = 0; w < WEIGHT_WORDS; w++)
      beats.push_back({1'b0, 1'(bank), 7'(w), weight_beat(tile, w)});
    for (int s = 0; s < tile.slots; s++)
      for (int half = 0; half < 2; half++)
        beats.push_back({1'b1, 1'(bank), {2'b00, 4'(s), 1'(half)}, column_beat(tile, s, half)});
    for (int i = beats.size() - 1; i > 0; i--) begin
      other = $urandom_range(i);
      swap = beats[i];
      beats[i] = beats[other];
      beats[other] = swap;
    end
    foreach (beats[i])
      fill_beats.push_back(beats[i]);
  endfunction

  // Wait until every beat has been sent, credited and written.
  task automatic wait_fill(string what);
    longint start;
    start = cycle;
    while (fill_beats.size() > 0 || credits_taken < beats_sent) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        error($sformatf("%s: fill not done after 5000 cycles, %0d beats sent, %0d credits", what, beats_sent,
                        credits_taken));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Passes

  // Queue passes over all 32T pairs of a tile, taking pass sizes in turn
  // from the list and keeping every pass within two tokens.
  function automatic void queue_passes(part_tile tile, int bank, int sizes[$], int bubble_percent, int pause);
    pass_job next;
    int first;
    int pairs;
    int turn;
    int token;
    int row;
    logic [63:0] word;
    first = 0;
    turn = 0;
    while (first < 32 * tile.tokens) begin
      pairs = sizes[turn % sizes.size()];
      turn++;
      if (pairs > LANES)
        pairs = LANES;
      if (pairs > 64 - first % 32)
        pairs = 64 - first % 32;
      if (pairs > 32 * tile.tokens - first)
        pairs = 32 * tile.tokens - first;
      next = new();
      next.tile = tile;
      next.bank = bank;
      next.first = first;
      next.pairs = pairs;
      next.bubble_percent = bubble_percent;
      next.pause = pause;
      jobs.push_back(next);
      if (first % 32 != 0 && first % 32 + pairs > 32)
        spanning_offsets[(first % 32) / 4]++;

      // four results a word, in pair order
      for (int k = first; k < first + pairs; k += 4) begin
        for (int i = 0; i < 4; i++) begin
          token = (k + i) / 32;
          row = (k + i) % 32;
          word[16 * i +: 16] = tile.result[token][row];
        end
        expected_words.push_back(word);
        expected_labels.push_back($sformatf("pass at pair %0d of %0d pairs, word of token %0d rows %0d-%0d", first,
                                            pairs, k / 32, k % 32, k % 32 + 3));
      end
      first += pairs;
    end
  endfunction

  task automatic wait_passes(string what);
    longint start;
    start = cycle;
    while (jobs.size() > 0 || pass_busy) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("%s: passes not done after 20000 cycles", what));
        finish_run();
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_held(string what, int count);
    longint start;
    start = cycle;
    while (held_cycles < count) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        error($sformatf("%s: %0d cycles held for hold_free after 5000 cycles, expected %0d", what, held_cycles,
                        count));
        finish_run();
      end
    end
  endtask

  task automatic wait_results(string what);
    longint start;
    start = cycle;
    while (expected_words.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        error($sformatf("%s: %0d result words missing after 3000 cycles", what, expected_words.size()));
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // MBIST

  // One March element over addresses 0 to 255, each address taking one or
  // two operations given as {write, data}.
  task automatic march_element(bit down, int count, logic [1:0] first_operation, logic [1:0] second_operation);
    for (int step = 0; step < 256; step++) begin
      for (int i = 0; i < count; i++) begin
        @(posedge clk);
        bist_valid <= 1'b1;
        bist_write <= (i == 0) ? first_operation[1] : second_operation[1];
        bist_data <= (i == 0) ? first_operation[0] : second_operation[0];
        bist_addr <= 8'(down ? 255 - step : step);
      end
    end
  endtask

  // March C- with a stuck-at-0 bit in the read data of one SRAM
  task automatic run_march(string sram, int fault_bit, logic [4:0] flags);
    progress($sformatf("March C- with bit %0d of %s stuck at 0", fault_bit, sram));
    sram_fault_pkg::target_a = sram;
    sram_fault_pkg::target_b = "u_macro";
    sram_fault_pkg::fault_bit = fault_bit;
    fail_checked = 1'b0;

    // take the SRAM ports and clear the flags
    @(posedge clk);
    bist_active <= 1'b1;
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;

    // run the elements
    march_element(1'b0, 1, 2'b10, 2'b10);
    march_element(1'b0, 2, 2'b00, 2'b11);
    march_element(1'b0, 2, 2'b01, 2'b10);
    march_element(1'b1, 2, 2'b00, 2'b11);
    march_element(1'b1, 2, 2'b01, 2'b10);
    march_element(1'b0, 1, 2'b00, 2'b00);
    @(posedge clk);
    bist_valid <= 1'b0;
    repeat (8) @(posedge clk);

    // compare the flags, then hand the ports back
    if (bist_fail !== flags)
      error($sformatf("March C- with %s bit %0d: bist_fail %b, expected %b", sram, fault_bit, bist_fail, flags));
    bist_active <= 1'b0;
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
    expected_fail = flags;
    repeat (4) @(posedge clk);
    fail_checked = 1'b1;
  endtask

  // Test sequence

  part_tile tiles [5];

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_bank = 1'b0;
    bc_first_pair = 8'd0;
    bc_pairs = 6'd0;
    bc_slots = 5'd0;
    bc_exp0 = 5'd0;
    bc_exp1 = 5'd0;
    bc_act0 = 8'd0;
    bc_act1 = 8'd0;
    bc_out0 = 16'd0;
    bc_out1 = 16'd0;
    fill_valid = 1'b0;
    fill_column = 1'b0;
    fill_bank = 1'b0;
    fill_word = 7'd0;
    fill_data = '0;
    result_pop = 1'b0;
    bist_active = 1'b0;
    bist_clear = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_data = 1'b0;
    bist_addr = 8'd0;
    cycle = 0;
    deadline = 40000;
    errors = 0;
    first_error = "";
    judging = 1'b0;
    fill_gap_percent = 0;
    credits_free = FILL_QUEUE;
    beats_sent = 0;
    credits_taken = 0;
    pass_busy = 1'b0;
    pass_index = 0;
    pass_length = 0;
    pause_left = 0;
    passes_ended = 0;
    words_ended = 0;
    held_cycles = 0;
    foreach (spanning_offsets[i])
      spanning_offsets[i] = 0;
    pop_percent = 100;
    burst_left = 0;
    pop_pause = 0;
    pop_line = 3'd0;
    words_taken = 0;
    expected_fail = 5'd0;
    fail_checked = 1'b0;
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    progress($sformatf("clock period %0.3f ns, %0d lanes", period_ns, LANES));

    // Assertions wait for the reset to act, because a random start state
    // can break an invariant that the reset restores.
    $assertoff;
    repeat (20) @(posedge clk);
    $asserton;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    judging = 1'b1;
    fail_checked = 1'b1;

    // draw the tiles and their results
    tiles[0] = random_tile(8, 0);
    tiles[1] = random_tile(5, 16);
    tiles[2] = limit_tile();
    tiles[3] = special_tile();
    tiles[4] = random_tile(8, 4);
    foreach (tiles[i])
      tiles[i].compute();

    // fill the first tile, then run each tile while the next one fills the other bank
    fill_gap_percent = 20;
    load_tile(tiles[0], 0);
    wait_fill("tile 0");

    // tile 0: no slots, and passes from every offset within a token across a token boundary
    progress("tile 0: 8 tokens, no slots, passes across token boundaries");
    load_tile(tiles[1], 1);
    queue_passes(tiles[0], 0, '{4, 32}, 0, 0);
    wait_fill("tile 1");
    wait_passes("tile 0");

    // tile 1: sixteen slots, with results held back and then popped slowly, so that passes wait for hold_free
    progress($sformatf("tile 1: 5 tokens, 16 slots, results held back; %0d words checked", words_taken));
    pop_percent = 0;
    fill_gap_percent = 0;
    load_tile(tiles[2], 0);
    queue_passes(tiles[1], 1, '{32, 12, 28, 20, 32, 24, 12}, 0, 0);
    wait_fill("tile 2");
    wait_held("tile 1", 64);
    pop_percent = 2;
    wait_passes("tile 1");

    // tile 2: the largest sums
    progress($sformatf("tile 2: codes of 127 and -127 against weights of -8 and 7; %0d words checked",
                       words_taken));
    pop_percent = 60;
    fill_gap_percent = 50;
    load_tile(tiles[3], 1);
    queue_passes(tiles[2], 0, '{16, 32}, 0, 0);
    wait_fill("tile 3");
    wait_passes("tile 2");

    // tile 3: infinities and NaN among the slot values, with gaps in the passes
    progress($sformatf("tile 3: infinities and NaN in 7 slots, gaps in the passes; %0d words checked",
                       words_taken));
    queue_passes(tiles[3], 1, '{8, 16, 28, 20, 24}, 5, 8);
    wait_passes("tile 3");
    wait_results("tiles 0 to 3");

    // memory test of every SRAM, with a fault in a weight bank and then in the gather buffer
    run_march("u_wbank2", 37, 5'b00100);
    run_march("u_gather", 181, 5'b10000);

    // tile 4: refilled after the memory test, with passes across token boundaries again
    progress("tile 4: 8 tokens, 4 slots, after the memory test");
    pop_percent = 100;
    fill_gap_percent = 0;
    load_tile(tiles[4], 0);
    wait_fill("tile 4");
    queue_passes(tiles[4], 0, '{4, 32}, 0, 0);
    wait_passes("tile 4");
    wait_results("tile 4");

    // scenarios the run must reach
    for (int offset = 1; offset < 8; offset++)
      if (spanning_offsets[offset] == 0)
        error($sformatf("scenario not reached: no pass from offset %0d across a token boundary", offset * 4));
    if (held_cycles == 0)
      error("scenario not reached: no pass waited for hold_free");
    if (credits_taken != beats_sent)
      error($sformatf("%0d fill beats sent, %0d credits", beats_sent, credits_taken));
    if (hold_free !== 1'b1)
      error("hold_free low after the last results");
    progress($sformatf("%0d passes, %0d words checked, %0d fill beats, %0d last cycles held for hold_free",
                       passes_ended, words_taken, beats_sent, held_cycles));
    finish_run();
  end

endmodule
