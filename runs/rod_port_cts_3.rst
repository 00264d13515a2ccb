.. ============================================================================
.. rod_port_cts_3.rst : port clock tree with chains reordered by clock leaf
.. ============================================================================

rod_port clock tree 3: scan chains reordered after the tree
===========================================================

Run rod_port_cts_2 met hold with 6,099 cells, and 6,052 of them sat on scan
links, where a flop's QN drives the next flop's SI with no logic between.
The chains had been stitched by location after global placement, before
the tree existed, so a chain crossed from one clock leaf net to another at
almost every link. Flops behind different clock gates can differ by 30 ps at
FF, which a bare link cannot absorb. One such link, read on the clock tree
database at FF:

.. code-block:: text

   176.2  u_own_queue/g_entry[0].g_word[1].word_data[107]$_DFF_P_/CLK
    28.0  .../QN (SDFHx1_ASAP7_75t_L)
    14.2  cts_hold3916/Y (BUFx2_ASAP7_75t_R)
   206.2  clock network delay of u_own_queue/g_entry[1].g_word[1].word_data[107]
     8.0  clock uncertainty, -11.9 reconvergence, 5.0 library hold
    11.1  slack (MET) with the buffer, -3.1 without

``flow/common/scan_reorder.tcl`` now runs in ``flow/rod_port/cts.tcl`` right
after the tree is built and before any repair. Each chain keeps its flops and
its snake, but the flops of one leaf net follow one another, in the order in
which the snake first meets that net. The chain report of the stage is
``scan_chains_cts.txt``. A trial on the placed database with the same tree
and no repair (estimated parasitics, both corners) gave:

==============================  ==================  ==================
Scan inputs (SI)                Before reorder      After reorder
==============================  ==================  ==================
Failing hold                    1,924               216
Worst slack                     -43.1 ps            -33.9 ps
Total negative slack            -10,985.7 ps        -1,469.7 ps
==============================  ==================  ==================

The stage itself, on 8 threads at revision b25e4da, with the same tree as
rod_port_cts_2:

==============================  ==================  ==================
Quantity                        rod_port_cts_2      rod_port_cts_3
==============================  ==================  ==================
Hold-fix cells                  6,099               837
Hold-fix area                   444.6 um2 (7.04%)   61.0 um2 (1.03%)
Standard-cell area              6,316.6 um2         5,937.1 um2
Setup at SS, WNS / TNS          -26.7 / -2,883 ps   -26.8 / -2,892 ps
Hold, worst                     +0.1 ps             -0.1 ps
==============================  ==================  ==================

Global route of this database (``flow/rod_port/global_route.tcl`` with M2 at
0.50 and M3 at 0.40) ended with no overflow and 33,226 cells, setup -17.2 ps
(TNS -2,018.7 ps, all on the ``down_ready`` paths) and hold +1.8 ps, after
300 endpoints were repaired for hold on routed parasitics. The first
detailed route of run rod_port_route_1 had 39,353 cells at this point.

Not measured in this run: the tree's insertion (about 342 ps at SS, as in
rod_port_cts_2, against the port's 200 ps share), hold at TT and in the shift
mode, and any sign-off figure.
