# Placement density from the utilization

# Set the target density
# The uniform density counts every movable cell against the free rows. The placer's own addon scales with
# the room left, so the headroom is added here as a fixed figure instead.
set utilization [gpl::get_global_placement_uniform_density \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
set ::env(PLACE_DENSITY) [format "%.4f" [expr {$utilization + $::env(PLACE_DENSITY_ADDON)}]]

# Record both figures
set record [open $::env(REPORTS_DIR)/place_density.txt w]
puts $record [format "placement_utilization_pct %.2f" [expr {100.0 * $utilization}]]
puts $record "place_density $::env(PLACE_DENSITY)"
close $record
puts [format "Density: %.2f%% of the free rows taken, target density %s" [expr {100.0 * $utilization}] \
  $::env(PLACE_DENSITY)]
