# Stage export as Verilog

read_db $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).odb
write_verilog $::env(EXPORT_VERILOG)
