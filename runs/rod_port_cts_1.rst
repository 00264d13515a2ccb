.. ============================================================================
.. rod_port_cts_1.rst : first port clock tree, stopped in hold repair
.. ============================================================================

rod_port clock tree 1: hold repair ran out of buffers
=====================================================

The first clock tree stage started from ``placed.odb`` of run
rod_port_place_5 with LVT buffers (BUFx4, BUFx8, BUFx12), the tree builder's
own leaf clustering and clock wires estimated on M5. The SRAM clock pin was
taken off before the tree and hung afterwards on the ungated trunk through a
BUFx4. The stage stopped in hold repair after 345 s on 6 threads:

.. code-block:: text

   [INFO RSZ-0046] Found 5817 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -74.885 | -19328.510 | u_link_cdc_fifo/u_core_handshake/u_sync/stage1[1]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6852 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder had put the 76 clock gates on a tree of their own and the
888 ungated registers behind five delay buffers to match the gated branches.
Some leaves of the register tree carried long wires (a BUFx8 leaf took 93 ps
at SS), so the registers' arrivals at SS spread from 320 to 420 ps. The scan
paths between neighbouring flops on different leaves, which have no logic,
then missed hold by up to 75 ps, and the SRAM's tap buffer took 74 ps to
drive the macro's 25 fF, which put its clock at the register mean instead of
ahead of it.

The next run (rod_port_cts_2) holds leaf clusters to 20 sinks within 20 um,
uses SLVT clock buffers and a BUFx12 for the SRAM tap, and lets hold repair
use the kit's delay cells.

The second column is the same placed database with the settings of run
cts_2, which met hold there. Register clock arrivals were read on each tree
before repair, with placement parasitics. Setup and the other figures of
this stage were not reached.

==========================  ============  ==============
Tree (before repair)        This run      cts_2 settings
==========================  ============  ==============
Register arrival at SS      320 to 420    290 to 339
Register arrival at FF      not read      173 to 209
Worst hold (repair's view)  -74.9 ps      -59.3 ps
Hold buffers                6,852, stop   6,417, met
==========================  ============  ==============

With the tight clusters the worst hold before repair was on ``scan_en``
pins, and the scan paths started at -30 ps.
