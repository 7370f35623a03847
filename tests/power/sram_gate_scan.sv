// SRAM clock gates in test mode

// The engine idle with every input low, test_mode raised and dropped, in and out of reset. The gate
// assertions bound into both levels judge the run; the bench only drives it.
module sram_gate_scan;

  import gemv_pkg::*;

  real period_ns;
  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;
  logic [255:0] act_tdata = '0;
  logic [1:0] act_tuser = '0;
  logic act_tlast = 1'b0;
  logic act_tvalid = 1'b0;
  logic act_tready;
  logic [255:0] res_tdata;
  logic [1:0] res_tuser;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic [255:0] fill_tdata = '0;
  logic [TUSER_FILL-1:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [1:0] fill_bank_free;
  logic [11:0] req_channel;
  logic req_valid;
  logic req_ready = 1'b0;
  int cycle = 0;

  gemv_engine dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
  end

  always begin
    #(period_ns * 500.0) clk = 1'b1;
    #(period_ns * 500.0) clk = 1'b0;
  end

  always @(posedge clk)
    cycle++;

  task automatic step(string what, logic reset, logic test, int cycles);
    $display("[%0d] scan: %s for %0d cycles", cycle, what, cycles);
    @(negedge clk);
    rst_n = !reset;
    test_mode = test;
    repeat (cycles)
      @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    step("reset", 1'b1, 1'b0, 16);
    step("idle, gates closed", 1'b0, 1'b0, 40);
    step("test_mode, gates open", 1'b0, 1'b1, 40);
    step("reset in test_mode", 1'b1, 1'b1, 16);
    step("test_mode after reset", 1'b0, 1'b1, 20);
    step("idle again", 1'b0, 1'b0, 40);
    if (res_tvalid !== 1'b0 || req_valid !== 1'b0) begin
      $display("ERROR cycle %0d: the idle engine drives a result or a request", cycle);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
