// Scan chain with a stuck enable

module stuck_enable (clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire tied_low;
 wire chain0_0;
 wire chain0_1;
 wire chain1_0;
 wire chain1_1;

 TIELOx1_ASAP7_75t_R u_tie (.L(tied_low));
 SDFHx1_ASAP7_75t_R u_flop0_0 (.D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R u_flop0_1 (.D(d), .SE(scan_en), .SI(chain0_0), .CLK(clk), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R u_flop0_2 (.D(d), .SE(scan_en), .SI(chain0_1), .CLK(clk), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_flop1_0 (.D(d), .SE(scan_en), .SI(scan_in[1]), .CLK(clk), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R u_flop1_1 (.D(d), .SE(tied_low), .SI(chain1_0), .CLK(clk), .QN(chain1_1));
 SDFHx1_ASAP7_75t_R u_flop1_2 (.D(d), .SE(scan_en), .SI(chain1_1), .CLK(clk), .QN(scan_out[1]));
endmodule
