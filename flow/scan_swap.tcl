# Scan flip-flop swap

# Pair each plain flip-flop with its scan twin
# DFFHQNx1 to x3 have SDFHx1 to x3 of the same threshold, with the same D, CLK and QN. Flip-flops with an
# asynchronous reset have no twin and stay outside the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # Record the connections and the place
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y

  # Replace the cell under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Tie the scan input to the cell's own output until the chains are stitched
  # This adds no cell and no fanout, and the stitcher replaces it.
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan_inst findITerm SI] connect $output
  } else {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  if {$status ne "NONE"} {
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flip-flops"
