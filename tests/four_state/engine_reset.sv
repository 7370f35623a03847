// Engine control outputs after reset

`timescale 1ns/1ps

module engine_reset;

  // rst_n is first sampled low at the first rising edge and acts 5 or 6 cycles later.
  localparam int RESET_ACTS = 7;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int OUTPUTS = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;
  logic [255:0] act_tdata = '0;
  logic [1:0]   act_tuser = '0;
  logic         act_tlast = 1'b0;
  logic         act_tvalid = 1'b0;
  logic         act_tready;
  logic [255:0] res_tdata;
  logic [1:0]   res_tuser;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [255:0] fill_tdata = '0;
  logic [16:0]  fill_tuser = '0;
  logic         fill_tlast = 1'b0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [1:0]   fill_bank_free;
  logic [11:0]  req_channel;
  logic         req_valid;
  logic         req_ready = 1'b1;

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

  // Clock of 1 ns
  always #0.5 clk = !clk;

  string names [OUTPUTS] = '{"act_tready", "res_tvalid", "res_tuser", "res_tlast",
                             "fill_tready", "fill_bank_free", "req_valid"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  // Tell whether one output holds x or z
  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(act_tready);
      1: return $isunknown(res_tvalid);
      2: return $isunknown(res_tuser);
      3: return $isunknown(res_tlast);
      4: return $isunknown(fill_tready);
      5: return $isunknown(fill_bank_free);
      default: return $isunknown(req_valid);
    endcase
  endfunction

  initial begin
    int cycle;
    int checked;
    int failed;
    $display("four-state: gemv_engine from an unknown state, rst_n low for %0d cycles, then %0d idle cycles",
             RESET_CYCLES, IDLE_CYCLES);

    // Hold the reset, release it and stay idle, checking from the cycle the reset has acted
    cycle = 0;
    checked = 0;
    while (cycle < RESET_CYCLES + IDLE_CYCLES) begin
      @(posedge clk);
      cycle++;
      if (cycle == RESET_CYCLES) begin
        rst_n <= 1'b1;
        $display("four-state: rst_n released after edge %0d", cycle);
      end
      @(negedge clk);
      if (cycle >= RESET_ACTS) begin
        checked++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (output_unknown(index)) begin
            if (unknown[index] == 0) begin
              first_unknown[index] = cycle;
            end
            unknown[index]++;
          end
        end
      end
    end

    // Report each output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("four-state: %-14s known in all %0d cycles", names[index], checked);
      end else begin
        failed++;
        $display("four-state: %-14s unknown in %0d of %0d cycles, first after edge %0d",
                 names[index], unknown[index], checked, first_unknown[index]);
      end
    end
    if (failed != 0) begin
      $display("four-state: FAIL gemv_engine, %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $error("control outputs unknown after reset");
    end else begin
      $display("four-state: PASS gemv_engine, every control output known from edge %0d on", RESET_ACTS);
    end
    $finish;
  end

endmodule
