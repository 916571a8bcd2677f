// Four small slices in a row behind one register of the top
module plr_top (clk, job_valid, stat_idle);
 input clk;
 input job_valid;
 output [3:0] stat_idle;

 wire job_held;

 DFFHQNx1_ASAP7_75t_L u_job (.CLK(clk), .D(job_valid), .QN(job_held));
 TAPCELL_ASAP7_75t_L u_tap ();
 plr_slice u_slice0 (.clk(clk), .job_valid(job_held), .stat_idle(stat_idle[0]));
 plr_slice u_slice1 (.clk(clk), .job_valid(job_held), .stat_idle(stat_idle[1]));
 plr_slice u_slice2 (.clk(clk), .job_valid(job_held), .stat_idle(stat_idle[2]));
 plr_slice u_slice3 (.clk(clk), .job_valid(job_held), .stat_idle(stat_idle[3]));
endmodule
