# Power of one activity window

foreach name {LIB_FILES NETLIST SDC_FILE ACTIVITY_FILE ACTIVITY_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "window_power: $name is not set"
    exit 1
  }
}

# Read the cells, the netlist and the functional mode
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design caqueta_dsp
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  puts "window_power: parasitics from $::env(SPEF_FILE)"
} else {
  puts "window_power: no parasitics, pin loads only"
}

# Annotate the window's activity and report
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation
puts "window_power: power of $::env(ACTIVITY_FILE)"
report_power -digits 6
