# Stage netlist and estimated parasitics for a power run

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_STAGE).odb $::env(POWER_SDC)

# Estimate the wires as placed or globally routed
# The clock wires are estimated on M5, as the tree was built, and the nets without routes by placement.
set_wire_rc -clock -layer M5
if {[string match 5_* $::env(POWER_STAGE)]} {
  estimate_parasitics -global_routing -spef_file $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
}
write_verilog -remove_cells [find_physical_only_masters] $::env(POWER_NETLIST)
puts "Stage power: $::env(POWER_STAGE) written to $::env(POWER_NETLIST) with estimated parasitics"
