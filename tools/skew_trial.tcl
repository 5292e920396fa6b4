# Useful-skew trial on the clock-tree database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Skew trial: before, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Let the tree repair spend skew on the data paths
repair_clock_tree -useful_skew $::env(TRIAL_USEFUL_SKEW) -max_skew $::env(TRIAL_MAX_SKEW)
estimate_parasitics -placement
puts [format "Skew trial: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_clock_skew -digits 1
