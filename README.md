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

The routed top level of run rod_top_eco_1 (its GDS, drawn by
`scripts/render_gds.py`, the M8 and M9 supply mesh uppermost): the eight
port partitions in two rows of four, and between them the band with the
eight event banks, the two index SRAMs, the four readout FIFO macros and
the top logic. The kit has no layout of the SRAMs, so they show as their
routing only.

The design is **not signed off**. Both levels of the frozen RTL have been
taken to GDS and through a whole `signoff` run. The port (its layout of
runs/rod_port_eco_1.rst) ends SIGNOFF OPEN in its third whole run with
only `slack` open: every other check passes, including DRC, LVS, power
(9.09 mW), IR drop (0.18%), clocks and electrical. Its setup miss comes
from `down_ready`, which the RTL now takes into registers at the pins; that
RTL has no layout yet. The top, rebuilt from synthesis on the routed port's
views and repaired on its extracted layout (runs/rod_top_eco_1.rst), passes
`drc` (322 of 1,610 windows), `rtl`, `equiv`, `gatesim`, `bench`, `coverage`, `mutants`,
`macros`, `structure`, `crossings`, `lvs`, `power`, `placement`, `grid`,
`routing`, `sdc`, `constrained` and `exceptions` in its whole run
rod_top_5; it misses on setup (-50.1 ps) and hold (-77.4 ps in func, -107.2
ps on the link inputs in shift), on clock pin slew (6 pins), on 70 slew
pins, on IR drop at the readout FIFO macros, and on `levels`, since the
port is not signed off. `signoff/pending` lists each open check with its figure.

## Targets and results

Each figure names the run record under `runs/` (or the command) that
produced it and the commit it was made from. Figures at the clock tree and
global route stages rest on estimated parasitics and on the SRAMs' typical
views, so they are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port -213.1 ps in func at SS in its whole sign-off run (504 endpoints from `down_ready[0]`, which drove 130 select gates within the 150 ps of its budget; the RTL since registers it at the pins, not yet laid out); top -50.1 ps (42 endpoints, the APB bridge's read-data select after the last ECO round); flat design -219.1 ps in func at SS | rod_port_signoff_3 (layout 5e36cc7); rod_top_eco_1 (layout 4e52c0b), sign-off run rod_top_5; `make measure` on the same layouts |
| Hold at SS, TT and FF, both modes | no violation | port -3.0 ps at FF (2 scan links, 3 in shift); top -77.4 ps at SS, -68.7 ps at TT, -63.5 ps at FF in func (most on the `chain_sink` inputs from port 7, not repaired in the last ECO round), -107.2 ps at SS in shift on the link inputs into the ports, which flat timing meets (the port views' hold arcs at the link pins read 81.9 ps); flat design -80.2 ps at SS, -70.0 ps at TT, -64.0 ps at FF on core_clk in both modes, every other clock met, the links included | rod_port_signoff_3; rod_top_eco_1; `make measure` |
| Uncertainty | setup 3% of the period, hold 8 ps | in every SDC of both levels and modes | constraints/ |
| core_clk insertion | 600 ps | 820.2 ps at SS (583.0 ps at FF) on the flat routed design, at the top's own sinks; port pins 287 to 303 ps, port trees about 336 ps | `make measure` on rod_top_eco_1 |
| core_clk skew | 100 ps overall, 80 ps in a port | 258.3 ps overall and 80.1 ps in the worst port at SS, 213.2 ps overall at TT; port pins spread over 16.4 ps at SS and 16.1 ps at TT against 15 (30.5 ps before the ECO). The port alone passes the sign-off port skew (20.5 ps against 50) | `make measure` on rod_top_eco_1; rod_port_eco_1 |
| Hold-fix cells | 8% of cell area per port, 10% at the top | port 3.3%; top 3.9% (1,818 cells) | `make measure` on rod_top_eco_1 |
| SLVT share | 32% of cells per level | port 25.9%, top 5.9% | `make measure` on rod_top_eco_1 |
| Utilization | ports 54%, top 52% | port 54.7% placed, 59.7% routed; top band 51.3% routed (its height is set by the 84 um banks) | rod_port_place_5; `make floorplan-final` at 14c717a; rod_top_eco_1 |
| Plain channels | 12 um | 6.048 um between ports, 7.10 to 7.15 um at the ends | `make floorplan-final-top` at 20a98f0 |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | port on M2 to M6, no router markers, DRC clean in its sign-off run; top on M2 to M7, no router markers after its ECO; DRC clean in the sign-off run of rod_top_route_4 (322 of the die's 1,610 windows of the deck) | rod_port_eco_1; rod_top_route_4, rod_top_eco_1 |
| Static IR drop | 3% per rail (port 1.0%, top 2.0%) | port 0.18% (VDD) and 0.16% (VSS) at 9.09 mW in its sign-off run; top 6.83% (VDD) and 7.46% (VSS) at 141.5 mW, at a readout FIFO macro | rod_port_eco_1; rod_top_route_4, the same in rod_top_eco_1 |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench test=workload at 6d6c78a |
| Idle-chain latency | 17 cycles (difference port 0 to port 7: 14) | 14.653 cycles measured at the pins (tolerance 14 +/- 3.6) | bench test=latency at 6d6c78a |
| Coverage | 90% of lines and branches | top 100% and 99.66%, port 100% and 99.60% | `signoff run ... --only coverage` at 6d6c78a |
| Bench mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 17 of 20; port 26 of 30 and 20 of 20; survivors listed in the specification, section 10.4 | `signoff run ... --only mutants` at 6d6c78a |
| Cells, port | about 24,000 | 30,644 at the least accepted queue depth (2); 35,205 at 4 | rod_port_synth_3 at 78c9ecc; rod_port_synth_1 |
| Cells, top (own) | about 17,000 | 22,916 | rod_top_synth_1 at 191e8fe |
| Sign-off | SIGNOFF PASS at every level | not signed off: port SIGNOFF OPEN (26 checks pass, `slack` open) in its third whole run; top SIGNOFF OPEN in its whole run after the ECO: 24 checks pass, open are `slack`, `clocks`, `electrical`, `ir` and `levels` | runs/signoff.csv at 98acf25 (port) and b126b8d (top, run rod_top_5 on the layout of 4e52c0b) |

## RTL freeze

The RTL is frozen at commit a73cb16, the last change under `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test.
The outline that the utilization targets give is a port of 77.328 x 175.230
um (its routed LEF; core 75.222 x 172.800 um, 54.7% utilized when placed)
and a die of 341.712 x 458.460 um, whose band between the port rows is
339.552 x 101.484 um (50.9% filled on the routed top, against the 52%
target).

Both levels' layouts are of the frozen RTL: the port's of run
rod_port_eco_1, the top's of runs rod_top_route_4 and rod_top_eco_1, which
rebuilt it from synthesis. The top of the first full pass (run
rod_top_route_3) had been placed from a synthesis made before the last
three RTL changes.

One RTL change followed the freeze, with its reason from the port's third
whole sign-off run (runs/rod_port_signoff_3.rst): setup -213.1 ps at SS on
504 endpoints from `down_ready[0]`, which drove about 130 select gates at
the chain's output register within the 150 ps that a port may use on each
side of a hop. The chain hop now has a ready latency of one cycle. Each
`down_ready` copy goes straight into a register at the port pins, and the
receivers (the port's `up` stage and `chain_sink`) hold three entries
(Arrowhead-ROD interface specification, section 8; design review, case
R13). The top-level bench passes its twelve runs with the same figures, a
new chain bench (`tb/chain_run.sh`) and a cycle-level Murphi model of one
hop (`model/murphi/hop.m`) cover the handshake, and coverage and mutants
pass at RTL level. No layout of this RTL has been built yet: the layouts
and sign-off figures in this file are of the RTL before the change.

## Building and testing

The test command is

    make ci

It runs, in three parallel lanes, the reference model's self-test, the
chain bench, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` for each level, both levels from
synthesis through placement with their floorplan and scan checks, and
`signoff run --early` on both placed databases. `.ci/run` calls it on a
clean checkout. The placement lane is the longest: the whole of `.ci/run`
took 1,618 s at commit 117635d, while a 12-thread route shared the 15 cores (1,313 s alone at 20a98f0), against the 20-minute aim.
Other targets:

| Target | What it builds |
|---|---|
| `make place-port` | port synthesis, floorplan, SRAM, pins, power grid, scan, placement |
| `make check-floorplan-port` | floorplan and scan targets of the placed port |
| `make views-port` | port abstract LEF and Liberty per corner |
| `make cts-port`, `make route-port`, `make eco-port`, `make final-port` | port clock tree, global and detailed route, port buffers and hold repair with the route completed, GDS |
| `make synth-top`, `make place-top` | top synthesis and placement with the port abstracts |
| `make cts-top`, `make route-top`, `make final-top` | top clock tree, routing and GDS |
| `make eco-top` | repair of the extracted top: port clock pins, clock slew, setup and hold in func, hold in shift, routed again whole; then port clock pins and setup again on that route's extraction, routing only the changed nets (the input of `final-top`) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists |
| `make measure` | flat insertion, skew, clock slew and timing, SLVT share, hold-fix tally |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks above |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make -C model model` | reference model self-test, vectors, Murphi models (needs rumur) |

`build/` holds every result; it can be a link to a cache folder.

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and,
for `make model` only, rumur from Debian.

## Documents

- `doc/specification.rst`: the specification and physical plan
- `doc/interface.rst`: pins, protocols and registers
- `doc/design_review.rst`: the plan's review table and the tests that cover it
- `doc/integration.rst`: integration notes and hand-off views
- `model/README.rst`: reference model, vectors and Murphi models
- `runs/`: run table (`runs/runs.csv`) and one record per deciding run
