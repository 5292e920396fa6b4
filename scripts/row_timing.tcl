# Boundary timing of the row

foreach name {MODEL_LATE MODEL_EARLY NETLIST TOP SDC_FILE CHECK PATHS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "row_timing: $name is not set"
    exit 1
  }
}

# Read one corner's models and the row
# The early model serves only the early analysis, so it is read with -min and the late model with -max.
set_cmd_units -time ps -capacitance fF
read_liberty -max $::env(MODEL_LATE)
read_liberty -min $::env(MODEL_EARLY)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
puts "row_timing: late model $::env(MODEL_LATE), early model $::env(MODEL_EARLY), constraints $::env(SDC_FILE)"

# Time every boundary path of the list
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set paths [open $::env(PATHS) r]
set report [open $::env(REPORT) w]
set timed 0
while {[gets $paths line] >= 0} {
  lassign [split $line "\t"] group abutment through end
  set slack none
  set found [find_timing_paths -through [get_pins $through] -to [get_pins $end] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  foreach path $found {
    set slack [format %.1f [get_property $path slack]]
  }
  puts $report "$group\t$abutment\t$through\t$end\t$slack"
  incr timed
}
close $paths
close $report
puts "row_timing: $timed boundary paths written to $::env(REPORT)"

# Show the worst path
report_checks -path_delay $delay -fields {capacitance slew} -digits 1
