# Timing repair after the clock tree

source [file join [file dirname [info script]] stage_summary.tcl]

# Time the ports against the built tree
# The port delays count from the mean arrival at the registers, which the block SDC looks up only once the
# tree is built. The flow's own copy of the SDC was written before that, so the block SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock tree: ports timed against the mean clock arrival"
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_summary 4_cts
