// Weak clock driver

module weak_clock (clk, d, q_first, q_second);
 input clk;
 input d;
 output q_first;
 output q_second;

 wire clock_weak;

 BUFx2_ASAP7_75t_R u_driver (.A(clk), .Y(clock_weak));
 DFFHQNx1_ASAP7_75t_R u_first (.CLK(clock_weak), .D(d), .QN(q_first));
 DFFHQNx1_ASAP7_75t_R u_second (.CLK(clock_weak), .D(d), .QN(q_second));
endmodule
