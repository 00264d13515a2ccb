# ============================================================================
# rod_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/rod_port.limits.toml"
design  = "designs/rod_port.json"

[files]
synth = "build/rod_port/results/asap7/rod_port/base/1_synth.v"
odb   = "build/rod_port/results/asap7/rod_port/base/6_final.odb"
gds   = "build/rod_port/results/asap7/rod_port/base/6_final.gds"

# ---- memories ----
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/rod_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rod_port.shift.sdc"]

# ---- scan ----
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
