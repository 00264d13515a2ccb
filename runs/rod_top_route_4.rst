.. ============================================================================
.. rod_top_route_4.rst : top rebuilt from the frozen RTL, to GDS
.. ============================================================================

rod_top route 4: the frozen RTL on the routed port's views
==========================================================

The top of run rod_top_route_3 was placed from a synthesis older than the
RTL freeze. This run rebuilds it from synthesis (revision 14c717a for
synthesis to placement, 20a98f0 and its successor for the later stages),
on the views of the routed port after its ECO (runs/rod_port_eco_1.rst),
8 threads.

Synthesis to placement
----------------------

``make place-top``: synthesis 1.5 minutes, floorplan to placement about
8 minutes. Placed timing, flow constraints, estimated parasitics: setup
+10.9 ps in func (``port_reset[7]`` to the port's ``core_rst_n``).

Clock tree
----------

Five runs of the tree stage, each about 8 minutes, on one placement:

- a: the per-port reset registers were looked up by name, and their
  escaped brackets matched nothing, so the stage that clocks them early
  never applied (setup -26.8 ps, ``port_reset[0]``).
- b: looked up through the timer, the registers moved to the tree net
  within 60 um whose arrival was nearest 110 ps ahead; only one came
  within 10 ps, ``port_reset[0]`` stood 88 um from its pin with no early
  net near (setup -35.8 ps).
- c: a buffer of their own from an upper tree net at any distance: five
  such wires on one net loaded it to 84.8 fF and 100.7 ps of slew, and the
  registers came later than their leaves (setup -26.7 ps).
- d: the registers beside their ports' pins, clocked with the others
  (setup -42.7 ps: the test-mode selector before the pin stayed far).
- e: the registers and their selectors beside the pins (revision 20a98f0):

.. code-block:: text

   cts: core_clk   slow    4987    505.8    535.4    588.2     82.5
   cts: core_clk   fast    4987    318.5    344.2    383.8     65.2
   cts:   slow  254.1 253.6 253.8 253.3 252.1 252.6 252.4 252.9  spread 2.1
   cts: core_clk at slow: insertion 588.2 ps, skew 82.5 ps (port latency 288.7 ps, top mean 535.4 ps)
   cts: setup slow  worst slack -24.2 ps   port_reset[3] -> g_port[3].u_port/core_rst_n
   cts: hold  slow  worst slack 4.3 ps, fast 2.2 ps
   cts: hold cells 589, 60.1 um2, 1.39% of 4328.4 um2 of standard cells

The port's views ask 545 ps of setup at ``core_rst_n`` at SS (the shift
mode's reset bypass inside the port counts too). With the register on a
leaf 43 ps after the mean and its QN loaded by a 15.9 fF scan wire, the
path misses by 24 ps on the estimate.

Global route
------------

30 iterations, no overflow; M7 carries 1.5% of its capacity and M6
29.6%. A first run that repaired hold after global route found 1,370
endpoints (to -101.6 ps, scan inputs across clock leaves) and had not
finished its first round after 45 minutes; it was stopped, and hold is
left to a repair on the extracted layout (``flow/rod_top/eco.tcl``, not
yet run). Stage time 737 s:

.. code-block:: text

   groute: core_clk   slow    4987    584.4    640.4    759.2    174.8
   groute:   slow  363.7 372.8 345.7 345.4 326.1 326.4 340.7 339.9  spread 46.7
   groute: setup slow  worst slack -75.8 ps   u_core_reset_sync.stage2 -> u_event_builder.u_slots.g_slot[6].u_gate.u_icg/ENA
   groute: hold  slow  worst slack -88.1 ps, fast -99.8 ps
   groute: setup slow TNS -489.9 ps over 18 endpoints
   groute: setup into the ports' core_rst_n pins -58.3 ps

The routing floor stood at -20 ps and stopped the first such run; it is
now -80 ps, since the global route's estimate clocks the top's registers
50 to 100 ps later than extraction did on run rod_top_route_3.

Detailed route
--------------

``detail_route.tcl``, 8 threads, M2 to M7: 3,137 s, 10.6 GB.

==========  ========
Pass        Markers
==========  ========
0           12,669
1           1,390
2           724
3           57
4           5
5           4
6           4
7           0
==========  ========

Finish
------

``finish.tcl`` (152 s) placed the fillers and wrote the final database,
netlist and parasitics; the GDS merged with the port's took 32 s. The
stage's own report, flow constraints, extracted parasitics:

.. code-block:: text

   final: core_clk   slow    4987    548.7    600.1    690.9    142.2
   final: core_clk   fast    4987    359.8    402.9    487.0    127.1
   final:   slow  323.6 328.1 313.5 313.7 297.4 301.0 309.8 308.6  spread 30.8
   final: core_clk at slow: insertion 690.9 ps, skew 142.2 ps (port latency 288.7 ps, top mean 600.1 ps)
   final: setup slow  worst slack -34.6 ps   port_reset[1] -> g_port[1].u_port/core_rst_n
   final: hold  slow  worst slack -58.3 ps, fast -77.8 ps
   final: hold cells 589, 60.1 um2, 1.37% of 4389.2 um2 of standard cells

The routed clock is 65 ps later than the tree stage's estimate on the
top's mean and 60 to 75 ps on the port pins, against 100 ps and more at
global route. The hold misses are on scan inputs and SRAM write data.

Hold repair on the extracted layout
-----------------------------------

``flow/rod_top/eco.tcl`` with ``ECO_REPAIR_ONLY=1`` on the routed
database and its own extraction (4 threads, about 5 minutes), without
routing:

.. code-block:: text

   eco: routed: setup -34.6 ps (tns -158.3), hold -77.8 ps (tns -24090.2)
   eco: repaired, before routing: setup -34.6 ps (tns -161.3), hold 3.1 ps (tns 0.0)
   eco: 1174 cells added
   eco: hold  slow  worst slack 5.4 ps, fast 3.1 ps
   eco: hold cells 1754, 179.0 um2, 3.97% of 4508.6 um2 of standard cells

The new nets have no parasitics until routed. Routing the repaired top
again whole (``make eco-top``) and finishing from it are the next step.

Own checks on the final layout
------------------------------

- ``make floorplan-final-top``: passes; the band is 50.9% full (plan
  52%, limit 54%), channels 6.048 um, end columns 7.10 to 7.15 um.
- ``make scan-sim SCAN_SIM_LEVEL=top``: all 12 chains shift at their
  traced length and inversion (10,016 shift cycles, 387 s).
- ``make measure MEASURE_STAGE=final`` (the shift sessions run again on
  the shift constraints of this revision): insertion 736.8 ps at SS,
  skew 171.8 ps overall and 80.1 ps in port 1, port pins spread over 30.5
  ps; flat setup -249.7 ps at SS on lockup-latch-to-scan-input hops
  between ports, hold -58.3 ps (SS), -67.1 ps (TT), -77.8 ps (FF) in
  func and -5.9 ps on ttc_clk at FF; in shift -378.9 ps (SS), -336.2 ps
  (TT), -318.7 ps (FF) on the ports' inner link FIFO crossing, which the
  port's own shift constraints leave untimed for hold, and -3.7 to -21.7
  ps on the other clocks from the reset inputs; hold-fix 1.37%, SLVT
  6.06%.

Sign-off
--------

``signoff run signoff/rod_top.toml -j 10 --record --out
build/signoff/rod_top_4`` (60 minutes, DRC most of it) ends ``SIGNOFF
FAIL`` with 16 checks passing. Seven checks (``gatesim``, ``rtl``,
``structure``, ``macros``, ``power``, ``drc``, ``lvs``) fail only on
their pending rows, under which nothing fails any more; the rows are
removed. Open:

.. code-block:: text

   crossings  1 unlisted (u_readout_tx.event_cut), 2 entries matching nothing; mended in this revision, --only crossings passes
   slack      setup/func/SS -34.6 ps (ports' core_rst_n, 10 endpoints); hold/func SS -58.3, TT -67.1, FF -77.8 ps; hold/shift/SS -107.3 ps (1,149 endpoints, link inputs)
   clocks     slew/func/TT 97.7 ps (at most 60) on 23 of 5,930 clock pins
   electrical slew/func/SS 28 pins over 320 ps (cts_place3627/A 422.7 ps); scan_in[10] without a buffer
   ir         drop/VDD 6.83%, drop/VSS 7.46% (at most 2) at u_readout_fifo.g_ram[1]
   levels     the port's run says OPEN

Power 141.5 mW; DRC ran on 322 of the die's 1,610 windows. A trial of
shift constraints that also cut the hold of the functional inputs and of
the ports' inner crossings was rejected by ``constrained`` (a port timed
for setup with its hold cut) and ``exceptions`` (an exception that
matches no path at this level), and is not kept.
