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

Two more changes followed. The first repair run left the clock buffers
free, and detailed placement after repair moved them aside for the hold
cells; they are now held in place before repair (1,062 buffers). The
tree buffers, put at the centres of their loads without regard to rows,
are also legalized before any arrival is measured, since legalizing them
later moved stages enough to widen the spread from 88 to 136 ps at SS.
Last, the word gate of the event packer took 155 ps from its ICGx1 to the
root of its tree, and its registers were the latest of all: every clock
gate is now an ICGx3. The runs compare as follows (the last is
``make cts-top`` on this commit; the routed run of the top starts from
the second):

===============================  ===========  ===========  ===========  ===========
After repair and placement       Free         Held         Legal first  ICGx3
===============================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)             -54.6        +12.8        +13.0        +11.1
Setup TNS at SS (ps)             -145.6       0.0          0.0          0.0
Hold WNS at SS (ps)              -58.9        +4.5         +2.3         +4.0
Hold WNS at FF (ps)              -50.8        -6.6         -4.4         +1.0
Hold cells                       3,130        3,140        3,058        3,049
Hold cell area (um2)             319.3        320.2        311.7        310.9
Share of standard-cell area      7.01%        7.03%        6.85%        6.84%
core_clk registers SS (ps)       506 to 643   508 to 644   511 to 621   516 to 607
core_clk spread SS / FF (ps)     136 / 95     136 / 95     110 / 84     91 / 73
Port pin spread SS (ps)          1.4          1.3          1.2          1.2
===============================  ===========  ===========  ===========  ===========

In the last run ro_clk spreads over 24 ps, ttc_clk over 20 ps and apb_clk
over 12 ps at SS. The overall skew of core_clk at the top's registers,
91 ps at SS, is inside the 100 ps limit on these estimates, and the port
pins arrive 4 ps below the top registers' mean. The insertion, 607 ps, is
over the 600 ps limit only through the 594 fF load of the placed port's
pin (225 ps in each port leaf) and the five delay stages that follow it.

Open
----

The port's latency and its small pin load come with the routed port's
views; the delay stages ahead of the taps (five here) are then set
afresh. Figures rest on placement estimates and on the SRAMs' typical-only
views (estimates).
