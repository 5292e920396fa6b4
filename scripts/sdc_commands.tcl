# SDC commands of a project constraint file

package require json::write

if {$argc != 3} {
  puts stderr "usage: tclsh sdc_commands.tcl SDC MODE REFERENCE_PIN"
  exit 1
}
lassign $argv sdc_file mode reference_pin
set ::env(SIGNOFF_MODE) $mode
set ::commands {}

# Give object lists back as tagged words, so that the writer can quote them
proc objects {kind patterns} {
  lmap pattern $patterns { list @object $kind $pattern }
}
foreach {command kind} {get_ports ports get_clocks clocks get_pins pins get_lib_cells lib_cells} {
  proc $command {args} [format {
    if {[llength $args] != 1} { error "%s with options: $args" }
    objects %s [lindex $args 0]
  } $command $kind]
}
proc all_inputs {args} {
  list [list @object all_inputs $args]
}
proc all_outputs {args} {
  list [list @object all_outputs $args]
}

# Take the mean clock arrival as the reference pin that the writer chose
proc at_mean_arrival {clock} {
  list -clock $clock -reference_pin [objects pins [list $::reference_pin]]
}

# Skip the sign-off helper, which only defines at_mean_arrival, and refuse any other file
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "the constraints source $path, which a block SDC can't carry"
  }
}

# Record each constraint as a command name and its words
proc record {command words} {
  set items {}
  foreach word $words {
    set tagged [expr {[llength $word] > 0}]
    foreach item $word {
      if {[llength $item] != 3 || [lindex $item 0] ne "@object"} {
        set tagged 0
      }
    }
    if {$tagged} {
      set kinds [lsort -unique [lmap item $word { lindex $item 1 }]]
      if {[llength $kinds] != 1} {
        error "$command mixes objects of kinds $kinds"
      }
      set patterns [json::write array {*}[lmap item $word { json::write string [lindex $item 2] }]]
      lappend items [json::write object kind [json::write string $kinds] patterns $patterns]
    } else {
      lappend items [json::write object text [json::write string $word]]
    }
  }
  lappend ::commands [json::write object command [json::write string $command] words [json::write array {*}$items]]
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate
  set_clock_groups set_disable_timing set_max_transition set_max_fanout set_max_capacitance} {
  proc $command {args} "record $command \$args"
}

# Evaluate the constraints in their mode
# A command that is not recorded above stops the writer, so that no constraint is left out of the block SDC.
proc unknown {args} {
  error "unsupported command: [lindex $args 0]"
}
tcl_source $sdc_file
json::write indented 0
puts [json::write array {*}$::commands]
