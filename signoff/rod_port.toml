# ============================================================================
# rod_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/rod_port.limits.toml"
design  = "designs/rod_port.json"

# The layout's folder; -D port_build=... judges a copy built elsewhere
[vars]
port_build = "build/rod_port"

[files]
synth = "build/rod_port/results/asap7/rod_port/base/1_2_yosys.v"
odb   = "$port_build/final.odb"
gds   = "$port_build/final.gds"

# ---- memories ----
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# The port is tested where it stands, in the top's bench, whose RTL also
# holds the top's memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/rod_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rod_port.shift.sdc"]

# ---- port budgets: registers at the pins, 15% of the period inside ----
[[timing.port]]
name      = ["trig_*", "cfg_*", "up_*", "down_*", "capture_ready", "port_index*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name     = ["link_*"]
modes    = ["func"]
input_ns = [0.15, 1.40]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---- scan ----
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain leaves the port through a lockup latch, so that the next chain, on another leaf or clock, shifts a half cycle later"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ---- clock domain crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_cdc_fifo.read_gray", "u_link_cdc_fifo.write_gray", "u_link_cdc_fifo.write_pointer[3]",
          "u_link_cdc_fifo.u_core_handshake.ack", "u_link_cdc_fifo.u_core_handshake.in_reset",
          "u_link_cdc_fifo.u_rx_handshake.ack", "u_link_cdc_fifo.u_rx_handshake.in_reset"]
reason = "the link FIFO's Gray pointers (synthesis shares the top bit of the write pointer's binary and Gray forms) and the two domains' reset handshake flags, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_link_cdc_fifo.g_entry[*].stored"]
to     = ["u_link_cdc_fifo.read_words"]
reason = "FIFO words, written in the rx_clk domain and read in the core_clk domain only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1"]
reason = "asynchronous reset, released through the core domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset.stage1"]
reason = "asynchronous reset, released through the rx_clk domain's two-stage reset synchroniser"
