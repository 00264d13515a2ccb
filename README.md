# Arrowhead-ROD

Arrowhead-ROD is the 32-link spy readout and event-record assembler of a
trigger crate processor ASIC. Eight identical port partitions (`rod_port`,
one netlist) align the frames of four 10.26 Gb/s trigger links each, capture
a window of one to four frames per link on a spy trigger, zero-suppress it
and wrap it in a record with a CRC-32. The records travel on a 128-bit daisy
chain to the top level (`rod_top`), which assembles the 32 records of each
event in eight SRAM banks and sends the event to the readout MAC. The block
is implemented in ASAP7 at a 1.0 GHz core clock, in two modes (`func` and
`shift`).

![Routed top level](runs/rod_top_final.png)

The routed top of run rod_top_eco_7 (its GDS drawn by `scripts/render_gds.py`
with M7 to M9 left out): the eight port partitions in two rows of four, each
with its capture SRAM, and the band between them with the event banks, the
index SRAMs, the readout FIFO macros and the top logic.

## Targets and results

The table gives each target of the requirements against the last measured
figure, with the run record under `runs/` and the commit it was made from.
Port figures are those of run rod_port_eco_8, the port of the current RTL
with its new core_clk tree. Top and flat figures are those of run
rod_top_eco_7, laid out on the port of the earlier RTL (run rod_port_eco_6);
the top is being laid out again on the new port.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port +1.7 ps; top +12.9 ps; flat +12.9 ps | rod_port_eco_8 (5e5ee0e); rod_top_eco_7 (6e355cf) |
| Hold at SS, TT and FF, both modes | no violation | port +5.9 / +4.1 / +3.4 ps; top +1.8 ps; flat +13.2 ps at SS, -8.7 ps at FF (inside the earlier port) | rod_port_eco_8 (5e5ee0e); rod_top_eco_7 (6e355cf) |
| core_clk insertion | 600 ps | 706.2 ps at SS, flat, on the earlier port; the new port's registers 216.6 ps after its pin on average at SS | `make measure` on rod_port_eco_6 and rod_top_eco_6; sign-off of rod_port_eco_8 |
| core_clk skew | 100 ps overall, 80 ps in a port | 153.7 ps overall, 125.7 ps in port 1, flat, on the earlier port; not measured flat on the new port | `make measure` on rod_port_eco_6 and rod_top_eco_6 |
| Clock-pin slew at TT | 60 ps | port 43.9 ps; top 65.1 ps on 3 pins | rod_port_eco_8 (5e5ee0e); rod_top_eco_7 (6e355cf) |
| Hold-fix cells | 8% per port, 10% at the top | port 3.18% (2,701 cells); top 2.61% (1,148 cells) | `make measure` on rod_port_eco_8 and rod_top_eco_7 |
| SLVT share | 32% per level | port 26.1%, top 4.5% | `make measure` on rod_port_eco_8 and rod_top_eco_6 |
| Utilization, placed | ports 54%, top band 52% | port 55.6%, top band 51.1% | floorplan checks on the placed port of rod_port_eco_8 and rod_top_eco_6 |
| Outline | port 13,560 um2, top 156,700 um2 | 77.328 x 175.230 um (13,550 um2); 341.712 x 458.460 um (156,661 um2) | frozen at RTL freeze |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | DRC passes at both levels | rod_port_eco_8 (5e5ee0e); rod_top_eco_6 (ee62ef0) |
| Static IR drop | port 1.0%, top 2.0% | port 0.175%, top 1.43% | rod_port_eco_8 (5e5ee0e); rod_top_eco_6 (ee62ef0) |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench `test=workload` (6d6c78a) |
| Coverage | 90% of lines and branches | top 100% / 99.66%, port 100% / 99.61% | `signoff run --only coverage` (10eab51) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, port 26 of 30 and 20 of 20 | `signoff run --only mutants` (10eab51) |
| Sign-off | SIGNOFF PASS at every level | port SIGNOFF PASS; top not signed off (FAIL on the earlier port) | rod_port_eco_8 (5e5ee0e); rod_top_eco_6 (ee62ef0) |

The design is **not signed off**. The port of the current RTL (run
rod_port_eco_8, whose capture takes every frame that overlapping windows
want, design review R18) gives SIGNOFF PASS in `signoff run
signoff/rod_port.toml` at revision 5e5ee0e. The top has not yet been laid
out on that port, so its figures and the flat ones above are those of run
rod_top_eco_7 on the port of the earlier RTL. Open at the top: the clock-pin
slew on three pins, the `levels` check, flat core_clk insertion and skew,
and the setup side of the port timing model's accuracy. `signoff/pending`
lists each open item with its figure.

## Building and testing

The test command is

    make ci

`.ci/run` calls it on a clean checkout. It runs the reference model's
self-test, the chain bench, the reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` for each level, and both levels through
placement with their floorplan and scan checks and `signoff run --early`.

| Target | What it does |
|---|---|
| `make place-port`, `make place-top` | synthesis to placement of a level |
| `make cts-port`, `make route-port`, `make eco-port`, `make final-port` | port clock tree, routing, post-route repair, GDS |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the same for the top, on the port's views |
| `make views-port` | port LEF and early and late Liberty per corner |
| `make check-views` | port views against flat timing at SS, TT and FF |
| `make handoff` | hand-off views of both levels into `build/handoff` |
| `make measure` | flat insertion, skew, slew and timing, SLVT share, hold-fix tally |
| `make scan-sim`, `make reset-sim` | scan shift simulation, four-state reset simulation |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's own checks |
| `make -C model model` | reference model self-test, vectors and Murphi models |

`build/` holds every result and may be a link to a cache folder.

## Tools

The `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and
rumur for `make model`.

## Documents

- `doc/specification.rst`: specification, floorplan and clocking
- `doc/interface.rst`: pins, protocols and registers
- `doc/design_review.rst`: review of the plan and the tests that cover it
- `doc/integration.rst`: integration notes and hand-off views
- `model/README.rst`: reference model, vectors and Murphi models
- `runs/`: run table (`runs/runs.csv`), sign-off table (`runs/signoff.csv`)
  and one record per deciding run
