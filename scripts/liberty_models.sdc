# Port timing of the Liberty models

# Core clock
create_clock -name clk -period 1250.0 [get_ports clk]

# Test controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports at the clock edge, with the neighbour's pin load
# No driving cell is set, because the model would count its delay into every arc.
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
set_load 4.0 [all_outputs]
