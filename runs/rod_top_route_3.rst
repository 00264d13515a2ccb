.. ============================================================================
.. rod_top_route_3.rst : first detailed route and GDS of the top
.. ============================================================================

rod_top route 3: routed without hold repair, to GDS
===================================================

The global routes of ``runs/rod_top_route_2.rst`` could not end their
repair: on global-route parasitics 2,144 endpoints missed hold, to
-118.9 ps, because the clock wires route up to three times slower than
the tree stage's M7 estimate. Hold buffers in the band cannot mend a
clock spread of that kind, so ``route.tcl`` now repairs slew, load and
setup only, and the stage's timing floor judges setup alone (revision
fa0ebfe). This pass takes the top to detailed routing and GDS with its
hold misses, so that sign-off reads a whole top; the tree is to be
balanced on routed wires next.

The clock tree database was that of run d of ``runs/rod_top_cts_2.rst``
(revision 8e6fde3), with the port's views from the routed port before its
ECO. Global route, 30 iterations, 8 threads, ended with no overflow:

.. code-block:: text

   groute: setup -13.6 ps, hold -148.0 ps
   groute: hold cells 954, 97.3 um2, 2.24% of 4343.1 um2 of standard cells

The stage log of this run was overwritten by a later command, so these
lines were read from the console, and the congestion table is not kept.

Detailed route
--------------

``detail_route.tcl`` ran on 8 threads, M2 to M7, and took 2,723 s and
11.1 GB:

==========  ========
Pass        Markers
==========  ========
0           11,547
1           1,484
2           917
3           27
4           1
5           1
6           0
==========  ========

Finish
------

``finish.tcl`` (125 s, 2.5 GB) placed the fillers and wrote
``final.odb``, ``final.def``, ``final.v`` and ``final.spef``, by then on
the port's views after its ECO (``runs/rod_port_eco_1.rst``). The GDS
merged with the port's final GDS took 28 s. Timing of the stage's own
report, flow SDC, slow and fast corners, extracted parasitics:

.. code-block:: text

   core_clk   slow    4974    498.1    633.4    749.4    251.4
   core_clk   fast    4974    332.4    420.7    503.0    170.6
   Port core_clk pins  slow  316.2 321.3 289.9 289.7 287.4 287.7 280.7 276.8  spread 44.5
   core_clk at slow: insertion 749.4 ps, skew 251.4 ps (port latency 289.0 ps, top mean 633.4 ps)
   setup slow  worst slack -60.2 ps   u_core_reset_sync.stage2 -> g_port[3].u_port/core_rst_n
   hold  slow  worst slack -153.2 ps  (trigger queue scan link)
   hold  fast  worst slack -118.1 ps
   setup slow TNS -400.5 ps over 12 endpoints

The eight port pins, within 0.9 ps of each other on the tree stage's
estimate, spread over 44.5 ps on the routed clock, and the top's own
registers over 251.4 ps. These are the figures that the next clock tree
has to close. The sign-off run on this layout is recorded in
``runs/signoff.csv`` and the pending list.

Sign-off
--------

The whole ``signoff run signoff/rod_top.toml`` (8 cores, 4,056 s for its
DRC over 363 windows) ended SIGNOFF FAIL: 15 checks pass (lock, size,
equiv, design, bench, coverage, mutants, parasitics, corners, grid,
placement, constrained, exceptions, sdc, goals). The checks ``rtl``,
``gatesim``, ``macros`` and ``structure`` show that this top was placed
from a synthesis older than the RTL freeze (1,128 registers differ, the
ready copies of the ports' ``down_ready`` are undriven) on an older port
LEF, which also puts the north row's ports elsewhere in the GDS than in
the database (``drc`` gds/cells, ``lvs``). The deck found 282 M4 and 301
M6 bends, 36 M6 spacing and 19 M6 width markers. ``slack``, ``clocks``
and ``electrical`` carry the clock tree's misses above, and ``crossings``
the missing [[crossing]] list. ``power`` and ``ir`` had no activity,
since the workload bench fails on this netlist. The flat measurements
(``make measure``) and the scan shift simulation, which passes on all
twelve chains, were run on the same layout.
