.. ============================================================================
.. rod_top_eco_2.rst : top of the current RTL, new grid, in-place ECO
.. ============================================================================

rod_top ECO 2: the current RTL, the new grid and an ECO routed in place
=======================================================================

The top was rebuilt from synthesis of the current RTL, with the chain hop's
one-cycle ready latency (design review case R13), the grid of run
rod_top_grid_1 (commit c4a8078) and the ECO of commits 69ea0f8 to 3b77a91.
The layout stages read the views of the previous port layout (run
rod_port_eco_1): the port was laid out at the same time (run
rod_port_eco_2). Sign-off run rod_top_6 reads the new port's views and GDS.

Stages
------

==========================  =======  =========================================
Stage                       Threads  Result
==========================  =======  =========================================
synthesis to placement      6        worst setup 51.7 ps (placement estimate)
clock tree                  6        6 delay stages ahead of each tap
global route                6        no overflow; setup -6.2 ps, hold -94.8 ps
detailed route              6        0 markers, 73 minutes
ECO, functional (eco.tcl)   4        setup 0.5 ps, hold 3.0 ps, 754 cells
ECO, shift (eco_shift.tcl)  4        1 cell; changed nets routed in place, 0 markers, 76 minutes
ECO, pins (eco_pins.tcl)    4        H-tree sized, 8 pin buffers, routed in place
==========================  =======  =========================================

The ECO no longer routes the top again whole. Routed whole in run
rod_top_eco_1, the clock wires came out slower and the top's latest sinks
moved from 691 to 820 ps. Each ECO round now removes only the wires of the
nets on new, resized or moved cells, and the router keeps every other wire.
On this layout an in-place route still takes about as long as a whole one,
because the router's passes sweep the whole die.

.. code-block:: text

   eco: routed: setup -17.3 ps (tns -38.4), hold -84.2 ps (tns -10449.1)
   eco: port clock pins at slow 300.8 309.9 293.7 297.0 301.7 297.9 284.2 286.1
   eco: repaired, before routing: setup 0.5 ps (tns 0.0), hold 3.0 ps (tns 0.0)
   eco: core_clk at slow: insertion 711.8 ps, skew 153.9 ps (port latency 288.7 ps, top mean 606.6 ps)
   eco: hold cells 1326, 135.3 um2, 3.04% of 4453.1 um2 of standard cells
   eco: shift mode before repair: hold -107.3 ps (tns -102504.9)

Port clock pins
---------------

Routed, the leaf wires gave the port clock pins 58 to 83 ps of slew at SS.
The functional round's sizing refused every trial, since its cost rejected
any state with a pin over 80 ps, and the pins stayed 25.7 ps apart (that
round ran with the sizing of 69ea0f8). The last round (eco_pins.tcl) sizes
the six H-tree buffers for spread alone and then puts a BUFx16f beside each
pin:

.. code-block:: text

   eco_pins: port clock pins at slow 300.6 309.8 293.4 296.8 301.6 297.8 283.9 285.9
   eco_pins: port clock pins sized ...: slow 293.3 302.9 291.6 295.0 304.7 300.7 292.5 294.5

Sign-off
--------


The finish stage's own report reads the pins at 283.0 to 294.0 ps at SS
(11.0 ps apart) and 210.8 to 218.1 ps at FF, and setup -60.2 ps and hold
-17.9 ps, since the last round repairs no timing and its sizing moved the
top's own sinks (mean 595.7 ps, from 606.6 ps).

Whole run rod_top_6 (``signoff run signoff/rod_top.toml -j 8 --record``)
reads the views and GDS of the port of run rod_port_eco_2. It ends
SIGNOFF FAIL: 21 checks pass, among them ``rtl``, ``equiv``,
``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power``, ``routing``,
``grid``, ``sdc``, ``constrained`` and ``exceptions``.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack, setup           open: -60.2 ps at SS in func, 28 endpoints, TNS -421 ps
slack, hold, func      open: -17.9 ps at SS, -16.3 ps at TT, -17.8 ps at FF (trigger control)
slack, hold, shift     open: -105.0 ps at SS on 1,163 link inputs into the ports
clocks                 open: 77.7 ps at TT on 1 of 6,066 pins (from 6 pins)
electrical             open: 10 pins over 320 ps at SS (from 70)
ir                     open: VDD 1.43% passes (from 6.83%), VSS 5.79% (from 7.46%)
lvs                    fail: the eight port placements (the port's outline changed)
macros                 fail: the port's LEF is not the one the top was laid out with
drc                    fail: port placements, and 423 markers (M4.AUX.3 108, M5.S.1 6, M6.AUX.3 295, M6.S.1 12, M6.S.2 2) on 322 of 1,610 windows
levels                 open: the port is not signed off
=====================  ==========================================================

The run took the ports' power as 0 (total 68.7 mW, of which SRAMs 59.9
mW): it looks for the port's own sign-off run under this checkout's
build/signoff, and run rod_port_4 was made in another checkout. The IR
figures therefore leave out the ports' current. All 423 judged DRC markers
lie over the north row of ports, which are flipped, so that the smaller
outline shifts their GDS against the top's routing and grid; the run before,
on a matching port, had none.

The VSS drop comes from the grid stage: the windows left in the M6 blockage
over the SRAMs were 0.1 um wide around each kept strap pair, and pdngen
kept the VDD strap of each pair and dropped the VSS one (on a
fakeram_256x128, 7 VDD and 0 VSS straps; with 0.3 um windows 7 and 7). The
estimate of run rod_top_grid_1 had been made on VDD alone; with both nets
it gives VDD 1.32% and VSS 4.71% with the 0.1 um windows, and 1.32% and
1.22% with 0.3 um (commit db4c186).

The outline fault: the port's floorplan derived its outline from the cell
area, and the current RTL's port came out at 77.166 x 174.690 um against
the frozen 77.328 x 175.230 um on which this top was laid out. The floorplan
now keeps the frozen outline (commit 6e15280); both levels need a new
layout for ``lvs`` and ``macros``.

The shift hold on the link inputs: in shift the top's budget for the links
counts from the ports' rx_clk pins (the only rx_clk sinks that the top sees
through the views), while the port clocks its link input registers about
166 ps after that pin, so the views ask about 82 ps of hold at each link
pin. A hold false path on the links was tried and taken back, since the
sign-off keeps the hold check of every clocked port. A trial of the port's
clock tree stage on the placed port, with the link input registers on their
own early branch beside the rx_clk pin and hold repaired at the link pins,
brought the view's hold arcs from 159 to 167 ps down to -21 to -3 ps at SS
(estimates with placement parasitics). The top, whose links reach the port
pins about 17 ps before the clock there, needs about -25 ps.

``make measure`` on this layout with the port of rod_port_eco_2: insertion
730.6 ps at SS (820.2 ps before), skew 183.0 ps overall (258.3 ps before)
and 90.8 ps in port 4, port pins 11.0 ps apart; flat setup -139.9 ps, flat
hold -29.0 ps on core_clk, every other clock met in func. The floorplan
check passes (band 51.1%).
