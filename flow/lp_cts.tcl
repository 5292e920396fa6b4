# Low-power part clock tree set-up

source [file join [file dirname [info script]] cts.tcl]

# Move the clock gates to the low threshold
# The branch-root gates put a second gate in most clock paths, and the regular-threshold gate took 48 to 51 ps
# at SS in the first tree, with a slow edge into the buffer behind it. The low-threshold cell of the same size
# and function is about a fifth faster.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates moved to ICGx1_ASAP7_75t_L"
