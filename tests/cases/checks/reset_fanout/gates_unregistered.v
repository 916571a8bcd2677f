// A gate netlist whose START flop takes the AXI reset synchronizer's output
// through a gate, beside a distribution register behind a hold buffer
module plr_top (clk, rst_axi_n, test_mode, axi_awvalid, axi_awready);
  input clk;
  input rst_axi_n;
  input test_mode;
  input axi_awvalid;
  output axi_awready;
  wire tie;
  wire clk_axi;
  wire clk_leaf;
  wire stage_q;
  wire stage_n;
  wire sync_q;
  wire test_n;
  wire reset_n;
  wire reset_held;
  wire core_q;
  wire start_d;
  wire start_q;

  TIEHIx1_ASAP7_75t_L tie_cell (.H(tie));
  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_axi));
  BUFx4_ASAP7_75t_L clk_branch (.A(clk_axi), .Y(clk_leaf));
  DFFASRHQNx1_ASAP7_75t_L \u_axi_reset_sync.stage_n$_DFF_PN0_  (.CLK(clk_axi), .D(tie), .QN(stage_q), .RESETN(rst_axi_n), .SETN(tie));
  INVx2_ASAP7_75t_SL \u_axi_reset_sync._6_  (.A(stage_q), .Y(stage_n));
  DFFASRHQNx1_ASAP7_75t_L \u_axi_reset_sync.sync_n$_DFF_PN0_  (.CLK(clk_axi), .D(stage_n), .QN(sync_q), .RESETN(rst_axi_n), .SETN(tie));
  INVx2_ASAP7_75t_SL \u_axi_reset_sync._4_  (.A(test_mode), .Y(test_n));
  NAND2x2_ASAP7_75t_SL \u_axi_reset_sync._5_  (.A(sync_q), .B(test_n), .Y(reset_n));
  HB1xp67_ASAP7_75t_L hold_buffer (.A(reset_n), .Y(reset_held));
  DFFHQNx1_ASAP7_75t_L \axi_core_reset_n$_DFF_P_  (.CLK(clk_leaf), .D(reset_held), .QN(core_q));
  AND2x2_ASAP7_75t_L ready_gate (.A(reset_n), .B(axi_awvalid), .Y(axi_awready));
  AND2x2_ASAP7_75t_L start_gate (.A(axi_awready), .B(core_q), .Y(start_d));
  DFFHQNx1_ASAP7_75t_L \u_axi_regs.start_q$_DFF_P_  (.CLK(clk_leaf), .D(start_d), .QN(start_q));
endmodule
