# Abstract view of the block

# Read the technology, the cells and the routed layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
puts "write_lef: read $::env(DEF_FILE)"

# Write the abstract with the pins, the supply straps and the obstructions up to M7
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
puts "write_lef: wrote $::env(LEF_OUT)"
