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

# ---- clock domain crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.u_apb_slave.request_toggle", "u_apb_bridge.u_config_master.response_toggle",
          "u_apb_bridge.u_apb_slave.u_handshake.ack", "u_apb_bridge.u_apb_slave.u_handshake.in_reset",
          "u_apb_bridge.u_config_master.u_handshake.ack", "u_apb_bridge.u_config_master.u_handshake.in_reset",
          "u_readout_fifo.read_gray", "u_readout_fifo.write_gray", "u_readout_tx.event_cut",
          "u_readout_fifo.u_core_handshake.ack", "u_readout_fifo.u_core_handshake.in_reset",
          "u_readout_fifo.u_ro_handshake.ack", "u_readout_fifo.u_ro_handshake.in_reset",
          "u_trigger_control.target_toggle", "u_trigger_control.token_ack",
          "u_trigger_control.u_handshake.ack", "u_trigger_control.u_handshake.in_reset",
          "u_ttc_timing.token_toggle", "u_ttc_timing.target_ack", "u_ttc_timing.drops_gray", "u_ttc_timing.drops[15]",
          "u_ttc_timing.u_handshake.ack", "u_ttc_timing.u_handshake.in_reset"]
reason = "toggle request and acknowledge flags of the APB bridge and of the TTC target and token exchanges, the readout FIFO's Gray pointers, the drop counter's Gray count (synthesis shares its top bit with the binary count), the readout side's event-cut flag, and the reset handshake flags of each pair of domains, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.u_apb_slave.request_write", "u_apb_bridge.u_apb_slave.request_wdata",
          "u_apb_bridge.u_apb_slave.request_address"]
to     = ["u_apb_bridge.u_config_master.cfg_write", "u_apb_bridge.u_config_master.cfg_addr",
          "u_apb_bridge.u_config_master.cfg_wdata", "u_apb_bridge.u_config_master.target_port",
          "u_apb_bridge.u_config_master.target_top"]
reason = "APB request held in the apb_clk domain from the request toggle until the acknowledge; the core_clk domain captures it into cfg_write, cfg_addr, cfg_wdata, target_port and target_top through a clock gate opened by the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.u_config_master.response_rdata", "u_apb_bridge.u_config_master.response_error"]
to     = ["u_apb_bridge.u_apb_slave.prdata", "u_apb_bridge.u_apb_slave.pslverr"]
reason = "response held in the core_clk domain from the response toggle; the apb_clk domain takes it into prdata and pslverr only when the synchronised response toggle matches the request"

[[crossing]]
scheme = "qualified"
from   = ["u_trigger_control.target_spacing", "u_trigger_control.target_orbit",
          "u_trigger_control.target_count", "u_trigger_control.target_bunch"]
to     = ["u_ttc_timing.copy_*"]
reason = "trigger target held in the core_clk domain from the target toggle until the acknowledge; the ttc_clk domain captures it through a clock gate opened by the synchronised target toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ttc_timing.token_orbit", "u_ttc_timing.token_bunch"]
to     = ["u_trigger_control.token_orbit", "u_trigger_control.token_bunch"]
reason = "TTC token held in the ttc_clk domain from the token toggle until the acknowledge; the core_clk domain captures it through a clock gate opened by the synchronised token toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_readout_fifo.framing"]
to     = ["u_readout_fifo.entry_sop", "u_readout_fifo.entry_eop"]
reason = "the readout FIFO's framing bits (its words lie in the FIFO macros), written in the core_clk domain and read into entry_sop and entry_eop in the ro_clk domain under read_enable, only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "asynchronous reset, released through the core domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ro_rst_n"]
to     = ["u_ro_reset_sync.stage1"]
reason = "asynchronous reset, released through the ro_clk domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ttc_rst_n"]
to     = ["u_ttc_reset_sync.stage1"]
reason = "asynchronous reset, released through the ttc_clk domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.stage1"]
reason = "asynchronous reset, released through the apb_clk domain's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*"]
to     = ["g_port[*].u_port.rx_rst_n"]
reason = "each link's asynchronous reset goes straight to its port, which releases it through its own two-stage rx_clk reset synchroniser (listed and checked in the port's sign-off configuration)"

[[crossing]]
scheme = "other"
from   = ["g_port[*].u_port.scan_out"]
to     = ["g_port[*].u_port.scan_in"]
reason = "scan chain hop from one port to the next: in func mode scan_en is 0 and the port's scan multiplexers ignore scan_in; the hop shifts only in shift mode, through a lockup latch where the chain changes clock"
