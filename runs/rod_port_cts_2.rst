.. ============================================================================
.. rod_port_cts_2.rst : port clock tree with tight leaf clusters
.. ============================================================================

rod_port clock tree 2: skew 74 ps at SS, hold met with 6,099 cells
==================================================================

The RTL had changed since run rod_port_place_5 (``down_ready`` carried as
four register copies, each selecting a quarter of the chain's output
registers, and the bunch counter changes), so ``make route-port`` ran again
from synthesis. Placement then gave +0.8 ps of setup on core_clk with ideal
clocks, and hold -9.8 ps on the pins that the top repairs.
``flow/rod_port/cts.tcl`` ran on that ``placed.odb`` in 283 s on 6 threads
(1.3 GB). The trees start at the ``core_clk`` pin in the
middle of the north edge and the ``rx_clk`` pin in the middle of the south
edge, with SLVT BUFx4, BUFx8 and BUFx12, leaf clusters of at most 20 sinks
within 20 um and clock wires estimated on M5. The tree builder still puts the
76 clock gates on a tree of their own and holds the 888 ungated registers
back by six delay buffers (about 130 ps at SS) to meet the gated branches.
That chain sets the insertion delay.

.. code-block:: text

   cts: SRAM clock from u_spy_capture/g_slot\[1\].u_header_gate/delaybuf_1_core_clk (229.0 ps, 41.0 um away), 274.2 ps at SS against a register mean of 296.5 ps
   [INFO RSZ-0046] Found 5438 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6249 hold buffers.
   cts: 6099 hold-fix cells, 444.6 um2 of 6316.6 um2 of standard cells (7.04%, budget 8%)

Nearly all hold repairs sit on scan paths, where a flop's QN drives the next
flop's SI with no logic. With 5% derates on about 190 ps of tree at FF, such a
path between two leaves misses an 8 ps margin by a few ps, so one buffer per
flop is needed. The SRAM tap came out 22 ps ahead of the register mean
instead of the planned 35, because its BUFx12 took 45 ps to drive the macro
pin from 41 um away. Its input hold was then met by the repair.

The figures below were read on ``cts.odb`` with placement parasitics, clocks
propagated and the flow constraints. Arrivals are the late arrivals at the
register clock pins. Hold leaves out the pins whose hold the top repairs.

==============================  ==================  ============
Quantity                        Figure              Target
==============================  ==================  ============
Register arrival at SS          268 to 342 ps       200 ps
Register skew at SS / FF        74 / 56 ps          80 ps
SRAM clock at SS                274.2 ps (before repair)
Setup at SS, WNS / TNS          -26.7 / -2,883 ps   0
Hold at FF, worst               +0.1 ps             0
Hold-fix cells                  6,099, 444.6 um2    8% of cells
==============================  ==================  ============

Setup fails only on the 130 paths from ``down_ready`` through the select
gates to ``u_chain_merge/down_data_n``. Inside the port that path takes
84 ps and the setup time 24 ps, within its 150 ps. What it lacks comes from
the 5% derates on about 300 ps of clock: the input delay counts from the
late arrival at the reference register, and the capture register is read
early, with only the root buffers in common. The routing stage repairs again.

Insertion is 338 ps at SS against the 200 ps that the clock plan gives a
port, so the plan's 300 ps of top trunk cannot be kept within the 600 ps
limit. Not checked here: the SRAM against the 80 ps skew with extracted
parasitics, and hold at TT.
