.. ============================================================================
.. rod_port_route_2.rst : port detailed route after the chain reorder
.. ============================================================================

rod_port route 2: 49 markers after four router passes
=====================================================

``flow/rod_port/detail_route.tcl`` ran on the global route of run
rod_port_cts_3 (revision b25e4da, 33,226 cells, M2 at 0.50 and M3 at 0.40)
on 8 threads, with ``ROUTE_END_ITERATION=3`` so that the router stopped
after its fourth pass. It took 6,634 s and 17.1 GB. The first attempt on
this database, without the limit, was stopped in its first pass to set it.

==============  ===================  ======================
Pass            Markers (this run)   Markers (route_1)
==============  ===================  ======================
0               13,327               14,670
1               2,159                not reached
2               1,550                not reached
3               49                   not reached
==============  ===================  ======================

The first passes spent most of their time on M2 and M3 in a column 15 to
30 um from the west edge, between 50 and 175 um up, where 752 of the
1,550 markers of pass 2 lay on M2 and 612 on M3. The 49 markers left after
pass 3, from ``reports/route_drc.rpt``:

.. code-block:: text

   19 Lef58EolKeepOut     24 on M3
   15 Metal Spacing       20 on M2
    8 Recheck              3 on M4
    6 Short                1 on V4, 1 on M5
    1 Lef58CutSpacingTable

The router was still converging (1,550 to 49 in one pass), so the next run
routes without the limit. Reordering the chains (rod_port_cts_3) removed
about 6,000 hold buffers but changed the first pass little, which points at
the logic in that column rather than the hold buffers as the cause of the
crowding on M2 and M3. 
``flow/rod_port/finish.tcl`` then placed the fillers, wrote ``final.odb``,
``final.v`` and ``final.spef`` (kit rcx rules, 33,381 nets), and ``make
final-port`` streamed ``final.gds`` in 11 s, with the capture SRAM as an
empty cell (the kit has no GDS of it). Timing on the extracted parasitics,
flow SDC, slow and fast corners (``reports/final.txt``):

.. code-block:: text

   worst slack max -16.24      tns max   -1,571.25
   worst slack min -79.77      tns min  -21,260.18
   -79.77  u_port_registers/request_wdata[16]$_DFF_P_/D    (core_clk)
   -30.31  u_link_cdc_fifo/g_entry[2].stored[23]$_DFF_P_/SI (rx_clk)

The core_clk hold misses are the pin registers of the configuration inputs,
whose hold the port leaves to the top (their inputs take a minimum delay of
0 from the mean register arrival). The rx_clk miss is one scan link. No
``signoff`` run has read this layout yet.
