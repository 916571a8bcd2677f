// A slice of four cells: the memory is clocked two buffers after its registers
module plr_slice (clk, job_valid, stat_idle);
 input clk;
 input job_valid;
 output stat_idle;

 wire late_clk_a;
 wire late_clk_b;
 wire address;
 wire [63:0] read_data;

 BUFx2_ASAP7_75t_SL u_tree_a (.A(clk), .Y(late_clk_a));
 BUFx2_ASAP7_75t_SL u_tree_b (.A(late_clk_a), .Y(late_clk_b));
 DFFHQNx1_ASAP7_75t_L u_address (.CLK(clk), .D(job_valid), .QN(address));
 DFFHQNx1_ASAP7_75t_L u_result (.CLK(clk), .D(read_data[0]), .QN(stat_idle));
 fakeram_256x64 u_memory (.clk(late_clk_b), .ce_in(address), .we_in(address), .addr_in({address, address, address, address, address, address, address, address}), .rd_out(read_data));
endmodule
