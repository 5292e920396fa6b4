# Skewed test tree

create_clock -name clk -period 1250.0 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
