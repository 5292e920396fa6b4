# Clock insertion delay and skew at the slow corner

set insertion_limit_ps 350.0
set skew_limit_ps 80.0

proc fail {message} {
  puts "FAIL clock-tree: $message"
  exit 1
}

foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SDC_FILE)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  fail "missing $spef"
}
set used_file [expr {[info exists ::env(USED_SPARES_FILE)] ? $::env(USED_SPARES_FILE) : ""}]
if {$used_file ne "" && ![file exists $used_file]} {
  fail "missing $used_file"
}

# Read the layout and the slow corner
puts "clock-tree: reading $::env(DEF_FILE)"
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Read the list of used spares
set used {}
if {$used_file ne ""} {
  set channel [open $used_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[llength $words] != 3} {
      fail "$used_file line $number: expected cell, master and role, found \"[string trim $line]\""
    }
    lassign $words name master role
    if {![string match spare_* $name]} {
      fail "$used_file line $number: $name is not a spare name"
    }
    if {[dict exists $used $name]} {
      fail "$used_file line $number: $name is listed twice"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "used spare $name is not in the layout"
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fail "used spare $name is $actual in the layout, not $master"
    }
    dict set used $name [[$inst getMaster] isSequential]
  }
  close $channel
  set used_registers [llength [dict keys [dict filter $used value 1]]]
  puts "clock-tree: [dict size $used] spares used in $used_file, $used_registers of them registers that must be clocked"
}

# Apply the functional mode, with the clock propagated through the tree
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Annotate the wires
# Without a SPEF, as on a tree that is not routed yet, the figures are estimates from placement.
if {$spef ne ""} {
  puts "clock-tree: reading $spef"
  read_spef $spef
  set source "extracted parasitics from [file tail $spef]"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set source "placement estimates of the wires, not sign-off"
}

# Collect every register and SRAM clock pin
set sinks [all_registers -clock_pins]
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
if {[llength $sram_pins] == 0} {
  fail "no SRAM clock pins found"
}
set names {}
foreach pin $sinks {
  dict set names [get_full_name $pin] 1
}
foreach pin $sram_pins {
  if {![dict exists $names [get_full_name $pin]]} {
    lappend sinks $pin
  }
}

# Find the first input of a cell that is not on a net driven by a tie cell alone
proc untied_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return [[$iterm getMTerm] getName]
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [[$term getInst] getMaster]
      }
    }
    if {[llength $drivers] == 0} {
      return [[$iterm getMTerm] getName]
    }
    foreach master $drivers {
      if {![string match TIE* [$master getName]]} {
        return [[$iterm getMTerm] getName]
      }
    }
  }
  return ""
}

# Leave out the spare flip-flops
# A register of the spare prefix is left out only when it has no clock arrival and every input is tied, so
# that a working register can never pass under a spare name. A used spare counts like any register.
set working {}
set spares 0
set clocked {}
foreach pin $sinks {
  if {![regexp {^(spare_.*)/[^/]+$} [get_full_name $pin] -> name]} {
    lappend working $pin
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[dict exists $used $name]} {
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "used spare register $name has no clock arrival"
    }
    puts [format "clock-tree: used spare register %s clocked at %.1f ps" $name $arrival]
    dict set clocked $name 1
    lappend working $pin
    continue
  }
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    fail [format "spare register %s has a clock arrival of %.1f ps" $name $arrival]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare register $name is not in the layout"
  }
  set input [untied_input $inst]
  if {$input ne ""} {
    fail "spare register $name has its $input on a net that no tie cell holds"
  }
  incr spares
}
dict for {name sequential} $used {
  if {$sequential && ![dict exists $clocked $name]} {
    fail "used spare register $name has no clock pin among the registers"
  }
}
set sinks $working
puts "clock-tree: $spares spare flip-flops with every input tied left out"
puts "clock-tree: [llength $sinks] clock pins, [llength $sram_pins] of them on SRAMs"

# Take the late rising arrival at each pin
proc late_arrivals {sinks} {
  set arrivals {}
  set missing {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] clock pins have no clock arrival, such as [lindex $missing 0]"
  }
  return [lsort -real -index 0 $arrivals]
}

# Judge with the constraints as read, the late derate included
set arrivals [late_arrivals $sinks]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]

# Report the ends of the spread
puts "clock-tree: earliest pins"
foreach entry [lrange $arrivals 0 2] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}
puts "clock-tree: latest pins"
foreach entry [lrange $arrivals end-2 end] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}

# Show the tree without the derate, for comparison only
unset_timing_derate
set plain [late_arrivals $sinks]
puts [format "clock-tree: without the 5%% derate, insertion %.1f ps and skew %.1f ps" \
  [lindex $plain end 0] [expr {[lindex $plain end 0] - [lindex $plain 0 0]}]]

# Judge both limits
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set figure [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d clock pins at SS, with %s" \
  $insertion $insertion_limit_ps $skew $skew_limit_ps [llength $arrivals] $source]
if {$insertion > $insertion_limit_ps || $skew > $skew_limit_ps} {
  fail $figure
}
puts "PASS clock-tree: $figure"
exit 0
