// SRAM clock gate assertions

// One SRAM's clock gate, checked in every cycle from the first reset cycle in which the gate's inputs are known
module sram_gate_assert (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic mbist_active,
  input logic chip_enable,
  input logic gate_enable,
  input logic gate_test_mode,
  input logic macro_clk
);

  string path;
  bit reset_seen;
  bit started;
  bit checking;
  logic expected;
  string rule;
  int rises;
  longint cycles;
  longint reset_cycles;
  longint mbist_cycles;
  longint access_cycles;
  longint test_cycles;
  longint closed_cycles;
  int errors;

  initial path = $sformatf("%m");

  function automatic void error(string name, string message);
    errors++;
    if (errors <= 5)
      $error("sram_gate: %s %s: %s", path, name, message);
  endfunction

  // sample the gate's inputs at the edge, where its latch closes
  always @(posedge clk) begin
    logic chip;
    logic active;
    logic test;
    logic gate;
    logic gate_test;

    chip = $sampled(chip_enable);
    active = $sampled(mbist_active);
    test = $sampled(test_mode);
    gate = $sampled(gate_enable);
    gate_test = $sampled(gate_test_mode);

    // The registers behind the enables take their reset values in the first reset cycles, so the checks
    // start only once the inputs are known.
    if ($sampled(rst_n) === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen && !$isunknown({chip, active, test}))
      started = 1'b1;

    if (started) begin
      cycles++;
      if ($sampled(rst_n) !== 1'b1)
        reset_cycles++;
      // Outside test mode the gate's own enable must follow, since the cell ORs SE in.
      if (test !== 1'b1 && gate !== (chip || active))
        error("enable", $sformatf("gate enable %b, chip enable %b, MBIST active %b", gate, chip, active));
      if (gate_test !== test)
        error("test_mode", $sformatf("gate SE %b, test_mode %b", gate_test, test));
      expected = chip || active || test;
      if (active === 1'b1) begin
        mbist_cycles++;
        rule = "open in MBIST";
      end else if (chip === 1'b1) begin
        access_cycles++;
        rule = "open on an access";
      end else if (test === 1'b1) begin
        test_cycles++;
        rule = "open in test mode";
      end else begin
        closed_cycles++;
        rule = "closed when idle";
      end
    end
    checking = started;
  end

  // count the macro clock's rises over a cycle, high phase included
  always @(posedge macro_clk)
    rises <= rises + 1;

  always @(negedge clk) begin
    if (checking && (rises != int'(expected === 1'b1) || $sampled(macro_clk) !== expected))
      error(rule, $sformatf("macro clock rose %0d times and was %b before the falling edge", rises, $sampled(macro_clk)));
    rises <= 0;
  end

  final
    $display("sram_gate: %s %s: %0d cycles, %0d in reset, %0d in MBIST, %0d with an access, %0d in test mode, %0d closed, %0d errors",
             errors == 0 ? "PASS" : "FAIL", path, cycles, reset_cycles, mbist_cycles, access_cycles, test_cycles,
             closed_cycles, errors);

endmodule
