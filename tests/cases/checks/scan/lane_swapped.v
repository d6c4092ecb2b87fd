module cpe_lane (clk_root, clk_half, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk_root;
 input clk_half;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire root_clk;
 wire half_clk;
 wire a0, a1, a2;
 wire b0, b1, b2;
 wire c0, c1, c2;
 wire d0, d1, d2, d3;

 ICGx2_ASAP7_75t_R u_root_gate (.CLK(clk_root), .ENA(rst_n), .SE(test_mode), .GCLK(root_clk));
 ICGx2_ASAP7_75t_R u_half_gate (.CLK(clk_half), .ENA(rst_n), .SE(test_mode), .GCLK(half_clk));

 SDFHx1_ASAP7_75t_R a_first (.CLK(root_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a_middle (.CLK(half_clk), .D(a2), .SE(scan_en), .SI(b0), .QN(a1));
 SDFHx2_ASAP7_75t_SL a_last (.CLK(root_clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(a2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b_first (.CLK(half_clk), .D(b2), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R b_middle (.CLK(root_clk), .D(b0), .SE(scan_en), .SI(a0), .QN(b1));
 SDFHx1_ASAP7_75t_L b_last (.CLK(root_clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
 BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(b2), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_SL c_first (.CLK(root_clk), .D(c2), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R c_middle (.CLK(root_clk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
 SDFHx1_ASAP7_75t_R c_last (.CLK(half_clk), .D(c1), .SE(scan_en), .SI(c1), .QN(c2));
 BUFx4_ASAP7_75t_R scan_out_buffer_2 (.A(c2), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R d_first (.CLK(root_clk), .D(d3), .SE(scan_en), .SI(scan_in[3]), .QN(d0));
 SDFHx1_ASAP7_75t_R d_second (.CLK(root_clk), .D(d0), .SE(scan_en), .SI(d0), .QN(d1));
 SDFHx1_ASAP7_75t_L d_third (.CLK(half_clk), .D(d1), .SE(scan_en), .SI(d1), .QN(d2));
 SDFHx1_ASAP7_75t_R d_last (.CLK(root_clk), .D(d2), .SE(scan_en), .SI(d2), .QN(d3));
 BUFx4_ASAP7_75t_R scan_out_buffer_3 (.A(d3), .Y(scan_out[3]));

 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
