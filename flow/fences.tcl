# Lane regions

# Read the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Size the strips
# The lanes stand side by side between the crossbar band under the bank row and the queue band between the
# list SRAMs. Strip edges snap to rows and to the M2 pitch of the core.
set lane_bottom [expr {[$core yMin] + round($::env(LANE_BAND_BOTTOM) * $dbu)}]
set lane_top [expr {[$core yMin] + round($::env(LANE_BAND_TOP) * $dbu)}]
set lane_bottom [expr {[$core yMin] + (($lane_bottom - [$core yMin]) / $row_height) * $row_height}]
set lane_top [expr {[$core yMin] + (($lane_top - [$core yMin]) / $row_height) * $row_height}]
set strip_width [expr {([$core xMax] - [$core xMin]) / 4}]

# Make one inclusive region for each lane
# The lane's cells must stay inside it, while clock and repair buffers, which join no group, may also be
# placed there.
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {[$core xMin] + $lane * $strip_width}]
  set x1 [expr {$lane == 3 ? [$core xMax] : $x0 + $strip_width}]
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
  puts [format "Fences: lane%d at %.3f %.3f %.3f %.3f um, %d cells" $lane \
    [expr {double($x0) / $dbu}] [expr {double($lane_bottom) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($lane_top) / $dbu}] $members]
  if {$members == 0} {
    error "fences: no cell of lane $lane found"
  }
}
