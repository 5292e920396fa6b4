# Compact part lane regions

# Read the core and the placed macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]
set blocked {}
set bank_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match *u_bank* [$inst getName]]} {
    set bank_bottom [expr {min($bank_bottom, [$box yMin] - $halo)}]
  }
}

# Set the band
# The strips end the crossbar band's height below the bank row's halo, whatever the outline, and start
# LANE_BAND_BOTTOM above the core's edge. Both snap down to rows.
set lane_bottom [expr {[$core yMin] + round($::env(LANE_BAND_BOTTOM) * $dbu)}]
set lane_bottom [expr {[$core yMin] + (($lane_bottom - [$core yMin]) / $row_height) * $row_height}]
set lane_top [expr {$bank_bottom - round($::env(LANE_CROSSBAR_BAND) * $dbu)}]
set lane_top [expr {[$core yMin] + (($lane_top - [$core yMin]) / $row_height) * $row_height}]

# Find the free row area of the band west of each site column
# The list SRAMs reach into the band's outer strips, so each strip is made as wide as it needs to hold the
# same free area as the others.
set columns [expr {[$core dx] / $site_width}]
set cumulative [list 0.0]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + $column * $site_width + $site_width / 2}]
  set free [expr {$lane_top - $lane_bottom}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      set free [expr {$free - max(0, min($y1, $lane_top) - max($y0, $lane_bottom))}]
    }
  }
  lappend cumulative [expr {[lindex $cumulative end] + double($free) * $site_width}]
}
set total [lindex $cumulative end]
set edges [list [$core xMin]]
set column 0
for {set lane 1} {$lane < 4} {incr lane} {
  while {[lindex $cumulative $column] < $total * $lane / 4.0} {
    incr column
  }
  lappend edges [expr {[$core xMin] + $column * $site_width}]
}
lappend edges [$core xMax]

# Make one inclusive region for each lane
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [lindex $edges $lane]
  set x1 [lindex $edges [expr {$lane + 1}]]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $lane_bottom $x1 $lane_top
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  set prefix "g_lane\[$lane\]."
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "compact_fences: no cell of lane $lane found"
  }
  puts [format "Fences: lane%d at %.3f %.3f %.3f %.3f um, %d cells, %.1f um2 of free rows" $lane \
    [expr {double($x0) / $dbu}] [expr {double($lane_bottom) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($lane_top) / $dbu}] $members \
    [expr {([lindex $cumulative [expr {($x1 - [$core xMin]) / $site_width}]] - \
      [lindex $cumulative [expr {($x0 - [$core xMin]) / $site_width}]]) / $dbu / $dbu}]]
}
