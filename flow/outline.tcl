# Die outline and barred cells

# Bar the cells that no stage may use
# The flow's floorplan step resizes cells before any step reads this list, so it is applied here.
set_dont_use $::env(DONT_USE_CELLS)

# Sum the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Read the site grid
set site_width 0.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}
if {$site_width == 0.0} {
  error "outline: site $::env(PLACE_SITE) not found"
}

# Size the die
# The core holds the cells and macros at the starting utilization, and the die is the core plus a margin on
# every side, with the height a fixed multiple of the width. Core edges snap to whole sites and rows.
set margin $::env(OUTLINE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  set die_width $::env(OUTLINE_WIDTH)
  set die_height $::env(OUTLINE_HEIGHT)
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  puts "Outline: frozen at $die_width x $die_height um"
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set core_width [expr {round(($width - 2 * $margin) / $site_width) * $site_width}]
  set core_height [expr {round(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts "Outline: sized from the synthesized area"
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Record the outline
set core_area [expr {$core_width * $core_height}]
set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record [format "die_width_um %.3f" $die_width]
puts $record [format "die_height_um %.3f" $die_height]
puts $record [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $record [format "core_area_um2 %.1f" $core_area]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $record [format "aspect %.4f" [expr {$die_height / $die_width}]]
close $record
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Outline: %.1f um2 of cells and %.1f um2 of macros fill %.2f%% of the core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
