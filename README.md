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
Routed figures are those of the port of run rod_port_eco_6 and the top of
run rod_top_eco_7. The flow now builds the port with a new core_clk tree
(run rod_port_cts_4), whose figures at the tree stage are given where they
bear on a target.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port +1.1 ps; top +12.9 ps; flat +12.9 ps | rod_port_eco_6 (ee62ef0); rod_top_eco_7 (6e355cf) |
| Hold at SS, TT and FF, both modes | no violation | port -11.0 / -11.5 / -10.6 ps on its input pin registers; top +1.8 ps; flat +13.2 ps at SS, -8.7 ps at FF (the port's own) | rod_port_eco_6 (ee62ef0); rod_top_eco_7 (6e355cf) |
| core_clk insertion | 600 ps | 706.2 ps at SS, flat; the new port tree 237.2 ps from its pin at the tree stage, against 346 ps before | `make measure` on rod_port_eco_6 and rod_top_eco_6; rod_port_cts_4 (f85a3d4) |
| core_clk skew | 100 ps overall, 80 ps in a port | 153.7 ps overall, 125.7 ps in port 1, flat; the new port tree 52.1 ps at SS at the tree stage | `make measure` on rod_port_eco_6 and rod_top_eco_6; rod_port_cts_4 (f85a3d4) |
| Clock-pin slew at TT | 60 ps | port passes; top 65.1 ps on 3 pins | rod_port_eco_6 (ee62ef0); rod_top_eco_7 (6e355cf) |
| Hold-fix cells | 8% per port, 10% at the top | port 6.04% (5,178 cells); top 2.61% (1,148 cells) | `make measure` on rod_port_eco_6 and rod_top_eco_7 |
| SLVT share | 32% per level | port 25.4%, top 4.5% | `make measure` on rod_port_eco_6 and rod_top_eco_6 |
| Utilization, placed | ports 54%, top band 52% | port 54.5%, top band 51.1% | floorplan checks on the placed port and rod_top_eco_6 |
| Outline | port 13,560 um2, top 156,700 um2 | 77.328 x 175.230 um (13,550 um2); 341.712 x 458.460 um (156,661 um2) | frozen at RTL freeze |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | DRC passes at both levels | rod_port_eco_6 (ee62ef0); rod_top_eco_6 (ee62ef0) |
| Static IR drop | port 1.0%, top 2.0% | port 0.156%, top 1.43% | rod_port_eco_6 (ee62ef0); rod_top_eco_6 (ee62ef0) |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench `test=workload` (6d6c78a) |
| Coverage | 90% of lines and branches | top 100% / 99.66%, port 100% / 99.60% | `signoff run --only coverage` (6d6c78a) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, port 26 of 30 and 20 of 20 | `signoff run --only mutants` (d5be6f9) |
| Sign-off | SIGNOFF PASS at every level | not signed off: port OPEN, top FAIL | rod_port_eco_6, rod_top_eco_6 (ee62ef0) |

The design is **not signed off**. Closed at both levels on the last routed
layouts: setup, DRC, LVS, IR drop, power, electrical limits, bench,
coverage, mutants, equivalence and the gate-level simulation. Open: the
port's input pin hold (design review R15), flat core_clk insertion and
skew, the top's clock-pin slew on three pins, the top's `levels` check, and
the setup side of the port timing model's accuracy. The port's clock tree
has been rebuilt for R15 and routing of the new port is under way; the top
must then be laid out again on the new port. `signoff/pending` lists each
open item with its figure.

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
