include = "signoff/caqueta_dsp_compact.limits.toml"
name = "caqueta_dsp_compact"
design = "build/compact/tree/design.json"

# Release 1.5, the compact part, release 1.4's RTL laid out in a smaller outline
# A routed trial outline is judged with -D build=build/compact-trials/uNN.
[vars]
build = "build/compact"

[files]
synth = "$build/synth/caqueta_dsp.v"
def = "$build/final/caqueta_dsp.def"
gds = "$build/final/caqueta_dsp.gds"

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
files = ["build/compact/tree/tests/caqueta_dsp_mask_tb.sv"]
plusargs = ["+test=mask"]

# Clock-gate enables of release 1.4 over the workload, against bounds from the reference model
[[extra_bench]]
top = "caqueta_dsp_power_tb"
files = ["build/compact/tree/tb/caqueta_dsp_tb.sv", "build/compact/tree/tests/caqueta_dsp_power_enables.sv",
         "build/compact/tree/tests/caqueta_dsp_power_tb.sv"]
plusargs = ["+test=workload"]

# Clock-gate counts of release 1.5 on every locked case and the survivors' directed cases, against the model
[[extra_bench]]
top = "caqueta_dsp_gate_tb"
files = ["build/compact/tree/tb/caqueta_dsp_tb.sv", "build/compact/tree/tests/caqueta_dsp_gate_counts.sv",
         "build/compact/tree/tests/caqueta_dsp_gate_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=reset",
            "+test=fir_extremes", "+test=ring_laps", "+test=contention", "+test=mop_runs", "+test=transfer_shapes",
            "+test=packets", "+test=arithmetic", "+test=handshake"]

[[extra_bench]]
top = "caqueta_dsp_gate_tb"
files = ["build/compact/tree/tb/caqueta_dsp_tb.sv", "build/compact/tree/tests/caqueta_dsp_gate_counts.sv",
         "build/compact/tree/tests/caqueta_dsp_gate_tb.sv"]
plusargs = ["+test=enable_mutants/one_cycle_reset", "+test=enable_mutants/shifter_self_select",
            "+test=survivor_mutants/idle_credit_clear", "+test=survivor_mutants/payload_gaps"]

# Release 1.4's ports and pin order, in an outline and pin places of the compact part's own
[frozen]
start = "build/lp/final/caqueta_dsp.def"
keep = ["ports", "pin_order"]
reason = "release 1.5 is release 1.4 in a smaller outline, with its ports and its pin order on every edge"
