# Global route report

source [file join [file dirname [info script]] stage_summary.tcl]

# Restore the block constraints
# The flow's reference SDC step defines the clock anew to write its own copy. The block SDC is read again,
# so that this stage's SDC keeps the uncertainty and the port delays against the built tree.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]

# Report timing on the global routes at both corners
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Global route: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_summary 5_1_grt
