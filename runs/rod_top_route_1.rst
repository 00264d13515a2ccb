.. ============================================================================
.. rod_top_route_1.rst : first global routes of the top
.. ============================================================================

rod_top route 1: placed top routes, the clock-tree top does not yet
===================================================================

Global route was judged first on the placed top, then on the top with its
clock trees and hold cells. All runs use M2 to M7 for signals, M4 to M7
for clocks and a layer adjustment of 0.25, with the port's views from its
placed database. Detailed routing was not reached.

Placed top
----------

The overflow of 498 over banks 3 and 4 in the earlier record was counted
after 5 rip-up iterations. The first run here repeated that count on the
earlier floorplan (405 after 5 iterations), then moved the index RAMs east
of bank 7 and opened a 27 um logic column between banks 3 and 4, where the
read select of the eight banks gathers. With 30 iterations both floorplans
route with no overflow:

========================================  ==============  ==============
Global route of the placed top            Index in middle Logic column
========================================  ==============  ==============
Overflow after 5 iterations               405             660
Overflow after 30 iterations              0               0
Wire length (um)                          576,613         554,026
Global route time (3 threads)             11:18           6:08
Placed setup WNS at SS (ps)               +7.2            +37.2
========================================  ==============  ==============

The overflow was therefore a count taken too early, not a fault of the
floorplan. The logic column was kept for the shorter wires, the halved
routing time and the 30 ps of slack.

Top with clock trees
--------------------

``route.tcl`` on the clock-tree database of ``runs/rod_top_cts_1`` (last
column, 3,049 hold cells, 33,000 nets in all) was run twice on 3 threads.
With the tree builder's non-default rules on its root nets, 30 iterations
left overflow around the tree of one trigger-queue entry's clock gate;
global route then dropped that net's rule (GRT-0273) and began 30 more
iterations, and the run was stopped. With every non-default rule taken
off first, the 30 iterations took 37 minutes and ended with overflow:

.. code-block:: text

   M4    1019558   156985   15.40%   2 / 1 /  48
   M5    1117289   132491   11.86%   1 / 4 / 183
   M6     867764   237567   27.38%   1 / 0 /  13
   M7     879440    30601    3.48%   0 / 3 /  66
   Total 6310390   927826   14.70%   5 / 8 / 311
   [INFO GRT-0018] Total wirelength: 604881 um
   [ERROR GRT-0116] Global routing finished with congestion.

The last congested cells lie in the row above banks 5 and 6
(x 180 to 230 um, y 270 to 290 um), among the trees of the trigger
queue's sixteen entry clock gates and the token registers that feed them.
The stage stops there by design, so no groute.odb, route.odb, DRC count or
GDS exists from this run.

Open
----

The next attempt should relieve that row before the clock tree stage:
the hold cells of the scan hops (about 2,400) and the gated trees of the
trigger queue land in the same 9 um row. Reading the router's advice
(GRT-0704, a layer adjustment of 0.12 in place of 0.25) is the other
lever, to be judged at global route like the rest. Timing after global
route, the routed clock figures, detailed routing and sign-off were not
run.
