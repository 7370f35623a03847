// Scan chain beside a spare flop, which may stay off the chain, and a plain
// flop, which may not

module stray_flop (clk, scan_en, d, scan_in, scan_out, q);
 input clk;
 input scan_en;
 input d;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output q;

 wire tied_low;
 wire chain0_0;

 TIELOx1_ASAP7_75t_R spare_00_tielo (.L(tied_low));
 SDFHx1_ASAP7_75t_R u_flop0_0 (.D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R u_flop0_1 (.D(d), .SE(scan_en), .SI(chain0_0), .CLK(clk), .QN(scan_out[0]));
 DFFHQNx1_ASAP7_75t_R spare_00_dff (.D(tied_low), .CLK(clk), .QN());
 DFFHQNx1_ASAP7_75t_R u_stray (.D(d), .CLK(clk), .QN(q));
endmodule
