.. ============================================================================
.. rebuild_1.rst : both levels built again from an empty build folder
.. ============================================================================

Rebuild 1: both levels from an empty build folder, at fixed thread counts
==========================================================================

Why
---

``make signoff`` on a clean checkout of revision ff2bd00, at the default
``NUM_CORES`` of 6, stopped in the top's clock balance stage:

.. code-block:: text

   eco: detailed route 2: 49 violations
   Error: clock_balance.tcl, 681 balance_1: 49 routing violations left
   build/rod_top/balance_1.odb: 4010.44 s elapsed, 11884124 kB peak

Every layout stage ran on ``NUM_CORES`` threads, and the placer's and the
detailed router's results depend on the thread count. The layouts on record
were not built at 6: the port of run rod_port_eco_8 on 10 threads, the top
of run rod_top_eco_9 on 8 up to its detailed route (run rod_top_eco_8) and
on 10 from its clock balance stage on. A build at 6 threads is another
layout, whose in-place routes had never been run.

The change
----------

The Makefile pins the thread counts of synthesis and of every layout stage
to those of the layouts on record (revision 662be24): ``PORT_THREADS`` 10,
``TOP_THREADS`` 8 up to the top's detailed route and ``TOP_ECO_THREADS`` 10
from its clock balance stage on, whatever ``NUM_CORES`` says. ``NUM_CORES``
still sets the threads of the reports, views and checks, whose results do
not depend on it.

The run
-------

``make signoff-layouts NUM_CORES=10`` built both levels from an empty build
folder: the port with the commands of revision 662be24 (the same counts),
the top at revision 662be24. The in-place routes of this build read the
marker repair of revisions 568ddcf and f9913f6 (below), which acts only on
markers left after a route; none were left, so the repair never ran. Each
stage's summary lines equal those of the
records of runs rod_port_eco_8 and rod_top_eco_9, for instance:

.. code-block:: text

   cts: core_clk insertion 242.4 ps at SS
   eco: routed: setup -0.1 ps (tns -0.1), hold -40.4 ps (tns -163.6)
   eco_post: repaired, before routing: setup 0.2 ps at slow (tns 0.0), hold 6.1 ps at fast, 9.9 ps at slow (tns 0.0)
   eco_slew: 2 nets with a pin over 288 ps at slow
   balance_1: extracted: port pins 275.0 to 321.3 ps (spread 46.3), aim 527.8 ps; top sinks 437.3 to 690.2 ps (mean 527.1); ...
   balance_2: extracted: port pins 298.2 to 344.1 ps (spread 45.9), aim 549.5 ps; top sinks 488.7 to 599.8 ps (mean 536.3); ...
   eco_clock: extracted: setup 27.6 ps, hold 6.2 ps

Every in-place route of both levels ended with no violation. On 10 and 8
threads the whole build took about 3 hours (port to GDS and views 88
minutes, top 100 minutes).

The targets of ``make signoff`` then ran one by one on that build:

=====================================  ======================================
Target                                 Result
=====================================  ======================================
``make signoff-port`` (662be24)        SIGNOFF PASS, 29 checks; ``record``
                                       18 of 18 within 2% of
                                       ``runs/signoff.csv``; 26 minutes
``make signoff-top`` (f9913f6)         SIGNOFF PASS, 30 checks; ``record``
                                       within 2%; setup +27.6 ps, hold
                                       +6.2 ps, 166.1 mW
``make reset-sim``                     PASS, 4 runs
``make floorplan-final``               PASS: port 55.6% placed; band
                                       339.552 x 101.484 um, 51.4%;
                                       channels 6.048 um
``make scan-sim``                      PASS, both levels (256 s)
``make measure``                       FAIL: core_clk insertion 654.6 ps at
                                       SS (600), skew 142.1 ps at SS and
                                       118.5 ps at TT and FF (100); the rest
                                       passes
``make check-views``                   FAIL: 184 edges, late output
                                       arrivals up to 6.73 ps early at SS
                                       (5 ps)
=====================================  ======================================

The figures are those of runs rod_port_eco_8 and rod_top_eco_9, and the two
misses stand in ``signoff/pending``. The design is not signed off.

Routes that end with markers
----------------------------

The flow still stops a stage whose in-place route ends with markers, as the
balance stage did at 6 threads; at the pinned counts no route of either
level does. A repair of such markers was tried and taken out again
(revisions 568ddcf and f9913f6, removed at revision 31d25dd): it
read the router's marker report, removed the wires of the nets that each
marker names and of the standard cells within a halo of it, and routed them
again in place, up to three rounds with the halo doubling. On a copy of the
top's detailed route (this run's ``route.odb``), 286 signal nets of a
12 x 12 um window of the band beside the bank SRAMs lost their wires and
were routed in place for two passes, which left 51 markers (Lef58 cut
spacing on V5, end-of-line keep-out on M2 and M3, spacing and shorts). The
first round (2 um, 1,727 nets) and the second (4 um, 3,119 nets), each with
30 router passes on 4 threads, ended with the same 51 markers of the same
kinds, and the trial was stopped in its third round. The trial's global
route left out the layer adjustments of the top's route stage, so it is not
the balance stage's setting; it showed no gain to keep the repair for.
