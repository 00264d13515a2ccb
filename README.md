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

The routed top of run rod_top_eco_9 (its GDS drawn by `scripts/render_gds.py`
with M7 to M9 and their vias left out): the eight port partitions in two rows of four, each
with its capture SRAM, and the band between them with the event banks, the
index SRAMs, the readout FIFO macros and the top logic.

## Targets and results

The table gives each target of the requirements against the last measured
figure, with the run record under `runs/` and the commit it was made from.
Port figures are those of run rod_port_eco_8, top and flat figures those of
run rod_top_eco_9, laid out on that port. The current flow builds that
port again exactly, but not that top (run record rebuild_2, below).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port +1.7 ps; top +27.6 ps; flat +27.6 ps | rod_port_eco_8 (5e5ee0e); rod_top_eco_9 (e5dc68b) |
| Hold at SS, TT and FF, both modes | no violation | port +5.9 / +4.1 / +3.4 ps; top +8.2 / +8.3 / +6.2 ps; flat +8.2 / +8.3 / +3.4 ps | rod_port_eco_8 (5e5ee0e); rod_top_eco_9 (e5dc68b) |
| core_clk insertion | 600 ps | **missed**: 654.6 ps at SS, flat, at an event slot's gated register (540.6 ps at TT, 477.4 ps at FF); ports 0 and 1 up to 624.5 ps | `make measure` on rod_port_eco_8 and rod_top_eco_9 |
| core_clk skew | 100 ps overall, 80 ps in a port | **missed**: 142.1 ps overall at SS, flat (118.5 ps at TT and FF); 72.4 ps in the worst port | `make measure` on rod_port_eco_8 and rod_top_eco_9 |
| Clock-pin slew at TT | 60 ps | port 43.9 ps; top 48.9 ps | rod_port_eco_8 (5e5ee0e); rod_top_eco_9 (e5dc68b) |
| Hold-fix cells | 8% per port, 10% at the top | port 3.18% (2,701 cells); top 2.88% (1,294 cells) | `make measure` on rod_port_eco_8 and rod_top_eco_9 |
| SLVT share | 32% per level | port 26.1%, top 4.1% | `make measure` on rod_port_eco_8 and rod_top_eco_9 |
| Utilization, placed | ports 54%, top band 52% | port 55.6%; top band 51.4% (on the final top) | `make floorplan-final` on rod_port_eco_8 and rod_top_eco_9 |
| Outline | port 13,560 um2, top 156,700 um2 | 77.328 x 175.230 um (13,550 um2); 341.712 x 458.460 um (156,661 um2) | frozen at RTL freeze |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | DRC passes at both levels | rod_port_eco_8 (5e5ee0e); rod_top_eco_9 (e5dc68b) |
| Static IR drop | port 1.0%, top 2.0% | port 0.175%, top 1.43% | rod_port_eco_8 (5e5ee0e); rod_top_eco_9 (e5dc68b) |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench `test=workload` (6d6c78a) |
| Coverage | 90% of lines and branches | top 100% / 99.66%, port 100% / 99.61% | sign-off of rod_top_eco_9 (e5dc68b) and rod_port_eco_8 (5e5ee0e) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, port 26 of 30 and 20 of 20 | sign-off of rod_top_eco_9 (e5dc68b) and rod_port_eco_8 (5e5ee0e) |
| Sign-off | SIGNOFF PASS at every level, and the project's own checks | **not signed off**: `make signoff` stops in the top's first clock balance round with 284 routing markers; the port gives SIGNOFF PASS on its build; on the layouts on record `make measure` and `make check-views` fail | rebuild_2 (d9ab12c); rebuild_1 (662be24, f9913f6) |

**The design is not signed off.** The requirements call it signed off only
when one run gives SIGNOFF PASS at every level and the project's own scripts
pass. `make signoff` on a clean checkout does not get there (run record
rebuild_2). On this machine, at the fixed thread count of 9, it builds the
port of run rod_port_eco_8 again at every figure, and `make signoff-port`
gives SIGNOFF PASS on it (29 checks, revision d9ab12c). The top is another
layout than that of run rod_top_eco_9. Its first clock balance round
(`build/rod_top/balance_1.odb`) ends with 284 routing markers, every one on
a clock net, after its in-place route, a whole route of the signal nets
and a whole route of every net, and the build stops there. At 6 threads the
top stops earlier, at the global route's timing gate (setup -151.3 ps
against -80 ps).

The layouts on record are those of runs rod_port_eco_8 and rod_top_eco_9,
which were built at 10 threads (port) and at 8 and then 10 threads (top).
Built again from an empty build folder at those counts, on an earlier
machine, they repeated stage by stage (run record rebuild_1), and the targets of `make
signoff`, run one by one, gave SIGNOFF PASS for `rod_port` (29 checks,
revision 662be24) and for `rod_top` (30 checks, revision f9913f6). The
project's own checks do not pass on that pair:

- `make measure` misses two targets of the requirements: core_clk
  insertion, 654.6 ps at SS against 600 ps, and skew over all sinks, 142.1
  ps at SS against 100 ps (118.5 ps at TT and FF). Ports 0 and 1 reach
  624.5 ps: the routed south-west leaf of the top's H-tree brings their
  core_clk pins to 342.8 ps, against 297.7 to 309.4 ps for the other six,
  and the latest top sinks are event-slot registers behind their clock
  gates. The plan's 15 ps spread of the port pins is missed too (45.2 ps).
  The top's clock balance stage (`flow/rod_top/clock_balance.tcl`) brought
  the top's own sinks from 437.3-690.2 ps to 488.7-599.8 ps as the flow's
  clock arrivals read the extracted layout; the H-tree itself was not
  built again. The flow reads the midpoint of the early and late
  arrivals, 608.9 ps at that register, where insertion counts the late
  arrival with the SDC's 5% derate (654.6 ps): the stage aimed on the
  midpoint, which leaves about 45 ps of the derate unaccounted at the
  latest sinks.
- `make check-views`: the late output arrivals of the port's views read up
  to 6.7 ps earlier than flat timing at SS on 106 rise and fall edges,
  against 5 ps.

Flat timing meets setup and hold in every session, the scan shift
simulation of the top passes, and `signoff/pending` lists each open item
with its figure. The H-tree sizing of `flow/rod_top/port_pins.tcl` stays
in the tree but is not used by the current flow; it ran in the ECO stage
at revision d9ea93b.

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
Synthesis and the layout stages run on one fixed thread count,
`LAYOUT_THREADS` (9) in the Makefile, whatever `NUM_CORES` is, since the
placer's and the router's results depend on the thread count; `NUM_CORES`
sets the threads of the reports, views and checks. A layout repeats only
at the count it was built at, and on the same machine: elsewhere the tools
give another layout. Every routing stage that routes changed nets in place
(`route_changed_nets` in `flow/common/eco_nets.tcl`) goes on, when the
in-place route does not finish clean, to a whole route of the signal nets
with the clock wires kept and then to a whole route of every net, or
straight to the latter, with the clock nets on the signal layers, when a
marker names a clock net; a stage stops only on markers left after that.
The top's first clock balance round stopped so before the last of these
steps was added, which has not yet run in a stage (run record rebuild_2). The registers that the in-place
routes once cleared around by name stand in `flow/retired/route_clear.mk`,
which neither the build nor CI reads; they apply at revision e90acf8.

## Tools

The `signoff` command (the project's sign-off command: a level counts only
with SIGNOFF PASS),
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
