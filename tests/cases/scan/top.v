// Small scan-stitched plr_top over four instances of the small plr_slice
module plr_top (clk,
    clk_axi_en,
    rst_n,
    test_mode,
    scan_en,
    stat_zero,
    scan_in,
    scan_out);
 input clk;
 input clk_axi_en;
 input rst_n;
 input test_mode;
 input scan_en;
 output [3:0] stat_zero;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire one;
 wire d;
 wire sync_n;
 wire sync_q;
 wire axi_phase;
 wire clk_axi;
 wire t0;
 wire t1;
 wire t2;
 wire t3;
 wire t4;
 wire t5;
 wire t6;
 wire t7;
 wire t7_n;
 wire a0;
 wire a1;
 wire a2;
 wire a3;
 wire a4;
 wire a5;
 wire a6;
 wire a7;
 wire b0;
 wire b1;
 wire b2;
 wire b3;
 wire b4;
 wire b5;
 wire b6;
 wire b7;
 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire c6;
 wire c7;
 wire [7:0] last;

 TIEHIx1_ASAP7_75t_L u_one (.H(one));
 DFFASRHQNx1_ASAP7_75t_L u_sync (.CLK(clk), .D(one), .QN(sync_n), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_L u_sync_q (.A(sync_n), .Y(sync_q));
 OR2x2_ASAP7_75t_L u_reset (.A(sync_q), .B(test_mode), .Y(d));
 ICGx1_ASAP7_75t_L u_clk_axi (.CLK(clk), .ENA(axi_phase), .SE(test_mode), .GCLK(clk_axi));

 SDFHx1_ASAP7_75t_L g0 (.CLK(clk), .D(clk_axi_en), .QN(axi_phase), .SE(scan_en), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L u_t0 (.A(axi_phase), .Y(t0));
 SDFHx1_ASAP7_75t_L g1 (.CLK(clk_axi), .D(d), .QN(t1), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g2 (.CLK(clk), .D(d), .QN(t2), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L g3 (.CLK(clk), .D(d), .QN(t3), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L g4 (.CLK(clk_axi), .D(d), .QN(t4), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L g5 (.CLK(clk), .D(d), .QN(t5), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L g6 (.CLK(clk), .D(d), .QN(t6), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L g7 (.CLK(clk), .D(d), .QN(t7), .SE(scan_en), .SI(scan_in[7]));
 INVx1_ASAP7_75t_L u_t7 (.A(t7), .Y(t7_n));

 plr_slice u_slice0 (.clk(clk), .rst_n(d), .test_mode(test_mode), .scan_en(scan_en), .data_in(t0), .stat_zero(stat_zero[0]), .scan_in({t7_n, t6, t5, t4, t3, t2, t1, t0}), .scan_out({a7, a6, a5, a4, a3, a2, a1, a0}));
 plr_slice u_slice1 (.clk(clk), .rst_n(d), .test_mode(test_mode), .scan_en(scan_en), .data_in(a0), .stat_zero(stat_zero[1]), .scan_in({a7, a6, a5, a4, a3, a2, a1, a0}), .scan_out({b7, b6, b5, b4, b3, b2, b1, b0}));
 plr_slice u_slice2 (.clk(clk), .rst_n(d), .test_mode(test_mode), .scan_en(scan_en), .data_in(b0), .stat_zero(stat_zero[2]), .scan_in({b7, b6, b5, b4, b3, b2, b1, b0}), .scan_out({c7, c6, c5, c4, c3, c2, c1, c0}));
 plr_slice u_slice3 (.clk(clk), .rst_n(d), .test_mode(test_mode), .scan_en(scan_en), .data_in(c0), .stat_zero(stat_zero[3]), .scan_in({c7, c6, c5, c4, c3, c2, c1, c0}), .scan_out(last));

 BUFx2_ASAP7_75t_L u_so3 (.A(last[3]), .Y(scan_out[3]));
 assign scan_out[7:4] = last[7:4];
 assign scan_out[2:0] = last[2:0];
endmodule
