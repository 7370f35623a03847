// GEMV partition testbench

`timescale 1ns/1ps

module partition_tb;
  import gemv_model_pkg::fp16_multiply;
  import gemv_model_pkg::fp32_add;
  import gemv_model_pkg::merge;
  import gemv_model_pkg::quantize;
  import gemv_pkg::LANES;
  import gemv_pkg::FILL_QUEUE;

  localparam int ROWS = 32;
  localparam int CHANNELS = 256;
  localparam int SLOTS = 16;
  localparam int MAX_TOKENS = 8;
  localparam int HALF = LANES / 2;
  localparam int WEIGHT_WORDS = 128;
  localparam int WORKLOAD_TILES = 6;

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

  // Every kind of FP16 value that the interface allows, in the slot values
  // and in the columns: zeros and subnormals of both signs, the largest
  // finite values, infinities, and quiet and signalling NaNs
  localparam int SPECIAL_COUNT = 12;
  localparam logic [15:0] SPECIALS [SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h83FF, 16'h7BFF, 16'hFBFF,
    16'h7C00, 16'hFC00, 16'h7E00, 16'hFE00, 16'h7C01, 16'hFD55
  };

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

    // Stimulus values

    static function logic [7:0] random_code(bit sparse);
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
    static function logic [15:0] random_half(int low, int high);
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

    // Ordinary activation of a token whose largest exponent field is top
    static function logic [15:0] small_value(int top);
      logic [15:0] value;
      int draw;
      draw = $urandom_range(99);
      value[15] = 1'($urandom_range(1));
      value[9:0] = 10'($urandom_range(1023));
      if (draw < 4)
        return 16'h0000;
      if (draw < 7)
        value[14:10] = 5'd0;
      else
        value[14:10] = 5'($urandom_range(top, (top > 11) ? top - 10 : 1));
      return value;
    endfunction

    // Random tile; each token has an exponent of its own and dense or
    // sparse codes, and each slot values from its flagging token on.
    function void draw_random();
      bit sparse;
      int flag_token;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          weight[r][c] = 4'($urandom_range(15));
      for (int t = 0; t < tokens; t++) begin
        sparse = $urandom_range(3) == 0;
        for (int c = 0; c < CHANNELS; c++)
          code[t][c] = random_code(sparse);
        do
          exponent[t] = 5'($urandom_range(31, 1));
        while (t > 0 && exponent[t] == exponent[t - 1]);
      end
      for (int s = 0; s < slots; s++) begin
        flag_token = $urandom_range(tokens - 1);
        for (int t = flag_token; t < tokens; t++)
          outlier[t][s] = random_half(12, 22);
        for (int r = 0; r < ROWS; r++)
          column[s][r] = random_half(9, 17);
      end
    endfunction

    // Tile as the engine's ingress makes it: activations of small values
    // quantized at the token's exponent, outliers of 2^5 and more in the
    // slots from their flagging token on, and columns of mostly 2^-5 to 8.
    function void draw_quantized();
      int top;
      int flag_token;
      logic [15:0] value;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          weight[r][c] = 4'($urandom_range(15));
      for (int t = 0; t < tokens; t++) begin
        top = $urandom_range(19, 1);
        exponent[t] = 5'(top);
        for (int c = 0; c < CHANNELS; c++) begin
          value = small_value(top);
          code[t][c] = 8'(quantize(value, top));
        end
      end
      for (int s = 0; s < slots; s++) begin
        flag_token = $urandom_range(tokens - 1);
        for (int t = flag_token; t < tokens; t++) begin
          value[15] = 1'($urandom_range(1));
          value[14:10] = 5'($urandom_range(30, 20));
          value[9:0] = 10'($urandom_range(1023));
          outlier[t][s] = value;
        end
        for (int r = 0; r < ROWS; r++)
          column[s][r] = (r % 7 == 3) ? random_half(1, 30) : random_half(10, 17);
      end
    endfunction

    // Codes of +-127 against weights of -8 and 7, the largest sums, at
    // token exponents of 31 and 2
    function void draw_limit();
      draw_random();
      for (int c = 0; c < CHANNELS; c++) begin
        code[0][c] = 8'd127;
        code[1][c] = 8'(-127);
      end
      exponent[0] = 5'd31;
      exponent[1] = 5'd2;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          case (r % 4)
            0: weight[r][c] = 4'(-8);
            1: weight[r][c] = 4'd7;
            2: weight[r][c] = c[0] ? 4'd7 : 4'(-8);
            default: weight[r][c] = $urandom_range(1) ? 4'd7 : 4'(-8);
          endcase
    endfunction

    // Special values in the given percentage of slot values, and in half
    // that share of the column values
    function void draw_special(int percent);
      draw_random();
      for (int t = 0; t < tokens; t++)
        for (int s = 0; s < slots; s++)
          if ($urandom_range(99) < percent)
            outlier[t][s] = SPECIALS[$urandom_range(SPECIAL_COUNT - 1)];
      for (int s = 0; s < slots; s++)
        for (int r = 0; r < ROWS; r++)
          if ($urandom_range(99) < percent / 2)
            column[s][r] = SPECIALS[$urandom_range(SPECIAL_COUNT - 1)];
    endfunction

    // Weights of one row that give the INT sum target against the codes of
    // draw_rounding: 127 in channels 0 to 199 and 2^k in channel 200 + k
    function void target_row(int row, int target);
      int multiple;
      int rest;
      int size;
      multiple = target / 127;
      rest = target - 127 * multiple;
      if (rest < 0) begin
        multiple--;
        rest += 127;
      end
      size = (multiple < 0) ? -multiple : multiple;
      for (int c = 0; c < 200; c++) begin
        weight[row][c] = 4'(size / 200 + ((c < size % 200) ? 1 : 0));
        if (multiple < 0)
          weight[row][c] = -weight[row][c];
      end
      for (int k = 0; k < 7; k++)
        weight[row][200 + k] = rest[k] ? 4'd1 : 4'd0;
      for (int c = 207; c < CHANNELS; c++)
        weight[row][c] = 4'($urandom_range(15));
    endfunction

    // INT sums whose BF16 rounding is a tie, or a tie broken by one low bit:
    // 2^p + 2^(p-8) with the kept last bit 0 or 1, plus 2^j for each j below
    // p - 8. Token 0 gets these sums and token 1 their negations; the other
    // tokens are random.
    function void draw_rounding(int high);
      int target;
      draw_random();
      for (int c = 0; c < CHANNELS; c++) begin
        code[0][c] = (c < 200) ? 8'd127 : (c < 207) ? 8'(1 << (c - 200)) : 8'd0;
        code[1][c] = -code[0][c];
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r < high - 8) begin
          target = (1 << high) + (1 << (high - 8)) + (1 << r);
        end else begin
          case ((r - (high - 8)) % 4)
            0: target = (1 << high) + (1 << (high - 8));
            1: target = (1 << high) + (1 << (high - 7)) + (1 << (high - 8));
            2: target = (1 << (high - 1)) + (1 << (high - 9)) + 1;
            default: target = (1 << high) + (1 << (high - 8)) - 1;
          endcase
        end
        target_row(r, target);
      end
    endfunction

    // FP slot sums that cancel to a few low bits: with x0 = 2^e (1 + i 2^-10),
    // V0 = 1 + j 2^-10, x1 = 2^e and V1 = -(1 + (i + j) 2^-10), slots 0 and 1
    // leave 2^e i j 2^-20, or exactly 0 for j = 0. The tile has one i, each
    // token its own e, and each row its own j. Even tokens have INT sums of
    // 0, so that the FP sum alone makes the result. Further slots add random
    // products to the cancelled sum.
    function void draw_cancel();
      int i;
      int j;
      int scale;
      draw_random();
      i = $urandom_range(3, 1);
      for (int t = 0; t < tokens; t++) begin
        if (t % 2 == 0)
          for (int c = 0; c < CHANNELS; c++)
            code[t][c] = 8'd0;
        scale = $urandom_range(4, 0);
        outlier[t][0] = {1'b0, 5'(15 + scale), 10'(i)};
        outlier[t][1] = {1'b0, 5'(15 + scale), 10'd0};
      end
      for (int r = 0; r < ROWS; r++) begin
        j = (r < 4) ? 0 : $urandom_range(15, 1);
        column[0][r] = {1'b0, 5'd15, 10'(j)};
        column[1][r] = {1'b1, 5'd15, 10'(i + j)};
      end
    endfunction

    // Fill beats

    function logic [255:0] weight_beat(int word);
      logic [255:0] data;
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < ROWS; r++)
          data[128 * k + 4 * r +: 4] = weight[r][2 * word + k];
      return data;
    endfunction

    function logic [255:0] column_beat(int slot, int half);
      logic [255:0] data;
      for (int i = 0; i < 16; i++)
        data[16 * i +: 16] = column[slot][16 * half + i];
      return data;
    endfunction
  endclass

  // One pass over some of a tile's pairs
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
  string test;
  int seed;
  real period_ns;
  realtime low_time;
  realtime high_time;
  longint cycle;
  longint deadline;
  int errors;
  string first_error;
  bit judging;
  bit noise;
  bit reset_checking;
  int resets_checked;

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
    $display("[%0d] %s seed %0d: %s", cycle, test, seed, message);
  endfunction

  function void finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s seed %0d: %0d errors, first: %s", test, seed, errors, first_error);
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
  int credit_latency;
  int credits_free;
  int credits_least;
  longint beats_sent;
  longint credits_taken;

  always @(posedge clk) begin
    if (!judging) begin
      fill_valid <= 1'b0;
      credits_free = FILL_QUEUE;
      credit_ready.delete();
    end else begin

      // count a credit, and make it spendable after the sender's latency
      if (fill_credit === 1'b1) begin
        if (credits_taken >= beats_sent)
          error("fill_credit with no beat outstanding");
        credits_taken++;
        credit_ready.push_back(cycle - 1 + credit_latency);
      end else if (fill_credit !== 1'b0) begin
        error("fill_credit unknown");
      end
      while (credit_ready.size() > 0 && credit_ready[0] <= cycle) begin
        void'(credit_ready.pop_front());
        credits_free++;
      end
      if (credits_free < credits_least)
        credits_least = credits_free;

      // send the next beat while a credit is free
      if (fill_beats.size() > 0 && credits_free > 0 && $urandom_range(99) >= fill_gap_percent) begin
        fill_valid <= 1'b1;
        {fill_column, fill_bank, fill_word, fill_data} <= fill_beats.pop_front();
        credits_free--;
        beats_sent++;
      end else begin
        fill_valid <= 1'b0;
        if (noise) begin
          fill_column <= 1'($urandom_range(1));
          fill_bank <= 1'($urandom_range(1));
          fill_word <= 7'($urandom_range(127));
          fill_data <= {8{$urandom()}};
        end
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
  longint pass_first_cycles[$];
  int held_cycles;
  int gap_cycles;
  int spanning [8][9];
  int pass_shapes [8][9];

  // Drive the fields that matter only with bc_first, or outside the slot
  // window, with noise, since the partition must not read them there. With
  // noise off they hold, as the top's registers do.
  task automatic drive_idle();
    bc_valid <= 1'b0;
    bc_first <= 1'b0;
    bc_last <= 1'b0;
    if (!noise)
      return;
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

    // codes of channel index; a token beyond the tile has codes of 0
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
        gap_cycles++;
      end else if (pass_index > 0 && $urandom_range(99) < job.bubble_percent) begin
        drive_idle();
        gap_cycles++;
      end else begin
        if (pass_index == 0)
          pass_first_cycles.push_back(cycle);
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
  longint words_checked;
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
          words_checked++;
        end
      end

      // result_avail needs eight words from passes that have ended
      if (result_avail === 1'b1 && words_ended - words_taken < 8)
        error($sformatf("result_avail with %0d words ended and %0d taken", words_ended, words_taken));
      else if (result_avail !== 1'b0 && result_avail !== 1'b1)
        error("result_avail unknown");
      if (result_valid === 1'b1)
        words_taken++;
      if (hold_free !== 1'b0 && hold_free !== 1'b1)
        error("hold_free unknown");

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

  // Outputs while the reset is in effect
  always @(posedge clk) begin
    if (reset_checking) begin
      resets_checked++;
      if (result_valid !== 1'b0 || result_avail !== 1'b0)
        error($sformatf("in reset: result_valid %b, result_avail %b", result_valid, result_avail));
      if (fill_credit !== 1'b0)
        error($sformatf("in reset: fill_credit %b", fill_credit));
      if (hold_free !== 1'b1)
        error($sformatf("in reset: hold_free %b", hold_free));
      if (bist_fail !== 5'd0)
        error($sformatf("in reset: bist_fail %b", bist_fail));
    end
  end

  // Tiles

  function automatic part_tile random_tile(int tokens, int slots);
    part_tile tile;
    tile = new(tokens, slots);
    tile.draw_random();
    return tile;
  endfunction

  function automatic part_tile quantized_tile(int tokens, int slots);
    part_tile tile;
    tile = new(tokens, slots);
    tile.draw_quantized();
    return tile;
  endfunction

  function automatic part_tile limit_tile();
    part_tile tile;
    tile = new(2, 1);
    tile.draw_limit();
    return tile;
  endfunction

  function automatic part_tile special_tile(int tokens, int slots, int percent);
    part_tile tile;
    tile = new(tokens, slots);
    tile.draw_special(percent);
    return tile;
  endfunction

  function automatic part_tile rounding_tile(int tokens, int high);
    part_tile tile;
    tile = new(tokens, 0);
    tile.draw_rounding(high);
    return tile;
  endfunction

  function automatic part_tile cancel_tile(int tokens, int slots);
    part_tile tile;
    tile = new(tokens, slots);
    tile.draw_cancel();
    return tile;
  endfunction

  // Fill

  // Queue a tile's weight and column beats for a bank, in random order or
  // in the DMA's order (weights by word, then columns).
  function automatic void load_tile(part_tile tile, int bank, bit shuffle = 1'b1);
    fill_beat beats[$];
    fill_beat swap;
    int other;
    for (int w = 0; w < WEIGHT_WORDS; w++)
      beats.push_back({1'b0, 1'(bank), 7'(w), tile.weight_beat(w)});
    for (int s = 0; s < tile.slots; s++)
      for (int half = 0; half < 2; half++)
        beats.push_back({1'b1, 1'(bank), {2'b00, 4'(s), 1'(half)}, tile.column_beat(s, half)});
    if (shuffle) begin
      for (int i = beats.size() - 1; i > 0; i--) begin
        other = $urandom_range(i);
        swap = beats[i];
        beats[i] = beats[other];
        beats[other] = swap;
      end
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
      if (cycle - start > 8000) begin
        error($sformatf("%s: fill not done after 8000 cycles, %0d beats sent, %0d credits", what, beats_sent,
                        credits_taken));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Passes

  // Queue one pass and the result words that it gives: four results a
  // word, in pair order.
  function automatic void queue_pass(part_tile tile, int bank, int first, int pairs, int bubble_percent,
                                     int pause);
    pass_job next;
    int token;
    int row;
    logic [63:0] word;
    next = new();
    next.tile = tile;
    next.bank = bank;
    next.first = first;
    next.pairs = pairs;
    next.bubble_percent = bubble_percent;
    next.pause = pause;
    jobs.push_back(next);
    pass_shapes[(first % 32) / 4][pairs / 4]++;
    if (first % 32 + pairs > 32)
      spanning[(first % 32) / 4][pairs / 4]++;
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
  endfunction

  // Queue passes over all 32T pairs of a tile, taking pass sizes in turn
  // from the list and keeping every pass within two tokens.
  function automatic int queue_passes(part_tile tile, int bank, int sizes[$], int bubble_percent, int pause);
    int first;
    int pairs;
    int turn;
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
      queue_pass(tile, bank, first, pairs, bubble_percent, pause);
      first += pairs;
    end
    return turn;
  endfunction

  // Queue every pass length at every row offset, in random order, each
  // from a random token and within the tile.
  function automatic void queue_shapes(part_tile tile, int bank, int bubble_percent);
    int shapes[$];
    int swap;
    int other;
    int offset;
    int pairs;
    int token;
    for (int o = 0; o < 8; o++)
      for (int n = 1; n <= LANES / 4; n++)
        shapes.push_back(8 * n + o);
    for (int i = shapes.size() - 1; i > 0; i--) begin
      other = $urandom_range(i);
      swap = shapes[i];
      shapes[i] = shapes[other];
      shapes[other] = swap;
    end
    foreach (shapes[i]) begin
      offset = 4 * (shapes[i] % 8);
      pairs = 4 * (shapes[i] / 8);
      if (offset + pairs > 32)
        token = $urandom_range(tile.tokens - 2);
      else
        token = $urandom_range(tile.tokens - 1);
      queue_pass(tile, bank, 32 * token + offset, pairs, bubble_percent, $urandom_range(3) == 0 ? 3 : 0);
    end
  endfunction

  task automatic wait_passes(string what);
    longint start;
    start = cycle;
    while (jobs.size() > 0 || pass_busy) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        error($sformatf("%s: passes not done after 40000 cycles", what));
        finish_run();
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_ended(string what, longint count);
    longint start;
    start = cycle;
    while (passes_ended < count) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        error($sformatf("%s: %0d passes ended after 40000 cycles, expected %0d", what, passes_ended, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_held(string what, int count);
    longint start;
    start = cycle;
    while (held_cycles < count) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        error($sformatf("%s: %0d cycles held for hold_free after 8000 cycles, expected %0d", what, held_cycles,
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
      if (cycle - start > 8000) begin
        error($sformatf("%s: %0d result words missing after 8000 cycles", what, expected_words.size()));
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
    if (hold_free !== 1'b1)
      error($sformatf("%s: hold_free low after the last results", what));
  endtask

  // Fill a tile into a bank, run its passes and check its results.
  task automatic run_tile(part_tile tile, int bank, int sizes[$], string what);
    tile.compute();
    load_tile(tile, bank);
    wait_fill(what);
    void'(queue_passes(tile, bank, sizes, 5, 0));
    wait_passes(what);
    wait_results(what);
  endtask

  // MBIST

  int march_budget;

  // The MBIST bus changes at the falling edge, away from the edge at which
  // the partition samples it.
  task automatic bist_operation(bit write, bit data, int address);
    @(posedge clk);
    @(negedge clk);
    bist_valid = 1'b1;
    bist_write = write;
    bist_data = data;
    bist_addr = 8'(address);
  endtask

  // One March element over addresses 0 to 255, each address taking one or
  // two operations given as {write, data}; it stops when the budget of
  // operations runs out.
  task automatic march_element(bit down, int count, logic [1:0] first_operation, logic [1:0] second_operation);
    for (int step = 0; step < 256; step++) begin
      for (int i = 0; i < count; i++) begin
        if (march_budget == 0)
          return;
        march_budget--;
        bist_operation((i == 0) ? first_operation[1] : second_operation[1],
                       (i == 0) ? first_operation[0] : second_operation[0], down ? 255 - step : step);
      end
    end
  endtask

  function automatic void arm_fault(string sram, int fault_bit);
    sram_fault_pkg::target_a = sram;
    sram_fault_pkg::target_b = "u_macro";
    sram_fault_pkg::fault_bit = fault_bit;
  endfunction

  function automatic void clear_fault();
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
  endfunction

  // Take the SRAM ports and clear the flags.
  task automatic bist_take();
    fail_checked = 1'b0;
    @(posedge clk);
    @(negedge clk);
    bist_active = 1'b1;
    bist_clear = 1'b1;
    bist_valid = 1'b0;
    @(posedge clk);
    @(negedge clk);
    bist_clear = 1'b0;
  endtask

  // Compare the flags, and hand the ports back with the flags kept.
  task automatic bist_release(string what, logic [4:0] flags);
    @(posedge clk);
    @(negedge clk);
    bist_valid = 1'b0;
    repeat (6) @(posedge clk);
    if (bist_fail !== flags)
      error($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, flags));
    @(negedge clk);
    bist_active = 1'b0;
    clear_fault();
    expected_fail = flags;
    repeat (4) @(posedge clk);
    fail_checked = 1'b1;
  endtask

  // March C- with a stuck-at-0 bit in the read data of one SRAM (none for
  // an empty name)
  task automatic run_march(string sram, int fault_bit, logic [4:0] flags);
    if (sram.len() > 0) begin
      progress($sformatf("March C- with bit %0d of %s stuck at 0", fault_bit, sram));
      arm_fault(sram, fault_bit);
    end else begin
      progress("March C- with no fault");
    end
    march_budget = -1;
    bist_take();
    march_element(1'b0, 1, 2'b10, 2'b10);
    march_element(1'b0, 2, 2'b00, 2'b11);
    march_element(1'b0, 2, 2'b01, 2'b10);
    march_element(1'b1, 2, 2'b00, 2'b11);
    march_element(1'b1, 2, 2'b01, 2'b10);
    march_element(1'b0, 1, 2'b00, 2'b00);
    bist_release($sformatf("March C- with %s bit %0d", sram.len() > 0 ? sram : "no fault", fault_bit), flags);
  endtask

  // A few operations at one address with a stuck-at-0 bit: ones written
  // and read back show it, zeros do not.
  task automatic probe_fault(string sram, int fault_bit, int address, logic [4:0] flags);
    arm_fault(sram, fault_bit);
    bist_take();
    bist_operation(1'b1, 1'b0, address);
    bist_operation(1'b0, 1'b0, address);
    bist_operation(1'b1, 1'b1, address);
    bist_operation(1'b0, 1'b1, address);
    bist_release($sformatf("%s bit %0d at address %0d", sram, fault_bit, address), flags);
  endtask

  // Reset

  // Hold rst_n low for the given number of cycles at a clock's falling edge,
  // check the outputs in every cycle in which the reset is in effect, and
  // forget every beat, pass and word in flight.
  task automatic apply_reset(int length, string where);
    progress($sformatf("reset for %0d cycles %s", length, where));
    @(negedge clk);
    judging = 1'b0;
    fail_checked = 1'b0;
    rst_n = 1'b0;
    bist_active = 1'b0;
    bist_clear = 1'b0;
    bist_valid = 1'b0;
    clear_fault();

    // the edge register takes rst_n at the first edge, and the outputs
    // hold their reset values from the second edge to the second edge
    // after rst_n rises
    for (int edge_index = 1; edge_index <= length + 2; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_index == length)
        rst_n = 1'b1;
      reset_checking = (edge_index >= 2) && (edge_index <= length + 1);
    end
    reset_checking = 1'b0;
    jobs.delete();
    fill_beats.delete();
    expected_words.delete();
    expected_labels.delete();
    beats_sent = 0;
    credits_taken = 0;
    words_ended = 0;
    words_taken = 0;
    expected_fail = 5'd0;
    @(negedge clk);
    judging = 1'b1;
    fail_checked = 1'b1;
  endtask

  // Runs

  // Tiles back to back at the full pass rate: a pass every 256 cycles, the
  // next tile filled into the other bank at one beat in eight cycles, as the
  // top's round robin gives a partition, and results taken as offered.
  task automatic run_workload();
    part_tile tiles [WORKLOAD_TILES];
    longint ends [WORKLOAD_TILES];
    longint total;
    int interval;
    int first_pass;
    int last_pass;
    progress($sformatf("%0d 8-token tiles at the full pass rate", WORKLOAD_TILES));
    for (int i = 0; i < WORKLOAD_TILES; i++) begin
      tiles[i] = quantized_tile(8, $urandom_range(5, 2));
      tiles[i].compute();
    end
    fill_gap_percent = 87;
    pop_percent = 100;
    noise = 1'b0;
    load_tile(tiles[0], 0, 1'b0);
    wait_fill("tile 0");
    total = 0;
    for (int i = 0; i < WORKLOAD_TILES; i++) begin
      total += queue_passes(tiles[i], i % 2, '{32}, 0, 0);
      ends[i] = total;
      if (i + 1 < WORKLOAD_TILES) begin
        // the other bank is free once the tile before this one has ended
        if (i > 0)
          wait_ended($sformatf("tile %0d", i - 1), ends[i - 1]);
        load_tile(tiles[i + 1], (i + 1) % 2, 1'b0);
        wait_fill($sformatf("tile %0d", i + 1));
      end
    end
    wait_passes("workload");
    wait_results("workload");

    // cycles a tile between the first passes of tiles 1 and WORKLOAD_TILES - 1
    first_pass = 8;
    last_pass = 8 * (WORKLOAD_TILES - 1);
    interval = int'((pass_first_cycles[last_pass] - pass_first_cycles[first_pass]) / (WORKLOAD_TILES - 2));
    $display("FIGURE tile_cycles %0d", interval);
    $display("FIGURE steady_start_ns %0.1f", real'(pass_first_cycles[first_pass]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(pass_first_cycles[last_pass]) * period_ns);
    if (interval != 8 * 256)
      error($sformatf("tile_cycles %0d at the full pass rate, expected %0d", interval, 8 * 256));
    if (held_cycles != 0)
      error($sformatf("%0d cycles held for hold_free with results taken as offered", held_cycles));
  endtask

  // Every pass length at every row offset, with no slots, some and 16
  task automatic run_offsets();
    part_tile tiles [3];
    int slot_counts [3] = '{0, 5, 16};
    progress("every pass length at every row offset, with 0, 5 and 16 slots");
    for (int i = 0; i < 3; i++) begin
      tiles[i] = random_tile(8, slot_counts[i]);
      tiles[i].compute();
    end
    fill_gap_percent = 30;
    pop_percent = 90;
    load_tile(tiles[0], 0);
    wait_fill("tile 0");
    load_tile(tiles[1], 1);
    queue_shapes(tiles[0], 0, 3);
    wait_fill("tile 1");
    wait_passes("tile 0");
    load_tile(tiles[2], 0);
    queue_shapes(tiles[1], 1, 3);
    wait_fill("tile 2");
    wait_passes("tile 1");
    queue_shapes(tiles[2], 0, 3);
    wait_passes("tile 2");
    wait_results("offsets");
    for (int o = 0; o < 8; o++)
      for (int n = 1; n <= LANES / 4; n++) begin
        if (pass_shapes[o][n] < 3)
          error($sformatf("scenario not reached: %0d passes of %0d pairs at row offset %0d", pass_shapes[o][n], 4 * n,
                          4 * o));
        if (4 * o + 4 * n > 32 && spanning[o][n] < 3)
          error($sformatf("scenario not reached: %0d passes of %0d pairs from row offset %0d across two tokens",
                          spanning[o][n], 4 * n, 4 * o));
      end
  endtask

  // Zeros, subnormals, the largest values, infinities and NaNs
  task automatic run_specials();
    part_tile tiles [4];
    progress("zeros, subnormals, infinities and NaNs in slot values and columns");
    tiles[0] = special_tile(8, 16, 30);
    tiles[1] = special_tile(3, 7, 60);
    tiles[2] = special_tile(8, 1, 50);
    tiles[3] = special_tile(5, 16, 8);
    // a token of infinities of both signs in two slots gives NaN, and zeros
    // against infinities give NaN
    tiles[0].outlier[2][0] = 16'h7C00;
    tiles[0].outlier[2][1] = 16'hFC00;
    tiles[0].outlier[3][4] = 16'h0000;
    for (int r = 0; r < ROWS; r++)
      tiles[0].column[4][r] = (r % 2 == 0) ? 16'h7C00 : 16'h8001;
    fill_gap_percent = 10;
    pop_percent = 70;
    foreach (tiles[i]) begin
      tiles[i].compute();
      load_tile(tiles[i], i % 2);
      wait_fill($sformatf("tile %0d", i));
      void'(queue_passes(tiles[i], i % 2, '{32, 12, 20}, 5, 2));
      wait_passes($sformatf("tile %0d", i));
    end
    wait_results("specials");
  endtask

  // Fill: beats as fast as the credits allow, so that the queue fills and
  // the credits hold the sender back, both bank pairs and both gather banks
  // in turn, beats in any order, and every bank hand-off while passes read
  // the other bank
  task automatic run_fill();
    part_tile tiles [8];
    longint ends [8];
    longint total;
    progress("fill at the credit limit, with a bank hand-off for every tile");
    fill_gap_percent = 0;
    pop_percent = 100;
    credits_least = FILL_QUEUE;
    for (int i = 0; i < 8; i++) begin
      tiles[i] = random_tile(1 + i % 3, (i % 4 == 1) ? 16 : $urandom_range(8));
      tiles[i].compute();
    end
    load_tile(tiles[0], 0);
    wait_fill("tile 0");
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += queue_passes(tiles[i], i % 2, '{32, 8, 24}, 2, 0);
      ends[i] = total;
      if (i + 1 < 8) begin
        if (i > 0)
          wait_ended($sformatf("tile %0d", i - 1), ends[i - 1]);
        load_tile(tiles[i + 1], (i + 1) % 2, i % 2 == 0);
        wait_fill($sformatf("tile %0d", i + 1));
      end
    end
    wait_passes("fill");
    wait_results("fill");
    if (credits_least != 0)
      error($sformatf("scenario not reached: the sender always had %0d credits", credits_least));
    if (credits_taken != beats_sent)
      error($sformatf("%0d fill beats sent, %0d credits", beats_sent, credits_taken));
  endtask

  // Results held back until the merge stalls the passes, then taken slowly
  task automatic run_results();
    part_tile tiles [3];
    progress("results held back, then taken slowly and in bursts");
    for (int i = 0; i < 3; i++) begin
      tiles[i] = random_tile(8, 4 * i);
      tiles[i].compute();
    end
    fill_gap_percent = 0;
    load_tile(tiles[0], 0);
    wait_fill("tile 0");
    load_tile(tiles[1], 1);
    pop_percent = 0;
    void'(queue_passes(tiles[0], 0, '{32, 16}, 0, 0));
    wait_fill("tile 1");
    wait_held("tile 0", 300);
    pop_percent = 3;
    wait_passes("tile 0");
    pop_percent = 40;
    void'(queue_passes(tiles[1], 1, '{4, 32, 20}, 0, 0));
    load_tile(tiles[2], 0);
    wait_passes("tile 1");
    wait_fill("tile 2");
    pop_percent = 0;
    void'(queue_passes(tiles[2], 0, '{32, 28}, 0, 0));
    repeat (3000) @(posedge clk);
    pop_percent = 100;
    wait_passes("tile 2");
    wait_results("results");
    if (held_cycles < 300)
      error($sformatf("scenario not reached: passes held for hold_free for only %0d cycles", held_cycles));
  endtask

  // March C- of all five SRAMs, then a stuck bit in every 16-bit group of
  // every SRAM, and passes before and after
  task automatic run_mbist();
    string names [5] = '{"u_wbank0", "u_wbank1", "u_wbank2", "u_wbank3", "u_gather"};
    int groups;
    int address;
    int sram;
    progress("memory test of the five SRAMs, with faults");
    fill_gap_percent = 20;
    pop_percent = 100;
    run_tile(random_tile(3, 5), 1, '{32, 12}, "tile before the test");
    run_march("", 0, 5'b00000);
    sram = $urandom_range(4);
    run_march(names[sram], $urandom_range((sram < 4) ? 63 : 255), 5'(1 << sram));
    for (int m = 0; m < 5; m++) begin
      groups = (m < 4) ? 4 : 16;
      for (int g = 0; g < groups; g++) begin
        address = (m < 4) ? $urandom_range(255) : $urandom_range(63);
        probe_fault(names[m], 16 * g + $urandom_range(15), address, 5'(1 << m));
      end
    end
    // a full test with a fault in one SRAM, flags kept after the test and
    // cleared by the next
    run_march("u_wbank1", 63, 5'b00010);
    repeat (50) @(posedge clk);
    run_march("u_gather", 200, 5'b10000);
    // the gather buffer has no words from address 64 on
    probe_fault("u_gather", 17, 64 + $urandom_range(191), 5'b00000);
    probe_fault("u_wbank3", 60, 64 + $urandom_range(191), 5'b01000);
    run_tile(random_tile(8, 16), 0, '{32}, "tile after the test");
    run_tile(random_tile(2, 3), 1, '{4, 28}, "tile in the other bank after the test");
  endtask

  // Resets in the middle of fills, passes, merges, held results and the
  // memory test, of lengths from 1 cycle, two close together, and a tile
  // checked after each
  task automatic run_reset();
    part_tile tile;
    progress("resets in the middle of traffic");
    fill_gap_percent = 0;
    pop_percent = 100;

    // during a fill at the credit limit
    tile = random_tile(4, 6);
    tile.compute();
    load_tile(tile, 0);
    repeat ($urandom_range(120, 20)) @(posedge clk);
    apply_reset(1, "during a fill");
    run_tile(random_tile(2, 3), 0, '{32, 16}, "tile after a reset in a fill");

    // in the middle of a pass with slots, with the next tile filling
    tile = random_tile(8, 12);
    tile.compute();
    load_tile(tile, 1);
    wait_fill("tile 2");
    void'(queue_passes(tile, 1, '{32}, 0, 0));
    load_tile(random_tile(2, 2), 0);
    repeat ($urandom_range(700, 300)) @(posedge clk);
    apply_reset($urandom_range(12, 2), "in a pass");
    run_tile(random_tile(3, 16), 1, '{20, 32}, "tile after a reset in a pass");

    // while the merge holds sums and results wait
    tile = random_tile(8, 4);
    tile.compute();
    load_tile(tile, 0);
    wait_fill("tile 4");
    pop_percent = 0;
    void'(queue_passes(tile, 0, '{32}, 0, 0));
    wait_held("tile 4", 20);
    apply_reset(8, "with results held back and the merge full");
    pop_percent = 100;
    run_tile(random_tile(8, 0), 0, '{32}, "tile after a reset with results held");

    // right after a pass's last cycle, while the merge starts
    tile = random_tile(2, 7);
    tile.compute();
    load_tile(tile, 1);
    wait_fill("tile 6");
    void'(queue_passes(tile, 1, '{32}, 0, 0));
    wait_ended("tile 6", passes_ended + 1);
    repeat ($urandom_range(12, 1)) @(posedge clk);
    apply_reset(3, "as a merge starts");

    // two resets close together
    repeat (3) @(posedge clk);
    apply_reset(1, "a few cycles after the last");
    run_tile(random_tile(4, 5), 1, '{12, 32}, "tile after two close resets");

    // in the middle of the memory test, with a fault that set a flag
    arm_fault("u_wbank0", 3);
    march_budget = $urandom_range(1500, 900);
    bist_take();
    march_element(1'b0, 1, 2'b10, 2'b10);
    march_element(1'b0, 2, 2'b00, 2'b11);
    march_element(1'b0, 2, 2'b01, 2'b10);
    @(posedge clk);
    @(negedge clk);
    bist_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (bist_fail !== 5'b00001)
      error($sformatf("memory test before the reset: bist_fail %b, expected 00001", bist_fail));
    apply_reset($urandom_range(10, 1), "in the memory test");
    run_tile(random_tile(8, 9), 0, '{32}, "tile after a reset in the memory test");
    run_tile(random_tile(5, 1), 1, '{16, 32}, "tile in the other bank after the resets");
    if (resets_checked < 15)
      error($sformatf("scenario not reached: outputs checked in only %0d cycles of reset", resets_checked));
  endtask

  // The limits of the numerics and of the interface: the largest sums, ties
  // in the rounding to BF16, FP sums that cancel, token exponents of 1 and
  // 31, a tile of one token, the last pairs of an 8-token tile, the fewest
  // cycles between a credit and its beat, pops at the fastest rate, and
  // gaps in a pass up to its last cycle
  task automatic run_limits();
    part_tile tile;
    part_tile last;
    progress("limits of the numerics and of the interface");
    fill_gap_percent = 0;
    pop_percent = 100;
    run_tile(limit_tile(), 0, '{16, 32}, "largest sums");
    run_tile(rounding_tile(8, 17), 1, '{32}, "ties at 2^17");
    run_tile(rounding_tile(4, 16), 0, '{32, 8}, "ties at 2^16");
    run_tile(rounding_tile(3, 13), 1, '{32}, "ties at 2^13");
    run_tile(cancel_tile(8, 2), 0, '{32}, "FP sums that cancel");
    run_tile(cancel_tile(6, 9), 1, '{28, 32}, "FP sums that cancel, then more slots");

    // token exponents of 1 and 31 in turn
    tile = random_tile(8, 3);
    for (int t = 0; t < 8; t++)
      tile.exponent[t] = (t % 2 == 0) ? 5'd31 : 5'd1;
    run_tile(tile, 0, '{32}, "exponents of 1 and 31");

    // one token, and passes that end at the tile's last pair
    run_tile(random_tile(1, 16), 1, '{32}, "one token");
    last = random_tile(8, 2);
    last.compute();
    load_tile(last, 0);
    wait_fill("last pairs");
    queue_pass(last, 0, 252, 4, 0, 0);
    queue_pass(last, 0, 224, 32, 0, 0);
    queue_pass(last, 0, 220, 36 - 4, 0, 0);
    queue_pass(last, 0, 0, 4, 0, 0);
    queue_pass(last, 0, 28, 32, 0, 0);

    // gaps anywhere in the passes, also before the last cycle
    for (int i = 0; i < 4; i++)
      queue_pass(last, 0, 32 * $urandom_range(6) + 4 * $urandom_range(7), 4 * $urandom_range(8, 1), 40, 5);
    // words leave in groups of eight
    if (expected_words.size() % 8 != 0)
      queue_pass(last, 0, 32 * $urandom_range(7), 4 * (8 - expected_words.size() % 8), 40, 0);
    wait_passes("last pairs");
    wait_results("last pairs");
    if (gap_cycles < 100)
      error($sformatf("scenario not reached: only %0d gap cycles in passes", gap_cycles));
  endtask

  // A mix of all of the above, drawn from the seed
  task automatic run_random();
    part_tile tiles [5];
    tiles[0] = random_tile(8, 0);
    tiles[1] = random_tile(5, 16);
    tiles[2] = limit_tile();
    tiles[3] = special_tile(3, 7, 30);
    tiles[4] = random_tile(8, 4);
    foreach (tiles[i])
      tiles[i].compute();

    fill_gap_percent = 20;
    load_tile(tiles[0], 0);
    wait_fill("tile 0");

    progress("tile 0: 8 tokens, no slots, passes across token boundaries");
    load_tile(tiles[1], 1);
    void'(queue_passes(tiles[0], 0, '{4, 32}, 0, 0));
    wait_fill("tile 1");
    wait_passes("tile 0");

    progress($sformatf("tile 1: 5 tokens, 16 slots, results held back; %0d words checked", words_checked));
    pop_percent = 0;
    fill_gap_percent = 0;
    load_tile(tiles[2], 0);
    void'(queue_passes(tiles[1], 1, '{32, 12, 28, 20, 32, 24, 12}, 0, 0));
    wait_fill("tile 2");
    wait_held("tile 1", 64);
    pop_percent = 2;
    wait_passes("tile 1");

    progress($sformatf("tile 2: the largest sums; %0d words checked", words_checked));
    pop_percent = 60;
    fill_gap_percent = 50;
    load_tile(tiles[3], 1);
    void'(queue_passes(tiles[2], 0, '{16, 32}, 0, 0));
    wait_fill("tile 3");
    wait_passes("tile 2");

    progress($sformatf("tile 3: special values in 7 slots, gaps in the passes; %0d words checked", words_checked));
    void'(queue_passes(tiles[3], 1, '{8, 16, 28, 20, 24}, 5, 8));
    wait_passes("tile 3");
    wait_results("tiles 0 to 3");

    run_march("u_wbank2", 37, 5'b00100);
    run_march("u_gather", 181, 5'b10000);

    progress("tile 4: 8 tokens, 4 slots, after the memory test");
    pop_percent = 100;
    fill_gap_percent = 0;
    load_tile(tiles[4], 0);
    wait_fill("tile 4");
    void'(queue_passes(tiles[4], 0, '{4, 32}, 0, 0));
    wait_passes("tile 4");
    wait_results("tile 4");
    if (held_cycles == 0)
      error("scenario not reached: no pass waited for hold_free");
  endtask

  // Test sequence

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
    errors = 0;
    first_error = "";
    judging = 1'b0;
    noise = 1'b1;
    reset_checking = 1'b0;
    resets_checked = 0;
    fill_gap_percent = 0;
    credit_latency = CREDIT_LATENCY;
    credits_free = FILL_QUEUE;
    credits_least = FILL_QUEUE;
    beats_sent = 0;
    credits_taken = 0;
    pass_busy = 1'b0;
    pass_index = 0;
    pass_length = 0;
    pause_left = 0;
    passes_ended = 0;
    words_ended = 0;
    held_cycles = 0;
    gap_cycles = 0;
    foreach (spanning[i, j]) begin
      spanning[i][j] = 0;
      pass_shapes[i][j] = 0;
    end
    pop_percent = 100;
    burst_left = 0;
    pop_pause = 0;
    pop_line = 3'd0;
    words_taken = 0;
    words_checked = 0;
    expected_fail = 5'd0;
    fail_checked = 1'b0;
    march_budget = -1;
    clear_fault();
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test)
      "workload": deadline = 30000;
      "offsets": deadline = 80000;
      "specials": deadline = 30000;
      "fill": deadline = 40000;
      "results": deadline = 40000;
      "mbist": deadline = 40000;
      "reset": deadline = 40000;
      "limits": deadline = 40000;
      "random": deadline = 40000;
      default: begin
        deadline = 100;
        error($sformatf("unknown test %s", test));
      end
    endcase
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

    case (test)
      "workload": run_workload();
      "offsets": run_offsets();
      "specials": run_specials();
      "fill": run_fill();
      "results": run_results();
      "mbist": run_mbist();
      "reset": run_reset();
      "limits": run_limits();
      "random": run_random();
      default: ;
    endcase

    // every run ends with its beats credited and its results taken
    if (credits_taken != beats_sent)
      error($sformatf("%0d fill beats sent, %0d credits", beats_sent, credits_taken));
    if (expected_words.size() != 0)
      error($sformatf("%0d result words not seen", expected_words.size()));
    progress($sformatf("%0d passes, %0d words checked, %0d fill beats, %0d cycles held for hold_free",
                       passes_ended, words_checked, beats_sent, held_cycles));
    finish_run();
  end

endmodule
