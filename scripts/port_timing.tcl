# Port timing of a flat design or its model

foreach name {LIB_FILES NETLIST TOP SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_timing: $name is not set"
    exit 1
  }
}

# Read one corner, the netlist and its parasitics
# A model's early view serves only the early analysis, so it is read with -min and the late view with -max.
if {[info exists ::env(MODEL_LATE)] && $::env(MODEL_LATE) ne ""} {
  read_liberty -max $::env(MODEL_LATE)
  read_liberty -min $::env(MODEL_EARLY)
  puts "port_timing: late model $::env(MODEL_LATE), early model $::env(MODEL_EARLY)"
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  puts "port_timing: parasitics from $::env(SPEF_FILE)"
}

# Write the model in a fresh session of its own, and nothing else
# After timing queries the model writer gave clock-to-output arcs 13 ps too late, and after it the port slacks
# were off by 15 ps, so the model and the slacks each take a session.
if {[info exists ::env(MODEL_FILE)] && $::env(MODEL_FILE) ne ""} {
  write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(TOP) $::env(MODEL_FILE)
  puts "port_timing: wrote $::env(MODEL_FILE)"
  exit 0
}

# Find the worst slack of the paths through a port
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Record setup and hold slack at every port
set report [open $::env(REPORT) w]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  puts $report "$name\tsetup\t[worst_slack -from $port -path_delay max]"
  puts $report "$name\thold\t[worst_slack -from $port -path_delay min]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $report "$name\tsetup\t[worst_slack -to $port -path_delay max]"
  puts $report "$name\thold\t[worst_slack -to $port -path_delay min]"
}
close $report
puts "port_timing: wrote $::env(REPORT)"
