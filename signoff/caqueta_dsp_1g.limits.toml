# caqueta_dsp 1 GHz speed grade limits: the block implementation specification's targets with the
# core clock at 1 GHz, in the same outline, pins and row as the 800 MHz block
kind = "block"
kit = "asap7"

# planned size 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis: the specification's figures at 800 MHz
# (3 mW per 256x64 or 128x64, 2 mW per 256x32), scaled with the clock to 1 GHz
[power]
macro_mw.fakeram_256x64 = 3.75
macro_mw.fakeram7_128x64 = 3.75
macro_mw.fakeram7_256x32 = 2.5

# core clock, 1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west stream in, chain ID in, east ready in: each side of an abutment has half the period
[[timing.port]]
name = ["w_data*", "w_valid", "w_sop", "chain_id_in*", "e_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

# west ready out, east stream out, chain ID out: half the period
[[timing.port]]
name = ["w_ready", "e_data*", "e_valid", "e_sop", "chain_id_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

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

# the 800 MHz block's outline, kept so that the grade drops into the same row:
# 121.608 x 158.220 um
[[goal]]
figure = "die_area_um2"
min = 19240.0
max = 19241.0
