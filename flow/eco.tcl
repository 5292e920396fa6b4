# Routed design ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Load the router's own result
# The final stage reads 5_route.odb, which this stage's result replaces, so every run starts from the
# fill-cell copy that the route stage keeps.
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set summary_file $::env(REPORTS_DIR)/5_4_eco_summary.txt

# Give M8 and M9 the final report's resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract the routed wires, once for every corner
# The rules hold one model, and each corner reads the SPEF under its own name, as in the final report.
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}

# Collect slacks and limit violations
proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Report the worst paths and the limits
proc report_eco {when figures} {
  puts [format "ECO %s: slow corner setup %s ps, fast corner hold %s ps, %d slew, %d capacitance and %d fanout violations" \
    $when [dict get $figures setup_wns_slow_ps] [dict get $figures hold_wns_fast_ps] \
    [dict get $figures max_slew_violations] [dict get $figures max_capacitance_violations] \
    [dict get $figures max_fanout_violations]]
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner fast -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the routed design
extract_corners
set before [eco_figures]
report_eco before $before

# Compare with the margins of the earlier repairs
set setup_margin 0
if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
set hold_margin 0
if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
set needs_repair 0
foreach corner $::env(CORNERS) {
  if {[dict get $before setup_wns_${corner}_ps] < $setup_margin ||
      [dict get $before hold_wns_${corner}_ps] < $hold_margin} {
    set needs_repair 1
  }
}
foreach kind {max_slew_violations max_capacitance_violations max_fanout_violations} {
  if {[dict get $before $kind] > 0} {
    set needs_repair 1
  }
}

set added 0
set resized 0
set removed 0
set moved 0
set rerouted 0
set route_violations 0
set antenna_violations 0

if {$needs_repair} {
  puts "ECO: slack under the margins (setup $setup_margin ps, hold $hold_margin ps) or a limit broken, repairing"

  # Take out the fill cells
  remove_fillers

  # Note every cell and the pins of every net
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set net_pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair slew, capacitance, fanout, setup and hold
  # The setup moves are listed, so that no cell outside the repaired paths is moved. ECO_HOLD_ARGS carries
  # the router's own options for hold repair, which keep the padding to the ends under the margin.
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  set hold_args {}
  if {[env_var_exists_and_non_empty ECO_HOLD_ARGS]} {
    set hold_args $::env(ECO_HOLD_ARGS)
  }
  repair_timing_helper -hold {*}$hold_args

  # Place the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the changed cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    } else {
      continue
    }
    dict set changed $name 1
  }
  dict for {name properties} $cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "ECO: $added cells added, $resized resized, $removed removed, $moved others moved"

  # Unroute the nets whose pins changed or moved
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set hit [expr {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {$hit} {
        break
      }
      set hit [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$hit} {
      lappend touched $net
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [llength $touched]
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental

  # Route the touched nets
  # A pin without an access point (DRT-1231) can stop the route on a net that was not touched. The wires
  # of the nets named in those messages are then taken out as well, and the route runs again.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$round == 3 || ![string match "*DRT-1231*" $message]} {
      error $message
    }
    set stuck 0
    foreach line [split $route_log "\n"] {
      if {![string match "*DRT-1231*" $line]} {
        continue
      }
      foreach token [regexp -all -inline {[^\s'"`,;()]+/[^\s'"`,;()]+} $line] {
        set iterm [$block findITerm $token]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {[ \\[ ] \\]} $token]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr stuck
        }
      }
    }
    if {$stuck == 0} {
      error $message
    }
    puts "ECO: DRT-1231 on $stuck untouched nets, routing again"
    incr rerouted $stuck
  }
  set route_violations [detailed_route_num_drvs]
  if {$route_violations > 0} {
    error "ECO: the route ends with $route_violations violations, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }

  # Fill and connect the supplies again
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

  # Time the repaired design
  extract_corners
  set after [eco_figures]
  report_eco after $after
  set result repaired
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  puts [format "ECO: no change, slow corner setup %s ps and fast corner hold %s ps are within the margins, and every limit is met" \
    [dict get $before setup_wns_slow_ps] [dict get $before hold_wns_fast_ps]]
  set after $before
  set result "no change"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}

# Write the summary
set summary [open $summary_file w]
puts $summary "result $result"
dict for {name value} $before {
  puts $summary "${name}_before $value"
  puts $summary "${name}_after [dict get $after $name]"
}
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_violations $route_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "ECO summary: $summary_file"
