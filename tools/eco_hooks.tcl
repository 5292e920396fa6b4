# Router steps of the functional ECO

# Open an edit session on the routed design
# The session records the wires as they are, so that only nets that change are routed again.
proc eco_open_edits {} {
  puts "ECO: [follow_edits]"
}

# Change the design until its registers and ports get the signals of the target netlist
# Cells that still serve stay in place. New cells get a place near their loads, not a legal one.
proc eco_take_netlist {file} {
  set changed [update_netlist $file]
  puts "ECO: $changed nets take other pins from $file"
  return $changed
}

# Legalize the changed cells, route the changed nets and extract them
# Fillers give way where a new cell needs room. LOCKED cells do not move.
proc eco_place_and_route_edits {} {
  set result [follow_edits -detailed]
  puts "ECO: $result"
  global_route -end_incremental
  return $result
}
