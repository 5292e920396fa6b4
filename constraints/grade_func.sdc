# caqueta_dsp 1 GHz speed grade, functional mode
# The 800 MHz functional SDC with the grade's period, port budgets and reset bound.

# Core clock
create_clock -name clk -period 1000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# Test controls by mode
# Sign-off names the mode and holds the test controls. The flow names none and leaves them free, so that
# the shift paths get hold repair with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 throughout functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 throughout functional operation, so the reset goes through its synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

# Neighbour's port buffer and pin load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_in [get_ports {w_data[*] w_valid w_sop chain_id_in[*]}]
set east_in [get_ports {e_ready}]
set scan_in [get_ports {scan_in[*]}]
set stream_in [concat $west_in $east_in $scan_in]
set_input_delay {*}$outside -max 500.0 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in

set west_out [get_ports {w_ready}]
set east_out [get_ports {e_data[*] e_valid e_sop chain_id_out[*]}]
set scan_out [get_ports {scan_out[*]}]
set stream_out [concat $west_out $east_out $scan_out]
set_output_delay {*}$outside -max 500.0 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# Test controls as data
# In sign-off they are constants in this mode and switch only in the shift mode's 10 ns period. The flow times
# them from the clock edge with the whole period, so that their buffer trees get hold repair and a bound on
# their delay, while synthesis and repair do not chase a 500 ps budget that no mode has.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0.0 $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls

# Asynchronous reset
# rst_n has no timing against clk. Bound its wire to the synchronizer and the test bypass by one period, and
# drop its hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000.0
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so their arcs take twice the standard-cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
