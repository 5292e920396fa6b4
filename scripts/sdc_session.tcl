# Clock latency or slack under one SDC

foreach name {LIB_FILES NETLIST SPEF_FILE SDC_FILE REPORT MEASURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc_session: $name is not set"
    exit 1
  }
}
if {$::env(MEASURE) ni {latency slack}} {
  puts "sdc_session: MEASURE is latency or slack, not $::env(MEASURE)"
  exit 1
}

# Read one corner, the netlist and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design caqueta_dsp
read_spef $::env(SPEF_FILE)
puts "sdc_session: parasitics from $::env(SPEF_FILE)"

# Read the constraints on the built tree
# The project's SDC measures the registers' clock arrival while it is read, so for the slack the wires are
# annotated first and the tree is marked as built, which makes its port delays count from the mean arrival as
# in sign-off. The latency needs no port delays.
if {$::env(MEASURE) eq "slack"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "sdc_session: constraints from $::env(SDC_FILE)"

# Write the early and late clock arrival at each register
# Clock gates are no registers here. The SRAMs are left out, because sign-off's mean clock arrival counts no macro.
if {$::env(MEASURE) eq "latency"} {
  set report [open $::env(REPORT) w]
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    puts $report "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    incr count
  }
  close $report
  puts "sdc_session: clock arrival at $count register clock pins in $::env(REPORT)"
  exit 0
}

# Find the worst slack of a set of paths
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Record the worst setup and hold slack, in all and at the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set report [open $::env(REPORT) w]
puts $report "setup\t[worst_slack -path_delay max]"
puts $report "hold\t[worst_slack -path_delay min]"
puts $report "input setup\t[worst_slack -from $inputs -path_delay max]"
puts $report "input hold\t[worst_slack -from $inputs -path_delay min]"
puts $report "output setup\t[worst_slack -to $outputs -path_delay max]"
puts $report "output hold\t[worst_slack -to $outputs -path_delay min]"
close $report
puts "sdc_session: wrote $::env(REPORT)"
