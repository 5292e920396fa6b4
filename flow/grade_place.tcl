# Speed grade global placement hook

source [file join [file dirname [info script]] scan_stitch.tcl]

# Release the lane regions
# The regions have placed each lane in its strip. The placer keeps every cell outside a region's group out of
# the region, clock and repair buffers included, so the regions go before any step adds cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Fences: lane regions released after global placement"

source [file join [file dirname [info script]] spares.tcl]
