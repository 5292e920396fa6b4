include = "signoff/caqueta_dsp_lp.limits.toml"
name = "caqueta_dsp_lp"
design = "build/lp/tree/design.json"

# Release 1.4, the 800 MHz low-power part, laid out anew from the release 1.4 RTL
[files]
synth = "build/lp/synth/caqueta_dsp.v"
def = "build/lp/final/caqueta_dsp.def"
gds = "build/lp/final/caqueta_dsp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released through the two-stage synchronizer caq_sync"

# Broadcast mask cases of release 1.3, beside the locked bench
[[extra_bench]]
top = "caqueta_dsp_mask_tb"
files = ["build/lp/tree/tests/caqueta_dsp_mask_tb.sv"]
plusargs = ["+test=mask"]

# Clock-gate enables of release 1.4 over the workload, against bounds from the reference model
[[extra_bench]]
top = "caqueta_dsp_power_tb"
files = ["build/lp/tree/tb/caqueta_dsp_tb.sv", "build/lp/tree/tests/caqueta_dsp_power_enables.sv",
         "build/lp/tree/tests/caqueta_dsp_power_tb.sv"]
plusargs = ["+test=workload"]

# Release 1.1's footprint, so that the part drops into the same row
[frozen]
start = "build/eco/final/caqueta_dsp.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a new base in release 1.1's outline, with its ports, pin shapes and pin order"
