# Netlist from a layout

# Read the technology, the cells and the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(DEF_FILE)"

# Write the netlist without fill, taps and decaps, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST)"
