.. ============================================================================
.. rod_port_route_1.rst : port global and detailed routing
.. ============================================================================

rod_port route 1: detailed route stopped at 14,670 violations
=============================================================

``flow/rod_port/global_route.tcl`` ran on ``cts.odb`` of run rod_port_cts_2
in 1,158 s on 6 threads (1.9 GB), of which pin access took about 5 minutes,
the slew repair 4 and the hold repair 7. Signal routing stops at M6, which
also carries the supply pins, with the flow's 0.25 adjustment on M2 to M6.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              269768        123010           45.60%             0 /  0 /  0
   M3              383953        183192           47.71%             0 /  0 /  0
   Total          1459579        433198           29.68%             0 /  0 /  0
   [INFO RSZ-0046] Found 988 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1553 hold buffers.

Two earlier attempts of this stage decided two lines of the script. In the
first, setup repair spent over ten minutes on the 183 paths from
``down_ready`` (700 moves, WNS held at -17.3 ps) and was stopped, so setup
repair now works on the worst path only (``-repair_tns 0``). The second
stopped after hold repair with ``DRT-9419`` (an instance not found by the
router's incremental update) because the new cells were renamed before the
incremental route. They are now renamed after it.

The clock nets read on their global routes put the gated branch of
``u_zero_suppress`` later than at the tree stage, and 988 endpoints missed
the 8 ps hold margin again, mostly scan paths. Setup stays on the
``down_ready`` paths.

==============================  ==================  ==================
Quantity                        Tree (cts_2)        Global route
==============================  ==================  ==================
Overflow                        -                   0
Setup at SS, WNS / TNS          -26.7 / -2,883 ps   -17.3 / -1,860 ps
Hold at FF, worst               +0.1 ps             +7.6 ps
Hold-fix cells                  6,099, 444.6 um2    7,214, 525.9 um2
Hold-fix share of cell area     7.04%               8.18%
==============================  ==================  ==================

The hold-fix cells are all BUFx2_ASAP7_75t_R. The repair did not choose the
kit's delay cells once they were allowed. With 8.18% of the standard-cell
area, the port is over its 8% budget. Nearly every fix sits on a scan path
with no logic, whose hold is lost to the 5% derates on about 300 ps of
clock tree. A shorter tree, chains stitched within each clock leaf after the
tree, and a single hold repair on routed parasitics instead of two are the
next steps.

Detailed route
--------------

``flow/rod_port/detail_route.tcl`` passed its gate (setup -17.3 ps against
the -25 ps floor) and ran on 6 threads of a machine shared with other runs.
Its first pass took 34 minutes and 14.4 GB and left 14,670 violations,
three quarters of them on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0    647      0    192      0     79      0      6      0      0
   Metal Spacing       34      0    323      0   1784      0    192      0     95      0      4
   Recheck             19      0   2047      0   1346      0    266      0     41      0      0
   Short                0      1   1258     69    594     27    155     11     60      0      3
   eolKeepOut           0      0   4029      0    660      0    402      0     21      0      0

The second pass had reached 20% after 9 minutes, so the run would have taken
hours and was stopped. No ``routed.odb``, ``final.odb``, GDS, SPEF or views
were written, and sign-off was not run on this layout.

The tree and the two hold repairs took the port from 29,763 cells to 39,353
(7,214 of them hold buffers), and utilization rose from about 55% at
placement to 61.4% of the core. Each hold buffer on a scan path adds two pins in the
busiest rows, where M2 and M3 take most of the pin access. Fewer hold
buffers come first. A global-route adjustment for M2 and M3 that matches
the router's pin access, judged on the congestion map, comes next.
