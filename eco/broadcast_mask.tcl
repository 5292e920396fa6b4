# Broadcast mask ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Load release 1.2 as routed, fill included
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary_file $::env(REPORTS_DIR)/6_0_broadcast_mask_summary.txt
set spares_file $::env(ECO_SPARES_FILE)

# Note every cell with its place, and the pins and wire length of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# Tell a wire by its length and its number of entries
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire getLength] [$wire count]"
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
set start_lengths {}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_lengths [$net getName] [wire_length $net]
    dict set start_wires [$net getName] [wire_signature $net]
  }
}
puts "Mask ECO: release 1.2 holds [dict size $start_cells] cells and [dict size $start_pins] nets"

# Extract the routed wires and time both corners
# The rules hold one model, and each corner reads the SPEF under its own name, as in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_corners $::env(RESULTS_DIR)/6_0_release.spef
set setup_before [format %.1f [worst_slack -max -corner slow]]
set hold_before [format %.1f [worst_slack -min -corner fast]]
puts "Mask ECO: release 1.2 at SS setup $setup_before ps, at FF hold $hold_before ps"

# Find a net of release 1.2 and hold it to its driver and fanout
# The nets were read from release 1.2's netlist, and a rebuilt release that differs stops the ECO here.
# Cell names keep the database's escaped brackets.
proc tap_net {name driver fanout} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "Mask ECO: release 1.2 has no net $name"
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || [lindex $drivers 0] ne $driver || $loads != $fanout} {
    error "Mask ECO: net $name is driven by '$drivers' with $loads loads, not by $driver with $fanout"
  }
  puts "Mask ECO: tap $name, driven by $driver, fanout $fanout"
  return $net
}

# Tap the link's nets
set index_low [tap_net _4483_ _6465_/Y 3]
set addr0_n [tap_net _0737_ {u_link.write_addr\[0\]$_DFFE_PP_/QN} 2]
set addr1_n [tap_net _0738_ {u_link.write_addr\[1\]$_DFFE_PP_/QN} 7]
set data0_n [tap_net _0754_ {u_link.write_data\[0\]$_DFFE_PP_/QN} 3]
set reset_n [tap_net _2269_ {link_rst_n$_DFF_P_/QN} 11]
set head_here [tap_net u_link._0502_ u_link._2005_/Y 3]
set head_broadcast [tap_net u_link._0507_ u_link._2010_/Y 3]
set head_broadcast_n [tap_net u_link._0508_ u_link._2011_/Y 1]
set apply [tap_net u_link._1897_ u_link._3400_/Y 3]
set merge_bit3_n [tap_net u_link._0567_ u_link._2070_/Y 2]
set status_state_n [tap_net u_link._0544_ u_link._2047_/Y 6]

# Find the nearest free spare of a kind
set taken {}
proc take_spare {kind x y role} {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::taken $name]} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "Mask ECO: no free spare $kind"
  }
  dict set ::taken [$best getName] [list [[$best getMaster] getName] $role]
  $best setDoNotTouch 0
  puts [format "Mask ECO: %s takes %s, %.1f um from its anchor" $role [$best getName] [expr {double($best_distance) / $::dbu}]]
  return $best
}

# Find the centre of a set of cells
proc centre {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# Connect a pin to a net, off its tie net or old net
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# Open the global route for the changed nets
global_route -start_incremental

# Take the spares beside the link's write registers and beside its router
# The decode and the hold multiplexer sit by the write registers, and the register by the router, whose
# packet-kind select it feeds and whose reset it takes.
lassign [centre {_6465_ {u_link.write_data\[0\]$_DFFE_PP_} {u_link.write_addr\[0\]$_DFFE_PP_}}] write_x write_y
lassign [centre {u_link._3404_ u_link._3407_ u_link._3409_ u_link._2071_}] router_x router_y
set index_gate [take_spare nor2 $write_x $write_y index_decode]
set write_n_gate [take_spare nand2 $write_x $write_y write_strobe_n]
set write_gate [take_spare inv $write_x $write_y write_strobe]
set hold_gate [take_spare ao22 $write_x $write_y hold_mux]
set register [take_spare sdff $router_x $router_y register]
set reset_gate [take_spare nor2 $router_x $router_y sync_reset]
set apply_gate [take_spare ao22 $router_x $router_y apply_select]
set status_gate [take_spare oai21 $router_x $router_y status_bit_n]
set status_inverter [take_spare inv $router_x $router_y status_bit]

# Create the new nets
foreach name {index3 write write_n ignore_next_n ignore_d ignore_n status_bit3_n status_bit3} {
  set net [odb::dbNet_create $block mask_$name]
  $net setSigType SIGNAL
  set mask_net($name) $net
}

# Decode a write of index 0x03 from the shared decode of indices 0x00 to 0x03
wire_pin $index_gate A $addr0_n
wire_pin $index_gate B $addr1_n
wire_pin $index_gate Y $mask_net(index3)
wire_pin $write_n_gate A $index_low
wire_pin $write_n_gate B $mask_net(index3)
wire_pin $write_n_gate Y $mask_net(write_n)
wire_pin $write_gate A $mask_net(write_n)
wire_pin $write_gate Y $mask_net(write)

# Hold the bit unless written, in inverted form
# The register keeps BCAST_IGNORE and drives its complement, so the multiplexer gives the complement of the next value.
wire_pin $hold_gate A1 $mask_net(write)
wire_pin $hold_gate A2 $data0_n
wire_pin $hold_gate B1 $mask_net(write_n)
wire_pin $hold_gate B2 $mask_net(ignore_n)
wire_pin $hold_gate Y $mask_net(ignore_next_n)

# Clear the bit in the link's reset
wire_pin $reset_gate A $reset_n
wire_pin $reset_gate B $mask_net(ignore_next_n)
wire_pin $reset_gate Y $mask_net(ignore_d)
wire_pin $register D $mask_net(ignore_d)
wire_pin $register QN $mask_net(ignore_n)

# Clock the register from the nearest leaf of the link's gated clock
# The link's gate opens for every configuration write and in reset. A CSR gate would never open for index 0x03.
set link_gate [$block findInst u_link.u_core_gate.u_icg]
if {$link_gate eq "NULL"} {
  error "Mask ECO: no clock gate u_link.u_core_gate.u_icg"
}
set tree_nets [list [[$link_gate findITerm GCLK] getNet]]
set leaves {}
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets net]
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$inst getName]
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
}
lassign [$register getLocation] register_x register_y
set leaf NULL
foreach entry $leaves {
  lassign $entry net sinks
  lassign [centre $sinks] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$leaf eq "NULL" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
puts [format "Mask ECO: %d leaves under the link's gate, the register joins %s, whose sinks centre %.1f um away" \
  [llength $leaves] [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
$leaf setDoNotTouch 0
wire_pin $register CLK $leaf

# Stitch the register into the nearest chain link on its own leaf
# The link that the register lengthens least is cut, and the register takes its scan enable from the link's end.
# Both ends hang on the register's leaf, so that the shift path into the register sees no skew at FF.
set leaf_sinks {}
foreach iterm [$leaf getITerms] {
  dict set leaf_sinks [[$iterm getInst] getName] 1
}
set link_from NULL
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL" || ![dict exists $leaf_sinks [$inst getName]] ||
      [$inst getName] eq [$register getName]} {
    continue
  }
  set driver NULL
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN" || ![dict exists $leaf_sinks [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  lassign [$inst getLocation] to_x to_y
  set detour [expr {abs($from_x - $register_x) + abs($from_y - $register_y) + abs($to_x - $register_x) +
    abs($to_y - $register_y) - abs($to_x - $from_x) - abs($to_y - $from_y)}]
  if {$link_from eq "NULL" || $detour < $link_detour} {
    set link_from [$driver getInst]
    set link_to $inst
    set link_net [$si getNet]
    set link_detour $detour
  }
}
if {$link_from eq "NULL"} {
  error "Mask ECO: no chain link has both ends on [$leaf getName]"
}
puts [format "Mask ECO: the register goes between %s and %s on the chain, %.1f um of detour" \
  [$link_from getName] [$link_to getName] [expr {double($link_detour) / $dbu}]]
set scan_enable [[$link_to findITerm SE] getNet]
wire_pin $register SI $link_net
wire_pin $register SE $scan_enable
wire_pin $link_to SI $mask_net(ignore_n)

# Select the packet kind: a broadcast while not ignoring, or else a chain match
# The select takes the next value of the bit, so that a header right behind the write sees it.
wire_pin $apply_gate A1 $head_here
wire_pin $apply_gate A2 $head_broadcast_n
wire_pin $apply_gate B1 $head_broadcast
wire_pin $apply_gate B2 $mask_net(ignore_next_n)
[[$block findInst u_link._3400_] findITerm Y] disconnect
wire_pin $apply_gate Y $apply

# Report the bit in status word bit 3
# The merge's bit 3 read zero in the status state, so its complement takes the bit there.
wire_pin $status_gate A1 $status_state_n
wire_pin $status_gate A2 $mask_net(ignore_n)
wire_pin $status_gate B $merge_bit3_n
wire_pin $status_gate Y $mask_net(status_bit3_n)
wire_pin $status_inverter A $mask_net(status_bit3_n)
wire_pin $status_inverter Y $mask_net(status_bit3)
set merge_bit3 [$block findInst u_link._2071_]
wire_pin $merge_bit3 A2 $mask_net(status_bit3)
wire_pin $merge_bit3 A3 $mask_net(status_bit3)

# Keep the wired spares as they are in later runs
dict for {name properties} $taken {
  [$block findInst $name] setDoNotTouch 1
}

# Find the changed nets and take out their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Mask ECO: route [$net getName] again, [llength [$net getITerms]] pins"
}
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_broadcast_mask_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
if {$route_violations > 0} {
  error "Mask ECO: the route ends with $route_violations violations, see $::env(REPORTS_DIR)/6_0_broadcast_mask_drc.rpt"
}
if {![design_is_routed]} {
  error "Mask ECO: the design has unrouted nets"
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_broadcast_mask_antennas.log]

# Count the changed cells and the nets routed again
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
dict for {name properties} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net])} {
    incr rerouted
  }
}
puts "Mask ECO: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets with new wires"
if {$added + $removed + $resized + $moved > 0} {
  error "Mask ECO: the ECO changed cells, which a metal-only change must not"
}

# Time the changed design
extract_corners $::env(RESULTS_DIR)/6_0_broadcast_mask.spef
set setup_after [format %.1f [worst_slack -max -corner slow]]
set hold_after [format %.1f [worst_slack -min -corner fast]]
puts "Mask ECO: at SS setup $setup_before ps before and $setup_after ps after, at FF hold $hold_before ps before and $hold_after ps after"
foreach name {ignore_next_n ignore_n ignore_d status_bit3} {
  puts "Mask ECO: paths through mask_$name"
  report_checks -path_delay max -corner slow -through $mask_net($name) -format end -digits 1
  report_checks -path_delay min -corner fast -through $mask_net($name) -format end -digits 1
}
report_checks -path_delay max -corner slow -through $apply -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to [$register findITerm D] -digits 1
report_checks -path_delay min -corner fast -to [$register findITerm SI] -digits 1
report_checks -path_delay min -corner fast -through $mask_net(ignore_n) -to [$link_to findITerm SI] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on a miss
# A miss would take spare buffers on the path that the reports name, so the ECO stops rather than pass it on.
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
if {$setup_after < 0 || $hold_after < 0 || $limit_violations > 0} {
  error "Mask ECO: setup $setup_after ps, hold $hold_after ps and $limit_violations limit violations after the ECO"
}

# Write the spares taken, with their roles
set spares [open $spares_file w]
puts $spares "# Spare cells taken by the release 1.3 ECO"
puts $spares "# cell master role"
dict for {name properties} $taken {
  puts $spares "$name [lindex $properties 0] [lindex $properties 1]"
}
close $spares
puts "Mask ECO: [dict size $taken] spares listed in $spares_file"

# Write the touched nets with their pins and wire lengths
set nets_file [open $::env(REPORTS_DIR)/6_0_broadcast_mask_nets.txt w]
puts $nets_file "# net pins_before pins_after wire_um_before wire_um_after"
foreach net $touched {
  set name [$net getName]
  set pins_before 0
  set length_before 0
  if {[dict exists $start_pins $name]} {
    set pins_before [llength [dict get $start_pins $name]]
    set length_before [dict get $start_lengths $name]
  }
  puts $nets_file [format "%s %d %d %.2f %.2f" $name $pins_before [llength [net_pins $net]] \
    [expr {double($length_before) / $dbu}] [expr {double([wire_length $net]) / $dbu}]]
}
close $nets_file

# Write the design for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Write the summary
set summary [open $summary_file w]
puts $summary "setup_slow_before_ps $setup_before"
puts $summary "setup_slow_after_ps $setup_after"
puts $summary "hold_fast_before_ps $hold_before"
puts $summary "hold_fast_after_ps $hold_after"
puts $summary "spares_taken [dict size $taken]"
puts $summary "nets_touched [llength $touched]"
puts $summary "nets_rerouted $rerouted"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "route_violations $route_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "Mask ECO summary: $summary_file"
