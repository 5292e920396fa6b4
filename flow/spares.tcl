# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Refuse a design that has spares already
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the design holds [$inst getName] already"
  }
}

# Count the logic cells
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
    incr logic_count
  }
}
set share_pct 1.0
if {[info exists ::env(SPARE_SHARE_PCT)] && $::env(SPARE_SHARE_PCT) ne ""} {
  set share_pct $::env(SPARE_SHARE_PCT)
}
if {![string is double -strict $share_pct] || $share_pct <= 0} {
  error "spares: SPARE_SHARE_PCT must be a positive number, not '$share_pct'"
}
set cluster_size 15
set cluster_count [expr {int(ceil($share_pct / 100.0 * $logic_count / $cluster_size))}]
puts [format "Spares: %d logic cells, %.2f%% of them in clusters of %d cells gives %d clusters" \
  $logic_count $share_pct $cluster_size $cluster_count]

# Find the cells of a cluster
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
  error "spares: no cell TIELOx1_ASAP7_75t_R"
}
set members {}
foreach {kind cell count} {
  inv INVx2_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  sdff SDFHx1_ASAP7_75t_R 2
} {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list ${kind}_$index $master]
  }
}
lappend members [list tielo $tie_master]

# Lay out a cluster on three rows, widest cells first
set row_widths {0 0 0}
set layout {}
foreach member [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
  set line 0
  foreach candidate {1 2} {
    if {[lindex $row_widths $candidate] < [lindex $row_widths $line]} {
      set line $candidate
    }
  }
  lappend layout [list {*}$member [expr {$line - 1}] [lindex $row_widths $line]]
  lset row_widths $line [expr {[lindex $row_widths $line] + [[lindex $member 1] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Collect the row segments by height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
set row_y0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if {$row_y0 eq "" || [$box yMin] < $row_y0} {
    set row_y0 [$box yMin]
  }
}

# Collect the macros with their halos and the placement blockages
# The place stages drop MACRO_PLACE_HALO from the environment. The rows, which the floorplan cuts around
# each macro and its halo, then keep the clusters off the halo on their own.
set halo_x 0
set halo_y 0
if {[info exists ::env(MACRO_PLACE_HALO)] && [llength $::env(MACRO_PLACE_HALO)] == 2} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
}
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set grow_x [expr {round($halo_x * $dbu)}]
  set grow_y [expr {round($halo_y * $dbu)}]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set grow_x [expr {max($grow_x, [$halo xMin], [$halo xMax])}]
    set grow_y [expr {max($grow_y, [$halo yMin], [$halo yMax])}]
  }
  lappend blocked [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
    [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a cluster centred at a point lies on rows and clear of macros
# The test takes twice the cluster's width, to leave detailed placement room to legalize it.
set fit [dict create segments $segments blocked $blocked row_y0 $row_y0 row_height $row_height \
  half_width $cluster_width]
proc spare_fits {fit x y} {
  set row_height [dict get $fit row_height]
  set x0 [expr {$x - [dict get $fit half_width]}]
  set x1 [expr {$x + [dict get $fit half_width]}]
  set middle [expr {[dict get $fit row_y0] + (($y - [dict get $fit row_y0]) / $row_height) * $row_height}]
  foreach offset {-1 0 1} {
    set row_y [expr {$middle + $offset * $row_height}]
    set covered 0
    if {[dict exists $fit segments $row_y]} {
      foreach segment [dict get $fit segments $row_y] {
        if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set y0 [expr {$middle - $row_height}]
  set y1 [expr {$middle + 2 * $row_height}]
  foreach box [dict get $fit blocked] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Find the nearest free point of a grid tile to its centre
proc spare_point {fit x0 y0 x1 y1 step} {
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  if {[spare_fits $fit $centre_x $centre_y]} {
    return [list $centre_x $centre_y 0]
  }
  set best {}
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {($best eq "" || $distance < [lindex $best 2]) && [spare_fits $fit $x $y]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# Choose the smallest grid of the core's aspect with enough free points
# A grid point on a macro or its halo moves to the nearest free point of its own tile, and a tile without
# one gets no cluster. Each larger grid is tried until the free points are enough.
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set aspect [expr {double($core_height) / $core_width}]
set step [expr {round(0.54 * $dbu)}]
set tried {}
set points {}
for {set total $cluster_count} {[llength $points] < $cluster_count} {incr total} {
  if {$total > 8 * $cluster_count + 8} {
    error "spares: no grid over the core has $cluster_count free points"
  }
  set columns [expr {max(1, round(sqrt($total / $aspect)))}]
  set grid_rows [expr {int(ceil(double($total) / $columns))}]
  if {[dict exists $tried $columns,$grid_rows]} {
    continue
  }
  dict set tried $columns,$grid_rows 1
  set points {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    set y0 [expr {[$core yMin] + $row * $core_height / $grid_rows}]
    set y1 [expr {[$core yMin] + ($row + 1) * $core_height / $grid_rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * $core_width / $columns}]
      set x1 [expr {[$core xMin] + ($column + 1) * $core_width / $columns}]
      set point [spare_point $fit $x0 $y0 $x1 $y1 $step]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  puts "Spares: a grid of $columns columns and $grid_rows rows has [llength $points] free points"
}

# Leave out the surplus points where they crowd each other most
# Of the closest pair, the point that moved further off its grid point goes, so that a full tile keeps its own.
set surplus [expr {[llength $points] - $cluster_count}]
for {set left $surplus} {$left > 0} {incr left -1} {
  set closest {}
  for {set first 0} {$first < [llength $points]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $points]} {incr second} {
      lassign [lindex $points $first] x0 y0
      lassign [lindex $points $second] x1 y1
      set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $first $second]
      }
    }
  }
  lassign $closest distance first second
  set drop [expr {[lindex $points $first 2] > [lindex $points $second 2] ? $first : $second}]
  set points [lreplace $points $drop $drop]
}
if {$surplus > 0} {
  puts "Spares: $surplus surplus points left out where they lay closest together"
}

# Create each cluster around its centre
# Every input of a spare sits on the cluster's tie net, the clock and scan pins of the flip-flops included,
# and every output stays open. The cells are placed, not fixed, so that detailed placement legalizes them.
# The flip-flops are dont_touch like the rest, which the clock tree step accepts, because a tied clock pin
# is no sink of the tree.
set cluster 0
set spare_cells 0
set moved 0
foreach point $points {
  incr cluster
  lassign $point centre_x centre_y distance
  set tag [format "spare_c%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${tag}_tie0]
  set middle [expr {$row_y0 + (($centre_y - $row_y0) / $row_height) * $row_height}]
  foreach entry $layout {
    lassign $entry suffix master line offset
    set inst [odb::dbInst_create $block $master ${tag}_$suffix]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || $master eq $tie_master} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }

    # Place the cell on its row of the cluster
    set y [expr {$middle + $line * $row_height}]
    set x [expr {$centre_x - [lindex $row_widths [expr {$line + 1}]] / 2 + $offset}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set orient R0
    if {[dict exists $segments $y]} {
      set orient [lindex [dict get $segments $y] 0 2]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$master ne $tie_master} {
      incr spare_cells
    }
  }
  $tie_net setDoNotTouch 1
  if {$distance > 0} {
    incr moved
  }
  puts [format "Spares: %s centred at %.2f %.2f um%s" $tag [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] [expr {$distance > 0 ? [format ", %.2f um off its grid point" [expr {$distance / $dbu}]] : ""}]]
}
puts [format "Spares: %d clusters, %d moved off a macro, with %d spare cells and %d tie cells, %.2f%% of %d logic cells" \
  $cluster $moved $spare_cells $cluster [expr {100.0 * $spare_cells / $logic_count}] $logic_count]
