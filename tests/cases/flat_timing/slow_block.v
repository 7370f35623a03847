// Slow path into a block

module slow_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;
 wire stage_5;
 wire stage_6;
 wire stage_7;
 wire stage_8;
 wire stage_9;
 wire stage_10;
 wire stage_11;
 wire stage_12;
 wire stage_13;
 wire stage_14;
 wire stage_15;
 wire stage_16;
 wire stage_17;
 wire stage_18;
 wire stage_19;
 wire stage_20;
 wire stage_21;
 wire stage_22;
 wire stage_23;
 wire stage_24;
 wire stage_25;
 wire stage_26;
 wire stage_27;
 wire stage_28;
 wire stage_29;

 INVx1_ASAP7_75t_R u_inverter0 (.A(d), .Y(stage_0));
 INVx1_ASAP7_75t_R u_inverter1 (.A(stage_0), .Y(stage_1));
 INVx1_ASAP7_75t_R u_inverter2 (.A(stage_1), .Y(stage_2));
 INVx1_ASAP7_75t_R u_inverter3 (.A(stage_2), .Y(stage_3));
 INVx1_ASAP7_75t_R u_inverter4 (.A(stage_3), .Y(stage_4));
 INVx1_ASAP7_75t_R u_inverter5 (.A(stage_4), .Y(stage_5));
 INVx1_ASAP7_75t_R u_inverter6 (.A(stage_5), .Y(stage_6));
 INVx1_ASAP7_75t_R u_inverter7 (.A(stage_6), .Y(stage_7));
 INVx1_ASAP7_75t_R u_inverter8 (.A(stage_7), .Y(stage_8));
 INVx1_ASAP7_75t_R u_inverter9 (.A(stage_8), .Y(stage_9));
 INVx1_ASAP7_75t_R u_inverter10 (.A(stage_9), .Y(stage_10));
 INVx1_ASAP7_75t_R u_inverter11 (.A(stage_10), .Y(stage_11));
 INVx1_ASAP7_75t_R u_inverter12 (.A(stage_11), .Y(stage_12));
 INVx1_ASAP7_75t_R u_inverter13 (.A(stage_12), .Y(stage_13));
 INVx1_ASAP7_75t_R u_inverter14 (.A(stage_13), .Y(stage_14));
 INVx1_ASAP7_75t_R u_inverter15 (.A(stage_14), .Y(stage_15));
 INVx1_ASAP7_75t_R u_inverter16 (.A(stage_15), .Y(stage_16));
 INVx1_ASAP7_75t_R u_inverter17 (.A(stage_16), .Y(stage_17));
 INVx1_ASAP7_75t_R u_inverter18 (.A(stage_17), .Y(stage_18));
 INVx1_ASAP7_75t_R u_inverter19 (.A(stage_18), .Y(stage_19));
 INVx1_ASAP7_75t_R u_inverter20 (.A(stage_19), .Y(stage_20));
 INVx1_ASAP7_75t_R u_inverter21 (.A(stage_20), .Y(stage_21));
 INVx1_ASAP7_75t_R u_inverter22 (.A(stage_21), .Y(stage_22));
 INVx1_ASAP7_75t_R u_inverter23 (.A(stage_22), .Y(stage_23));
 INVx1_ASAP7_75t_R u_inverter24 (.A(stage_23), .Y(stage_24));
 INVx1_ASAP7_75t_R u_inverter25 (.A(stage_24), .Y(stage_25));
 INVx1_ASAP7_75t_R u_inverter26 (.A(stage_25), .Y(stage_26));
 INVx1_ASAP7_75t_R u_inverter27 (.A(stage_26), .Y(stage_27));
 INVx1_ASAP7_75t_R u_inverter28 (.A(stage_27), .Y(stage_28));
 INVx1_ASAP7_75t_R u_inverter29 (.A(stage_28), .Y(stage_29));
 DFFHQNx1_ASAP7_75t_R u_capture (.D(stage_29), .CLK(clk), .QN(q));
endmodule

module slow_top (clk, d, q);
 input clk;
 input d;
 output q;

 wire launch;
 wire block_in;

 DFFHQNx1_ASAP7_75t_R u_launch (.D(d), .CLK(clk), .QN(launch));
 INVx1_ASAP7_75t_R u_edge (.A(launch), .Y(block_in));
 slow_block u_block (.clk(clk), .d(block_in), .q(q));
endmodule
