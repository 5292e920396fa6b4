# Port timing with the neighbour's driving cell

create_clock -name clk -period 1250.0 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The model counts the clock port's driver into every arc, and the harness then adds it again.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
set_load 4.0 [all_outputs]
