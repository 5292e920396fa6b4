include = "signoff/caqueta_dsp.limits.toml"
name = "caqueta_dsp-eco"
design = "build/eco/tree/design.json"

[files]
synth = "build/eco/synth/caqueta_dsp.v"
def = "build/eco/final/caqueta_dsp.def"
gds = "build/eco/final/caqueta_dsp.gds"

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

# Release 1.0 as routed, the start of the ECO
# The netlist, logic and clock tree change by design: the patch adds link gates and one scan flip-flop
# on the link's gated clock. Base layers change with the new cells' wires. Placement is held by the
# cells_moved goal, since the patch removes six gates of the start and fillers give way to new cells.
[frozen]
start = "build/flow/final/caqueta_dsp.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "functional ECO of release 1.1 on the routed database of release 1.0"

# ECO targets: no start cell moves, and at most 2% of the start's 54,332 signal nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1086

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
