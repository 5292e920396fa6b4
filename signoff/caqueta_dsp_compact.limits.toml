# caqueta_dsp_compact limits: the 800 MHz compact part, release 1.5, with release 1.4's function and power
kind = "block"
kit = "asap7"

# planned size 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the power run: functional mode at the typical corner, and the SRAM power estimates
[power]
mode = "func"
corner = "TT"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# core clock, 800 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west stream in, chain ID in, east ready in
[[timing.port]]
name = ["w_data*", "w_valid", "w_sop", "chain_id_in*", "e_ready"]
modes = ["func"]
input_ns = [0.0, 0.625]

# west ready out, east stream out, chain ID out
[[timing.port]]
name = ["w_ready", "e_data*", "e_valid", "e_sop", "chain_id_out*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# the same ports at the shift clock, and the scan ports, which connect across the abutment
[[timing.port]]
name = ["w_data*", "w_valid", "w_sop", "chain_id_in*", "e_ready", "scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["w_ready", "e_data*", "e_valid", "e_sop", "chain_id_out*", "scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

# every port: the neighbouring instance's port buffer and pin load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 16-tap symmetric FIR, cycles per output of each lane
[[goal]]
figure = "bench_fir_cycles_per_output"
max = 8.0

# forwarded packet, west edge to east edge with the east link free
[[goal]]
figure = "bench_forward_latency_cycles"
max = 3

# the compact outline: at most 85% of the 19,240.8 um2 of releases 1.0 to 1.4, with the die 1.3 times
# as tall as wide (within 0.5%); the outline itself is chosen by trial layouts and frozen in the project
[[goal]]
figure = "die_area_um2"
max = 16354.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.2935
max = 1.3065

# power over the whole workload run: 1,679 cycles at 1.25 ns
[[goal]]
figure = "workload_ns"
min = 2098.0

# standard cells only, since the specification takes SRAM power as its estimates above
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.15
