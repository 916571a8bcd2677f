# One clock for the small slice and top
create_clock -name clk -period 1000 [get_ports clk]
