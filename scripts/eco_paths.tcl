# Slack through the ECO's nets

foreach name {LIB_FILES NETLIST SPEF_FILE SDC_FILES NETS CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco-paths: $name is not set"
    exit 1
  }
}

# Read the netlist, its parasitics and the mode's constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design caqueta_dsp
read_spef $::env(SPEF_FILE)

# Count the port delays from the built tree, as sign-off does
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "eco-paths: $::env(NETLIST) at $::env(CORNER) with [llength $::env(SDC_FILES)] SDC files"

# Find the worst path of each kind through each net
# A net that the netlist lacks, or that no timed path crosses, is written as such.
set out [open $::env(OUT) w]
foreach name $::env(NETS) {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    puts $out "$name absent absent"
    continue
  }
  set line $name
  foreach kind {max min} {
    set paths [find_timing_paths -through $nets -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      append line " untimed"
    } else {
      append line [format " %.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $out $line
}
close $out
puts "eco-paths: slacks through [llength $::env(NETS)] nets written to $::env(OUT)"
