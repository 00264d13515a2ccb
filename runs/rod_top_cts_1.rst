.. ============================================================================
.. rod_top_cts_1.rst : first clock trees of the top
.. ============================================================================

rod_top clock tree 1: trunk, H-tree, one register tap, balanced gates
=====================================================================

The stage (``flow/rod_top/cts.tcl``) was built on the placed top of the
current floorplan, with the port's views from its placed database. Those
views have ideal clocks: the port's core_clk pin loads the top with
594 fF and the port's own latency is taken as 0. Every figure below is
from placement parasitics with the clock wires estimated on M7, at SS
unless named, and rests on these views. The stage ran on 3 threads, its last run on 2.

Trunk and H-tree
----------------

core_clk runs from the corner pin through five BUFx16f: one at the pin,
one at the top of the west end column (the 152 um over the port row has
no row for a buffer), two along the south row of the band and the root in
the logic column between banks 3 and 4, midway between the two rows. The
H-tree has a node in each of the rows above and below the banks, one
between each pair of ports and a BUFx24 leaf over each port pin. The eight
port pins arrive within 1.4 ps of each other at SS and 1.5 ps at FF, at
540 ps at SS: 225 ps of that is the leaf driving the 594 fF pin of the
placed port's view.

Top registers
-------------

Each step below was measured on the tree before repair:

=====================================================  =============  ============
Tree                                                   core_clk SS    spread SS
=====================================================  =============  ============
Four taps, one a quarter of the band                   455 to 676     220
One tap, tree buffers moved over their loads           506 to 775     269
SRAM clock pins on buffers of their own                472 to 644     172
Gates on a tap of their own, balanced to registers     520 to 608     88
=====================================================  =============  ============

With a tap for each quarter of the band, the quarters ended 160 ps apart
(fewer sinks, shallower tree), and the registers behind the 56 clock gates
came 20 to 95 ps after the ungated ones. The tree builder also moved
buffers that fell on a macro to its edge, up to 140 um from their loads
(one stage took 191 ps). With one tap, buffers moved over their loads and
eight SRAM clock pins (25 fF each) on one net, that net's next stage took
287 ps. Each SRAM clock pin then got a BUFx8 of its own.

The clock gates then moved to a tap of their own beside the root. A gate
whose registers are late moves up its tree to the net whose arrival takes
the difference off, an early one gets delay buffers, and the register tap
takes delay stages while the gated registers remain late on average. The
last tree spreads over 88 ps at SS and 69 ps at FF.

Repair
------

Every scan hop (QN straight to SI) misses hold at FF by a few ps with the
8 ps of uncertainty: 2,358 of the 3,114 hold endpoints under 3 ps at FF
were SI pins, and 488 were SRAM data inputs. With a hold margin of 10 ps,
repair stopped at its buffer count (RSZ-0060, 3,615 buffers). With 3 ps
and the kit's HB hold buffers freed, it repaired 3,236 endpoints with
3,130 cells.

The first repair run left the clock buffers free, and detailed placement
after repair moved them aside for the hold cells. They are now legalized
and held in place before repair (1,062 buffers). The two runs compare as
follows (``make cts-top`` on this commit gives the second):

====================================  ==================  ==================
After repair and detailed placement   Buffers free        Buffers held
====================================  ==================  ==================
Setup WNS / TNS at SS                 -54.6 / -145.6 ps   +12.8 / 0.0 ps
Hold WNS at SS                        -58.9 ps            +4.5 ps
Hold WNS at FF                        -50.8 ps            -6.6 ps
Hold cells                            3,130, 319.3 um2    3,140, 320.2 um2
Share of standard-cell area           7.01%               7.03%
core_clk registers at SS              506 to 643 ps       508 to 644 ps
core_clk registers at FF              316 to 411 ps       317 to 411 ps
Port pin spread SS / FF               1.4 / 1.5 ps        1.3 / 1.3 ps
====================================  ==================  ==================

The legalization of the tree, which came with the first detailed
placement, widened the spread from 88 to 136 ps at SS (69 to 95 ps at FF):
the buffers had been put at the centres of their loads without regard to
rows, and legalizing them moved a few stages. The overall skew limit of
100 ps is missed at this point. The worst remaining hold path at FF is a
scan hop (``bank_write_data[17]`` to ``link_count[9][1]`` SI).

Open
----

The port's latency and its small pin load come with the routed port's
views; the delay stages ahead of the taps (five here) are then set
afresh. Figures rest on placement estimates and on the SRAMs' typical-only
views (estimates).
