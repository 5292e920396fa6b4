# Fill placed again on a routed layout

# Read the technology, the cells and the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "refill: [llength [$block getInsts]] instances in $::env(DEF_FILE)"

# Take out the fill and place it again from the given list
# The release's flow placed its fill last in the ECO stage, with the same command and the flow's list.
remove_fillers
set placed [llength [$block getInsts]]
puts "refill: $placed instances without fill"
puts "refill: fill cells $::env(FILL_CELLS)"
filler_placement $::env(FILL_CELLS)
check_placement
puts "refill: [expr {[llength [$block getInsts]] - $placed}] fill cells placed"

write_def $::env(DEF_OUT)
puts "refill: wrote $::env(DEF_OUT)"
