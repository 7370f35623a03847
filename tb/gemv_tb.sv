// GEMV engine testbench

`timescale 1ns/1ps

module gemv_tb;
  import gemv_model_pkg::*;
  import gemv_pkg::LANES;
  import gemv_pkg::OP_WRITE;
  import gemv_pkg::OP_STATUS;
  import gemv_pkg::OP_MBIST;
  import gemv_pkg::KIND_STATUS;
  import gemv_pkg::KIND_MBIST;
  import gemv_pkg::KIND_REJECTED;
  import gemv_pkg::REG_THRESHOLD;
  import gemv_pkg::REG_CLEAR;

  // Outlier threshold used by the runs: 32.0 in FP16
  localparam logic [14:0] RUN_THRESHOLD = 15'h5000;

  // The fill side goes quiet this many cycles after an MBIST command is taken.
  localparam int MBIST_QUIET_LATENCY = 24;

  // Read and clear is revision C's; the revision-B package has no name for it.
  localparam logic [7:0] OP_READ_CLEAR = 8'h04;

  // Sweeps of the read and clear run, in cycles from the capture cycle;
  // the reset acts about RESET_EFFECT cycles after rst_n falls.
  localparam int CAPTURE_SWEEP = 16;
  localparam int RESET_SWEEP = 3;
  localparam int RESET_EFFECT = 6;
  localparam int SATURATING_BEATS = 65540;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [67:0]  scan_in;
  logic [67:0]  scan_out;
  logic [255:0] act_tdata;
  logic [1:0]   act_tuser;
  logic         act_tlast;
  logic         act_tvalid;
  logic         act_tready;
  logic [255:0] res_tdata;
  logic [1:0]   res_tuser;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [255:0] fill_tdata;
  logic [16:0]  fill_tuser;
  logic         fill_tlast;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [1:0]   fill_bank_free;
  logic [11:0]  req_channel;
  logic         req_valid;
  logic         req_ready;
  logic         judged;

  gemv_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .act_tdata      (act_tdata),
    .act_tuser      (act_tuser),
    .act_tlast      (act_tlast),
    .act_tvalid     (act_tvalid),
    .act_tready     (act_tready),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tlast      (res_tlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_bank_free (fill_bank_free),
    .req_channel    (req_channel),
    .req_valid      (req_valid),
    .req_ready      (req_ready)
  );

  act_source u_act (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (act_tdata),
    .act_tuser  (act_tuser),
    .act_tlast  (act_tlast),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready)
  );

  result_sink u_res (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_tdata  (res_tdata),
    .res_tuser  (res_tuser),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready)
  );

  dma_model u_dma (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_bank_free (fill_bank_free),
    .req_channel    (req_channel),
    .req_valid      (req_valid),
    .req_ready      (req_ready)
  );

  reset_monitor u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .act_tready     (act_tready),
    .res_tvalid     (res_tvalid),
    .fill_tready    (fill_tready),
    .req_valid      (req_valid),
    .fill_bank_free (fill_bank_free),
    .judged         (judged)
  );

  request_timer u_request_timer (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (act_tdata),
    .act_tuser  (act_tuser),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready),
    .req_valid  (req_valid),
    .req_ready  (req_ready)
  );

  stream_rules #(.WIDTH(259), .NAME("res")) u_res_rules (
    .clk     (clk),
    .judged  (judged),
    .valid   (res_tvalid),
    .ready   (res_tready),
    .payload ({res_tlast, res_tuser, res_tdata})
  );

  stream_rules #(.WIDTH(12), .NAME("req")) u_req_rules (
    .clk     (clk),
    .judged  (judged),
    .valid   (req_valid),
    .ready   (req_ready),
    .payload (req_channel)
  );

  // Run state
  string run_name;
  string test;
  string tests[$];
  bit seed_given;
  int seed;
  real period_ns;
  realtime low_time;
  realtime high_time;
  longint cycle;
  longint deadline;
  int errors;
  string first_error;
  gemv_model_status status;
  int fill_wait_limit;
  longint fill_quiet_since;
  longint quiet_at_status;

  // first cycles of status beats on offer and of fill_tready low
  longint status_offers[$];
  longint fill_ready_falls[$];
  bit status_on_offer;
  bit fill_ready_before;

  // Read and clear timing: command and capture after an idle command is
  // offered, and the bounds found for a fill beat's count latency
  int command_delay;
  int capture_delay;
  int fill_count_low;
  int fill_count_high;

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

  // Cycle count, watchdog and fill-side records
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) begin
      error($sformatf("watchdog: run not finished by cycle %0d", deadline));
      finish_run();
    end
    if (fill_wait_limit > 0 && u_dma.wait_cycles > fill_wait_limit) begin
      error($sformatf("fill_tvalid && !fill_tready held over %0d cycles", fill_wait_limit));
      finish_run();
    end
    if (fill_tready !== 1'b0 || fill_bank_free !== 2'b00)
      fill_quiet_since <= cycle + 1;
    if (res_tvalid && res_tready && res_tuser == 2'b11)
      quiet_at_status <= fill_quiet_since;
    if (res_tvalid === 1'b1 && res_tuser === 2'b11 && !status_on_offer)
      status_offers.push_back(cycle);
    status_on_offer <= res_tvalid === 1'b1 && res_tuser === 2'b11 && res_tready !== 1'b1;
    if (fill_tready !== 1'b1 && fill_ready_before)
      fill_ready_falls.push_back(cycle);
    fill_ready_before <= fill_tready === 1'b1;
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
    $display("[%0d] %s: %s", cycle, test, message);
  endfunction

  function int total_errors();
    return errors + u_res.errors + u_dma.errors + u_reset.errors + u_res_rules.errors + u_req_rules.errors +
           u_request_timer.errors;
  endfunction

  function string first_failure();
    if (first_error != "")
      return first_error;
    if (u_res.first_error != "")
      return u_res.first_error;
    if (u_dma.first_error != "")
      return u_dma.first_error;
    if (u_reset.first_error != "")
      return u_reset.first_error;
    if (u_res_rules.first_error != "")
      return u_res_rules.first_error;
    if (u_request_timer.first_error != "")
      return u_request_timer.first_error;
    return u_req_rules.first_error;
  endfunction

  function void finish_run();
    if (total_errors() > 0) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, total_errors(), first_failure());
      $error("BENCH FAIL");
    end else begin
      $display("%s: %0d result beats, %0d requests and %0d fill beats checked, %0d resets, %0d cycles in reset",
               run_name, u_res.beats_taken, u_dma.requests_taken, u_dma.beats_taken, u_reset.resets,
               u_reset.checked_cycles);
      $display("%s: %0d requests timed from their flagging beat", run_name, u_request_timer.checked);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Waiting tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every expected beat has arrived and the sources are empty.
  task automatic wait_done(string what, int limit);
    longint start;
    start = cycle;
    while (u_res.outstanding() > 0 || u_act.pending() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d result beats and %0d activation beats still outstanding after %0d cycles",
                        what, u_res.outstanding(), u_act.pending(), limit));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // Reset of the given length in cycles; every stream end drops its traffic.
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    u_res.flush();
    status.reset();
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Stimulus values

  // Ordinary element of a token whose largest exponent field is top:
  // zero, a subnormal, or a normal value with a field from top - 10 to top
  function automatic logic [15:0] small_value(int top);
    logic [15:0] value;
    int draw;
    int lowest;
    draw = $urandom_range(99);
    value[15] = 1'($urandom_range(1));
    value[9:0] = 10'($urandom_range(1023));
    lowest = (top > 11) ? top - 10 : 1;
    if (draw < 4)
      return 16'h0000;
    if (draw < 7 || top < 1)
      value[14:10] = 5'd0;
    else
      value[14:10] = 5'($urandom_range(top, lowest));
    return value;
  endfunction

  // Outlier: over RUN_THRESHOLD, now and then by the least step
  function automatic logic [15:0] large_value();
    logic [15:0] value;
    value[15] = 1'($urandom_range(1));
    if ($urandom_range(9) == 0)
      return {value[15], RUN_THRESHOLD + 15'd1};
    value[14:10] = 5'($urandom_range(30, 20));
    value[9:0] = 10'($urandom_range(1023));
    if (value[14:0] <= RUN_THRESHOLD)
      value[14:0] = RUN_THRESHOLD + 15'd1;
    return value;
  endfunction

  // Column value: mostly a magnitude from 2^-5 to under 8, and now and
  // then zero, a subnormal or any other finite value
  function automatic logic [15:0] column_value();
    logic [15:0] value;
    int draw;
    draw = $urandom_range(99);
    value[15] = 1'($urandom_range(1));
    value[9:0] = 10'($urandom_range(1023));
    if (draw < 3)
      return {value[15], 15'd0};
    if (draw < 6)
      value[14:10] = 5'd0;
    else if (draw < 16)
      value[14:10] = 5'($urandom_range(30, 1));
    else
      value[14:10] = 5'($urandom_range(17, 10));
    return value;
  endfunction

  // Token of small values whose largest exponent field is top. In half of
  // the tokens a single element holds that field.
  function automatic void fill_token(gemv_model_tile tile, int t, int top);
    if ($urandom_range(1)) begin
      for (int c = 0; c < CHANNELS; c++)
        tile.act[t][c] = small_value(top);
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        tile.act[t][c] = small_value(top - 1);
      tile.act[t][$urandom_range(255)][14:10] = 5'(top);
    end
  endfunction

  // Tile of small values with outliers in the given number of channels.
  // With last_token set, the first outlier is in the last token.
  function automatic gemv_model_tile random_tile(int tokens, int flags, bit last_token = 1'b1,
                                                 bit first_token = 1'b0);
    gemv_model_tile tile;
    int channel;
    int token;
    bit used[256];
    tile = new();
    tile.tokens = tokens;
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < CHANNELS; c++)
        tile.weight[r][c] = 4'($urandom_range(15));

    // Each token has its own range, so that the token exponents vary.
    for (int t = 0; t < tokens; t++)
      fill_token(tile, t, $urandom_range(19, 1));
    for (int c = 0; c < CHANNELS; c++)
      used[c] = 1'b0;
    for (int i = 0; i < flags; i++) begin
      do
        channel = $urandom_range(255);
      while (used[channel]);
      used[channel] = 1'b1;
      if (first_token)
        token = 0;
      else if (i == 0 && last_token)
        token = tokens - 1;
      else
        token = $urandom_range(tokens - 1);
      tile.act[token][channel] = large_value();

      // later elements of a flagged channel are large now and then
      for (int t = token + 1; t < tokens; t++)
        if ($urandom_range(3) == 0)
          tile.act[t][channel] = large_value();
    end
    return tile;
  endfunction

  // Positive element whose INT8 code is the given value (1 to 127) in a
  // token whose exponent is 15
  function automatic logic [15:0] coded_value(int code);
    int top;
    int significand;
    top = 6;
    while (!code[top])
      top--;
    significand = code << (10 - top);
    return {1'b0, 5'(9 + top), 10'(significand)};
  endfunction

  // Spread a sum of weight codes over a range of channels, each code 0 to
  // 7 and all negated when asked.
  function automatic void spread_weights(gemv_model_tile tile, int row, int first, int count, int total,
                                         bit negative);
    int offset;
    int value;
    offset = $urandom_range(count - 1);
    for (int i = 0; i < count; i++) begin
      value = total / count + ((i < total % count) ? 1 : 0);
      tile.weight[row][first + (i + offset) % count] = 4'(negative ? -value : value);
    end
  endfunction

  // Scoreboard

  // Number and analyse a tile as the next tile packet, and draw its columns.
  function automatic void prepare_tile(gemv_model_tile tile);
    tile.number = status.tile_count;
    tile.threshold = status.threshold;
    tile.analyse();
    for (int s = 0; s < tile.slots; s++)
      for (int r = 0; r < ROWS; r++)
        tile.column[s][r] = column_value();
  endfunction

  // Compute the tile and hand its weights to the DMA.
  function automatic void load_tile(gemv_model_tile tile);
    tile.compute();
    u_dma.push_weights(tile);
  endfunction

  // Send a tile packet and expect its requests and results. The header
  // field defaults to the tile's number; stray_first and early_last put a
  // first flag or tlast on the data beat of that index.
  function automatic void send_tile(gemv_model_tile tile, int header_field = -1, int stray_first = -1,
                                    int early_last = -1);
    int field;
    int beats;
    logic last;
    beats = 16 * tile.tokens;
    if (tile.number != status.tile_count || tile.threshold != status.threshold)
      error($sformatf("bench: tile prepared for count %0d and threshold %h, sent at count %0d and threshold %h",
                      tile.number, tile.threshold, status.tile_count, status.threshold));
    status.accept_tile(tile);

    // header and data beats
    field = (header_field < 0) ? tile.number : header_field;
    if (field % 16 != tile.number % 16)
      status.count_act();
    u_act.push(tile.header(field), 2'b01, 1'b0);
    for (int b = 0; b < beats; b++) begin
      last = (early_last < 0) ? (b == beats - 1) : (b == early_last);
      u_act.push(tile.act_beat(b), (b == stray_first) ? 2'b01 : 2'b00, last);
    end
    if (stray_first >= 0)
      status.count_act();
    if (early_last >= 0)
      status.count_act(2);

    // requests and results
    for (int s = 0; s < tile.slots; s++)
      u_dma.expect_request(tile, s);
    for (int b = 0; b < beats; b++)
      u_res.expect_beat(tile.result_beat(b), (b == 0) ? 2'b01 : 2'b00, b == beats - 1,
                        $sformatf("tile %0d beat %0d (token %0d rows %0d-%0d)", tile.number, b, b / 16,
                                  16 * (b % 16), 16 * (b % 16) + 15));
  endfunction

  function automatic gemv_model_tile run_tile(int tokens, int flags, bit last_token = 1'b1);
    gemv_model_tile tile;
    tile = random_tile(tokens, flags, last_token);
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);
    return tile;
  endfunction

  function automatic logic [255:0] command(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = opcode;
    beat[15:8] = address;
    beat[63:32] = data;
    return beat;
  endfunction

  function automatic void send_write(logic [7:0] address, logic [31:0] data, bit last = 1'b1);
    u_act.push(command(OP_WRITE, address, data), 2'b11, last);
    status.write_register(address, data);
    if (!last)
      status.count_act();
  endfunction

  function automatic void expect_status(logic [7:0] kind, string label);
    u_res.expect_beat(status.status_beat(kind), 2'b11, 1'b1, label);
  endfunction

  function automatic void send_status();
    u_act.push(command(OP_STATUS, 8'h00, 32'h0), 2'b11, 1'b1);
    expect_status(KIND_STATUS, $sformatf("status after tile count %0d", status.tile_count));
  endfunction

  // Read and clear. Revisions A and B send nothing and count the opcode.
  function automatic void send_read_clear(logic [255:0] ignore = '0);
    u_act.push(command(OP_READ_CLEAR, 8'h00, 32'h0), 2'b11, 1'b1);
    if (revision_c)
      u_res.expect_beat(status.read_and_clear(KIND_STATUS), 2'b11, 1'b1,
                        $sformatf("read and clear after tile count %0d", status.tile_count), ignore);
    else
      status.count_act();
  endfunction

  // Data beats outside a packet, each discarded and counted in ERR_ACT
  function automatic void send_stray_act(int count);
    for (int i = 0; i < count; i++)
      u_act.push(256'(i), 2'b00, 1'b0);
    status.count_act(count);
  endfunction

  // ERR_FILL of a status beat
  function automatic int fill_errors_of(logic [255:0] beat);
    return int'(beat[63:48]);
  endfunction

  // MBIST start; a run sets the expected flags, a rejection changes nothing.
  function automatic void send_mbist(bit runs, logic [42:0] flags = '0);
    u_act.push(command(OP_MBIST, 8'h00, 32'h0), 2'b11, 1'b1);
    if (runs) begin
      status.mbist_fail = flags;
      status.mbist_done = 1'b1;
      expect_status(KIND_MBIST, "MBIST report");
    end else begin
      expect_status(KIND_REJECTED, "MBIST rejected");
    end
  endfunction

  // Wait for the given number of finished packets in all.
  task automatic wait_packets(int count, string what, int limit);
    longint start;
    start = cycle;
    while (u_res.packet_first.size() < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d packets after %0d cycles, expected %0d", what, u_res.packet_first.size(),
                        limit, count));
        finish_run();
      end
    end
  endtask

  // MBIST start with a tile packet queued behind it. The DMA holds the
  // tile's weights until the report has arrived, as software must.
  task automatic mbist_with_tile_behind(int tokens, int flags);
    int packets;
    packets = u_res.packet_first.size() + u_res.outstanding_packets();
    u_dma.weights_enabled = 1'b0;
    send_mbist(1'b1);
    void'(run_tile(tokens, flags));
    wait_packets(packets + 1, "MBIST report", 20000);
    u_dma.weights_enabled = 1'b1;
  endtask

  // Cycle of the last command beat taken
  function automatic longint last_command_cycle();
    for (int i = u_act.packet_users.size() - 1; i >= 0; i--)
      if (u_act.packet_users[i] == 2'b11)
        return u_act.packet_cycles[i];
    return -1;
  endfunction

  // Mean cycles between result packets first .. last (packet indices)
  function automatic int packet_interval(int first, int last);
    if (last <= first || last >= u_res.packet_first.size())
      return -1;
    return int'((u_res.packet_first[last] - u_res.packet_first[first]) / (last - first));
  endfunction

  // Cycles per tile from the specification's schedule, with 5% allowed
  function automatic int tile_cycle_limit(int tokens, int slots);
    int passes;
    int length;
    passes = (32 * tokens + LANES - 1) / LANES;
    length = (LANES * slots + 1) / 2;
    if (length < 256)
      length = 256;
    return passes * length + (passes * length) / 20;
  endfunction

  // Runs

  task automatic run_workload();
    gemv_model_tile tile;
    int slots;
    int interval;
    int limit;
    progress("10 sustained 8-token tiles with outliers, DMA latency 300");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    u_res.ready_percent = 95;
    slots = 0;
    for (int i = 0; i < 10; i++) begin
      tile = run_tile(8, $urandom_range(5, 2));
      if (tile.slots > slots)
        slots = tile.slots;
    end
    send_status();
    while (u_res.packet_first.size() < 10) begin
      wait_cycles(2048);
      progress($sformatf("%0d tiles done", u_res.packet_first.size()));
    end
    wait_done("workload", 30000);

    // skip the first two packets
    interval = packet_interval(2, 9);
    limit = tile_cycle_limit(8, slots);
    $display("FIGURE tile_cycles %0d", interval);
    if (interval < 0 || interval > limit)
      error($sformatf("tile_cycles %0d over %0d", interval, limit));
  endtask

  task automatic run_tile_cycles();
    int flag_counts[3] = '{0, 4, 16};
    int slots[3];
    gemv_model_tile tile;
    int interval;
    int limit;
    progress("sustained tiles with 0, 4 and 16 outliers");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    for (int group = 0; group < 3; group++) begin
      for (int i = 0; i < 5; i++) begin
        tile = run_tile(8, flag_counts[group]);
        slots[group] = tile.slots;
      end
    end
    while (u_res.packet_first.size() < 15) begin
      wait_cycles(2048);
      progress($sformatf("%0d tiles done", u_res.packet_first.size()));
    end
    wait_done("tile cycles", 20000);
    for (int group = 0; group < 3; group++) begin
      interval = packet_interval(5 * group + 2, 5 * group + 4);
      limit = tile_cycle_limit(8, slots[group]);
      $display("FIGURE tile_cycles_%0d %0d", flag_counts[group], interval);
      if (interval < 0 || interval > limit)
        error($sformatf("%0d outliers: %0d cycles a tile, over %0d", flag_counts[group], interval, limit));
    end
  endtask

  task automatic run_mbist();
    longint command_cycle;
    longint cycles;
    logic [42:0] flags;
    int fault_index;

    progress("one tile, then MBIST of all 43 SRAMs while idle");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    void'(run_tile(2, 1));
    wait_done("first tile", 8000);
    send_mbist(1'b1);
    wait_done("clean MBIST", 25000);
    command_cycle = last_command_cycle();
    cycles = u_res.packet_last[u_res.packet_last.size() - 1] - command_cycle + 1;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 3000)
      error($sformatf("MBIST exchange took %0d cycles, not under 3000", cycles));
    if (quiet_at_status > command_cycle + MBIST_QUIET_LATENCY)
      error($sformatf("fill side not quiet through the MBIST run (quiet from cycle %0d, command at %0d)",
                      quiet_at_status, command_cycle));

    // stuck bit in partition 3, weight SRAM 2
    fault_index = status.sram_index(3, 2);
    progress($sformatf("MBIST with a stuck bit in u_part3 u_wbank2 (flag %0d)", fault_index));
    sram_fault_pkg::target_a = "u_part3";
    sram_fault_pkg::target_b = "u_wbank2";
    sram_fault_pkg::fault_bit = 37;
    flags = '0;
    flags[fault_index] = 1'b1;
    send_mbist(1'b1, flags);
    wait_done("faulty MBIST", 25000);

    // the flag stays until the next test, and tiles still compute
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
    progress("fault cleared, one tile and a status read");
    void'(run_tile(2, 2));
    send_status();
    wait_done("tile after MBIST", 8000);

    // The tile left its weights in bank 1, which no operation of the test
    // may compare before writing it.
    fault_index = status.sram_index(5, 3);
    progress($sformatf("MBIST after the tile, with a stuck bit in u_part5 u_wbank3 (flag %0d)", fault_index));
    sram_fault_pkg::target_a = "u_part5";
    sram_fault_pkg::target_b = "u_wbank3";
    sram_fault_pkg::fault_bit = 40;
    flags = '0;
    flags[fault_index] = 1'b1;
    send_mbist(1'b1, flags);
    wait_done("MBIST after a tile", 25000);
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
  endtask

  task automatic run_mbist_reject();
    gemv_model_tile first;
    gemv_model_tile second;

    // a full bank
    progress("MBIST while weight bank 0 holds a prefetched tile");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    first = random_tile(4, 2);
    prepare_tile(first);
    load_tile(first);
    while (u_dma.tiles_sent < 1)
      wait_cycles(16);
    wait_cycles(16);
    send_mbist(1'b0);
    wait_done("MBIST rejected, bank full", 2000);
    progress("prefetched tile sent after the rejection");
    send_tile(first);
    wait_done("prefetched tile", 8000);

    // a filling bank
    progress("MBIST while weight bank 1 is filling");
    second = random_tile(4, 2);
    prepare_tile(second);
    u_dma.stall_at_beat = 500;
    u_dma.stall_cycles = 3000;
    load_tile(second);
    while (u_dma.weights_taken < 500)
      wait_cycles(16);
    send_mbist(1'b0);
    wait_done("MBIST rejected, bank filling", 2000);
    progress("filling tile sent after the rejection");
    send_tile(second);
    wait_done("filling tile", 8000);

    // nothing held: the test runs, with a tile queued behind it
    progress("MBIST with both banks empty, a tile queued behind it");
    mbist_with_tile_behind(2, 1);
    wait_done("MBIST and tile", 12000);
  endtask

  // Infinities and NaNs of both signs at the reset threshold, at 0x7C00,
  // 0x7BFF and a low one: alone, beside finite outliers and beside the
  // largest finite value, with slots free and with slots full. Every result
  // and the OVERFLOW count are checked against the model, which follows
  // revision A or B of the interface as +revision gives.
  task automatic run_nonfinite();
    gemv_model_tile tile;
    logic [14:0] thresholds[4] = '{15'h7FFF, 15'h7C00, 15'h7BFF, 15'h1000};
    logic [15:0] nonfinite[6] = '{16'h7C00, 16'hFC00, 16'h7E00, 16'hFE00, 16'h7C01, 16'hFD55};
    progress($sformatf("infinities and NaNs, interface revision %s",
                       revision_c ? "C" : (revision_b ? "B" : "A")));
    foreach (thresholds[k]) begin
      send_write(REG_THRESHOLD, 32'(thresholds[k]));

      // alone, among elements far under every threshold
      progress($sformatf("threshold %h: infinities and NaNs alone", thresholds[k]));
      tile = random_tile(2, 0);
      for (int t = 0; t < 2; t++)
        fill_token(tile, t, 3);
      tile.act[0][3] = nonfinite[0];
      tile.act[0][200] = nonfinite[3];
      tile.act[1][5] = nonfinite[1];
      tile.act[1][9] = nonfinite[2];
      prepare_tile(tile);
      load_tile(tile);
      send_tile(tile);

      // beside finite outliers and the largest finite value, slots free
      progress($sformatf("threshold %h: beside finite outliers", thresholds[k]));
      tile = random_tile(3, 0);
      for (int t = 0; t < 3; t++)
        fill_token(tile, t, 3);
      tile.act[0][20] = 16'h7BFF;
      tile.act[0][21] = 16'hFBFF;
      tile.act[0][22] = 16'h5800;
      tile.act[1][23] = 16'hD9AB;
      tile.act[1][24] = nonfinite[4];
      tile.act[2][20] = nonfinite[5];
      tile.act[2][25] = nonfinite[0];
      tile.act[2][26] = 16'h4400;
      prepare_tile(tile);
      load_tile(tile);
      send_tile(tile);

      // slots full: 16 channels flagged in token 0 first, by finite values
      // at the low threshold and by infinities and NaNs above it, then more
      progress($sformatf("threshold %h: slots full before infinities and NaNs", thresholds[k]));
      tile = random_tile(2, 0);
      for (int t = 0; t < 2; t++)
        fill_token(tile, t, 3);
      for (int c = 0; c < 16; c++)
        tile.act[0][c] = (thresholds[k] < 15'h7BFF) ? {1'(c % 2), 5'd24, 10'(c)} : nonfinite[c % 6];
      tile.act[0][100] = nonfinite[0];
      tile.act[0][101] = nonfinite[2];
      tile.act[1][102] = nonfinite[1];
      tile.act[1][103] = 16'h7BFF;
      prepare_tile(tile);
      load_tile(tile);
      send_tile(tile);
      send_status();
      wait_done($sformatf("threshold %h", thresholds[k]), 20000);
    end
  endtask

  task automatic run_limits();
    gemv_model_tile tile;
    int mark;
    int large_sums[ROWS];
    logic [7:0] unknown_opcodes[10] = '{8'h00, 8'h04, 8'h07, 8'h41, 8'h42, 8'h43, 8'h81, 8'h82, 8'h83,
                                        8'hFF};

    // reset threshold: infinity and NaN stay in the INT8 path
    progress("T = 1, no flags, infinity and NaN under the reset threshold");
    tile = random_tile(1, 0);
    tile.act[0][3] = 16'h7C00;
    tile.act[0][4] = 16'hFC00;
    tile.act[0][5] = 16'h7E00;
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);
    send_status();

    // Under the run threshold no element over field 20 stays in the INT8
    // path, so these exponents are taken under the reset threshold.
    progress("T = 8 and T = 3, token exponents 21 to 30 and 1 under the reset threshold");
    tile = random_tile(8, 0);
    for (int t = 0; t < 8; t++)
      fill_token(tile, t, 21 + t);
    prepare_tile(tile);
    load_tile(tile);
    for (int t = 0; t < 8; t++)
      if (tile.exponent[t] != 21 + t)
        error($sformatf("scenario not reached: token %0d exponent %0d", t, tile.exponent[t]));
    send_tile(tile);
    tile = random_tile(3, 0);
    fill_token(tile, 0, 29);
    fill_token(tile, 1, 30);
    fill_token(tile, 2, 1);
    prepare_tile(tile);
    load_tile(tile);
    for (int t = 0; t < 3; t++)
      if (tile.exponent[t] != ((t == 2) ? 1 : 29 + t))
        error($sformatf("scenario not reached: token %0d exponent %0d", t, tile.exponent[t]));
    send_tile(tile);

    progress("T = 8 with 16 flagged channels, one in the last token");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    void'(run_tile(8, 16));

    progress("T = 4 with 17 channels over the threshold");
    tile = random_tile(4, 17, 1'b0);
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);

    progress("T = 8, one flag in the last token, token 2 all zero");
    tile = random_tile(8, 1);
    for (int c = 0; c < CHANNELS; c++)
      tile.act[2][c] = 16'h0000;
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);

    progress("T = 2, token 0 all over the threshold");
    tile = random_tile(2, 0);
    for (int c = 0; c < CHANNELS; c++)
      tile.act[0][c] = large_value();
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);

    // magnitudes equal to the threshold are not over it
    progress("T = 2, elements at the threshold and one step over it");
    tile = random_tile(2, 0);
    tile.act[0][7] = {1'b0, RUN_THRESHOLD};
    tile.act[0][8] = {1'b1, RUN_THRESHOLD};
    tile.act[0][9] = {1'b0, RUN_THRESHOLD + 15'd1};
    tile.act[1][7] = {1'b1, RUN_THRESHOLD + 15'd1};
    prepare_tile(tile);
    load_tile(tile);
    send_tile(tile);

    // infinity and NaN in slots, and a zero column value
    progress("T = 3, infinity and NaN flagged in token 1");
    tile = random_tile(3, 0);
    tile.act[1][10] = 16'h7C00;
    tile.act[1][11] = 16'hFC00;
    tile.act[1][12] = 16'h7E00;
    tile.act[2][10] = 16'h7C00;
    prepare_tile(tile);
    tile.column[0][7] = 16'h0000;
    load_tile(tile);
    send_tile(tile);
    send_status();
    wait_done("special tokens", 20000);

    // Token 0 has codes of 127 in channels 0 to 235 and of 1 in the rest.
    // Each row's sum lies over 2^16 with its round bit set, the bit above
    // it clear, and one set bit below it, which is the FP32 fraction's bit
    // 7. BF16 then rounds up on that bit alone.
    progress("T = 2, sums over 2^16 whose BF16 rounding turns on their lowest bits");
    tile = random_tile(2, 0);
    for (int c = 0; c < CHANNELS; c++)
      tile.act[0][c] = coded_value((c < 236) ? 127 : 1);
    for (int r = 0; r < ROWS; r++) begin
      if (r % 4 < 2)
        large_sums[r] = 131072 + 2048 * $urandom_range(30) + 514;
      else
        large_sums[r] = 65536 + 1024 * $urandom_range(60) + 257;
      spread_weights(tile, r, 0, 236, large_sums[r] / 127, r % 2);
      spread_weights(tile, r, 236, 20, large_sums[r] % 127, r % 2);
      if (r % 2)
        large_sums[r] = -large_sums[r];
    end
    prepare_tile(tile);
    load_tile(tile);
    for (int r = 0; r < ROWS; r++)
      if (tile.sum[0][r] != large_sums[r] || tile.exponent[0] != 15)
        error($sformatf("scenario not reached: row %0d sum %0d at exponent %0d, planned %0d at 15", r,
                        tile.sum[0][r], tile.exponent[0], large_sums[r]));
    send_tile(tile);

    // Slot products that cancel to 2^-20 (token 0) and 2^-15 (token 1) of
    // their size, so that each ring sum is normalized by 21 and 16 places
    progress("T = 2, two slots whose products nearly cancel");
    tile = random_tile(2, 0);
    for (int c = 0; c < CHANNELS; c++)
      tile.act[0][c] = 16'h0000;
    tile.act[0][40] = 16'h5401;
    tile.act[0][41] = 16'h5402;
    tile.act[1][40] = 16'h5420;
    tile.act[1][41] = 16'h5421;
    prepare_tile(tile);
    for (int r = 0; r < ROWS; r++) begin
      tile.column[0][r] = (r % 2) ? 16'hBC01 : 16'h3C01;
      tile.column[1][r] = (r % 2) ? 16'h3C00 : 16'hBC00;
    end
    load_tile(tile);
    if (tile.slots != 2 || tile.fp_sum[0][0] != 32'h3880_0000 || tile.fp_sum[1][1] != 32'hBB00_0000)
      error($sformatf("scenario not reached: %0d slots, sums %h and %h, planned 2^-14 and -2^-9", tile.slots,
                      tile.fp_sum[0][0], tile.fp_sum[1][1]));
    send_tile(tile);
    wait_done("rounding and cancellation", 8000);

    // long back-pressure on every side
    progress("fill stalled 600 cycles, req_ready low 400, res_tready low 800");
    mark = int'(u_res.beats_taken);
    u_dma.fill_stall_from = u_dma.cycle + 300;
    u_dma.fill_stall_to = u_dma.cycle + 900;
    u_dma.request_stall_from = u_dma.cycle;
    u_dma.request_stall_to = u_dma.cycle + 400;
    void'(run_tile(8, 3));
    void'(run_tile(4, 2, 1'b0));
    while (u_res.beats_taken == mark)
      wait_cycles(1);
    u_res.stall_from = u_res.cycle + 2;
    u_res.stall_to = u_res.cycle + 802;
    wait_done("back-pressure", 20000);

    // misfits and register access
    progress("misfit packets, register writes and status reads");
    send_write(8'h05, 32'h1234);
    send_write(8'h80, 32'h1234);
    send_write(8'h41, 32'h1234);
    foreach (unknown_opcodes[i]) begin
      u_act.push(command(unknown_opcodes[i], 8'h00, 32'h1234), 2'b11, 1'b1);
      if (revision_c && unknown_opcodes[i] == OP_READ_CLEAR)
        u_res.expect_beat(status.read_and_clear(KIND_STATUS), 2'b11, 1'b1, "read and clear among unknown opcodes");
      else
        status.count_act();
    end
    send_status();
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD), 1'b0);
    u_act.push(256'd0, 2'b01, 1'b0);
    status.count_act();
    u_act.push(256'd9, 2'b01, 1'b0);
    u_act.push(256'd0, 2'b00, 1'b0);
    u_act.push(256'd0, 2'b00, 1'b1);
    status.count_act(3);

    // wrong header number, misplaced tlast and first flag, a column with
    // a wrong tag and a repeated weight beat
    tile = random_tile(2, 1);
    prepare_tile(tile);
    u_dma.wrong_tag_columns = 1;
    u_dma.repeat_weight_beat = 100;
    status.count_fill(17);
    load_tile(tile);
    send_tile(tile, tile.number + 5, 9, 20);
    send_status();
    send_write(REG_CLEAR, 32'h0);
    send_status();
    wait_done("misfits", 8000);
    if (u_dma.misfit_beats != 17)
      error($sformatf("bench: %0d misfit fill beats sent, 17 planned", u_dma.misfit_beats));
  endtask

  task automatic run_eager_dma();
    progress("eager DMA, first activations 3000 cycles late");
    fill_wait_limit = 64;
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    u_act.start_cycle = u_act.cycle + 3000;
    for (int i = 0; i < 4; i++)
      void'(run_tile(4, $urandom_range(3, 1)));
    while (u_res.packet_first.size() < 4) begin
      wait_cycles(1000);
      progress($sformatf("%0d tiles done, longest fill wait %0d", u_res.packet_first.size(), u_dma.longest_wait));
    end
    wait_done("eager DMA", 10000);
    progress($sformatf("longest fill wait %0d cycles", u_dma.longest_wait));
  endtask

  task automatic run_fill_burst();
    int worst;
    int cycles;
    longint finish;
    progress("back-to-back fill: 1024 weight beats and 16 columns interleaved");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    u_dma.interleave = 1'b1;
    u_dma.latency = 100;
    for (int i = 0; i < 5; i++) begin
      gemv_model_tile tile;
      tile = random_tile(8, 16, 1'b0, 1'b1);
      prepare_tile(tile);
      load_tile(tile);
      send_tile(tile);
    end
    while (u_res.packet_first.size() < 5) begin
      wait_cycles(2048);
      progress($sformatf("%0d tiles done", u_res.packet_first.size()));
    end
    wait_done("fill burst", 10000);

    // Each refill from weight beat 0 to its last beat. Tiles 0 and 1 are
    // fetched before their activations arrive, so steady state starts at 2.
    worst = 0;
    for (int i = 0; i < u_dma.refill_start.size(); i++) begin
      longint low;
      finish = u_dma.refill_weights_end[i];
      low = u_dma.refill_weights_end_low[i];
      for (int j = 0; j < u_dma.column_end.size(); j++)
        if (u_dma.column_numbers[j] == u_dma.refill_numbers[i] && u_dma.column_end[j] > finish) begin
          finish = u_dma.column_end[j];
          low = u_dma.column_end_low[j];
        end
      cycles = int'(finish - u_dma.refill_start[i] + 1);
      progress($sformatf("tile %0d refill %0d cycles, fill_tvalid low %0d of them", u_dma.refill_numbers[i],
                         cycles, low - u_dma.refill_start_low[i]));
      if (i >= 2 && cycles > worst)
        worst = cycles;
    end
    $display("FIGURE refill_cycles %0d", worst);
    if (worst > 1300)
      error($sformatf("refill took %0d cycles, over 1300", worst));
  endtask

  task automatic run_mbist_late_column();
    gemv_model_tile first;
    gemv_model_tile second;
    longint taken;

    progress("tile A waits for a late column, MBIST arrives, tile B prefetched");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    u_dma.latency = 1500;
    first = random_tile(4, 1, 1'b0, 1'b1);
    prepare_tile(first);
    load_tile(first);
    send_tile(first);
    send_mbist(1'b0);
    second = random_tile(4, 2);
    prepare_tile(second);
    load_tile(second);
    send_tile(second);
    taken = u_dma.requests_taken;
    while (u_dma.requests_taken == taken)
      wait_cycles(1);
    u_dma.latency = 300;
    wait_done("A, MBIST and B", 16000);

    progress("MBIST with the DMA stopped, then tile C");
    mbist_with_tile_behind(2, 1);
    send_status();
    wait_done("MBIST and C", 12000);
  endtask

  task automatic run_reset_mid_traffic();
    gemv_model_tile tile;
    int outstanding;

    progress("reset at weight beat 600 with columns outstanding and a packet half sent");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    tile = random_tile(8, 3, 1'b0, 1'b1);
    prepare_tile(tile);
    load_tile(tile);
    // flags in token 0 leave about 300 cycles before weight beat 600
    u_act.start_cycle = u_act.cycle + 380;
    u_act.gap_percent = 75;
    send_tile(tile);
    while (u_dma.weights_taken < 600)
      wait_cycles(1);
    outstanding = u_dma.requests_taken - u_dma.column_end.size();
    progress($sformatf("weight beat %0d, %0d requests taken, %0d columns outstanding, %0d activation beats taken, %0d left",
                       u_dma.weights_taken, u_dma.requests_taken, outstanding, u_act.beats_taken, u_act.pending()));
    if (outstanding < 2)
      error($sformatf("scenario not reached: %0d columns outstanding at weight beat 600", outstanding));
    if (u_act.pending() == 0 || u_act.beats_taken < 2)
      error("scenario not reached: the activation packet is not in mid-transfer");
    apply_reset(8);
    u_act.gap_percent = 0;

    // an access in the first cycle after rst_n rises, held until taken
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    progress("after reset: two tiles and a status read");
    void'(run_tile(4, 2));
    void'(run_tile(4, 1, 1'b0));
    send_status();
    wait_done("tiles after reset", 12000);
  endtask

  task automatic run_resets();
    int wait_length;
    int stale_act;
    int mark;
    progress("resets at random points of random traffic");
    for (int round = 0; round < 3; round++) begin
      send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
      u_dma.gap_percent = 10;
      u_act.gap_percent = 10;
      for (int i = 0; i < 3; i++)
        void'(run_tile($urandom_range(4, 1), $urandom_range(3)));
      wait_length = $urandom_range(2500, 200);
      wait_cycles(wait_length);
      progress($sformatf("reset %0d after %0d cycles", round, wait_length));
      apply_reset(8);
      send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
      void'(run_tile(2, 1));
      wait_done("tile after reset", 8000);
    end

    // stale beats of both streams after reset are discarded and counted
    progress("reset with the rest of a packet and a weight tile sent afterwards");
    u_dma.gap_percent = 0;
    u_act.gap_percent = 0;
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    mark = int'(u_act.beats_taken);
    u_act.gap_percent = 75;
    u_act.start_cycle = u_act.cycle + 300;
    void'(run_tile(4, 2, 1'b0));
    while (u_dma.weights_taken < 400 || u_act.beats_taken < mark + 20)
      wait_cycles(1);
    if (u_act.pending() == 0)
      error("scenario not reached: the activation packet is not in mid-transfer");
    u_act.keep_on_reset = 1'b1;
    u_dma.keep_on_reset = 1'b1;
    u_dma.stale_beats = 0;
    apply_reset(8);
    stale_act = u_act.pending();
    progress($sformatf("%0d activation beats, %0d weight beats and %0d column beats left over", stale_act,
                       u_dma.stale_weight_left, u_dma.stale_column_left));
    while (u_act.pending() > 0 || !u_dma.idle())
      wait_cycles(1);
    wait_cycles(16);
    u_act.gap_percent = 0;
    u_act.keep_on_reset = 1'b0;
    u_dma.keep_on_reset = 1'b0;
    status.count_act(stale_act);
    status.count_fill(u_dma.stale_beats);
    send_status();
    void'(run_tile(1, 0));
    wait_done("after stale traffic", 8000);

    // two resets close together
    progress("two resets 3 cycles apart");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    void'(run_tile(4, 2));
    wait_cycles($urandom_range(1500, 300));
    apply_reset(8);
    wait_cycles(3);
    apply_reset(8);
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    void'(run_tile(2, 2));
    send_status();
    wait_done("after two resets", 8000);
  endtask

  task automatic run_back_to_back();
    gemv_model_tile tile;
    int channel;
    progress("17 one-token tiles, one flagged channel each, pairs share a channel");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    u_dma.latency = 1100;
    channel = 0;
    for (int i = 0; i < 17; i++) begin
      tile = random_tile(1, 0);
      if (i % 2 == 0)
        channel = 8 * (i / 2) + $urandom_range(7);
      tile.act[0][channel] = large_value();
      prepare_tile(tile);
      load_tile(tile);
      send_tile(tile);
    end
    while (u_res.packet_first.size() < 17) begin
      wait_cycles(2000);
      progress($sformatf("%0d tiles done", u_res.packet_first.size()));
    end
    wait_done("back to back", 10000);
  endtask

  function automatic real magnitude_of(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  task automatic run_row_scale();
    real scale[ROWS];
    real choices[8] = '{0.0078125, 0.125, 0.5, 2.0, 8.0, 0.37, 1.9, 3.3};
    real weight_fp[SLOTS][ROWS];
    real reference;
    real tolerance;
    real product;
    real got;
    real worst;
    real fp_magnitude;
    real code_sum;
    gemv_model_tile tile;

    progress("row scales not 1, columns stored as W_fp / s_r");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    for (int r = 0; r < ROWS; r++)
      scale[r] = choices[$urandom_range(7)];
    worst = 0.0;
    for (int i = 0; i < 2; i++) begin
      tile = random_tile(8, 5, 1'b0, 1'b1);
      prepare_tile(tile);

      // FP16 weights of the flagged channels, stored divided by the row scale
      for (int s = 0; s < tile.slots; s++)
        for (int r = 0; r < ROWS; r++) begin
          weight_fp[s][r] = fp16_to_real(real_to_fp16(scale[r] * (real'($urandom_range(16000)) - 8000.0) / 1000.0));
          tile.column[s][r] = real_to_fp16(weight_fp[s][r] / scale[r]);
        end
      load_tile(tile);
      send_tile(tile);

      // Double-precision GEMV against the results times s_r. The bound
      // adds the INT8 quantization error (at most one code unit of
      // 2^(E - 21) for each element, times the weight code), the FP16
      // rounding of W_fp / s_r (2^-11 relative), the FP32 additions and
      // the final BF16 rounding (2^-9 relative).
      for (int t = 0; t < tile.tokens; t++)
        for (int r = 0; r < ROWS; r++) begin
          reference = 0.0;
          code_sum = 0.0;
          fp_magnitude = 0.0;
          for (int c = 0; c < CHANNELS; c++) begin
            if (tile.fp_path[t][c]) begin
              product = fp16_to_real(tile.act[t][c]) * weight_fp[tile.slot_of[c]][r];
              reference += product;
              fp_magnitude += magnitude_of(product);
            end else begin
              reference += fp16_to_real(tile.act[t][c]) * scale[r] * real'($signed(tile.weight[r][c]));
              code_sum += magnitude_of(real'($signed(tile.weight[r][c])));
            end
          end
          got = bf16_to_real(tile.result[t][r]) * scale[r];
          tolerance = code_sum * scale[r] * power_of_two(tile.exponent[t] - 21)
                      + fp_magnitude * power_of_two(-10) + fp_magnitude * power_of_two(-20)
                      + magnitude_of(got) * power_of_two(-8);
          if (magnitude_of(got - reference) > tolerance)
            error($sformatf("tile %0d token %0d row %0d: %g x s_r = %g, reference %g, tolerance %g",
                            tile.number, t, r, bf16_to_real(tile.result[t][r]), got, reference, tolerance));
          else if (tolerance > 0.0 && magnitude_of(got - reference) / tolerance > worst)
            worst = magnitude_of(got - reference) / tolerance;
        end
    end
    progress($sformatf("largest error against the double GEMV: %0.3f of the bound", worst));
    wait_done("row scale", 10000);
  endtask

  // One status command of a capture sweep, with a burst of stray fill
  // beats from the given distance to its capture cycle. The packet's
  // ERR_FILL splits the burst, and every split must agree with one latency
  // from a fill beat to its count.
  task automatic capture_step(logic [7:0] opcode, int burst, int distance, ref int straddled, ref int reported);
    logic [255:0] ignore;
    longint start;
    longint capture;
    longint beat_cycle;
    int offers;
    int strays;
    int commands;
    int carried;
    int early;
    int count;

    ignore = '0;
    ignore[63:48] = '1;
    carried = status.err_fill;
    offers = status_offers.size();
    strays = u_dma.stray_cycles.size();
    commands = u_act.packet_cycles.size();

    // command and burst at set cycles
    start = cycle + 8;
    u_act.start_cycle = start;
    if (opcode == OP_READ_CLEAR) begin
      send_read_clear(ignore);
    end else begin
      u_act.push(command(OP_STATUS, 8'h00, 32'h0), 2'b11, 1'b1);
      u_res.expect_beat(status.status_beat(KIND_STATUS), 2'b11, 1'b1, "read status in the sweep", ignore);
    end
    u_dma.stray_from = start + command_delay + capture_delay + distance;
    u_dma.stray_beats = burst;
    wait_done("capture sweep step", 400);
    while (u_dma.stray_beats > 0 || status_offers.size() == offers)
      wait_cycles(1);
    wait_cycles(16);

    // check the timing against the calibration
    capture = status_offers[offers] - 1;
    if (u_act.packet_cycles[commands] - start != command_delay ||
        capture - u_act.packet_cycles[commands] != capture_delay)
      error($sformatf("scenario not reached: command taken %0d and captured %0d cycles later, calibrated %0d and %0d",
                      u_act.packet_cycles[commands] - start, capture - u_act.packet_cycles[commands],
                      command_delay, capture_delay));

    // split the burst
    count = fill_errors_of(u_res.status_taken[u_res.status_taken.size() - 1]);
    reported += count;
    early = count - carried;
    if (early < 0 || early > burst) begin
      error($sformatf("%s: ERR_FILL %0d with %0d carried and a burst of %0d",
                      (opcode == OP_READ_CLEAR) ? "read and clear" : "read status", count, carried, burst));
      early = (early < 0) ? 0 : burst;
    end
    for (int j = 0; j < burst; j++) begin
      beat_cycle = u_dma.stray_cycles[strays + j];
      if (j < early && capture - beat_cycle - 1 < fill_count_high)
        fill_count_high = int'(capture - beat_cycle - 1);
      if (j >= early && capture - beat_cycle > fill_count_low)
        fill_count_low = int'(capture - beat_cycle);
    end
    if (early > 0 && early < burst)
      straddled++;
    if (fill_count_low > fill_count_high)
      error($sformatf("%s with a burst from %0d cycles off the capture: %0d of %0d beats in the packet, %s",
                      (opcode == OP_READ_CLEAR) ? "read and clear" : "read status",
                      u_dma.stray_cycles[strays] - capture, early, burst,
                      "which no single fill count latency explains"));

    // Read and clear leaves the rest of the burst to the next packet.
    status.err_fill = (opcode == OP_READ_CLEAR) ? burst - early : carried + burst;
  endtask

  // Read and clear, interface revision C. At revisions A and B the run
  // checks instead that opcode 0x04 sends nothing and counts in ERR_ACT.
  task automatic run_read_clear();
    gemv_model_tile tile;
    int straddled;
    int reported;
    int sent;
    int late;
    int lost;
    longint start;
    longint capture;
    longint effect;
    longint fall;
    int offers;
    int commands;
    int strays;

    // 0x04 once after reset tells the revisions apart
    progress($sformatf("opcode 0x04 after reset, interface revision %s", revision_c ? "C" : (revision_b ? "B" : "A")));
    apply_reset(8);
    send_stray_act(2);
    send_read_clear();
    send_status();
    wait_done("opcode 0x04 after reset", 2000);
    if (!revision_c) begin
      progress("opcode 0x04 behind a tile: nothing sent, counted in ERR_ACT");
      send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
      void'(run_tile(2, 1));
      send_read_clear();
      send_status();
      wait_done("opcode 0x04 behind a tile", 8000);
      return;
    end

    // Stray beats behind the command wait until its packet has loaded.
    progress("read and clear between stray activation beats");
    send_stray_act(3);
    send_read_clear();
    send_stray_act(2);
    send_status();
    send_read_clear();
    send_read_clear();
    wait_done("stray activation beats", 2000);

    // Tile A counts all three kinds of event, and tile B's overflow goes
    // to the next packet.
    progress("read and clear behind two tiles with counted events, a tile behind it");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    tile = random_tile(4, 18, 1'b0);
    prepare_tile(tile);
    if (tile.overflow == 0)
      error("scenario not reached: tile A has no overflow");
    u_dma.wrong_tag_columns = 1;
    status.count_fill(16);
    load_tile(tile);
    send_tile(tile, tile.number + 3);
    void'(run_tile(2, 17, 1'b0));
    send_read_clear();
    tile = run_tile(3, 19, 1'b0);
    if (tile.overflow == 0)
      error("scenario not reached: tile B has no overflow");
    send_status();
    send_read_clear();
    wait_done("read and clear behind tiles", 12000);

    // Read and clear waits behind a status beat that res_tready holds, and
    // the fill events of that wait must all be in its packet.
    progress("read and clear waiting for the result stream, stray fill beats meanwhile");
    start = cycle + 8;
    commands = u_act.packet_cycles.size();
    offers = status_offers.size();
    strays = u_dma.stray_cycles.size();
    u_act.start_cycle = start;
    u_res.stall_from = start;
    u_res.stall_to = start + 60;
    send_status();
    status.count_fill(10);
    send_read_clear();
    u_dma.stray_from = start + 20;
    u_dma.stray_beats = 10;
    wait_done("read and clear behind a held status beat", 400);
    if (u_act.packet_cycles[commands + 1] >= u_dma.stray_cycles[strays] ||
        status_offers[offers] >= u_dma.stray_cycles[strays] ||
        status_offers[offers + 1] <= u_dma.stray_cycles[strays + 9] + 8)
      error("scenario not reached: the stray fill beats are not all in the wait of the read and clear");

    // calibrate the command and capture times of an idle engine
    progress("stray fill beats swept across the capture cycle, read and clear then read status");
    start = cycle + 8;
    commands = u_act.packet_cycles.size();
    offers = status_offers.size();
    u_act.start_cycle = start;
    send_read_clear();
    wait_done("capture timing", 400);
    command_delay = int'(u_act.packet_cycles[commands] - start);
    capture_delay = int'(status_offers[offers] - 1 - u_act.packet_cycles[commands]);
    progress($sformatf("idle: command taken %0d cycles after it is offered, captured %0d cycles later",
                       command_delay, capture_delay));

    // Every stray beat is in exactly one read-and-clear packet or in the
    // read after them.
    straddled = 0;
    reported = 0;
    sent = 0;
    for (int distance = -CAPTURE_SWEEP; distance <= 2; distance++) begin
      capture_step(OP_READ_CLEAR, 3, distance, straddled, reported);
      sent += 3;
    end
    offers = u_res.status_taken.size();
    send_status();
    wait_done("read after the read-and-clear sweep", 400);
    reported += fill_errors_of(u_res.status_taken[offers]);
    progress($sformatf("%0d stray fill beats, %0d in the packets", sent, reported));
    if (reported != sent)
      error($sformatf("%0d stray fill beats, %0d in the read-and-clear packets and the read after them", sent,
                      reported));

    // the same sweep with read status, which keeps the counts
    for (int distance = -CAPTURE_SWEEP; distance <= 2; distance++)
      capture_step(OP_STATUS, 3, distance, straddled, reported);
    send_status();
    wait_done("after the sweep", 2000);
    if (fill_count_low != fill_count_high || straddled < 4)
      error($sformatf("scenario not reached: %0d bursts across the capture cycle, fill count latency %0d to %0d",
                      straddled, fill_count_low, fill_count_high));
    progress($sformatf("%0d bursts split by the capture cycle, ERR_FILL counts a fill beat %0d cycles after it is taken",
                       straddled, fill_count_low));

    // The capture comes sooner after the command than the reset after
    // rst_n, so the sources go on for RESET_EFFECT cycles after rst_n
    // falls, as the specification allows. Two fill events are counted in
    // the capture cycle and the one before it.
    progress("reset swept across the capture cycle of read and clear");
    send_read_clear();
    wait_done("before the reset sweep", 400);
    u_act.reset_lag = RESET_EFFECT;
    u_dma.reset_lag = RESET_EFFECT;
    lost = 0;
    for (int shift = -RESET_SWEEP; shift <= RESET_SWEEP; shift++) begin
      send_stray_act(2);
      wait_done("stray beats before the reset", 400);
      start = cycle + 8;
      commands = u_act.packet_cycles.size();
      offers = status_offers.size();
      u_act.start_cycle = start;
      u_act.push(command(OP_READ_CLEAR, 8'h00, 32'h0), 2'b11, 1'b1);
      capture = start + command_delay + capture_delay;
      u_dma.stray_from = capture - fill_count_low - 1;
      u_dma.stray_beats = 2;
      fall = capture + shift - RESET_EFFECT;
      while (cycle < fall - 1)
        wait_cycles(1);
      apply_reset(8);

      // first cycle of the reset, as fill_tready shows it
      effect = -1;
      foreach (fill_ready_falls[j])
        if (effect < 0 && fill_ready_falls[j] >= u_reset.low_at)
          effect = fill_ready_falls[j];
      if (effect < 0) begin
        error("fill_tready did not fall in reset");
      end else if (u_act.packet_cycles.size() == commands) begin
        progress($sformatf("reset %0d cycles after rst_n fell, before the command was taken", effect - u_reset.low_at));
      end else begin
        capture = u_act.packet_cycles[commands] + capture_delay;
        progress($sformatf("reset %0d cycles after rst_n fell and %0d from the capture cycle, packet %s",
                           effect - u_reset.low_at, effect - capture,
                           (status_offers.size() > offers) ? "offered" : "lost"));
        if ((status_offers.size() > offers) != (effect > capture + 1))
          error($sformatf("reset %0d cycles from the capture cycle, but the packet was %s", effect - capture,
                          (status_offers.size() > offers) ? "offered" : "not offered"));
        if (effect == capture)
          lost++;
      end

      // counters 0 and no packet after the reset
      wait_cycles(8);
      send_status();
      wait_done("status after reset", 400);
    end
    u_act.reset_lag = 0;
    u_dma.reset_lag = 0;
    if (lost == 0)
      error("scenario not reached: no reset took effect in the capture cycle");

    // The stray fill beats go on across the capture cycle, so the
    // saturated ERR_FILL restarts from the beat counted in that cycle.
    progress("ERR_FILL past 0xFFFF, read and clear in the last beats");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    send_read_clear();
    wait_done("before saturation", 400);
    strays = u_dma.stray_cycles.size();
    offers = status_offers.size();
    u_dma.stray_from = cycle + 8;
    u_dma.stray_beats = SATURATING_BEATS;
    capture = cycle + 8 + SATURATING_BEATS - 4 + fill_count_low;
    u_act.start_cycle = capture - capture_delay - command_delay;
    status.count_fill(SATURATING_BEATS);
    send_read_clear();
    send_stray_act(1);
    while (u_dma.stray_beats > 0) begin
      wait_cycles((u_dma.stray_beats > 16384) ? 16384 : u_dma.stray_beats);
      progress($sformatf("%0d fill beats to send", u_dma.stray_beats));
    end
    wait_done("saturated read and clear", 400);
    capture = status_offers[offers] - 1;
    late = 0;
    for (int j = strays; j < u_dma.stray_cycles.size(); j++)
      if (u_dma.stray_cycles[j] + fill_count_low >= capture)
        late++;
    progress($sformatf("%0d fill beats counted from the capture cycle on", late));
    if (late == 0 || SATURATING_BEATS - late <= 16'hFFFF)
      error($sformatf("scenario not reached: %0d fill beats counted from the capture cycle on", late));
    status.count_fill(late);
    send_status();
    wait_done("after saturation", 400);
  endtask

  // Read and clear beside read status, CLEAR_COUNTERS and MBIST start
  task automatic run_read_clear_order();
    progress("read status and read and clear back to back, in both orders");
    send_write(REG_THRESHOLD, 32'(RUN_THRESHOLD));
    send_stray_act(3);
    send_status();
    send_read_clear();
    send_read_clear();
    send_stray_act(1);
    send_read_clear();
    send_status();
    wait_done("read status and read and clear", 4000);

    progress("CLEAR_COUNTERS right before and right after read and clear");
    send_stray_act(2);
    send_write(REG_CLEAR, 32'h0);
    send_read_clear();
    send_stray_act(2);
    send_read_clear();
    send_write(REG_CLEAR, 32'h0);
    send_stray_act(1);
    send_status();
    wait_done("CLEAR_COUNTERS", 4000);

    // The write behind the command acts after the restart, so that only
    // the overflow of the tile behind it is left.
    progress("read and clear behind a tile, CLEAR_COUNTERS and a tile behind it");
    void'(run_tile(4, 18, 1'b0));
    send_read_clear();
    send_write(REG_CLEAR, 32'h0);
    void'(run_tile(2, 17, 1'b0));
    send_status();
    wait_done("read and clear between tiles", 12000);

    progress("read and clear right before MBIST start");
    send_stray_act(2);
    send_read_clear();
    send_mbist(1'b1);
    wait_done("read and clear, then MBIST", 6000);

    progress("read and clear right after MBIST start, and behind a tile queued after it");
    send_stray_act(3);
    send_mbist(1'b1);
    send_read_clear();
    send_status();
    mbist_with_tile_behind(2, 1);
    send_read_clear();
    send_status();
    wait_done("MBIST, then read and clear", 12000);
  endtask

  // Test selection

  // Watchdog of each run, about twice its length; 0 for an unknown name
  function automatic longint run_deadline(string name);
    case (name)
      "workload":             return 50000;
      "mbist":                return 20000;
      "mbist_reject":         return 30000;
      "limits":               return 40000;
      "r1_eager_dma":         return 25000;
      "r2_fill_burst":        return 30000;
      "r3_mbist_late_column": return 25000;
      "r4_reset_mid_traffic": return 12000;
      "r5_tile_cycles":       return 70000;
      "r6_row_scale":         return 15000;
      "resets":               return 35000;
      "back_to_back":         return 45000;
      "nonfinite":            return 60000;
      "read_clear":           return 160000;
      "read_clear_order":     return 30000;
      default:                return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":             run_workload();
      "mbist":                run_mbist();
      "mbist_reject":         run_mbist_reject();
      "limits":               run_limits();
      "r1_eager_dma":         run_eager_dma();
      "r2_fill_burst":        run_fill_burst();
      "r3_mbist_late_column": run_mbist_late_column();
      "r4_reset_mid_traffic": run_reset_mid_traffic();
      "r5_tile_cycles":       run_tile_cycles();
      "r6_row_scale":         run_row_scale();
      "resets":               run_resets();
      "back_to_back":         run_back_to_back();
      "nonfinite":            run_nonfinite();
      "read_clear":           run_read_clear();
      "read_clear_order":     run_read_clear_order();
    endcase
  endtask

  // Seed the stimulus from the run's name, unless +seed=N is given.
  function automatic void start_seed();
    if (!seed_given) begin
      seed = 1;
      for (int i = 0; i < test.len(); i++)
        seed = (seed * 31 + test[i]) % 1000003;
    end
    void'($urandom(seed));
  endfunction

  // Put the stream ends' settings back to their initial values.
  function automatic void restore_settings();
    u_res.ready_percent = 100;
    u_res.stall_from = 0;
    u_res.stall_to = 0;
    u_act.gap_percent = 0;
    u_act.keep_on_reset = 1'b0;
    u_dma.latency = 300;
    u_dma.gap_percent = 0;
    u_dma.ready_percent = 100;
    u_dma.weights_enabled = 1'b1;
    u_dma.interleave = 1'b0;
    u_dma.keep_on_reset = 1'b0;
    u_dma.fill_stall_from = 0;
    u_dma.fill_stall_to = 0;
    u_dma.request_stall_from = 0;
    u_dma.request_stall_to = 0;
    u_dma.stall_at_beat = -1;
    u_dma.stall_cycles = 0;
    u_dma.wrong_tag_columns = 0;
    u_dma.repeat_weight_beat = -1;
    u_dma.reset_lag = 0;
    u_act.reset_lag = 0;
    fill_wait_limit = 0;
    sram_fault_pkg::target_a = "";
    sram_fault_pkg::target_b = "";
  endfunction

  initial begin
    string name;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    deadline = 100000;
    errors = 0;
    first_error = "";
    fill_wait_limit = 0;
    fill_quiet_since = 0;
    quiet_at_status = 0;
    status_on_offer = 1'b0;
    fill_ready_before = 1'b0;
    command_delay = -1;
    capture_delay = -1;
    fill_count_low = 0;
    fill_count_high = 1000;
    status = new();

    // +test=a,b runs a and b one after the other
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    name = "";
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, run_name.substr(i, i)};
      end
    end
    test = tests[0];

    // the interface revision that the model follows (A unless +revision=B or C)
    if ($test$plusargs("revision=B"))
      gemv_model_pkg::revision_b = 1'b1;
    if ($test$plusargs("revision=C")) begin
      gemv_model_pkg::revision_b = 1'b1;
      gemv_model_pkg::revision_c = 1'b1;
    end
    // a seed of each run's own unless +seed=N is given
    seed_given = $value$plusargs("seed=%d", seed);
    start_seed();
    progress($sformatf("seed %0d, clock period %0.3f ns, %0d lanes", seed, period_ns, LANES));

    // power-on reset
    // Assertions wait for the reset to act, because a random start state
    // can break an invariant that the reset restores.
    $assertoff;
    repeat (20) @(posedge clk);
    $asserton;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);

    // a list's watchdog is the sum of its runs'
    deadline = 0;
    foreach (tests[i])
      deadline += run_deadline(tests[i]);
    foreach (tests[i])
      if (run_deadline(tests[i]) == 0)
        error($sformatf("unknown test %s", tests[i]));
    if (errors > 0)
      finish_run();

    foreach (tests[i]) begin
      if (i > 0) begin
        wait_done($sformatf("end of %s", test), 20000);
        restore_settings();
        test = tests[i];
        start_seed();
        progress($sformatf("seed %0d", seed));
      end
      run_test(test);
    end
    finish_run();
  end

endmodule
