// Partition control outputs after reset

`timescale 1ns/1ps

module partition_reset;

  // The partition's reset register samples rst_n at the first rising edge, and its registers clear at the second.
  localparam int RESET_ACTS = 2;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int OUTPUTS = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bc_valid = 1'b0;
  logic         bc_first = 1'b0;
  logic         bc_last = 1'b0;
  logic         bc_bank = 1'b0;
  logic [7:0]   bc_first_pair = '0;
  logic [5:0]   bc_pairs = '0;
  logic [4:0]   bc_slots = '0;
  logic [4:0]   bc_exp0 = '0;
  logic [4:0]   bc_exp1 = '0;
  logic [7:0]   bc_act0 = '0;
  logic [7:0]   bc_act1 = '0;
  logic [15:0]  bc_out0 = '0;
  logic [15:0]  bc_out1 = '0;
  logic         hold_free;
  logic         fill_valid = 1'b0;
  logic         fill_column = 1'b0;
  logic         fill_bank = 1'b0;
  logic [6:0]   fill_word = '0;
  logic [255:0] fill_data = '0;
  logic         fill_credit;
  logic         result_pop = 1'b0;
  logic         result_avail;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         bist_active = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_valid = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_data = 1'b0;
  logic [7:0]   bist_addr = '0;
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

  // Clock of 1 ns
  always #0.5 clk = !clk;

  string names [OUTPUTS] = '{"hold_free", "fill_credit", "result_avail", "result_valid", "bist_fail"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  // Tell whether one output holds x or z
  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(hold_free);
      1: return $isunknown(fill_credit);
      2: return $isunknown(result_avail);
      3: return $isunknown(result_valid);
      default: return $isunknown(bist_fail);
    endcase
  endfunction

  initial begin
    int cycle;
    int checked;
    int failed;
    $display("four-state: gemv_partition from an unknown state, rst_n low for %0d cycles, then %0d idle cycles",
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
      $display("four-state: FAIL gemv_partition, %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $error("control outputs unknown after reset");
    end else begin
      $display("four-state: PASS gemv_partition, every control output known from edge %0d on", RESET_ACTS);
    end
    $finish;
  end

endmodule
