include = "signoff/caqueta_dsp_1g.limits.toml"
name = "caqueta_dsp_1g-eco"
design = "build/grade-eco/tree/design.json"

# The ECO layout against the resynthesized release 1.3 RTL
[files]
synth = "build/grade-eco/synth/caqueta_dsp.v"
def = "build/grade-eco/final/caqueta_dsp.def"
gds = "build/grade-eco/final/caqueta_dsp.gds"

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

# Broadcast mask cases, beside the locked bench
[[extra_bench]]
top = "caqueta_dsp_mask_tb"
files = ["build/grade-eco/tree/tests/caqueta_dsp_mask_tb.sv"]
plusargs = ["+test=mask"]

# Release 1.2 as routed: a metal-only change
[frozen]
start = "build/grade/final/caqueta_dsp.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 reuses release 1.2's masks below M1, so only spare cells are wired and only metal changes"

# Cost of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 2% of release 1.2's 56,609 signal nets
[[goal]]
figure = "nets_rerouted"
max = 1132
