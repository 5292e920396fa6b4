# caqueta_dsp power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Fit the strap pitch to the core
# A part with its own outline spreads a whole number of upright strap pitches of about 5.4 um over the
# core's width.
set pitch 5.4
if {[info exists ::env(PDN_FIT_PITCH)] && $::env(PDN_FIT_PITCH)} {
  set core [[ord::get_db_block] getCoreArea]
  set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pitch [format "%.3f" [expr {$core_width / round($core_width / 5.4)}]]
  puts "Grid: strap pitch $pitch um over a core $core_width um wide"
}

# Standard-cell grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps
# Both M8 straps of a pitch lie in the 4.7 um between two M6 pairs, 0.26 um clear of each, so that the via
# stacks from M5 up to M8 never land on an M6 strap of the other supply. The offset puts the first strap's
# centre 3.18 um above the core's edge, modulo the pitch, and the M6 pairs sit at 1.45 to 2.12 um. The
# 5.4 um pitch keeps the static drop at the list SRAMs under 3%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $pitch -offset 2.1

# Vias
# Cuts from V6 up are spread to 114 nm, since pdngen's default arrays break the cut spacing there. The M5
# to M8 stacks keep four rows of cuts, so that their M6 pads stay under the 640 nm maximum width of M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# Each SRAM's supply pins are M4 rails across its width. M5 straps over the macro join them to the M6 straps,
# and stacks from those straps to the M8 straps above feed the macro directly. The core grid's own M5 stops
# at the halo, so without the stacks each SRAM drew its current along M6 from its edges.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
