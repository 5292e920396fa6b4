# Row of four 1 GHz grade blocks, functional mode

# Core clock, at the same time at the four clk pins
create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# Propagate the clock, which reaches the clk pins through no cell, so that each model adds its own tree to
# the launch as in the timing that checked the models. An ideal clock would drop the spread between the
# early and late trees.
set_propagated_clock [get_clocks clk]

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
# The models carry no derate, so the chip-level analysis applies the block's 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
