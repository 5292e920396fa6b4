# Power grid check

# Check that every supply pin is on a net
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "pdn_check: [llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
}

# Check that each supply's grid is one piece
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "pdn_check: the $net_name grid is cut into parts"
  }
}
puts "Power grid: every supply pin is on its net, and each grid is one piece"
