# Pin placement from the pin-order file

# Read the die and the pin layers
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set side_layer [$tech findLayer M4]
set south_layer [$tech findLayer M5]
set pin_depth 0.240

# Snap a coordinate to the nearest track of a layer
proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}
set side_tracks [lmap y [[$block findTrackGrid $side_layer] getGridY] {expr {double($y) / $dbu}}]
set south_tracks [lmap x [[$block findTrackGrid $south_layer] getGridX] {expr {double($x) / $dbu}}]

# Read the pin-order file into sections
set sections {}
set file [open $::env(PIN_ORDER_FILE) r]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lappend sections [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
    continue
  }
  set last [lindex $sections end]
  lset sections end 3 [concat [lindex $last 3] [list $line]]
}
close $file

# Place each section's pins
set placed 0
foreach section $sections {
  lassign $section edge start end lines
  set count [llength $lines]
  set index 0
  foreach names $lines {
    set fraction [expr {$start + ($index + 0.5) * ($end - $start) / $count}]
    incr index
    if {$edge eq "south"} {
      set x [nearest_track $south_tracks [expr {$fraction * $die_width}]]
      place_pin -pin_name [lindex $names 0] -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list [expr {[$south_layer getWidth] / double($dbu)}] $pin_depth]
      incr placed
    } elseif {$edge eq "west"} {
      set y [nearest_track $side_tracks [expr {$fraction * $die_height}]]
      set size [list $pin_depth [expr {[$side_layer getWidth] / double($dbu)}]]
      place_pin -pin_name [lindex $names 0] -layer M4 -location [list [expr {$pin_depth / 2}] $y] -pin_size $size
      place_pin -pin_name [lindex $names 1] -layer M4 \
        -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size $size
      incr placed 2
    } else {
      error "pins: unknown edge $edge in $::env(PIN_ORDER_FILE)"
    }
  }
}

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: the pin-order file leaves out [join $unplaced {, }]"
}
puts "Pins: $placed placed from $::env(PIN_ORDER_FILE)"
