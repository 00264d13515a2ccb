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

The routed top level of run rod_top_eco_2 (its GDS, drawn by
`scripts/render_gds.py`, the M8 and M9 supply mesh uppermost, each net every
12.5 um): the eight port partitions in two rows of four, and between them
the band with the eight event banks, the two index SRAMs, the four readout
FIFO macros and the top logic. The kit has no layout of the SRAMs, so they
show as their routing only.

The design is **not signed off**. The port went through a second
post-route round and a whole sign-off run (runs/rod_port_eco_5.rst, run
rod_port at 332f093): SIGNOFF FAIL, 25 checks passing, DRC, LVS, IR drop
(0.155%), power (9.16 mW), clocks (port skew 38.2 ps against 50), setup
(+1.2 ps), bench, coverage, mutants, rtl and gatesim among them. Hold is
open (-11.4 ps at SS and TT, -15.9 ps at FF): at every corner on the input
pin registers, whose hold at a minimum input delay of 0 leaves no setup
with about 290 ps of port clock latency against the plan's 200 ps (design
review, case R15), and at FF also on paths whose gated clocks the port's
whole route after its repairs moved. `electrical` failed only on its stale
pending row, which is removed. A minimum input delay above 0 was tried and
withdrawn: sign-off holds it to at most 0.

The top's ECO ran again on its routed database (runs/rod_top_eco_4.rst):
each repair session had run the global router first, which left estimates
from its guides on every net, so the earlier repairs had worked on other
parasitics than the extracted ones (setup 258.4 ps in place of 14.5 ps;
the recurring hold miss at `bank_write_data[56]` read +16.8 ps in place of
-30.3 ps). The sessions now read the extracted parasitics again after it,
and a stage of its own repairs functional hold again (commit 332f093).
Whole sign-off run rod_top (d596703) on that layout with the port of
rod_port_eco_5: SIGNOFF FAIL, 25 checks passing, DRC (0 judged markers in
322 of 1,610 windows), LVS, IR drop (1.43%), power (142.1 mW), setup
(+13.2 ps) and hold (+1.9 ps) among them; `slack` and `clocks` failed only
on their stale pending rows (removed); `electrical` misses on 7 slew pins
(worst 396.5 ps at SS against 320, behind a hold cell of the new stage)
and `levels` is open while the port is not signed off. `make measure` on
both final layouts: core_clk insertion 708.0 ps at SS against 600, skew
163.1 ps overall and 126.5 ps within a port, flat setup -205.5 ps on
scan-data pins fed by port 3's lockup latches, flat hold -15.9 ps at FF
(the port's own misses in each copy).
`signoff/pending` lists each open check with its figure.

Since those runs the flow has new stages that no recorded run has been
through yet: the port's views limit the slew at its input pins (a BUFx4
drove cfg_wdata[6] of four ports along 280 um and port 3's pin read 961 ps
at SS on the layout of rod_top_eco_4, unseen by the flow and by sign-off);
a threshold-swap stage for slew on the routed layout at both levels
(`eco_vt.tcl`); a third post-route round of the port, routed in place;
and flat timing that leaves out SI pins whose SE is constant 0 in func.
On a trial of the top's ECO with the new views, `signoff run --only
slack,electrical,clocks` passed slack and electrical (its pending row
aside) and read one clock pin at 60.6 ps at TT against 60, which the new
swap stage takes to 65.7 ps at SS from 66.4 ps; the port's third round was
still routing when this was written. Design review R15 now shows why no
cell on an input path closes the port's input hold at the present clock
latency.

## Targets and results

Each figure names the run record under `runs/` (or the command) that
produced it and the commit it was made from. Figures at the clock tree and
global route stages rest on estimated parasitics and on the SRAMs' typical
views, so they are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port +1.2 ps in both modes, output setup included; top +13.2 ps in both modes; flat design -205.5 ps in func at SS on 36 scan-data pins of port 4 fed by port 3's lockup latches (-33.8 ps at TT) | rod_port_eco_5, sign-off run rod_port (332f093); rod_top_eco_4, sign-off run rod_top (d596703); `make measure` on both |
| Hold at SS, TT and FF, both modes | no violation | port -11.4 ps at SS, -11.4 ps at TT, -15.9 ps at FF in both modes on 393, 192 and 206 endpoints (input pin registers at every corner, design review R15; at FF also gated-clock paths that the whole route moved); top +1.9 ps (met in both modes at every corner); flat design -15.9 ps at FF and -6.2 ps at TT, the port's own misses in each copy | rod_port (332f093); rod_top (d596703); `make measure` |
| Uncertainty | setup 3% of the period, hold 8 ps | in every SDC of both levels and modes | constraints/ |
| core_clk insertion | 600 ps | 708.0 ps at SS, 560.6 ps at TT, 494.9 ps at FF on the flat routed design; the port's registers about 290 ps after its pin, against the plan's 200 ps | `make measure` on rod_port_eco_5 and rod_top_eco_4 |
| core_clk skew | 100 ps overall, 80 ps in a port | 163.1 ps overall and 126.5 ps in the worst port (port 1) at SS, 123.9 ps and 114.7 ps at TT; port pins spread over 13.4 ps at SS and 9.4 ps at TT, against 15. The port alone passes the sign-off port skew (38.2 ps against 50) | `make measure` on rod_port_eco_5 and rod_top_eco_4; rod_port (332f093) |
| Hold-fix cells | 8% of cell area per port, 10% at the top | port 5.92% (5,088 cells); top 2.53% (1,107 cells); the tally now counts the later ECO stages' cells, whose prefixes hold underscores (5.04% and 2.44% read without them) | `make measure-hold-fix` on rod_port_eco_5 and rod_top_eco_4 |
| SLVT share | 32% of cells per level | port 25.5%, top 4.5% | `make measure` on rod_port_eco_5 and rod_top_eco_4 |
| Utilization | ports 54%, top 52% | port 60.4% routed (the outline followed the cell area; the frozen outline is kept from commit 6e15280 on); top band 51.0% routed (its height is set by the 84 um banks) | floorplan check on rod_port_eco_5 and rod_top_eco_4 |
| Plain channels | 12 um | 6.048 um between ports, 7.10 to 7.15 um at the ends | floorplan check on rod_top_eco_4 |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | port on M2 to M6, top on M2 to M7, no router markers; DRC passes at both levels (0 judged markers; port 36 of 144 windows, top 322 of 1,610) | rod_port (332f093); rod_top (d596703) |
| Static IR drop | 3% per rail (port 1.0%, top 2.0%) | port 0.152% (VDD) and 0.155% (VSS) at 9.16 mW; top 1.43% (VDD) and 1.42% (VSS) at 142.1 mW, the eight ports counted at their own run's 9.16 mW | rod_port (332f093); rod_top (d596703) |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench test=workload at 6d6c78a |
| Idle-chain latency | 17 cycles (difference port 0 to port 7: 14) | 14.653 cycles measured at the pins (tolerance 14 +/- 3.6) | bench test=latency at 6d6c78a |
| Coverage | 90% of lines and branches | top 100% and 99.66%, port 100% and 99.60% | `signoff run ... --only coverage` at 6d6c78a |
| Bench mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 17 of 20; port 26 of 30 and 20 of 20; survivors listed in the specification, section 10.4 | `signoff run ... --only mutants` at 6d6c78a |
| Cells, port | about 24,000 | 30,644 at the least accepted queue depth (2); 35,205 at 4 | rod_port_synth_3 at 78c9ecc; rod_port_synth_1 |
| Cells, top (own) | about 17,000 | 22,916 | rod_top_synth_1 at 191e8fe |
| Sign-off | SIGNOFF PASS at every level | not signed off: port SIGNOFF FAIL on rod_port_eco_5 (25 checks pass; `slack` open on hold, `electrical` failed on its stale pending row alone); top SIGNOFF FAIL on rod_top_eco_4 (25 checks pass; `electrical` 7 slew pins, `levels` open, `slack` and `clocks` failed on their stale pending rows alone) | runs/signoff.csv, runs rod_port (332f093) and rod_top (d596703) |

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
| `make eco-top` | repair of the extracted top: a buffer beside each port clock pin and the H-tree sized for the port pins, clock slew, setup and hold in func, functional hold again in a session of its own, hold in shift; each session reads its extracted parasitics again after the global router; one in-place route of the nets that the three changed, whose old parasitics the later sessions leave out, with the wires around a cell that the router stops at removed before it routes again, then threshold swaps for slew, clock-pin slew included, on the routed layout's own extraction (`eco_vt.tcl`, the input of `final-top`); the port's views limit the slew at its input pins, so the functional repair buffers the nets into them |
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
