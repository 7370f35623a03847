// SRAM clock gate binds of the top

// Top: the activation buffers and the outlier buffer, held open by the MBIST controller's test_active
bind gemv_engine sram_gate_assert u_act_buf0_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (test_active),
  .chip_enable (u_act_buf0.u_macro.ce_in), .gate_enable (u_act_buf0.u_clock_gate.enable),
  .gate_test_mode (u_act_buf0.u_clock_gate.test_mode), .macro_clk (u_act_buf0.u_macro.clk));
bind gemv_engine sram_gate_assert u_act_buf1_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (test_active),
  .chip_enable (u_act_buf1.u_macro.ce_in), .gate_enable (u_act_buf1.u_clock_gate.enable),
  .gate_test_mode (u_act_buf1.u_clock_gate.test_mode), .macro_clk (u_act_buf1.u_macro.clk));
bind gemv_engine sram_gate_assert u_outlier_buf_gate_check (
  .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .mbist_active (test_active),
  .chip_enable (u_outlier_buf.u_macro.ce_in), .gate_enable (u_outlier_buf.u_clock_gate.enable),
  .gate_test_mode (u_outlier_buf.u_clock_gate.test_mode), .macro_clk (u_outlier_buf.u_macro.clk));
