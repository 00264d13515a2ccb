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

![Placed top level](runs/rod_top_place_2.png)

The placed top level (run rod_top_place_2): the eight port partitions in two
rows of four, and between them the band with the eight event banks, the two
index SRAMs, the four readout FIFO macros and the top logic, coloured by
placement density.

The design is **not signed off**. Both levels are synthesized at full size,
placed and given clock trees. The port is routed, with 49 router markers
left, and streamed to GDS (run rod_port_route_2); the top's global route
with its clock trees still overflows. No level has had a whole `signoff`
run yet, and `signoff/pending` lists each open check with its figure.

## Targets and results

Each figure names the run record under `runs/` (or the command) that
produced it and the commit it was made from. Figures at the clock tree and
global route stages rest on estimated parasitics and on the SRAMs' typical
views, so they are estimates.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift | no violation | port -16.2 ps routed, on extracted parasitics (TNS -1,571 ps, the `down_ready` hop paths); top +11.1 ps after its clock tree on the placed port's views | rod_port_route_2 at f5e4ae9; rod_top_cts_1 at 5897548 |
| Hold at SS, TT and FF, both modes | no violation | port routed, on extracted parasitics: -79.8 ps on the configuration pin registers, which the top repairs, -30.3 ps on one rx_clk scan link; top +1.0 ps at FF after its clock tree (flow SDC, slow and fast corners); flat design on the clock tree databases: core_clk -208 ps in func, -600 ps in shift at SS | rod_port_route_2; rod_top_cts_1; `make measure MEASURE_STAGE=cts` at 2bc23d2 |
| Uncertainty | setup 3% of the period, hold 8 ps | in every SDC of both levels and modes | constraints/ |
| core_clk insertion | 600 ps | 1,054 ps at SS on the flat clock tree databases (port pins at 532 ps, port trees about 342 ps) | `make measure MEASURE_STAGE=cts`; rod_port_cts_2 |
| core_clk skew | 100 ps overall, 80 ps in a port | 305 ps overall, 96 ps in a port, eight port pins within 1.2 ps | `make measure MEASURE_STAGE=cts`; rod_top_cts_1 |
| Hold-fix cells | 8% of cell area per port, 10% at the top | port 837 cells, 1.03% after its clock tree (chains reordered by clock leaf, was 7.04%); top 3,049 cells, 6.84% | rod_port_cts_3 at b25e4da; rod_top_cts_1 |
| SLVT share | 32% of cells per level | port 22.6%, top 3.6% | `make measure MEASURE_STAGE=cts` |
| Utilization | ports 54%, top 52% | port 54.7% placed; top band 45.3% (its height is set by the 84 um banks) | rod_port_place_5; top floorplan log at 43a7b0d |
| Plain channels | 12 um | 6.02 to 6.07 um between ports, 7.10 to 7.15 um at the ends | check-floorplan-top at 032ac5c |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | port routed on M2 to M6, 49 router markers left; top 311 overflows above banks 5 and 6 with its clock trees | rod_port_route_2; rod_top_route_1 |
| Static IR drop | 3% per rail (port 1.0%, top 2.0%) | port 0.80% estimated on the placed grid with assumed activity; top not analysed | rod_port_grid_1 |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench test=workload at 6d6c78a |
| Idle-chain latency | 17 cycles (difference port 0 to port 7: 14) | 14.653 cycles measured at the pins (tolerance 14 +/- 3.6) | bench test=latency at 6d6c78a |
| Coverage | 90% of lines and branches | top 100% and 99.66%, port 100% and 99.60% | `signoff run ... --only coverage` at 6d6c78a |
| Bench mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 17 of 20; port 26 of 30 and 20 of 20; survivors listed in the specification, section 10.4 | `signoff run ... --only mutants` at 6d6c78a |
| Cells, port | about 24,000 | 30,644 at the least accepted queue depth (2); 35,205 at 4 | rod_port_synth_3 at 78c9ecc; rod_port_synth_1 |
| Cells, top (own) | about 17,000 | 22,916 | rod_top_synth_1 at 191e8fe |
| Sign-off | SIGNOFF PASS at every level | not signed off | - |

## RTL freeze

The RTL is frozen at commit a73cb16, the last change under `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing test.
The outline that the utilization targets give is a port of 77.382 x 174.960
um (core 75.222 x 172.800 um, 54.7% utilized when placed) and a die of
368.712 x 489.240 um, whose band between the port rows is 366.552 x 101.520
um (45.3%, against the 52% target).

## Building and testing

The test command is

    make ci

It runs, in three parallel lanes, the reference model's self-test, the
four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` for each level, both levels from
synthesis through placement with their floorplan and scan checks, and
`signoff run --early` on both placed databases. `.ci/run` calls it on a clean checkout. The placement lane is the
longest, about 26 minutes on 15 cores in a rehearsal on a clean clone at
commit f8df968, against the 20-minute aim. Other targets:

| Target | What it builds |
|---|---|
| `make place-port` | port synthesis, floorplan, SRAM, pins, power grid, scan, placement |
| `make check-floorplan-port` | floorplan and scan targets of the placed port |
| `make views-port` | port abstract LEF and Liberty per corner |
| `make cts-port`, `make route-port`, `make final-port` | port clock tree, global and detailed route, GDS |
| `make synth-top`, `make place-top` | top synthesis and placement with the port abstracts |
| `make cts-top`, `make route-top`, `make final-top` | top clock tree, routing and GDS |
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
