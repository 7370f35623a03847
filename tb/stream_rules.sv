// Stream handshake rules on a DUT output

`timescale 1ns/1ps

module stream_rules #(
  parameter int WIDTH = 8,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             judged,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  longint cycle;
  bit waiting;
  logic [WIDTH-1:0] held;
  int errors;
  string first_error;

  initial begin
    cycle = 0;
    waiting = 1'b0;
    held = '0;
    errors = 0;
    first_error = "";
  end

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d %s: %s", cycle, NAME, message);
  endfunction

  // A beat on offer stays, unchanged, until it is taken.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!judged) begin
      waiting = 1'b0;
    end else begin
      if ($isunknown(valid))
        error("valid is unknown");
      if (waiting) begin
        if (valid !== 1'b1)
          error("valid fell before the beat was taken");
        else if (payload !== held)
          error($sformatf("payload changed while waiting (%h to %h)", held, payload));
      end
      waiting = valid === 1'b1 && ready !== 1'b1;
      held = payload;
    end
  end

endmodule
