# ============================================================================
# rod_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/rod_top.limits.toml"
design  = "design.json"

[files]
synth = "build/rod_top/results/asap7/rod_top/base/1_2_yosys.v"
odb   = "build/rod_top/final.odb"
gds   = "build/rod_top/final.gds"

# ---- memories ----
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# ---- hardened port partition ----
[[macro]]
name = "rod_port"
lef  = "build/rod_port/views/rod_port.lef"
gds  = "build/rod_port/final.gds"
lib  = { slow = "build/rod_port/views/rod_port_slow.lib", fast = "build/rod_port/views/rod_port_fast.lib", typical = "build/rod_port/views/rod_port_typical.lib" }

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/rod_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rod_top.shift.sdc"]

# ---- scan ----
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each of the top's chains leaves through a lockup latch, so that the next stage, on another leaf or clock, shifts a half cycle later"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
