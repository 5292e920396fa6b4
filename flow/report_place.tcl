# Placement report

# Load the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_summary.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup and hold
puts "Placement report for $::env(REPORT_STAGE)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_design_area

# Report the scan enable tree and the electrical limits
report_net -digits 1 scan_en
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells and area by unit
# A unit is the first level of the instance name, which synthesis keeps from the RTL hierarchy. Cell
# area counts the taps, as the utilization of sign-off does, and the unit counts leave them out.
set counts {}
set areas {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit top
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}

# Write the summary
set summary [open $report_file w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach unit [lsort [dict keys $counts]] {
  puts $summary [format "unit %-24s cells %6d area_um2 %9.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $summary
puts "Placement report: $report_file"

# Write the placed design for the early sign-off run
write_def $::env(REPORT_DEF)
