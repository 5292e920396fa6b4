# Scan chain stitching by location

# Collect the scan flip-flops and their places
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flip-flops for $chain_count chains"
}

# Find the first stages of synchronizers
# Such a stage samples a port or a constant, through buffers at most. A chain must not end on it, because
# its output would then go straight to a scan port beside an asynchronous input.
proc samples_outside {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Order the flip-flops of one band west to east, by columns
# Within each column the chain goes to the nearest flip-flop, and a link to a flip-flop on another clock net
# counts as a longer one. Such a link joins two gated branches whose skew takes hold buffers on the scan
# input, and those buffers switch with the functional output that the scan input shares.
proc order_by_columns {band column_um penalty_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column [expr {round($column_um * $dbu)}]
  set penalty [expr {round($penalty_um * $dbu)}]
  set columns {}
  foreach entry $band {
    lassign $entry inst x y
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend columns [expr {$x / $column}] [list $inst $x $y $clock]
  }
  set order {}
  set here {}
  foreach key [lsort -integer [dict keys $columns]] {
    set left [lsort -integer -index 1 [dict get $columns $key]]
    if {$here eq {}} {
      set here [lindex $left 0]
      lappend order [lindex $here 0]
      set left [lrange $left 1 end]
    }
    while {[llength $left] > 0} {
      lassign $here - hx hy hclock
      set best -1
      set best_cost 0
      set index 0
      foreach candidate $left {
        lassign $candidate - cx cy cclock
        set cost [expr {abs($cx - $hx) + abs($cy - $hy) + ($cclock eq $hclock ? 0 : $penalty)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      set here [lindex $left $best]
      lappend order [lindex $here 0]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Cut the flip-flops into horizontal bands of equal count, south to north
# By default each band is chained in order of x. SCAN_ORDER = nearest chains it by columns instead.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "x"}]
if {$scan_order ni {x nearest}} {
  error "scan_stitch: SCAN_ORDER is $scan_order, not x or nearest"
}
set by_height [lsort -integer -index 2 $flops]
set chains {}
set links_apart 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lsort -integer -index 1 [lrange $by_height $first $last]]
  if {$scan_order eq "nearest"} {
    set members [order_by_columns $band $::env(SCAN_COLUMN_UM) $::env(SCAN_CLOCK_PENALTY_UM)]
  } else {
    set members [lmap entry $band {lindex $entry 0}]
  }

  # Move a synchronizer first stage away from the end of the chain
  if {[samples_outside [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  lappend chains $members
  set previous ""
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    if {$previous ne "" && $clock ne $previous} {
      incr links_apart
    }
    set previous $clock
  }
  set dbu [$block getDbUnitsPerMicron]
  set low [expr {[lindex $by_height $first 2] / double($dbu)}]
  set high [expr {[lindex $by_height $last 2] / double($dbu)}]
  puts [format "Scan: chain %d holds %d flip-flops between y = %.2f and %.2f um" $chain [llength $members] $low $high]
}

# Connect one scan input to a net
proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Put a buffer between a scan port and the chain
# Every port that switches gets its own buffer, as the other ports got one before placement.
proc port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch each chain from its west port to its east port
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports scan_in\[$chain\] and scan_out\[$chain\]"
  }

  # Buffer the scan input
  set port_net [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  port_buffer "scan_in${chain}_buffer" $port_net $net $scan_in

  # Chain the flip-flops west to east
  foreach inst $members {
    connect_scan_input $inst $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive the scan output from the last flip-flop
  # The RTL ties the port low until stitching. The tie cell goes, and a buffer that the flow put at the
  # port stays as the port buffer.
  set out_net [$scan_out getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    set driver NULL
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL"} {
      set tie [net_driver $tie_net]
      if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
  } elseif {$driver eq "NULL"} {
    port_buffer "scan_out${chain}_buffer" $net $out_net $scan_out
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  incr chain
}
puts "Scan: $flop_count flip-flops stitched into $chain_count chains in order $scan_order, $links_apart links between two clock nets"
