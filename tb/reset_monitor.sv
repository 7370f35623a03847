// Reset window checks

`timescale 1ns/1ps

module reset_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       act_tready,
  input  logic       res_tvalid,
  input  logic       fill_tready,
  input  logic       req_valid,
  input  logic [1:0] fill_bank_free,
  output logic       judged
);

  // Outputs must be low from 6 cycles after rst_n is first sampled low
  // until 5 cycles after it is first sampled high, the earliest end of
  // the internal reset. Outputs are judged from 8 cycles after that.
  localparam int TAKES_EFFECT = 6;
  localparam int EARLIEST_END = 5;
  localparam int SETTLE = 8;

  longint cycle;
  bit in_reset;
  bit seen_reset;
  longint low_at;
  longint high_at;
  longint resets;
  longint checked_cycles;
  int errors;
  string first_error;

  initial begin
    judged = 1'b0;
    cycle = 0;
    in_reset = 1'b0;
    seen_reset = 1'b0;
    low_at = 0;
    high_at = 0;
    resets = 0;
    checked_cycles = 0;
    errors = 0;
    first_error = "";
  end

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d reset: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // track the edges of rst_n as sampled
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      seen_reset = 1'b1;
      low_at = cycle;
      resets++;
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      high_at = cycle;
    end

    // outputs low inside the window
    if (seen_reset && cycle > low_at + TAKES_EFFECT && (in_reset || cycle <= high_at + EARLIEST_END)) begin
      checked_cycles++;
      if (act_tready !== 1'b0 || res_tvalid !== 1'b0 || fill_tready !== 1'b0 || req_valid !== 1'b0 ||
          fill_bank_free !== 2'b00)
        error($sformatf("output high in reset: act_tready %b res_tvalid %b fill_tready %b req_valid %b fill_bank_free %b",
                        act_tready, res_tvalid, fill_tready, req_valid, fill_bank_free));
    end

    judged <= seen_reset && !in_reset && cycle >= high_at + EARLIEST_END + SETTLE;
  end

endmodule
