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

# List the cells that the Liberty files mark as integrated clock gates
proc clock_gate_cells {libraries} {
  set cells {}
  foreach path $libraries {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{[^{}]*clock_gating_integrated_cell} $text] {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

# Walk the buffer tree of a port with a case value, and list its other loads with the value each one takes
proc tree_loads {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net is named after port [get_full_name $port]"
  }
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend loads [list $pin [sta::pin_sim_logic_value $pin] [get_property $cell ref_name]]
      }
    }
  }
  return $loads
}

# Move a port's case value off the clock gates, where the session asks for it
# OpenSTA disables a cell's unconditional arc whenever a constant makes the condition of another arc between
# the same pins true. The ASAP7 clock gate's conditional CLK to GCLK arcs carry only the falling edge, so a 1
# on its SE or ENA pin leaves every register behind it without a clock. Such a port is held at the other loads of
# its buffer tree instead, and each move is written to CASE_LOADS for the block SDC.
if {[info exists ::env(CASE_LOADS)] && $::env(CASE_LOADS) ne ""} {
  set ::clock_gates [clock_gate_cells $::env(LIB_FILES)]
  if {![llength $::clock_gates]} {
    puts "sdc_session: the Liberty files mark no cell as a clock gate"
    exit 1
  }
  set ::case_loads [open $::env(CASE_LOADS) w]
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    sdc_set_case_analysis $value $objects
    foreach object $objects {
      if {[sta::object_type $object] ne "Port"} {
        continue
      }
      set loads [tree_loads $object]
      set gate_pins {}
      foreach load $loads {
        if {[lindex $load 2] in $::clock_gates} {
          lappend gate_pins $load
        }
      }
      if {[lsearch -exact -index 1 $gate_pins 1] < 0} {
        continue
      }
      unset_case_analysis $object
      set held [dict create]
      foreach load $loads {
        lassign $load pin logic_value cell
        if {$cell in $::clock_gates} {
          puts $::case_loads "[get_full_name $object]\tfree\t[get_full_name $pin]"
        } else {
          dict lappend held $logic_value $pin
          puts $::case_loads "[get_full_name $object]\t$logic_value\t[get_full_name $pin]"
        }
      }
      dict for {logic_value pins} $held {
        sdc_set_case_analysis $logic_value $pins
      }
      flush $::case_loads
      puts "sdc_session: [get_full_name $object] held at [expr {[llength $loads] - [llength $gate_pins]}] loads of\
        its tree, [llength $gate_pins] clock gate pins left free"
    }
  }
}

# Note the pin that the port delays count from, where the session asks for it
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set ::reference_pins {}
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [format {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        lappend ::reference_pins [get_full_name [lindex $args $at+1]]
      }
      sdc_%s {*}$args
    } $command]
  }
}

# Read the constraints on the built tree
# The project's SDC measures the registers' clock arrival while it is read, so the wires are annotated first and
# the tree is marked as built, which makes its port delays count from the register nearest this corner's mean
# arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "sdc_session: constraints from $::env(SDC_FILE)"

# Check that no clock gate is left with a constant 1 on an input other than its clock
if {[info exists ::clock_gates]} {
  close $::case_loads
  foreach name $::clock_gates {
    set cells [get_cells -quiet -hierarchical -filter "ref_name==$name"]
    if {$cells eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
      set library_pin [lindex [get_lib_pins */$name/[get_property $pin lib_pin_name]] 0]
      if {![get_property $library_pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        puts "sdc_session: [get_full_name $pin] of a clock gate is held at 1 and stops its clock"
        exit 1
      }
    }
  }
}

# Write the early and late clock arrival at the project's reference pin
if {[info exists ::reference_pins]} {
  set names [lsort -unique $::reference_pins]
  if {[llength $names] != 1} {
    puts "sdc_session: the port delays count from [llength $names] reference pins, not one: $names"
    exit 1
  }
  set pin [get_pins [lindex $names 0]]
  set report [open $::env(REFERENCE) w]
  puts $report "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  close $report
  puts "sdc_session: port delays count from [get_full_name $pin], written to $::env(REFERENCE)"
}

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

# Tell whether a tie cell drives every input of a cell
proc tied_inputs {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 || ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      return 0
    }
  }
  return 1
}

# Count the register and SRAM clock pins that get a rising clock arrival
# A register of the spare prefix is left out only when it has no clock arrival and a tie cell drives every
# input, so that a working register can never pass under a spare name.
set counts [dict create register 0 {clocked register} 0 SRAM 0 {clocked SRAM} 0]
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_memory] ? "SRAM" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  set clocked [expr {[string is double -strict $arrival] && abs($arrival) < 1e9}]
  if {!$clocked && [string match spare_* [get_full_name $cell]] && [tied_inputs $cell]} {
    incr spares
    continue
  }
  dict incr counts $kind
  if {$clocked} {
    dict incr counts "clocked $kind"
  }
}
puts "sdc_session: $spares spare registers with every input tied left out"
foreach kind {register SRAM} {
  puts $report "clocked ${kind}s\t[dict get $counts "clocked $kind"]"
  puts $report "$kind clock pins\t[dict get $counts $kind]"
}

# Count the cell inputs that the case values and tie cells hold at 0 and at 1
# A case value on a pin name that matches nothing only warns, so the file then holds fewer pins than it should.
set held [dict create 0 0 1 0]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set logic_value [sta::pin_sim_logic_value $pin]
  if {[dict exists $held $logic_value]} {
    dict incr held $logic_value
  }
}
puts $report "input pins at 0\t[dict get $held 0]"
puts $report "input pins at 1\t[dict get $held 1]"
close $report
puts "sdc_session: wrote $::env(REPORT)"
