// Small scan-stitched plr_slice for the scan shift self-test
module plr_slice (clk,
    rst_n,
    test_mode,
    scan_en,
    data_in,
    stat_zero,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input data_in;
 output stat_zero;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire d;
 wire zero;
 wire gclk;
 wire si0;
 wire q00;
 wire q01;
 wire q10;
 wire q10_n;
 wire q11;
 wire q12;
 wire q20;
 wire q21;
 wire q22;
 wire q30;
 wire q31;
 wire q40;
 wire q41;
 wire q50;
 wire q51;
 wire q60;
 wire q61;
 wire q62;
 wire q70;
 wire q71;

 AND2x2_ASAP7_75t_L u_data (.A(data_in), .B(rst_n), .Y(d));
 TIELOx1_ASAP7_75t_L u_zero (.L(zero));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(q00), .SE(test_mode), .GCLK(gclk));
 TAPCELL_ASAP7_75t_L u_tap ();

 BUFx2_ASAP7_75t_L u_si0 (.A(scan_in[0]), .Y(si0));
 SDFHx1_ASAP7_75t_L f00 (.CLK(clk), .D(d), .QN(q00), .SE(scan_en), .SI(si0));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk), .D(d), .QN(q01), .SE(scan_en), .SI(q00));

 SDFHx1_ASAP7_75t_L f10 (.CLK(clk), .D(d), .QN(q10), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_L u_q10 (.A(q10), .Y(q10_n));
 SDFHx1_ASAP7_75t_L f11 (.CLK(clk), .D(d), .QN(q11), .SE(scan_en), .SI(q10_n));
 SDFHx2_ASAP7_75t_L f12 (.CLK(clk), .D(d), .QN(q12), .SE(scan_en), .SI(q11));

 SDFHx1_ASAP7_75t_L f20 (.CLK(clk), .D(d), .QN(q20), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L f21 (.CLK(gclk), .D(d), .QN(q21), .SE(scan_en), .SI(q20));
 SDFHx1_ASAP7_75t_L f22 (.CLK(clk), .D(d), .QN(q22), .SE(scan_en), .SI(q21));

 SDFHx1_ASAP7_75t_L f30 (.CLK(gclk), .D(d), .QN(q30), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L f31 (.CLK(gclk), .D(d), .QN(q31), .SE(scan_en), .SI(q30));

 SDFHx1_ASAP7_75t_L f40 (.CLK(clk), .D(d), .QN(q40), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L f41 (.CLK(clk), .D(d), .QN(q41), .SE(scan_en), .SI(q40));
 BUFx2_ASAP7_75t_L u_so4 (.A(q41), .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_L f50 (.CLK(clk), .D(d), .QN(q50), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L f51 (.CLK(clk), .D(d), .QN(q51), .SE(scan_en), .SI(q50));

 SDFHx1_ASAP7_75t_L f60 (.CLK(clk), .D(d), .QN(q60), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L f61 (.CLK(clk), .D(d), .QN(q61), .SE(scan_en), .SI(q60));
 SDFHx1_ASAP7_75t_L f62 (.CLK(clk), .D(d), .QN(q62), .SE(scan_en), .SI(q61));

 SDFHx1_ASAP7_75t_L f70 (.CLK(clk), .D(d), .QN(q70), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L f71 (.CLK(clk), .D(d), .QN(q71), .SE(scan_en), .SI(q70));

 assign stat_zero = zero;
 assign scan_out[0] = q01;
 assign scan_out[1] = q12;
 assign scan_out[2] = q22;
 assign scan_out[3] = q31;
 assign scan_out[5] = q51;
 assign scan_out[6] = q62;
 assign scan_out[7] = q71;
endmodule
