# plr_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en and test_mode high, so every clock gate is open and the
# clk_axi registers shift on clk
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells take a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Port budgets are those of functional mode, all on clk

# Fabric
set outside [at_mean_arrival clk]
set fabric_inputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_tag[*] fab_rsp_data[*] fab_rsp_err}]
set fabric_outputs [get_ports {fab_req_valid fab_req_addr[*] fab_req_tag[*] fab_rsp_ready}]
set_input_delay {*}$outside -max 470 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 470 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Divider enable from the SoC
set_input_delay {*}$outside -max 470 [get_ports clk_axi_en]
set_input_delay {*}$outside -min 0 [get_ports clk_axi_en]

# Raster pipes
set raster_inputs [get_ports {rast0_ready rast1_ready rast2_ready rast3_ready}]
set raster_outputs [get_ports {rast*_valid rast*_tri[*]}]
set_input_delay {*}$outside -max 330 $raster_inputs
set_input_delay {*}$outside -min 0 $raster_inputs
set_output_delay {*}$outside -max 330 $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs

# Feedthrough, in at the west edge and out at the east edge
set feedthrough_inputs [get_ports {ft_in_valid ft_in_data[*] ft_out_ready}]
set feedthrough_outputs [get_ports {ft_in_ready ft_out_valid ft_out_data[*]}]
set_input_delay {*}$outside -max 420 $feedthrough_inputs
set_input_delay {*}$outside -min 0 $feedthrough_inputs
set_output_delay {*}$outside -max 420 $feedthrough_outputs
set_output_delay {*}$outside -min 0 $feedthrough_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$outside -max 940 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 940 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan chains, at the west end like the fabric
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Resets
# Both resets are asynchronous and reach only the clear pins of their synchronizers, which release them
# on a later edge. They get a bound of one clk period instead of a budget, and no removal check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
