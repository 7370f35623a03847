// SRAM clock gate check

// Release 1.2's wrappers have no gate ports. NO_GATE_PORTS leaves them out, so that the check can be run
// there and seen to fail.
`ifdef NO_GATE_PORTS
`define SRAM_GATE_PORTS
`else
`define SRAM_GATE_PORTS .test_mode (test_mode), .clock_open (clock_open),
`endif

// One SRAM wrapper beside the ungated model of its macro
module sram_gate_port #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int SEED = 1
) (
  input logic clk,
  input logic started,
  input int enable_percent,
  input int write_percent,
  input int open_percent,
  input int test_mode_percent
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic test_mode;
  logic clock_open;
  logic enable;
  logic write;
  logic [ADDRESS_BITS-1:0] address;
  logic [BITS-1:0] write_data;
  logic [BITS-1:0] read_data;
  logic [BITS-1:0] reference_data;
  logic macro_clk;
  logic [BITS-1:0] stored;

  if (BITS == 256) begin : g_64x256
    sram_64x256 u_sram (
      .clk        (clk),
      `SRAM_GATE_PORTS
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    fakeram7_64x256 u_reference (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (reference_data)
    );

    assign macro_clk = u_sram.u_macro.clk;
    assign stored = u_sram.u_macro.memory[address];
  end else if (WORDS == 128) begin : g_128x64
    sram_128x64 u_sram (
      .clk        (clk),
      `SRAM_GATE_PORTS
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    fakeram7_128x64 u_reference (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (reference_data)
    );

    assign macro_clk = u_sram.u_macro.clk;
    assign stored = u_sram.u_macro.memory[address];
  end else begin : g_256x64
    sram_256x64 u_sram (
      .clk        (clk),
      `SRAM_GATE_PORTS
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    fakeram_256x64 u_reference (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (reference_data)
    );

    assign macro_clk = u_sram.u_macro.clk;
    assign stored = u_sram.u_macro.memory[address];
  end

  // Reference: the words written so far, and the access of the cycle that the last edge ended
  logic [BITS-1:0] written [WORDS];
  bit known [WORDS];
  logic opened;
  logic gate_now;
  logic accessed;
  logic wrote;
  logic [ADDRESS_BITS-1:0] last_address;
  logic [BITS-1:0] last_data;
  int rises;

  // Records
  string name;
  longint cycles;
  longint open_access;
  longint open_clock_open;
  longint open_test_mode;
  longint closed;
  longint writes;
  longint reads;
  longint reads_written;
  int errors;

  initial begin
    name = $sformatf("%0dx%0d", WORDS, BITS);
    opened = 1'b0;
    accessed = 1'b0;
    wrote = 1'b0;
    rises = 0;
    cycles = 0;
    open_access = 0;
    open_clock_open = 0;
    open_test_mode = 0;
    closed = 0;
    writes = 0;
    reads = 0;
    reads_written = 0;
    errors = 0;
    test_mode = 1'b0;
    clock_open = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %s cycle %0d: %s", name, cycles, message);
  endfunction

  // draw from the wrapper's own sequence
  int seed = SEED;

  function automatic int unsigned draw(int unsigned limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  function automatic bit chance(int percent);
    return draw(100) < percent;
  endfunction

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int part = 0; part < BITS; part += 32)
      word[part +: 32] = $random(seed);
    return word;
  endfunction

  // Half the accesses go to eight words, so that most reads find a written word.
  function automatic logic [ADDRESS_BITS-1:0] random_address();
    if (chance(50))
      return ADDRESS_BITS'(draw(8));
    return ADDRESS_BITS'(draw(WORDS));
  endfunction

  // count every rise of the macro clock, glitches and unknowns included
  always @(posedge macro_clk)
    rises++;

  // A cycle: check what the last edge did, then drive noise and the next access while the clock is high, as
  // registers and the logic behind them do.
  always @(posedge clk) begin
    #1;
    if (started) begin
      cycles++;
      if (rises != int'(opened))
        error($sformatf("macro clock rose %0d times, gate %s", rises, opened ? "open" : "closed"));
      if (macro_clk !== opened)
        error($sformatf("macro clock %b after the edge, gate %s", macro_clk, opened ? "open" : "closed"));
      if (accessed && wrote && stored !== last_data)
        error($sformatf("write to %0d not stored", last_address));
      if (opened && read_data !== reference_data)
        error($sformatf("read data %h, ungated model %h", read_data, reference_data));
      if (accessed && !wrote) begin
        reads++;
        if (known[last_address]) begin
          reads_written++;
          if (read_data !== written[last_address])
            error($sformatf("read of %0d gave %h, written %h", last_address, read_data, written[last_address]));
        end
      end
    end
    rises = 0;
    gate_now = opened;

    // noise that the gate's latch must not pass while the clock is high
    #1;
    test_mode = chance(50);
    clock_open = chance(50);
    enable = chance(50);
    write = chance(50);
    address = random_address();
    write_data = random_word();

    #1;
    test_mode = chance(test_mode_percent);
    clock_open = chance(open_percent);
    enable = chance(enable_percent);
    write = chance(write_percent);
    address = random_address();
    write_data = random_word();
    opened = enable || clock_open || test_mode;
    accessed = enable;
    wrote = write;
    last_address = address;
    last_data = write_data;
    if (started) begin
      if (enable)
        open_access++;
      else if (clock_open)
        open_clock_open++;
      else if (test_mode)
        open_test_mode++;
      else
        closed++;
      if (enable && write) begin
        writes++;
        written[address] = write_data;
        known[address] = 1'b1;
      end
    end

    // the gate holds through the high phase
    #1;
    if (started && macro_clk !== gate_now)
      error($sformatf("macro clock %b late in the high phase", macro_clk));
  end

  function automatic void report();
    $display("sram_gate: %s: %0d cycles, open %0d on an access, %0d by clock_open, %0d by test_mode, closed %0d; %0d writes, %0d reads (%0d of written words), %0d errors",
             name, cycles, open_access, open_clock_open, open_test_mode, closed, writes, reads, reads_written, errors);
    if (open_access == 0 || open_clock_open == 0 || open_test_mode == 0 || closed == 0 || writes == 0 ||
        reads_written == 0)
      error("scenario not reached: a kind of cycle never occurred");
  endfunction

endmodule

module sram_gate_check;

  // cycles of each setting
  localparam int PHASE_CYCLES = 3000;

  logic clk = 1'b0;
  logic started = 1'b0;
  int enable_percent;
  int write_percent;
  int open_percent;
  int test_mode_percent;
  longint cycles = 0;

  sram_gate_port #(.WORDS(256), .BITS(64), .SEED(1)) u_256x64 (.*);
  sram_gate_port #(.WORDS(128), .BITS(64), .SEED(2)) u_128x64 (.*);
  sram_gate_port #(.WORDS(64), .BITS(256), .SEED(3)) u_64x256 (.*);

  function automatic void progress(string message);
    $display("[%0d] sram_gate: %s", cycles, message);
  endfunction

  task automatic run(string what, int enable, int write, int open, int test_mode);
    progress(what);
    enable_percent = enable;
    write_percent = write;
    open_percent = open;
    test_mode_percent = test_mode;
    repeat (PHASE_CYCLES) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      cycles++;
    end
  endtask

  initial begin
    int errors;

    // fill the words that the reads will find, with the gate in use from the first edge
    started = 1'b1;
    run("writes and reads, idle cycles between", 40, 60, 0, 0);
    run("mostly idle, the gate closed", 5, 50, 0, 0);
    run("an access in most cycles", 90, 30, 0, 0);
    run("clock_open held, as in MBIST", 50, 50, 100, 0);
    run("clock_open at random", 30, 50, 40, 0);
    run("test_mode held, as in scan", 20, 50, 0, 100);
    run("all four at random", 50, 50, 30, 30);
    #5 clk = 1'b1;
    #5 clk = 1'b0;

    u_256x64.report();
    u_128x64.report();
    u_64x256.report();
    errors = u_256x64.errors + u_128x64.errors + u_64x256.errors;
    $display("sram_gate: %0d cycles on each of 3 wrappers, %0d errors", cycles, errors);
    if (errors != 0) begin
      $display("sram_gate: FAIL");
      $fatal(1, "SRAM gate check failed");
    end
    $display("sram_gate: PASS");
    $finish;
  end

endmodule
