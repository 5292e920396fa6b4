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

# Write the power of each instance with its group beside the activity file when asked
# Groups follow the power report: macros, then the clock network, then registers, then the rest.
if {[info exists ::env(POWER_INSTANCE_TABLE)] && $::env(POWER_INSTANCE_TABLE) eq "1"} {
  set table_file "[file rootname $::env(ACTIVITY_FILE)]_instances.tsv"
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set table [open $table_file w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set group combinational
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell]} {
      set group macro
    } else {
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
          set group clock
          break
        }
      }
      if {$group ne "clock" && [dict exists $registers $name]} {
        set group sequential
      }
    }
    puts $table [join [list [string map {\\ {}} $name] $cell $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  puts "window_power: instance table in $table_file"
}
