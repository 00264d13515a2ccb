.. ============================================================================
.. rod_top_place_1.rst : first top placement with the port views
.. ============================================================================

rod_top placement 1: timing met, buses crowd M6 over the banks
==============================================================

``make place-top`` at commit e1596c0 placed the top from the netlist of the
first synthesis, with the port's abstract and per-corner Liberty written by
``make views-port`` from the port's placed database (84.078 x 190.620 um).
It ran on 4 threads.

Failures on the way
-------------------

Two earlier attempts stopped before a database was written.

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input1561/Y: wire step options empty

The timing-driven global placement rebuffers nets as it goes, and stopped
on the input buffer of ``scan_en``, which has 5,950 loads. Nets of more than
1,000 loads are now ``dont_touch`` during global placement and get their
trees from ``repair_design`` afterwards. A second attempt ended at
``if {[check_placement]}``, which returns nothing when the placement is
legal; the stage now relies on ``check_placement`` stopping by itself.

Floorplan
---------

The die came out at 368.712 x 484.920 um from four ports of 84.078 um with
6.048 um channels and end columns, two port rows of 190.620 um, 2.16 um edge
strips and a band of 97.2 um. The band is set by the 84 um banks with
6.48 um of rows above and below them. At the area target it would be
88.4 um, because the 14 SRAMs (13,062 um2) and the top's cells (3,782 um2)
fill 47.3% of it.

Results
-------

Placed timing (ideal clocks, placement parasitics, SS, flow SDC) ended at
+50.9 ps on core_clk, with no failing endpoint in func or shift. A global
route of the placed database (5 rip-up iterations, layer adjustment 0.25,
M2 to M7) left 5,607 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              966997        142068           14.69%             3 /  0 / 2256
   M6              811721        268774           33.11%             2 /  0 / 2518
   Total          5959750        868785           14.58%            11 / 12 / 5607

Diagnosis
---------

The overflow lies over banks 2 to 5 and the index RAMs, across the whole
height of the band. The SRAMs block M1 to M4, so M6 is the only horizontal
layer over a bank, and the core grid's M6 straps took about 13% of it.
About 1,300 nets cross every vertical cut through the SRAM row: the write
data to the east banks, the read data of all eight banks to the reader
(``u_event_builder.u_banks``, 245 to 357 nets a cut) and about 700 buffered
or unnamed nets. A second, smaller cause is ``core_rst_n``: from its pin at
the southwest corner the placer buffered it through the channel between
ports 0 and 1, and so routed it across port 0, where no horizontal layer is
free. The second placement record gives the changes.

Not checked here: clock tree, hold with real clocks, routing beyond the five
global-route iterations, IR drop.
