# plr_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so their cells take a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Spine side: dispatch, fabric requests and fills, index returns, status and reset
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n job_valid job_list_addr[*] job_list_words[*] job_vtx_base[*] job_draw_start
                             mreq_ready fill_valid fill_tag[*] fill_data[*] irsp_valid irsp_tag[*] irsp_retry irsp_data[*]}]
set spine_outputs [get_ports {job_ready mreq_valid mreq_addr[*] mreq_tag[*] stat_idle stat_tri stat_tile stat_vc_miss}]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Index requests, granted by the bank in the same cycle
set index_outputs [get_ports {ireq_valid ireq_id[*] ireq_tag[*]}]
set_input_delay {*}$outside -max 640 [get_ports ireq_ready]
set_input_delay {*}$outside -min 0 [get_ports ireq_ready]
set_output_delay {*}$outside -max 750 $index_outputs
set_output_delay {*}$outside -min 0 $index_outputs

# Raster pipe, north edge
set raster_outputs [get_ports {rast_valid rast_tri[*]}]
set_input_delay {*}$outside -max 380 [get_ports rast_ready]
set_input_delay {*}$outside -min 0 [get_ports rast_ready]
set_output_delay {*}$outside -max 380 $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs

# Feedthrough, west and east edges
set feedthrough_inputs [get_ports {ft_in_valid ft_in_data[*] ft_out_ready}]
set feedthrough_outputs [get_ports {ft_in_ready ft_out_valid ft_out_data[*]}]
set_input_delay {*}$outside -max 480 $feedthrough_inputs
set_input_delay {*}$outside -min 0 $feedthrough_inputs
set_output_delay {*}$outside -max 480 $feedthrough_outputs
set_output_delay {*}$outside -min 0 $feedthrough_outputs

# Scan chains, with the spine side's budget
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 550 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
