# SRAM placement

# Read the core and the site grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Find the macros by master and name
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {(?:^|[./])u_bank([0-3])(?:[./]|$)} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {(?:^|[./])u_mop_list(?:[./]|$)} $name]} {
    set mop_list $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {(?:^|[./])u_xfer_list(?:[./]|$)} $name]} {
    set xfer_list $inst
  }
}
if {[dict size $banks] != 4 || ![info exists mop_list] || ![info exists xfer_list]} {
  error "macros: expected four banks, u_mop_list and u_xfer_list, found [dict size $banks] banks"
}

# Snap to the placement grid, down or up
proc snap {value origin pitch} {
  expr {$origin + (($value - $origin) / $pitch) * $pitch}
}
proc snap_up {value origin pitch} {
  expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}
}

# Move a macro row by row until its pins lie on the M4 tracks
# The SRAM pins are M4 stubs on one edge, and the router reaches none that lies between two tracks. The
# M4 pitch spans a whole number of rows only every eight rows, so the macro moves by at most seven.
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
proc on_track {inst y step} {
  global track_origin track_pitch
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  for {set moves 0} {$moves < 8} {incr moves} {
    if {($y + $pin_y - $track_origin) % $track_pitch == 0} {
      return $y
    }
    incr y $step
  }
  error "macros: no row puts the pins of [$inst getName] on the M4 tracks"
}

# Fix one macro
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Macros: %s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Place the banks along the north edge
# Two mirrored pairs face each other across a crossbar channel: bank0 (MY) and bank1, bank2 (MY) and bank3.
# bank1 and bank2 stand back to back, and the outer banks are flush with the core edges, so that no short
# row is left beside a bank. The gap between bank1 and bank2 is at least 72 nm, the M4 spacing to wide
# metal, because each SRAM obstructs M1 to M4 over its whole outline.
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set bank_y [on_track [dict get $banks 0] [snap [expr {$core_y1 - $bank_height}] $core_y0 $row_height] -$row_height]
set channel [expr {(($core_x1 - $core_x0 - 4 * $bank_width) / 2 / $site_width) * $site_width}]
set bank1_x [snap [expr {$core_x0 + $bank_width + $channel}] $core_x0 $site_width]
set bank3_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
place_sram [dict get $banks 0] $core_x0 $bank_y MY
place_sram [dict get $banks 1] $bank1_x $bank_y R0
set wide_spacing [expr {round(0.072 * $dbu)}]
place_sram [dict get $banks 2] [snap_up [expr {$bank1_x + $bank_width + $wide_spacing}] $core_x0 $site_width] $bank_y MY
place_sram [dict get $banks 3] $bank3_x $bank_y R0
puts [format "Macros: crossbar channels %.3f and %.3f um wide" \
  [expr {double($channel) / $dbu}] [expr {double($bank3_x - $bank1_x - 2 * $bank_width) / $dbu}]]

# Place the list SRAMs in the south corners, pins towards the middle
place_sram $xfer_list $core_x0 [on_track $xfer_list $core_y0 $row_height] MY
set mop_width [[$mop_list getMaster] getWidth]
place_sram $mop_list [snap [expr {$core_x1 - $mop_width}] $core_x0 $site_width] [on_track $mop_list $core_y0 $row_height] R0
