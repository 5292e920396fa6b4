include = "signoff/caqueta_dsp_1g.limits.toml"
name = "caqueta_dsp_1g"
design = "build/grade/tree/design.json"

[files]
synth = "build/grade/synth/caqueta_dsp.v"
def = "build/grade/final/caqueta_dsp.def"
gds = "build/grade/final/caqueta_dsp.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_func.sdc"]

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

# Release 1.1 as routed, whose row the grade drops into
# The grade is laid out anew, so only the footprint is held: ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco/final/caqueta_dsp.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade abuts in release 1.1's row, so its LEF footprint is release 1.1's"
