# Stage summary

# Write the timing, clock and area figures of a stage
# The file has one figure a line, as the placement summary has, so that the run table can be filled from it.
proc write_stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

  # Record setup and hold at each corner
  foreach corner $::env(CORNERS) {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  }

  # Record the clock arrivals at the registers and SRAMs
  # An arrival is the middle of the early and late figures at one corner, as the port budgets take it.
  set pins [all_registers -edge_triggered -clock_pins]
  foreach corner $::env(CORNERS) {
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
    if {[dict size $arrivals] == 0} {
      puts $summary "clock_pins_$corner 0"
      continue
    }
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "clock_pins_%s %d" $corner [llength $values]]
    puts $summary [format "clock_latency_%s_ps %.1f %.1f %.1f" $corner $low $mean $high]
    puts $summary [format "clock_spread_%s_ps %.1f" $corner [expr {$high - $low}]]
    dict for {pin arrival} $arrivals {
      if {[string match "*u_ram/clk" $pin]} {
        puts $summary [format "sram_clock_%s_ps %.1f %s" $corner $arrival $pin]
      }
    }
  }

  # Record the area
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
  puts "Stage summary: $::env(REPORTS_DIR)/${stage}_summary.txt"
}
