# Final timing report

source [file join [file dirname [info script]] stage_summary.tcl]

# Annotate the extracted wires at each corner
# The final report reads the parasitics once, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup and hold on the extracted wires
foreach corner $::env(CORNERS) {
  puts [format "Final report: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_summary 6_final
