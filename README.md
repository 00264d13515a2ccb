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

The design is **not signed off**. Both levels are synthesized at full size
and placed; clock tree, routing and sign-off are the next work
(`signoff/pending` lists what is open).

## Targets and results

Each figure names the run record under `runs/` that produced it and the
commit it was made from.

| Target (requirements) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func and shift (placement stage) | placed WNS no worse than -50 ps on core_clk, 5% of the period elsewhere | port core_clk -10.4 ps (130 endpoints from `down_ready`), rx_clk +828 ps, shift +1,969 ps or more; top core_clk +7.2 ps, every other clock positive | rod_port_place_5 at 78c9ecc; rod_top_place_2 at bcf1950 |
| Hold at SS, TT and FF, both modes | no violation after the clock tree | not built yet; with ideal clocks at placement: port -9.9 ps (hop pins, repaired at the top), top -12.4 ps at FF | rod_port_place_5; rod_top_place_2 |
| Uncertainty | setup 3% of the period, hold 8 ps | in every SDC of both levels and modes | constraints/ |
| core_clk insertion and skew | 600 ps; 100 ps overall, 80 ps in a port | not built yet (no clock tree) | - |
| Hold-fix cells | 8% of cell area per port, 10% at the top | not built yet | - |
| SLVT share | 32% of cells per level | port 23.9%, top 4.0% | rod_port_place_5; rod_top_place_2 |
| Utilization | ports 54%, top 52% | port 54.7%; top band 46.1% (its height is set by the 84 um banks) | rod_port_place_5; check-floorplan-top at 032ac5c |
| Plain channels | 12 um | 6.02 to 6.07 um between ports, 7.10 to 7.15 um at the ends | check-floorplan-top at 032ac5c |
| Routing layers | ports to M6, top to M7, M8 and M9 for power | set in the flow settings; not routed yet | flow/rod_port, flow/rod_top |
| Static IR drop | 3% per rail (port 1.0%, top 2.0%) | port 0.80% estimated on the placed grid with assumed activity; top not analysed | rod_port_grid_1 |
| Readout throughput | 0.78 words per core cycle | 0.78125 | bench test=workload, `signoff run signoff/rod_port.toml --only bench` at 8027226 |
| Idle-chain latency | 17 cycles (difference port 0 to port 7: 14) | 15.124 cycles measured at the pins (tolerance 14 +/- 3.6) | bench test=latency at 8027226 |
| Bench mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 17 of 20 (one of them by a hang) at 0103448; port 26 of 30 and 19 of 20 at 8027226; survivors listed in the specification, section 10.4 | `signoff run ... --only mutants` |
| Cells, port | about 24,000 | 30,644 at the least accepted queue depth (2); 35,205 at 4 | rod_port_synth_3 at 78c9ecc; rod_port_synth_1 |
| Cells, top (own) | about 17,000 | 22,916 | rod_top_synth_1 at 191e8fe |
| Sign-off | SIGNOFF PASS at every level | not signed off | - |

## Building and testing

The test command is

    make ci

It runs, in two parallel lanes, the reference model's self-test, the
four-state reset simulation, `signoff run --only lock,design,bench,mutants`
for both levels, both levels from synthesis through placement with their
floorplan and scan checks, and `signoff run --early` on both placed
databases. `.ci/run` calls it on a clean checkout; it takes about 35 minutes
on 15 cores (the mutants checks are most of it). Other targets:

| Target | What it builds |
|---|---|
| `make place-port` | port synthesis, floorplan, SRAM, pins, power grid, scan, placement |
| `make check-floorplan-port` | floorplan and scan targets of the placed port |
| `make views-port` | port abstract LEF and Liberty per corner |
| `make synth-top`, `make place-top` | top synthesis and placement with the port abstracts |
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
