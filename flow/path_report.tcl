# Stage report of clocks on the worst paths, lane wires and thresholds

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_paths.txt
set report [open $report_file w]

# Time the stage
# Before the tree the clock is ideal. After it, the block SDC is read again, so that the ports count from
# the built tree, and the wires are estimated from placement or from the global routes.
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC_FILE)
  set_propagated_clock [all_clocks]
}
set spef_file $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $::env(REPORT_STAGE)] && [file exists $spef_file]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
} elseif {[string match 5_1_* $::env(REPORT_STAGE)]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts $report "stage $::env(REPORT_STAGE)"
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]

# List the worst setup paths with their launch and capture clock arrivals
# Each path is reported again with its clock paths expanded, and the arrivals are read at the two
# registers' clock pins. They count only once the tree is built.
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 19]
puts $report "worst setup paths: slack launch capture crpr start end"
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch -
  set capture -
  set crpr -
  if {$tree_built} {
    set crpr [format "%.1f" [expr {[$path_end check_crpr] * 1e12}]]
    sta::redirect_string_begin
    report_checks -from $start -to $end -path_delay max -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    set clock_pins [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+\S+/CLK\s} $text]
    set period [expr {[$path_end target_clk_time] * 1e12}]
    if {[llength $clock_pins] == 4} {
      set launch [lindex $clock_pins 1]
      set capture [format "%.1f" [expr {[lindex $clock_pins 3] - $period}]]
    } elseif {[llength $clock_pins] == 2} {
      set capture [format "%.1f" [expr {[lindex $clock_pins 1] - $period}]]
    }
  }
  puts $report [format "path %.1f %s %s %s %s %s" [get_property $path_end slack] $launch $capture $crpr \
    [get_full_name $start] [get_full_name $end]]
}

# Find the worst setup slack of each port budget and of the register paths inside the lanes
proc budget_slack {args} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $path_ends 0] slack]]
}
set west_inputs [get_ports {w_data[*] w_valid w_sop chain_id_in[*]}]
set outputs [get_ports {w_ready e_data[*] e_valid e_sop chain_id_out[*]}]
puts $report "budget west_inputs [budget_slack -from $west_inputs]"
puts $report "budget e_ready [budget_slack -from [get_ports e_ready]]"
puts $report "budget outputs [budget_slack -to $outputs]"
puts $report "budget lanes [budget_slack -to [get_pins -quiet {g_lane*/D}]]"

# Sum the wire length of the nets inside each lane
# A net counts for a lane when every cell on it belongs to that lane, and its length is the half perimeter
# of its pins' box.
set lane_nets {}
set lane_length {}
foreach net [$block getNets] {
  set lane ""
  set inside 1
  set box {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![regexp {^g_lane\[(\d)\]\.} $name -> member] || ($lane ne "" && $member ne $lane)} {
      set inside 0
      break
    }
    set lane $member
    set pin_box [$iterm getBBox]
    if {$box eq {}} {
      set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin_box xMin])}] [expr {min($y0, [$pin_box yMin])}] \
        [expr {max($x1, [$pin_box xMax])}] [expr {max($y1, [$pin_box yMax])}]]
    }
  }
  if {!$inside || $lane eq "" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign $box x0 y0 x1 y1
  dict incr lane_nets $lane
  dict incr lane_length $lane [expr {$x1 - $x0 + $y1 - $y0}]
}
foreach lane [lsort [dict keys $lane_nets]] {
  set length [expr {double([dict get $lane_length $lane]) / $dbu}]
  puts $report [format "lane_wires %s nets %d hpwl_um %.0f mean_um %.2f" $lane [dict get $lane_nets $lane] \
    $length [expr {$length / [dict get $lane_nets $lane]}]]
}

# Count the thresholds
set thresholds {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master] \
      && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    dict incr thresholds $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $thresholds]]
foreach vt {L R SL} {
  set count [dict get $thresholds $vt]
  puts $report [format "threshold %s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
puts "Path report: $report_file"
