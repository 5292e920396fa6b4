# Broadcast packets ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_HOOKS)

# Load the routed design of release 1.0
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/5_3_broadcast_summary.txt

# Note every cell, its place and the wire of every net
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire length]
}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_length $net]
  }
}
set start_nets [dict size $start_wires]

# Lock the start cells
# Only new cells may take a place, and fillers give way to them, so no start cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Take the patched netlist
eco_open_edits
eco_take_netlist $::env(ECO_TARGET_NETLIST)

# Move new loads of an input port behind its port buffer
# The patched netlist reads the port where the release reads the port buffer's output, and the netlist
# update joins its new gates to the port net itself.
set behind_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set buffered NULL
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[dict exists $start_cells [$sink getName]] && [regexp {^BUF} [[$sink getMaster] getName]]} {
      set buffered [[$sink findITerm Y] getNet]
    }
  }
  if {$buffered eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![dict exists $start_cells [$sink getName]] || ![regexp {^BUF} [[$sink getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $buffered
      incr behind_buffers
    }
  }
}
puts "ECO: $behind_buffers new loads of input ports moved behind their port buffers"

# Follow a net back through buffers and inverters to the pin that drives it
proc source_pin {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "ECO: net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_iterm {object} {
  return [string match "*dbITerm*" $object]
}

# Read each scan chain from its scan output back to its scan input
proc scan_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set pin [source_pin [$bterm getNet]]
    while {[is_iterm $pin]} {
      set flop [$pin getInst]
      set flops [linsert $flops 0 [$flop getName]]
      set pin [source_pin [[$flop findITerm SI] getNet]]
    }
    dict set chains $index $flops
  }
  return $chains
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Swap each new flip-flop for its scan twin and stitch it into the nearest chain
# The new flop goes in front of the nearest scan flip-flop, whose scan input it takes over. Its clock comes
# from the leaf of its own branch that lies nearest, and its scan enable from that neighbour's net.
set chains [scan_chains $block]
set stitched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] ||
      ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  # Find the nearest scan flip-flop and its chain
  set best ""
  dict for {index flops} $chains {
    foreach neighbour_name $flops {
      set neighbour [$block findInst $neighbour_name]
      set gap [distance $neighbour $x $y]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $index $neighbour_name]
      }
    }
  }
  lassign $best gap index neighbour_name
  set neighbour [$block findInst $neighbour_name]
  set scan_input [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [dict get $nets QN]
  [$flop findITerm SI] connect $scan_input
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set position [lsearch -exact [dict get $chains $index] $neighbour_name]
  dict set chains $index [linsert [dict get $chains $index] $position $name]

  # Take the clock from the nearest leaf of the branch that the netlist gave
  # The branch root is the first net up the tree that a clock gate or the clock port drives.
  set root [[source_pin [dict get $nets CLK]] getNet]
  set leaves {}
  set waiting [list $root]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
        lappend waiting [[$sink findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$sink getName] ne $name} {
        dict set leaves [$net getName] $net
      }
    }
  }
  set leaf ""
  dict for {leaf_name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [$iterm getInst] $x $y]
        if {$leaf eq "" || $gap < [lindex $leaf 0]} {
          set leaf [list $gap $net]
        }
      }
    }
  }
  if {$leaf eq ""} {
    error "ECO: no clock leaf found under [$root getName] for $name"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [lindex $leaf 1]
  puts "ECO: $name is a scan flip-flop in chain $index, ahead of $neighbour_name, clocked from [[lindex $leaf 1] getName]"
  lappend stitched [list $name $index [llength [dict get $chains $index]] [[lindex $leaf 1] getName]]
}

# Place the new cells and route the changed nets
set result [eco_place_and_route_edits]

# Recover setup on the patched port paths by threshold swaps alone
# A swap keeps the cell's footprint and pins, so no cell moves and no wire changes. The margin covers the
# gap between this timing and the sign-off's. A larger cell, as the timing ECO stage would choose, can
# need a new place.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint
report_worst_slack -max
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Rename each new cell that took the name of a removed start cell
# The netlist update names new gates as the target netlist does, and its numbering can reuse the name of a start
# cell that the update removed. Such a gate is a new cell of another kind in another place.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || ![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName] && $location ne [$inst getLocation]} {
    if {[$block findInst ${name}_eco] ne "NULL"} {
      error "ECO: cannot rename $name, ${name}_eco is taken"
    }
    $inst rename ${name}_eco
    incr renamed
    puts "ECO: new [[$inst getMaster] getName] cell $name, where the start had a $master, renamed ${name}_eco"
  }
}
puts "ECO: $renamed new cells renamed from the names of removed start cells"

# Count the changes against the start
set added 0
set removed 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts "ECO: added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
dict for {name properties} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match *FILLER* $name] && ![regexp {^FILL} [lindex $properties 0]]} {
    incr removed
    puts "ECO: removed $name [lindex $properties 0]"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != [wire_length $net]} {
    incr rerouted
  }
}
puts "ECO: $added cells added, $removed removed, $resized resized, [llength $moved] start cells moved"
puts "ECO: $rerouted of $start_nets signal nets routed again"
if {[llength $moved] > 0} {
  error "ECO: start cells moved: [lrange $moved 0 9]"
}
if {[dict get $result violations] > 0} {
  error "ECO: the route ends with [dict get $result violations] violations"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Write the summary and the database
set summary [open $summary_file w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved [llength $moved]"
puts $summary "nets_rerouted $rerouted"
puts $summary "signal_nets $start_nets"
dict for {key value} $result {
  puts $summary "route_$key $value"
}
foreach entry $stitched {
  lassign $entry name index length leaf
  puts $summary "scan_flop $name chain $index length $length clock $leaf"
}
close $summary
puts "ECO summary: $summary_file"
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
