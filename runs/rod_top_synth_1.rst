.. ============================================================================
.. rod_top_synth_1.rst : first synthesis of the top level
.. ============================================================================

rod_top synthesis 1: own cell count
===================================

The first synthesis of the whole top RTL (``make synth-top`` at commit
191e8fe, ORFS Yosys at the slow corner, flat, plain adders, ABC delay script,
LVT RVT SLVT, DFFHQx4 barred) took 2 min 12 s on 4 threads. The eight ports
are black boxes by their Liberty view and the 14 SRAMs by the kit's. Yosys's
statistics end with these lines.

.. code-block:: text

   22938 8.31E+04 cells
    5898 1.72E+03   DFFHQNx1_ASAP7_75t_L
      56   14.697   ICGx1_ASAP7_75t_R
       2   687.97   fakeram7_256x32
       8  1.1E+04   fakeram_256x128
       4  1.1E+03   fakeregfile_128x64
       8  6.7E+04   rod_port

Without the 8 ports and the 14 SRAMs the top has 22,916 cells of its own,
of which 5,898 are flip-flops, 56 clock gates and 1,634 buffers. Their area
is about 3,070 um2, or 3,780 um2 once the floorplan stage has swapped in the
scan flip-flops and added the ties. SLVT cells are 1,763 of 22,916 (7.7%).
The flip-flops split by unit as follows.

=====================  =========
Unit                   Flops
=====================  =========
event_builder          2,615
trigger_control        1,663
readout_tx               519
readout_fifo             337
ttc_timing               269
chain_sink               263
apb_bridge               224
reset synchronizers        8
=====================  =========

Diagnosis
---------

The requirements plan about 17,000 cells of the top's own, and the first
synthesis has 22,916, 35% more. (A trial on the RTL before its first commit
had 24,109.) The flip-flops (5,898 against the
specification's estimate of about 4,000) account for most of it. The
event builder's registers and the token queue in ``trigger_control`` are
the largest groups. The area effect is small, because the 14 SRAMs take
13,062 um2 of the band against about 3,800 um2 of cells, and the band is
set by the bank height rather than by the cells (see the first placement
record).

Not checked here: timing, which is judged after placement.
