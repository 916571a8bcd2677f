# A slice SDC with an exception on a budgeted port, which the budget check does not model
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_false_path -from [get_ports fill_valid]
