.. ============================================================================
.. rod_top_cts_2.rst : clock trees of the top on the routed port's views
.. ============================================================================

rod_top clock tree 2: chains by clock leaf, a shorter trunk
===========================================================

The stage was built on the placed top of run rod_top_place_2, with the
port's views from its routed database (core_clk pin 11.9 fF, clock tree
path 211.5 to 310.2 ps at SS). ``make`` measured the port's own latency on
``build/rod_port/final.odb`` with its SPEF as 289.0 ps from the pin to the
mean register at SS, and the top's registers are balanced to the port
pins plus that latency. Every figure is from placement parasitics with
the clock wires estimated on M7 and rests on the SRAMs' typical-only
views (estimates). The stage is now split in two: ``cts.tcl`` builds and
balances the trees and writes ``cts_tree.odb``, ``cts_repair.tcl``
repairs and writes ``cts.odb``. Both ran on 8 threads.

1 Changes
---------

Four faults of run rod_top_cts_1 were fixed in ``flow/rod_top/cts.tcl``:

- Every net that the stage creates is named after its buffer with a
  ``_net`` suffix (``clk_root_net``), since a net and an instance of one
  name break Verilator and SPEF reading.
- The gates were balanced before the register tap was delayed, so that
  19 late gates moved up to the gate tap's own net and hung there with no
  buffer, across the band. The register tap is now delayed first (two
  stages, +51.5 to -1.1 ps of mean offset), and a gate never moves onto
  its clock's root net. The gated trees now end within -25 and +30 ps of
  the ungated registers.
- The top's four chains (8 to 11) are reordered by clock leaf with
  ``flow/common/scan_reorder.tcl`` after the tree, as in the port. Chain 8
  (4,973 flops) now crosses 454 leaf nets. Chains 0 to 7 pass through the
  ports and keep their order. The chain report is
  ``scan_chains_cts.txt``.
- Sink clustering left tree nets with long wires to a dozen leaf buffers
  (156 ps of slew at SS on one of them). Tree drivers whose loads see
  more than 60 ps at SS are sized up one step a round (21, 8 and 1
  buffers in three rounds).

2 Trunk
-------

With the routed port's views the 594 fF pin load of run rod_top_cts_1 is
gone, and its trunk reached the port pins at 319.8 ps at SS. The stage
delays read on that tree were these:

=====================================  ===============  ===============
Stage                                  Cell (ps, SS)    Wire (ps, SS)
=====================================  ===============  ===============
Pin buffer to west column (154 um)     25.9             21.9
Three trunk buffers, about 90 um each  27 to 35         6 to 10
Root to H-tree row                     27.7             10.9
Row node to node between two ports     34.8             10.9
Node between two ports to leaf         32.5             4.5
Leaf BUFx24 over each port pin         30.8             2.0
=====================================  ===============  ===============

Each of the eight stages cost about 30 ps against 2 to 11 ps of wire
(22 ps over the port row), so the stage count was the plain cause. The leaf buffers, needed only for the placed view's pin
load, were removed, and one trunk buffer now stands halfway between the
west column and the root in place of two. That gave 295.5 ps (run a).
The six remaining stages then went from LVT to SLVT BUFx16f, for 263.7 ps
(run b). The trunk fell by 56.1 ps on the same port views, and by 277 ps
against run rod_top_cts_1.

3 Reset to the ports
--------------------

The ports' ``core_rst_n`` pins take 406.9 ps of setup at SS in the port's
slow view, and the register that drives all eight stands mid-band. In
runs a and b setup repair ended at -33.9 and -36.9 ps on the far ports.
The clock pin of that register (found by ``get_fanin`` from the eight
pins) now moves to the tree net within 60 um whose arrival is a set lead
ahead of its own. With a lead of 60 ps (run c) the net chosen was the
clock buffer of one bank (``clk_sram_3_net``), and setup repair ended at
+3.4 ps on placement estimates but at -33.9 ps on global-route
parasitics (``runs/rod_top_route_2.rst``). With 110 ps (run e) the
register hangs on ``clknet_2_0_0_clk_tap_net`` at 475.8 ps, 87 ps before
the top's mean, and it is then the earliest sink of the top, which widens
the stage's skew figure to 163 ps.

4 Results
---------

The table gives the tree and repair figures of the runs, with run
rod_top_cts_1 (placed port views) for comparison. Arrivals are those of
the top's own registers. Runs a and b were made from working copies of
the scripts between f6c014b and af824f1, run c from af824f1, and run e
from 8e6fde3, which raised the reset lead to 110 ps and leaves the link
nets out of repair as run d below does (its hold at SS is the links').

=================================  ==============  ==============  ==============  ==============  ==============
Figure                             cts_1           a               b               c               e
=================================  ==============  ==============  ==============  ==============  ==============
Port pins SS / FF (ps)             540.7 / 394.2   295.5 / 206.9   263.7 / 199.0   263.7 / 199.0   263.7 / 199.0
Port pin spread SS / FF (ps)       1.2 / 1.2       0.6 / 0.6       0.9 / 0.9       0.9 / 0.9       0.9 / 0.9
Top registers SS (ps)              516 to 607      559 to 649      534 to 639      529 to 639      476 to 639
Top registers FF (ps)              316 to 389      348 to 412      342 to 406      336 to 406      308 to 414
Top spread SS / FF (ps)            91 / 73         90 / 63         105 / 64        110 / 71        163 / 106
Setup WNS at SS (ps)               +11.1           -33.9           -36.9           +3.4            +8.4
Setup TNS at SS (ps)               0.0             -125.7          -143.1          0.0             0.0
Hold WNS at SS / FF (ps)           +4.0 / +1.0     +3.8 / +2.1     +4.0 / +1.2     +4.0 / +1.2     -37.0 / +2.4
Hold cells                         3,049           1,979           1,997           1,999           954
Hold cell area (um2)               310.9           202.0           203.8           204.0           97.4
Share of standard-cell area        6.84%           4.55%           4.59%           4.59%           2.25%
Tree stage (s, peak GB)            not recorded    417, 3.3        402, 3.3        444, 3.3        339, 3.3
Repair stage (s, peak GB)          not recorded    152, 1.3        175, 1.3        168, 1.3        121, 1.3
=================================  ==============  ==============  ==============  ==============  ==============

In run c, 51 hold cells drive a scan input, against 2,155 in run
rod_top_cts_1, and 1,111 drive another hold cell. 1,067 lie outside the
band, in the edge strips and channels beside the ports' link inputs,
whose hold the port's views leave to the top. The four 20 um bins of the
row above banks 5 and 6 that held 296 hold cells in run rod_top_cts_1
hold 64.

The top's latest sinks in run c are the lockup latch of chain 8
(638.9 ps) and twelve registers of the APB bridge's configuration master
(616 ps) on one leaf at the west end. Next to the port pins, the ports'
registers lie at 475 to 574 ps at SS and 335 to 417 ps at FF (pin arrival
plus the view's clock tree paths).

The repair stage then ran once more (run d, revision 1569050) with the
link nets left out of repair, as ``runs/rod_top_route_2.rst`` explains.
It inserted 943 hold cells (96.2 um2, 2.22% of 4,335.6 um2), kept setup
at +3.4 ps and hold at FF at +1.2 ps, and left hold at SS at -37.0 ps on
the link pins (``link_4[29]`` to port 1's ``link_0[29]``), which the
port's own repair is to cover. It took 117 s and 1.3 GB.

5 Open
------

Every arrival above rests on clock wires estimated on M7. On the global
routes of run e's database the port pins came at 324 to 393 ps and the
top's registers at 590 to 842 ps at SS (``runs/rod_top_route_2.rst``), so
the tree must be judged again on routed clock wires before any of these
figures is trusted.

On these estimates insertion at SS is 638.9 ps, against the 600 ps limit.
The latch and the west leaf are 16 to 39 ps over, and the ports' latest
registers are within it. The skew is 109.8 ps by the same report in run
c and 163.3 ps in run e, whose reset register is early on purpose, and
it would be larger counted against the ports' earliest registers. Both
need the top's tree to end tighter around its mean, which was not
attempted in this pass. Flat timing across both netlists was not
run. The port's timing views are to be rewritten by an ECO on its input
hold and ``down_ready`` setup, after which the repair stage runs again on
``cts_tree.odb``.
