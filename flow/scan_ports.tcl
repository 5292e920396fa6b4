# Scan-out port check

# Stop on merged scan outputs
# Every scan-out port must keep a net of its own. Buffer removal merges the tied scan-out nets into one when
# a single tie cell drives them, and the chains then end at nothing but the last one stitched.
set block [ord::get_db_block]
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  incr scan_ports
  set net [$bterm getNet]
  set names {}
  foreach other [$net getBTerms] {
    lappend names [$other getName]
  }
  if {[llength $names] != 1} {
    error "scan ports: [$bterm getName] shares net [$net getName] with [join [lsearch -all -inline -not -exact $names [$bterm getName]] {, }]"
  }
}
puts "Scan ports: each of $scan_ports scan-out ports has a net of its own"
