// Command unit check of read and clear

module command_unit_check;

  // Opcodes, registers and kinds of the Interface specification. The
  // revision-B package has no name for read and clear.
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_STATUS = 8'h02;
  localparam logic [7:0] OP_MBIST = 8'h03;
  localparam logic [7:0] OP_READ_CLEAR = 8'h04;
  localparam logic [7:0] REG_THRESHOLD = 8'h00;
  localparam logic [7:0] REG_CLEAR = 8'h01;
  localparam logic [14:0] THRESHOLD_RESET = 15'h7FFF;

  // Cycles of an MBIST run, cycles from a status load to status_sent, and
  // the longest wait of a command with nothing holding it
  localparam int MBIST_CYCLES = 20;
  localparam int SENT_DELAY = 2;
  localparam int WAIT_LIMIT = 200;
  localparam int RANDOM_CYCLES = 40000;

  typedef struct packed {
    logic framing;
    logic [7:0] opcode;
    logic [7:0] address;
    logic [31:0] data;
  } command_t;

  logic clk = 1'b0;
  logic rst_n;
  logic command_valid;
  logic command_framing;
  logic [7:0] command_opcode;
  logic [7:0] command_address;
  logic [31:0] command_data;
  logic command_done;
  logic act_error;
  logic fill_error;
  logic [4:0] overflow_count;
  logic [3:0] tile_count;
  logic tiles_pending;
  logic requests_idle;
  logic [14:0] threshold;
  logic mbist_start;
  logic mbist_finished;
  logic mbist_rejected;
  logic mbist_release;
  logic [42:0] mbist_fail;
  logic mbist_done;
  logic status_request;
  logic [123:0] status_word;
  logic status_loaded;
  logic status_sent;

  command_unit u_command_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_framing (command_framing),
    .command_opcode  (command_opcode),
    .command_address (command_address),
    .command_data    (command_data),
    .command_done    (command_done),
    .act_error       (act_error),
    .fill_error      (fill_error),
    .overflow_count  (overflow_count),
    .tile_count      (tile_count),
    .tiles_pending   (tiles_pending),
    .requests_idle   (requests_idle),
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

  // Ingress: commands on offer, the head held until command_done
  command_t commands[$];
  int head_wait;
  bit head_loaded;

  // Collector and MBIST: a load after load_delay cycles of status_request
  int load_delay;
  int request_cycles;
  int sent_in;
  int mbist_in;
  bit reject;

  // Stimulus of the coming cycles
  bit reset_now;
  bit random_events;
  bit full_events;
  int event_percent;
  bit events_after_load;
  bit reset_armed;
  int reset_offset;

  // Reference: the counters from the Interface specification, Status packet
  int model_act;
  int model_fill;
  int model_overflow;
  logic [14:0] model_threshold;

  // Records, kept from the first reset on
  bit started;
  longint cycles;
  longint last_load;
  longint double_act;
  logic [123:0] last_packet;
  int packets;
  int restarts;
  int restarts_with_events;
  int errors;

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycles, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0d] command_unit: %s", cycles, message);
  endfunction

  function automatic bit is_status(command_t command);
    return command.opcode == OP_STATUS || command.opcode == OP_READ_CLEAR || command.opcode == OP_MBIST;
  endfunction

  // Unknown opcodes, writes to unknown addresses and missing tlast
  function automatic bit is_error(command_t command);
    if (command.framing)
      return 1'b1;
    if (command.opcode == OP_WRITE)
      return command.address != REG_THRESHOLD && command.address != REG_CLEAR;
    return !is_status(command);
  endfunction

  function automatic void push_random();
    logic [7:0] unknown[6] = '{8'h00, 8'h05, 8'h06, 8'h40, 8'h84, 8'hFF};
    int draw;
    draw = $urandom_range(99);
    if (draw < 25)
      push(OP_READ_CLEAR);
    else if (draw < 40)
      push(OP_STATUS);
    else if (draw < 46)
      push(OP_MBIST);
    else if (draw < 58)
      push(OP_WRITE, REG_CLEAR);
    else if (draw < 70)
      push(OP_WRITE, REG_THRESHOLD, $urandom(), $urandom_range(3) == 0);
    else if (draw < 80)
      push(OP_WRITE, 8'($urandom_range(255, 2)));
    else
      push(unknown[$urandom_range(5)]);
  endfunction

  function automatic int saturate(int count, int events);
    return (count + events > 65535) ? 65535 : count + events;
  endfunction

  function automatic void push(logic [7:0] opcode, logic [7:0] address = 8'h00, logic [31:0] data = 32'h0,
                               bit framing = 1'b0);
    command_t command;
    command.framing = framing;
    command.opcode = opcode;
    command.address = address;
    command.data = data;
    commands.push_back(command);
  endfunction

  // Compare the status word with the reference; kind only at a load.
  function automatic void check_word(string what, int kind = -1);
    if (!started)
      return;
    if (status_word[47:32] !== 16'(model_act) || status_word[63:48] !== 16'(model_fill) ||
        status_word[79:64] !== 16'(model_overflow))
      error($sformatf("%s: ERR_ACT %h ERR_FILL %h OVERFLOW %h, expected %h %h %h", what, status_word[47:32],
                      status_word[63:48], status_word[79:64], 16'(model_act), 16'(model_fill),
                      16'(model_overflow)));
    if (status_word[30:16] !== model_threshold || threshold !== model_threshold)
      error($sformatf("%s: THRESHOLD %h, expected %h", what, status_word[30:16], model_threshold));
    if (status_word[11:8] !== tile_count || status_word[122:80] !== mbist_fail || status_word[123] !== mbist_done)
      error($sformatf("%s: TILE or MBIST fields differ from their inputs", what));
    if (status_word[15:12] !== 4'd0 || status_word[31] !== 1'b0 || status_word[7:2] !== 6'd0)
      error($sformatf("%s: reserved bits set", what));
    if (kind >= 0 && status_word[7:0] !== 8'(kind))
      error($sformatf("%s: KIND %h, expected %h", what, status_word[7:0], 8'(kind)));
  endfunction

  // One clock cycle: drive, let the combinational outputs settle, check
  // and step the reference, then the rising edge.
  task automatic tick();
    command_t head;
    bit has_head;
    bit load;
    bit command_error;
    bit clear;
    bit restart;
    int act_events;
    int kind;

    has_head = commands.size() > 0;
    if (has_head)
      head = commands[0];
    else
      head = '0;
    command_valid = has_head;
    command_framing = head.framing;
    command_opcode = head.opcode;
    command_address = head.address;
    command_data = head.data;
    mbist_finished = mbist_in == 1;
    mbist_rejected = reject;
    status_sent = sent_in == 1;
    tile_count = 4'($urandom_range(15));

    // events, full in the cycles asked for
    if (full_events || (events_after_load && last_load == cycles - 1)) begin
      act_error = 1'b1;
      fill_error = 1'b1;
      overflow_count = 5'd16;
    end else if (random_events) begin
      act_error = $urandom_range(99) < event_percent;
      fill_error = $urandom_range(99) < event_percent;
      overflow_count = ($urandom_range(99) < event_percent) ? 5'($urandom_range(16)) : 5'd0;
    end else begin
      act_error = 1'b0;
      fill_error = 1'b0;
      overflow_count = 5'd0;
    end

    // the collector loads after load_delay cycles; a reset can fall a cycle
    // before the load, on it or after it
    load = status_request === 1'b1 && request_cycles >= load_delay;
    if (reset_armed && ((reset_offset == -1 && status_request === 1'b1 && request_cycles == load_delay - 1) ||
                        (reset_offset == 0 && load) || (reset_offset == 1 && last_load == cycles - 1))) begin
      reset_now = 1'b1;
      reset_armed = 1'b0;
    end
    rst_n = !reset_now;
    status_loaded = load;
    #1;

    // A CLEAR_COUNTERS write has its cycle to itself, since the
    // specification leaves events in that cycle open.
    if (command_done === 1'b1 && has_head && head.opcode == OP_WRITE && head.address == REG_CLEAR) begin
      act_error = 1'b0;
      fill_error = 1'b0;
      overflow_count = 5'd0;
      #1;
    end

    // registered state and the packet taken in this cycle
    check_word($sformatf("cycle %0d", cycles));
    if (load) begin
      kind = 1;
      if (has_head && head.opcode == OP_MBIST)
        kind = reject ? 3 : 2;
      if (!has_head || !is_status(head) || head_loaded)
        error("status loaded with no status command waiting");
      else if (!reset_now)
        check_word($sformatf("packet of opcode %h", head.opcode), kind);
      if (!reset_now) begin
        packets++;
        last_load = cycles;
        last_packet = status_word;
      end
    end
    if (command_done === 1'b1 && !has_head)
      error("command_done with no command");
    if (command_done === 1'b1 && has_head && is_status(head) && !head_loaded && !load && !reset_now)
      error($sformatf("opcode %h done without a status packet", head.opcode));
    if (status_request === 1'b1 && (!has_head || !is_status(head)))
      error("status_request with no status command waiting");
    if (has_head && head_wait > WAIT_LIMIT) begin
      error($sformatf("opcode %h not done after %0d cycles", head.opcode, head_wait));
      void'(commands.pop_front());
      head_wait = 0;
      head_loaded = 1'b0;
    end

    // A command that completes on acceptance is counted there.
    command_error = command_done === 1'b1 && has_head && !is_status(head) && is_error(head);
    clear = command_done === 1'b1 && has_head && head.opcode == OP_WRITE && head.address == REG_CLEAR;
    restart = load && has_head && head.opcode == OP_READ_CLEAR;
    act_events = int'(act_error) + int'(command_error);
    if (act_events == 2 && last_load == cycles - 1)
      double_act++;

    // counters at the rising edge: reset, clear, restart or count
    if (reset_now) begin
      model_act = 0;
      model_fill = 0;
      model_overflow = 0;
    end else if (clear) begin
      model_act = 0;
      model_fill = 0;
      model_overflow = 0;
    end else if (restart) begin
      model_act = act_events;
      model_fill = int'(fill_error);
      model_overflow = int'(overflow_count);
      restarts++;
      if (act_events + model_fill + model_overflow > 0)
        restarts_with_events++;
    end else begin
      model_act = saturate(model_act, act_events);
      model_fill = saturate(model_fill, int'(fill_error));
      model_overflow = saturate(model_overflow, int'(overflow_count));
    end

    // commands, collector and MBIST
    if (reset_now) begin
      commands.delete();
      model_threshold = THRESHOLD_RESET;
      head_wait = 0;
      head_loaded = 1'b0;
      request_cycles = 0;
      sent_in = 0;
      mbist_in = 0;
      reset_now = 1'b0;
      started = 1'b1;
    end else begin
      if (command_done === 1'b1 && has_head && head.opcode == OP_WRITE && head.address == REG_THRESHOLD)
        model_threshold = head.data[14:0];
      if (load) begin
        head_loaded = 1'b1;
        request_cycles = 0;
        sent_in = SENT_DELAY + 1;
      end else if (status_request === 1'b1) begin
        request_cycles++;
      end
      if (command_done === 1'b1 && has_head) begin
        void'(commands.pop_front());
        head_wait = 0;
        head_loaded = 1'b0;
      end else if (has_head) begin
        head_wait++;
      end
      if (sent_in > 0)
        sent_in--;
      if (mbist_start === 1'b1)
        mbist_in = MBIST_CYCLES;
      else if (mbist_in > 0)
        mbist_in--;
    end

    #1 clk = 1'b1;
    #1 clk = 1'b0;
    cycles++;
  endtask

  task automatic run(int count);
    repeat (count)
      tick();
  endtask

  // Run until every command is done, within a limit.
  task automatic drain(string what);
    int count;
    count = 0;
    while (commands.size() > 0 && count < 4 * WAIT_LIMIT) begin
      tick();
      count++;
    end
    if (commands.size() > 0)
      error($sformatf("%s: %0d commands left", what, commands.size()));
    run(4);
  endtask

  task automatic reset_unit();
    reset_now = 1'b1;
    tick();
  endtask

  initial begin
    started = 1'b0;
    cycles = 0;
    errors = 0;
    packets = 0;
    restarts = 0;
    restarts_with_events = 0;
    double_act = 0;
    last_load = -10;
    head_wait = 0;
    head_loaded = 1'b0;
    load_delay = 0;
    request_cycles = 0;
    sent_in = 0;
    mbist_in = 0;
    reject = 1'b0;
    reset_now = 1'b0;
    random_events = 1'b0;
    full_events = 1'b0;
    event_percent = 30;
    events_after_load = 1'b0;
    reset_armed = 1'b0;
    reset_offset = 0;
    tiles_pending = 1'b0;
    requests_idle = 1'b1;
    mbist_fail = 43'h123_4567_89AB;
    mbist_done = 1'b1;
    model_act = 0;
    model_fill = 0;
    model_overflow = 0;
    model_threshold = THRESHOLD_RESET;

    // reset and registers
    progress("reset, a threshold write and a write to an unknown address");
    reset_unit();
    reset_unit();
    push(OP_WRITE, REG_THRESHOLD, 32'h0000_5000);
    push(OP_WRITE, 8'h07, 32'h1234);
    push(OP_STATUS);
    drain("registers");

    // every counter takes events in the capture cycle and restarts from them
    progress("events on all three counters in the capture cycle of read and clear");
    tiles_pending = 1'b1;
    random_events = 1'b1;
    load_delay = 2;
    push(OP_READ_CLEAR);
    run(6);
    tiles_pending = 1'b0;
    full_events = 1'b1;
    drain("events in the capture cycle");
    full_events = 1'b0;
    if (restarts != 1)
      error($sformatf("scenario not reached: %0d restarts", restarts));
    if (last_packet[47:32] == 16'd0 || last_packet[79:64] == 16'd0)
      error("scenario not reached: read and clear took no events before its capture cycle");
    push(OP_STATUS);
    drain("status after the restart");

    // A command queued behind the read and clear is accepted in the cycle
    // after the capture, with an ingress error in the same cycle.
    progress("ERR_ACT 2 in the first cycle after the capture");
    random_events = 1'b0;
    events_after_load = 1'b1;
    push(OP_READ_CLEAR);
    push(8'h05);
    drain("two ERR_ACT events after the capture");
    events_after_load = 1'b0;
    if (double_act == 0)
      error("scenario not reached: no cycle after a capture took two ERR_ACT events");
    push(OP_STATUS);
    drain("status after two ERR_ACT events");

    // saturated counters report 0xFFFF and restart
    progress("all three counters past 0xFFFF, read status, MBIST report, then read and clear");
    full_events = 1'b1;
    run(65540);
    push(OP_STATUS);
    push(OP_MBIST);
    drain("saturated counters kept");
    load_delay = 1;
    push(OP_READ_CLEAR);
    drain("saturated counters restarted");
    full_events = 1'b0;
    if (last_packet[79:32] != {3{16'hFFFF}})
      error($sformatf("scenario not reached: read and clear of %h", last_packet[79:32]));
    push(OP_STATUS);
    drain("status after saturation");

    // reset wins over the restart
    for (int offset = -1; offset <= 1; offset++) begin
      progress($sformatf("reset %0d cycles from the capture cycle of read and clear, full events", offset));
      full_events = 1'b1;
      run(4);
      load_delay = 2;
      reset_offset = offset;
      reset_armed = 1'b1;
      push(OP_READ_CLEAR);
      push(OP_STATUS);
      drain("read and clear with a reset");
      full_events = 1'b0;
      if (reset_armed)
        error("scenario not reached: no reset near the capture cycle");
      push(OP_STATUS);
      drain("status after reset");
    end

    progress("read and clear and read status back to back, in both orders");
    random_events = 1'b1;
    load_delay = 0;
    push(OP_STATUS);
    push(OP_READ_CLEAR);
    push(OP_READ_CLEAR);
    push(OP_STATUS);
    drain("back to back");

    progress("CLEAR_COUNTERS right before and right after read and clear");
    push(OP_WRITE, REG_CLEAR);
    push(OP_READ_CLEAR);
    run(10);
    push(OP_READ_CLEAR);
    push(OP_WRITE, REG_CLEAR);
    push(OP_STATUS);
    drain("CLEAR_COUNTERS");

    progress("read and clear right before and right after MBIST start");
    push(OP_READ_CLEAR);
    push(OP_MBIST);
    push(OP_READ_CLEAR);
    reject = 1'b1;
    push(OP_MBIST);
    push(OP_READ_CLEAR);
    drain("MBIST");
    reject = 1'b0;

    progress("unknown opcodes and a write without tlast");
    push(8'h00);
    push(8'h05);
    push(8'hFF);
    push(OP_WRITE, REG_THRESHOLD, 32'h0000_6000, 1'b1);
    push(OP_READ_CLEAR);
    drain("unknown opcodes");

    // Commands, events, loads, waits and resets at random. Waits and the
    // MBIST result change only where the unit cannot see them change.
    progress("random commands, events, load delays and resets");
    random_events = 1'b1;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (commands.size() < 3 && $urandom_range(99) < 15)
        push_random();
      tiles_pending = (i / 16) % 4 == 0;
      requests_idle = (i / 16) % 5 != 1;
      if (status_request !== 1'b1)
        load_delay = $urandom_range(3);
      if (commands.size() == 0 && mbist_in == 0)
        reject = $urandom_range(3) == 0;
      if (i % 4000 == 0)
        event_percent = $urandom_range(100);
      if ($urandom_range(999) == 0)
        reset_now = 1'b1;
      if (!reset_armed && $urandom_range(199) == 0) begin
        reset_offset = $urandom_range(2) - 1;
        reset_armed = 1'b1;
      end
      tick();
    end
    reset_armed = 1'b0;
    random_events = 1'b0;
    tiles_pending = 1'b0;
    requests_idle = 1'b1;
    drain("random commands");

    $display("command_unit: %0d cycles, %0d packets and %0d restarts checked (%0d with events in the capture cycle), %0d errors",
             cycles, packets, restarts, restarts_with_events, errors);
    if (errors != 0) begin
      $display("command_unit: FAIL");
      $fatal(1, "command unit check failed");
    end
    $display("command_unit: PASS");
    $finish;
  end

endmodule
