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

The routed top level of run rod_top_eco_6 (its GDS, drawn by
`scripts/render_gds.py`, the M8 and M9 supply mesh uppermost, each net every
12.5 um): the eight port partitions in two rows of four, and between them
the band with the eight event banks, the two index SRAMs, the four readout
FIFO macros and the top logic. The kit has no layout of the SRAMs, so they
show as their routing only.

The design is **not signed off**. The port went through a third
post-route round, routed in place, and a whole sign-off run
(runs/rod_port_eco_6.rst, run rod_port at ee62ef0): SIGNOFF OPEN, 26 checks
passing, DRC, LVS, IR drop (0.156%), power (9.16 mW), clocks (port skew
38.5 ps against 50), setup (+1.1 ps), electrical, bench, coverage, mutants,
rtl and gatesim among them. Hold is open (-11.0 ps at SS, -11.5 ps at TT,
-10.6 ps at FF), on the input pin registers at every corner and six
`u_record_formatter` paths at FF. On-chip variation over two unshared clock
paths of about 280 ps takes 75 ps of the pin registers' input window, so
no cell on the input path closes it at the present port clock latency, and
the port's clock tree is to be built again to the plan's 200 ps (design
review, case R15).

The top's layout, streamed with that port, went through a whole sign-off
run (runs/rod_top_eco_6.rst, run rod_top at ee62ef0): SIGNOFF FAIL, 26
checks passing, DRC (0 judged markers in 322 of 1,610 windows), LVS, IR
drop (1.43%), setup (+13.3 ps) and hold (+1.5 ps) among them, and no slew
pin over 320 ps. `clocks` fails on one clock pin at 61.0 ps at TT against
60, `electrical` failed only on its stale pending row (removed), and
`levels` is open while the port is not signed off. Power is 142.2 mW with
each port at its own run's 9.16 mW (a run of power, ir and levels alone).

`make measure` on both final layouts: core_clk insertion 706.2 ps at SS
against 600, skew 153.7 ps overall and 125.7 ps within a port, and flat
hold -8.4 ps at SS at port 7's outputs, which the top on the port's views
reads at +7.2 ps. The views carry the late clock-to-output path of each
arc, which the top also reads for hold (design review, case R16). At FF
the flat hold misses (-8.6 ps) are the port's own. The scan shift
simulation passes on both final netlists.

The top's ECO then ran again with the port's arcs derated early to 0.90 in
its repair sessions (runs/rod_top_eco_7.rst, the layout that `make` now
builds): flat hold at SS rose to +13.2 ps, and `signoff run --only
slack,electrical,clocks` passed slack (+12.9 ps, +1.8 ps) and electrical,
with 3 clock pins over 60 ps at TT (worst 65.1 ps). No whole sign-off run
has been made on that layout.
`signoff/pending` lists each open check with its figure.

## Targets and results

Each figure names the run record under `runs/` (or the command) that
produced it and the commit it was made from. Figures at the clock tree and
global route stages rest on estimated parasitics and on the SRAMs' typical
views, so they are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port +1.1 ps in both modes, output setup included; top +13.3 ps in both modes; flat design +13.3 ps at SS | rod_port_eco_6, sign-off run rod_port (ee62ef0); rod_top_eco_6, sign-off run rod_top (ee62ef0); `make measure` on both |
| Hold at SS, TT and FF, both modes | no violation | port -11.0 ps at SS, -11.5 ps at TT, -10.6 ps at FF in both modes on 413, 234 and 203 endpoints (input pin registers at every corner, design review R15; at FF also six `u_record_formatter` paths); top +1.5 ps (met in both modes at every corner); flat design -8.4 ps at SS at port 7's outputs (design review R16) and -8.6 ps at FF, the port's own misses in each copy, +0.9 ps at TT; with the top of rod_top_eco_7, +13.2 ps at SS, -8.7 ps at FF, +6.1 ps at TT (shift) | rod_port (ee62ef0); rod_top (ee62ef0); `make measure` on rod_top_eco_6 and, three sessions, on rod_top_eco_7 |
| Uncertainty | setup 3% of the period, hold 8 ps | in every SDC of both levels and modes | constraints/ |
| core_clk insertion | 600 ps | 706.2 ps at SS, 565.1 ps at TT, 501.9 ps at FF on the flat routed design; the port's registers 291.5 ps after its pin on average and up to 372 ps, against the plan's 200 ps | `make measure` on rod_port_eco_6 and rod_top_eco_6 |
| core_clk skew | 100 ps overall, 80 ps in a port | 153.7 ps overall and 125.7 ps in the worst port (port 1) at SS, 126.7 ps and 113.9 ps at TT; port pins spread over 11.2 ps at SS and 12.7 ps at TT, against 15. The port alone passes the sign-off port skew (38.5 ps against 50) | `make measure` on rod_port_eco_6 and rod_top_eco_6; rod_port (ee62ef0) |
| Hold-fix cells | 8% of cell area per port, 10% at the top | port 6.04% (5,178 cells); top 2.50% (1,099 cells) | `make measure` on rod_port_eco_6 and rod_top_eco_6 |
| SLVT share | 32% of cells per level | port 25.4%, top 4.5% | `make measure` on rod_port_eco_6 and rod_top_eco_6 |
| Utilization | ports 54%, top 52% | port 60.5% routed (the outline followed the cell area; the frozen outline is kept from commit 6e15280 on); top band 51.1% routed (its height is set by the 84 um banks) | floorplan check on rod_port_eco_6 and rod_top_eco_6 |
| Plain channels | 12 um | 6.048 um between ports, 7.10 to 7.15 um at the ends | floorplan check on rod_top_eco_6 |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | port on M2 to M6, top on M2 to M7, no router markers; DRC passes at both levels (0 judged markers; port 36 of 144 windows, top 322 of 1,610) | rod_port (ee62ef0); rod_top (ee62ef0) |
| Static IR drop | 3% per rail (port 1.0%, top 2.0%) | port 0.152% (VDD) and 0.156% (VSS) at 9.16 mW; top 1.43% (VDD) and 1.42% (VSS) at 142.2 mW, the eight ports counted at their own run's 9.16 mW | rod_port (ee62ef0); rod_top power, ir and levels run (ee62ef0) |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench test=workload at 6d6c78a |
| Idle-chain latency | 17 cycles (difference port 0 to port 7: 14) | 14.653 cycles measured at the pins (tolerance 14 +/- 3.6) | bench test=latency at 6d6c78a |
| Coverage | 90% of lines and branches | top 100% and 99.66%, port 100% and 99.60% | `signoff run ... --only coverage` at 6d6c78a |
| Bench mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 17 of 20; port 26 of 30 and 20 of 20; survivors listed in the specification, section 10.4 | `signoff run ... --only mutants` at 6d6c78a |
| Cells, port | about 24,000 | 30,644 at the least accepted queue depth (2); 35,205 at 4 | rod_port_synth_3 at 78c9ecc; rod_port_synth_1 |
| Cells, top (own) | about 17,000 | 22,916 | rod_top_synth_1 at 191e8fe |
| Sign-off | SIGNOFF PASS at every level | not signed off: port SIGNOFF OPEN on rod_port_eco_6 (26 checks pass; `slack` open on hold); top SIGNOFF FAIL on rod_top_eco_6 (26 checks pass; `clocks` one pin at 61.0 ps at TT, `levels` open, `electrical` failed on its stale pending row alone) | runs/signoff.csv, runs rod_port (ee62ef0) and rod_top (ee62ef0) |

## RTL freeze

The RTL is frozen at commit a73cb16, the last change under `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test.
The outline that the utilization targets give is a port of 77.328 x 175.230
um (its routed LEF; core 75.222 x 172.800 um, 54.7% utilized when placed)
and a die of 341.712 x 458.460 um, whose band between the port rows is
339.552 x 101.484 um (50.9% filled on the routed top, against the 52%
target).

The port's floorplan computed this outline from the cell area until
commit 6e15280, and since then keeps it (`frozen_die` in the port's
settings).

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
pass at RTL level. Both levels were laid out again from this RTL (runs
rod_port_eco_2 and rod_top_eco_2) and their sign-off figures above are of
it. The port's layout came out at 77.166 x 174.690 um, off the frozen
outline on which the top was laid out, so the top's LVS against it fails;
the earlier layouts of the frozen RTL are in runs rod_port_eco_1 and
rod_top_eco_1. The port's next layout (run rod_port_eco_3) keeps the frozen
outline, and its LEF is the one that the top's current layout uses.

## Building and testing

The test command is

    make ci

It runs, in three parallel lanes, the reference model's self-test, the
chain bench, the four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` for each level, both levels from
synthesis through placement with their floorplan and scan checks, and
`signoff run --early` on both placed databases. `.ci/run` calls it on a
clean checkout. The placement lane is the longest: the whole of `.ci/run`
took 1,618 s at commit 117635d, while a 12-thread route shared the 15 cores (1,313 s alone at 20a98f0), against the 20-minute aim; at be5edf2 it passed in 3,231 s at low priority beside two routes, and at a4c8736 in 1,686 s alone.
Other targets:

| Target | What it builds |
|---|---|
| `make place-port` | port synthesis, floorplan, SRAM, pins, power grid, scan, placement |
| `make check-floorplan-port` | floorplan and scan targets of the placed port |
| `make views-port` | port abstract LEF and Liberty per corner |
| `make cts-port`, `make route-port`, `make eco-port`, `make final-port` | port clock tree, global and detailed route, port buffers and hold repair with the route completed, then a post-route round on the extracted port (pin register clocks, clock pin slew, cells resized in place for setup, slew and hold in both modes against sign-off's per-corner budget references, the port routed again whole), a second such round of slew and hold on that route's own extraction with the port routed again, a third such round with only its changed nets routed in place (clock wires kept), threshold swaps for slew on the routed layout (`eco_vt.tcl`), GDS |
| `make synth-top`, `make place-top` | top synthesis and placement with the port abstracts |
| `make cts-top`, `make route-top`, `make final-top` | top clock tree, routing and GDS |
| `make eco-top` | repair of the extracted top: a buffer beside each port clock pin and the H-tree sized for the port pins, clock slew, setup and hold in func, functional hold again in a session of its own, hold in shift; each session reads its extracted parasitics again after the global router; one in-place route of the nets that the three changed, whose old parasitics the later sessions leave out, with the wires around a cell that the router stops at removed before it routes again, then threshold swaps for slew, clock-pin slew included, on the routed layout's own extraction (`eco_vt.tcl`, the input of `final-top`); the port's views limit the slew at its input pins, so the functional repair buffers the nets into them, and the repair sessions derate the port's arcs early to 0.90, since the views carry the late clock-to-output paths (design review, case R16) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists, with every functional input toggling, after a check that the link inputs reach only scan flops held by `scan_en` (`scripts/scan_sim/run.sh --self-test` shows both catching a link ORed into a port chain; the bench's own check that every input toggled has not been seen to fail) |
| `make measure` | flat insertion, skew, clock slew and timing, SLVT share, hold-fix tally; flat functional timing leaves out each scan flop's SI pin whose SE reads a constant 0 under the mode's case analysis, and counts them |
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
