// SRAM clock gate binds of the partition

// Partition: the weight banks and the gather buffer, held open by the collar's active register
bind gemv_partition sram_gate_assert u_wbank0_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (u_bist.active),
  .chip_enable (u_wbank0.u_macro.ce_in), .gate_enable (u_wbank0.u_clock_gate.enable),
  .gate_test_mode (u_wbank0.u_clock_gate.test_mode), .macro_clk (u_wbank0.u_macro.clk));
bind gemv_partition sram_gate_assert u_wbank1_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (u_bist.active),
  .chip_enable (u_wbank1.u_macro.ce_in), .gate_enable (u_wbank1.u_clock_gate.enable),
  .gate_test_mode (u_wbank1.u_clock_gate.test_mode), .macro_clk (u_wbank1.u_macro.clk));
bind gemv_partition sram_gate_assert u_wbank2_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (u_bist.active),
  .chip_enable (u_wbank2.u_macro.ce_in), .gate_enable (u_wbank2.u_clock_gate.enable),
  .gate_test_mode (u_wbank2.u_clock_gate.test_mode), .macro_clk (u_wbank2.u_macro.clk));
bind gemv_partition sram_gate_assert u_wbank3_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (u_bist.active),
  .chip_enable (u_wbank3.u_macro.ce_in), .gate_enable (u_wbank3.u_clock_gate.enable),
  .gate_test_mode (u_wbank3.u_clock_gate.test_mode), .macro_clk (u_wbank3.u_macro.clk));
bind gemv_partition sram_gate_assert u_gather_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (u_bist.active),
  .chip_enable (u_gather.u_macro.ce_in), .gate_enable (u_gather.u_clock_gate.enable),
  .gate_test_mode (u_gather.u_clock_gate.test_mode), .macro_clk (u_gather.u_macro.clk));
