.. ============================================================================
.. rod_top_route_2.rst : global routes of the top on its second clock tree
.. ============================================================================

rod_top route 2: edge strips, then the trigger queue's trees
============================================================

``flow/rod_top/route.tcl`` ran on the clock-tree databases of
``runs/rod_top_cts_2.rst``, with the port's views from its routed
database. Global route is single-threaded in its rip-up iterations, so
the 8 threads of the stage served only its repair.

1 Link hold cells in the edge strips
------------------------------------

The first run (run c of the clock tree, revision af824f1) ended its 30
iterations after 2,868 s (2.0 GB) with ten times the overflow of run
rod_top_route_1:

.. code-block:: text

   M2    1084793   197490   18.21%   5 / 0 / 1810
   M3    1341534   224949   16.77%   1 / 3 /  843
   M4    1019558   173889   17.06%   5 / 0 /  369
   M5    1117289   133430   11.94%   1 / 4 /  311
   M6     867764   216020   24.89%   4 / 0 /  150
   M7     879440    21441    2.44%   0 / 3 /   62
   Total 6310378   967219   15.33%  16 / 10 / 3545

Of the 2,917 congested cells in the report, 2,761 lay in the strip
between the north die edge and the north port row (y above 450 um), on
the link nets of ports 4 to 7. The routed port's views ask for hold at the
link pins that the placed views did not, and the top's repair put 1,067
hold cells on the link inputs, between each pin and its input buffer, in
strips one row pair high. The port is to repair that hold at its own
input pins, so ``cts_repair.tcl`` now marks the link nets on both sides of
the input buffers as not to be touched (revision 1569050). Hold cells
fell from 1,999 to 943.

2 The row above banks 5 and 6
-----------------------------

The second run, on the repair of revision 1569050 with the route
settings of af824f1, took 1,880 s (2.0 GB) and ended as follows:

.. code-block:: text

   M2    1084793   170580   15.72%   1 / 0 /   1
   M3    1341534   200432   14.94%   0 / 0 /   0
   M4    1019558   159398   15.63%   2 / 0 /  37
   M5    1117289   138665   12.41%   1 / 4 / 270
   M6     867764   224581   25.88%   1 / 1 /  31
   M7     879440    33628    3.82%   1 / 3 /  67
   Total 6310378   927284   14.69%   6 / 8 / 406
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%

Every congested cell of the report lies at x 190 to 230 um and
y 270 to 300 um, among the nets of the trigger queue and the first nets
of its entry gates' trees (``clknet_0_u_trigger_control.u_queue.g_entry[2].entry_clock``
and others). The row there now holds 64 hold cells against 296 in the database of
run rod_top_route_1 and overflowed no less, so the hold cells were not its
cause. The queue's sixteen entries of 60 flops are placed by bit, and
each entry gate's tree spans the whole queue, so that sixteen trees
overlap there. The clock layers were M4 to M7, exactly the layers that
overflowed, while M2 and M3 had room.

The route stage now lets clocks use M2 to M7 and sets the adjustment of
M4 to M7 to 0.12, as the router advised, keeping 0.25 on M2 and M3
(``route_clock_layers`` and ``route_layer_adjustments`` in
``settings.tcl``). Placement and the clock tree are unchanged. Run 6
(section 4) put the clocks back on M4 to M7 and kept the 0.12.

With these settings the third run ended its 11 iterations with no
overflow in 218 s, 557,662 um of wire, on M5 at 7.9% and M6 at 23.7%.
The repair that follows then stopped on the first net that it read:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_port\[7\].u_port/scan_out[6]' and net 'net6946' at grid (7125, 325755):
   found route to 1 pins, expected 2

3 Tied scan outputs
-------------------

The place stage takes off the tie that held each of the top's
``scan_out[0]`` to ``scan_out[7]`` low when port 7's scan outputs take
those pins over. Synthesis had put a buffer behind each tie, and the
buffers stayed, so that all eight nets had two drivers since placement.
``route.tcl`` now removes a buffer that is driven by a tie and drives a
net that something else drives, with its tie (8 buffers). The place
stage should not leave them, but its database was kept.

4 Setup and hold at global route
--------------------------------

With the ties gone, the fourth run routed with no overflow (3:38 of
global route, 557,645 um), and setup repair on global-route parasitics
ended at -33.9 ps on the reset of port 4 (``core_rst_n``, four endpoints,
-94.8 ps in all), against +3.4 ps on placement estimates. The stage would
have stopped at its floor of -20 ps, so it was stopped, the lead of the
ports' reset register raised from 60 to 110 ps (revision 8e6fde3) and the
clock tree stage run again (run e of ``runs/rod_top_cts_2.rst``).

In the fifth run setup repair then ended at +2.7 ps, but hold repair
found 2,082 endpoints failing, the worst by -135.0 ps
(``u_event_builder.u_slots.slot_incomplete[63]``, a register with a
synchronous reset), -54.2 ns in all, where the clock tree stage had left
hold at FF at +2.4 ps with 1,793 endpoints repaired. The repair added
about 40 cells in eight minutes and was stopped. A sixth run kept the
clocks on M4 to M7, to rule out the clock routes on M2 and M3: it routed
with no overflow after 10 iterations (3:13, 554,821 um) and setup repair
ended at +14.5 ps, but hold repair again found 2,144 endpoints, the worst
-118.9 ps at the same register, -49.8 ns in all, and was stopped at the
start of hold repair. The clock layers were therefore not the cause, and
the route settings keep clocks on M4 to M7.

A separate session then read ``cts.odb`` of run e, routed it globally
with the settings of run 6 and compared the clock arrivals on placement
estimates (clock wires taken on M7) with those on the global routes:

=====================================  ==============  ==============
core_clk at SS (ps)                    Estimate (M7)   Global route
=====================================  ==============  ==============
Port pins                              263 to 264      324 to 393
Top registers                          476 to 639      590 to 842
Top register mean                      562.8           695.1
Top spread                             163.3           252.3
=====================================  ==============  ==============

On the worst hold path the launch and capture registers sit on leaf
nets under two level-3 buffers of the register tap. At FF the capture
side's level-3 buffer (``clkbuf_3_0_0_clk_tap_net``, already sized up to
BUFx24 for slew) and its leaf took 105.7 and 132.2 ps on the global
routes against 33.1 and 50.0 ps estimated, and the trunk stages grew by
half (``clk_root`` 57.1 against 32.4 ps). The hold misses therefore come
from the clock wires, which global route does not lay on M7 as the tree
stage assumed, and not from the reset lead.

A third session gave clocks M6 and M7 only, the layers nearest the
estimate. The port pins came earlier and closer (316 to 373 ps at SS,
spread 57 ps against 70), but the top's registers spread further (557 to
868 ps, 310 ps), and hold at FF read -169.5 ps on the same path. Neither
layer range brings the routed tree near its estimate, so the clock layers
of the route stage stay at M4 to M7, and the tree stage must estimate
its wires as they will be routed, or lay its upper levels itself.

5 Results
---------

The table gives the global routes of this record.

==================================  ============  ============  ============  ============  ============  ============
Figure                              1             2             3             4             5             6
==================================  ============  ============  ============  ============  ============  ============
Clock tree run                      c             d             d             d             e             e
Link nets repaired                  yes           no            no            no            no            no
Clock layers                        M4-M7         M4-M7         M2-M7         M2-M7         M2-M7         M4-M7
Adjustment of M4 to M7              0.25          0.25          0.12          0.12          0.12          0.12
Overflow                            3,545         406           0             0             0             0
Iterations                          30            30            11            11            12            10
Wire length (um)                    636,458       604,552       557,662       557,645       559,771       554,821
Setup WNS after repair (ps)         not reached   not reached   not reached   -33.9         +2.7          +14.5
Hold endpoints failing              not reached   not reached   not reached   not reached   2,082         2,144
Hold WNS before repair (ps)         not reached   not reached   not reached   not reached   -135.0        -118.9
Stage time (s), peak (GB)           2,868, 2.0    1,880, 2.0    324, 2.2      511, 2.3      1,097, 2.3    382, 2.2
End                                 overflow      overflow      RSZ-0074      stopped       stopped       stopped
==================================  ============  ============  ============  ============  ============  ============

Runs 1 and 2 were made from af824f1 (run 2 with the repair of 1569050),
runs 3 and 4 from 1569050 (run 4 with the tie removal of 8e6fde3), run 5
from 8e6fde3 and run 6 from 29dcf77.
The two sessions of section 4 were run apart from the stage, on 6 threads.

6 Open
------

No run wrote a global-route database, so detailed routing, the finish
stage, the GDS and the timing sign-off run (``signoff run
signoff/rod_top.toml --only timing``) were not run, and no router
markers, extracted timing or hold at TT exist for this pass. Global
route itself is now clean, in 3 to 5 minutes.

The next step is the clock tree on routed wires. The tree stage balances
the trunk, the taps and the gates on wires estimated on M7, and the
global routes of its upper levels and of a few wide leaf nets are up to
three times slower. That widened the spread of the top's registers from
163 to 252 ps and that of the port pins from 1 to 70 ps. The trunk
and H-tree can be laid as pre-routed wires, or the tree stage can balance
on a global route of the clock nets alone. The ports' reset register
clocked 110 ps ahead is the second item: either a copy of it drives the
ports alone, or the port registers its ``core_rst_n`` at the pin, which
takes the 406.9 ps of setup off the top. The port's views are to change
with its ECO, after which the repair stage runs again from
``cts_tree.odb``.
