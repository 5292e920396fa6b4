# Low-power part timing repair after the clock tree

source [file join [file dirname [info script]] post_cts.tcl]

# Recover power on paths with slack
# Repair leaves cells sized for paths that no longer bind. Those on paths with slack are downsized or moved
# to a higher threshold, and the result is legalized again.
repair_timing -recover_power $::env(LP_RECOVER_POWER_PCT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage_summary 4_cts
