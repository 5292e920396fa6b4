# Compact part global placement hook

source [file join [file dirname [info script]] compact_fences.tcl]

# Measure the placement utilization
# The movable cells are counted against the rows less the fixed cells, over the whole core. The placer's own
# uniform density counts only the cells outside the lane regions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set utilization [expr {$movable_area / ($row_area - $fixed_area)}]

# Set the target density
# Every outline places with the same headroom above its own utilization, since one fixed density would stop
# the denser outlines.
set ::env(PLACE_DENSITY) [format "%.4f" [expr {$utilization + $::env(PLACE_DENSITY_ADDON)}]]

# Record the figures
set record [open $::env(REPORTS_DIR)/place_density.txt w]
puts $record [format "row_area_um2 %.1f" $row_area]
puts $record [format "fixed_cell_area_um2 %.1f" $fixed_area]
puts $record [format "movable_cell_area_um2 %.1f" $movable_area]
puts $record [format "placement_utilization_pct %.2f" [expr {100.0 * $utilization}]]
puts $record "place_density $::env(PLACE_DENSITY)"
close $record
puts [format "Density: %.1f um2 of movable cells take %.2f%% of the free rows, target density %s" \
  $movable_area [expr {100.0 * $utilization}] $::env(PLACE_DENSITY)]
