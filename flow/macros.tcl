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
# bank1 and bank2 stand back to back, less than a site apart, and the outer banks are flush with the core
# edges, so that no short row is left beside a bank.
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set bank_y [snap [expr {$core_y1 - $bank_height}] $core_y0 $row_height]
set channel [expr {(($core_x1 - $core_x0 - 4 * $bank_width) / 2 / $site_width) * $site_width}]
set bank1_x [snap [expr {$core_x0 + $bank_width + $channel}] $core_x0 $site_width]
set bank3_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
place_sram [dict get $banks 0] $core_x0 $bank_y MY
place_sram [dict get $banks 1] $bank1_x $bank_y R0
place_sram [dict get $banks 2] [snap_up [expr {$bank1_x + $bank_width}] $core_x0 $site_width] $bank_y MY
place_sram [dict get $banks 3] $bank3_x $bank_y R0
puts [format "Macros: crossbar channels %.3f and %.3f um wide" \
  [expr {double($channel) / $dbu}] [expr {double($bank3_x - $bank1_x - 2 * $bank_width) / $dbu}]]

# Place the list SRAMs in the south corners, pins towards the middle
place_sram $xfer_list $core_x0 $core_y0 MY
set mop_width [[$mop_list getMaster] getWidth]
place_sram $mop_list [snap [expr {$core_x1 - $mop_width}] $core_x0 $site_width] $core_y0 R0
