.. ============================================================================
.. rod_top_eco_9.rst : the top's clock sinks balanced on the routed layout
.. ============================================================================

rod_top ECO 9: core_clk balanced on the extracted layout
========================================================

The top was laid out again from its detailed route (``route.odb`` of run
rod_top_eco_8, on the port of run rod_port_eco_8) with a new stage,
``clock_balance.tcl`` (commit e5dc68b), between the route and the ECO
stages, and finished with ``make final-top NUM_CORES=10``. The tree,
placement and route before it are those of run rod_top_eco_8.

Why
---

On the top of run rod_top_eco_8 ``make measure`` read core_clk insertion
739.4 ps and skew 254.3 ps at SS. The tree stage balances the sinks on
placement estimates, with clock wire at M7's resistance along its Steiner
length; routed, the clock nets in the band between the banks took detours
and lower layers. A trace of the extracted paths (SS, late):

.. code-block:: text

   net                                          box      wire    estimate  routed
   clknet_0 of g_slot[0].info_clk               50 um    283 um   3.5 ps   67.4 ps
   clknet_1_0_0_clk_tap_gates_net              131 um    221 um   6.0 ps   75.5 ps
   clknet_0_clk_tap_gates_net                  109 um    175 um   5.6 ps   39.6 ps
   H-tree: port pins                                              234 ps   275 to 321 ps

The event slots' registers sat behind two delay cells each that the tree
stage had put ahead of their clock gates on the estimate, and came out 90
to 190 ps after the ungated registers; the SRAMs, 80 ps ahead of the
register mean by design, were the earliest sinks (437.3 ps).

The stage
---------

Round 1 reads the routed top and its extraction, puts a buffer at each port
core_clk pin (the ECO stage did so before), and moves each group of sinks
toward an aim of the port pins' mean arrival plus the port's latency
(216.6 ps) plus 20 ps: delay cells of the tree stage come out ahead of
late clock gates and the gate tap, delay stages go in after the drivers of
early clock gates, leaves and SRAM clock buffers (SRAMs aimed 35 ps ahead
of the registers), and two detoured tree nets above late leaves lose their
wires. The changed nets are routed in place. Round 2 reads round 1's layout
extracted again, reports each group's offset from the aim, and routes
again the short clock nets into gates and taps that took the loads of
removed cells.

.. code-block:: text

   balance_1: extracted: port pins 275.0 to 321.3 ps (spread 46.3), aim 527.8 ps; top sinks 437.3 to 690.2 ps (mean 527.1)
   balance_1: gated registers +36.7 ps from the aim, moved -26.7 ps at their tap
   balance_1: 14 clock gates moved earlier (delay cells removed), 28 later; 88 early leaves and 10 SRAMs delayed, 16 leaves late
   balance_2: extracted: port pins 298.2 to 344.1 ps (spread 45.9), aim 549.5 ps; top sinks 488.7 to 599.8 ps (mean 536.3)

Two trials of round 1 stopped before this one: the first with 65 routing
markers among the slots' clock gates after the tree stage's 12 router
passes (now 30, with the wires around ``tag_orbit_2[24]`` cleared ahead of
the route, where the first route had stopped on a pin without access), the
second on four nets that the route left without a wire; round 2 now routes
those again. A trial of round 2 that evened the port pins by threshold
swaps on the H-tree (324 to 344 ps) would have put six more ports'
registers past 600 ps and was stopped; the pins stay as routed.

The layout carries 266 cells of the stage (``clk_balance_*``) and the eight
port pin buffers. The ECO stages then ran as before, from ``balance.odb``:

.. code-block:: text

   eco: routed: setup 29.5 ps (tns 0.0), hold -41.6 ps (tns -5422.1)
   eco: repaired, before routing: setup 29.5 ps (tns 0.0), hold 6.0 ps (tns 0.0)
   eco_vt: after the clock swaps: setup 27.7 ps, hold -28.2 ps
   eco_post: repaired, before routing: setup 27.7 ps (tns 0.0), hold 6.1 ps (tns 0.0)
   eco_clock: extracted: setup 27.6 ps, hold 6.2 ps
   eco_clock: 0 register clock pins over 58.0 ps at slow on 0 nets

Sign-off
--------

``signoff run signoff/rod_top.toml -j 9 --record`` at revision e5dc68b gave
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable) and wrote the figures of ``runs/signoff.csv``.

=========================  ==========================  ==========================
Check                      rod_top_eco_8               rod_top_eco_9
=========================  ==========================  ==========================
Setup, worst (SS)          +9.25 ps                    +27.6 ps (``target_rdata[22]``)
Hold at SS / TT / FF       +17.1 / +11.8 / +6.2 ps     +8.2 / +8.3 / +6.2 ps
Setup in shift (SS)        +4.43 ns                    +4.49 ns
Clock pin slew (TT)        45.8 ps                     48.9 ps (limit 60)
IR drop                    1.43%                       1.43% (limit 2%)
Power (TT, workload)       165.3 mW                    166.1 mW
Cell area                  4,554.5 um2                 4,576.1 um2
=========================  ==========================  ==========================

``make scan-sim SCAN_SIM_LEVEL=top`` on ``final.v`` shifted every chain at
its traced length and inversion, with the functional inputs toggling
(PASS, 244 s).

Flat figures
------------

``make measure`` on the layouts of this run and run rod_port_eco_8 meets
setup and hold in every flat session and the hold-fix and SLVT shares
(hold-fix cells 2.88%, 1,294 cells; SLVT 4.1%), and misses core_clk
insertion and skew.

=================================  ==============  ==============  ==============
Flat figure                        SS              TT              FF
=================================  ==============  ==============  ==============
core_clk hold, worst session       +8.2 ps         +8.3 ps         +3.4 ps
core_clk setup, func               +27.6 ps        -               -
core_clk insertion (600 ps)        654.6 ps        540.6 ps        477.4 ps
(rod_top_eco_8)                    739.4 ps        605.4 ps        531.1 ps
Skew over all sinks (100 ps)       142.1 ps        118.5 ps        118.5 ps
(rod_top_eco_8)                    254.3 ps        222.2 ps        204.5 ps
Skew in the worst port (80 ps)     72.4 ps         62.5 ps         61.8 ps
Port pin spread (15 ps target)     45.2 ps         42.9 ps         41.7 ps
=================================  ==============  ==============  ==============

At SS the latest sink is an event slot's register behind its clock gate
(``g_slot[4].orbit[10]``), and the earliest a port's capture SRAM clock pin
(port 4). Ports 0 and 1 reach 624.5 ps: the routed south-west leaf net of
the H-tree, rerouted by round 1 with 46 um on M2, brings their pins to
342.8 ps against 297.7 to 309.4 ps for the other six. The flow's own report
of the final top puts the top's latest sink at 608.9 ps, where ``make
measure`` reads 654.6 ps: the flow reads the midpoint of the early and late
arrivals at SS (563.2 and 654.6 ps there), and insertion counts the late
one, with the SDC's derates of 0.95 and 1.05. Every stage of the path times
alike in both sessions. The stage's aim and its insertion cap were set on
the midpoint, which leaves half of the derates' spread, about 45 ps at the
latest sinks, unaccounted for insertion; skew counts midpoints, as the
stage does.

``make check-views`` fails as before on the late output arrivals: up to
6.7 ps earlier than flat timing at SS on 106 rise and fall edges (46 at
TT, 32 at FF), against 5 ps; the early arrivals and the input setup and
hold slacks pass.

Not run or not checked
----------------------

- The port was not laid out again; its figures are those of run
  rod_port_eco_8.
- The top's tree stage, placement and route were not run again: the H-tree
  and the gate tree keep their routed wires, and the port pins their
  spread. Building the H-tree's nets on fixed upper-layer routes, and a
  second round of edits on the extracted layout, are the open fixes.
- No one ``make signoff`` run: the port's SIGNOFF PASS is that of revision
  5e5ee0e.

``make floorplan-final`` passed on this layout and the port's: the top's
band of 339.552 x 101.484 um is filled to 51.4%, with channels of 6.048 um
between the ports.
