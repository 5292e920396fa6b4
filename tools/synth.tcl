# caqueta_dsp synthesis

# Read the arguments
# Words: output folder, thread count, then the RTL files. RTL_INCLUDE_DIRS lists include folders.
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# Read the SS libraries, standard cells first for the units, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
set tech_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $tech_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $tech_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells without a scan twin or with poor pin access
# DFFHQx4 and the falling-edge flops have no scan flip-flop of the same function. The fractional drive
# strengths crowd the lower metal, and scan and clock-gate cells are placed only by the RTL and the scan step.
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep registers as written
# Registers stay one to one with the RTL, in their own polarity, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit as a module
set_keep_hierarchy -all -across
set_flatten_separator .

# Read the RTL and the constraints
set includes {}
if {[info exists ::env(RTL_INCLUDE_DIRS)]} {
  foreach folder $::env(RTL_INCLUDE_DIRS) {
    lappend includes -include $folder
  }
}
read_rtl -top caqueta_dsp {*}$includes {*}$sources
# SYNTH_SDC names the functional SDC of another clock, such as the speed grade's.
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
set_thread_count $threads
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat -paths $out_dir/caqueta_dsp.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
