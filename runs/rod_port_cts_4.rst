.. ============================================================================
.. rod_port_cts_4.rst : the port's core_clk tree built by the flow's script
.. ============================================================================

rod_port clock tree 4: a designed core_clk tree
===============================================

The stage ran on the placed port of run rod_port_place_5 (the database that
every later port run started from), with ``make PORT_BUILD=build/port13
-o build/port13/placed.odb build/port13/grt.odb NUM_CORES=8``. Figures are
from placement parasitics with the clock wires estimated on M5, then from
global routing. The figures marked "tree" come from a session of its own on
``cts.odb`` (the kit's SS, TT and FF Liberty, the flow SDC, midpoint of early
and late arrival unless said otherwise).

1 Cause
-------

The tree builder hung the 68 clock gates on a macro tree of their own, three
levels deep with about 140 um of wire a sink, and delayed the ungated
register tree behind five root delay buffers to match them. The registers
sat about 290 ps after the pin on average on the routed port, up to 372 ps,
and 5% OCV over that latency took 75 ps of the input pins' hold window
(design review R15). On the routed port of run rod_port_eco_6 the
formatter's write_data registers hung on leaf nets 50 to 65 um from their
driver and were clocked up to 98 ps after the buffer registers that feed
them, which left six hold misses at FF.

2 Change
--------

``flow/rod_port/cts.tcl`` now builds only rx_clk with the tree builder
(``-clk_nets`` with the rx_clk pin net and its gated nets). The new
``flow/rod_port/core_tree.tcl`` builds core_clk:

- every clock gate is cloned to its registers, one ICGx5 SLVT for each group
  of at most 20 registers within 20 um, placed at the group's centre and
  driving it directly; ungated registers take a BUFx8 SLVT leaf buffer a
  group;
- taps (BUFx16f, 10 loads within 30 um), branches (BUFx16f, 8 within
  100 um) and trunk buffers (BUFx24, 3 within 200 um) gather the level
  below by recursive bisection, and a BUFx24 root at the pin drives the
  trunk;
- the pin registers' leaves (lead 30 ps for inputs, 10 ps for outputs) and
  the SRAM's own leaf buffer (lead 35 ps) hang on the branches, one level
  higher;
- delay cells (BUFx4 SLVT) are inserted top down, in two passes of 24 and
  20 ps assumed delay, so that each leaf reaches the latest leaf without a
  lead, less its own lead.

The former steps that moved pin registers up the stock tree, split long leaf
nets and tapped the SRAM from the trunk are gone, and so are the settings
they used. Four variants were tried on the placed port before this one
(scratch runs, same database): bands of rib buffers along one trunk wire
(245.3 ps balance target), taps and branches without a trunk level
(237.1 ps), leaves of 14 registers (216.3 ps) and a second trunk level
(223.4 ps). The variant kept balanced to 212.9 ps.

::

    cts: core_clk leaves: 630 gates (562 copies) and 79 leaf buffers, at most 20 registers within 20 um
    cts: core_clk 71 tap buffers, at most 10 loads within 30 um
    cts: core_clk 14 branch buffers, at most 8 loads within 100 um
    cts: core_clk 5 trunk buffers, at most 3 loads within 200 um
    cts: core_clk balanced to 212.5 ps at SS with 224 delay cells of 20 ps
    cts: core_clk at slow, 8116 registers 167.6 to 219.7 ps (mean 202.3, budgets' mean 202.3)
    cts: core_clk insertion 237.2 ps at SS
    cts: 1625 hold-fix cells, 118.5 um2 of 5960.6 um2 of standard cells (1.99%, budget 8%)

3 Result
--------

The table compares the stage with the stock tree as the flow built it for
run rod_port_eco_6 (its ``cts.odb`` and ``grt.odb``).

====================================================  ================  ===============
Figure                                                Stock tree        This run (tree)
====================================================  ================  ===============
core_clk insertion at SS, pin to latest register      346 ps            237.2 ps
  or SRAM (late arrival)
Registers after the pin at SS, midpoint               291.5 ps mean     167.6 to 219.7,
                                                      (routed)          mean 202.3 ps
Spread of the port's registers at SS / FF             125.7 / 107.7 ps  52.1 / 41.0 ps
                                                      (routed)
SRAM clock pin against the register mean at SS        -35 ps (planned)  -18.9 ps
Clock-pin slew at TT, worst register                  64.5 ps (routed)  37.5 ps
Hold-fix cells added by the stage                     2,101 (2.54%)     1,625 (1.99%)
Setup / hold after the stage's repair                 -30.1 / -1.9 ps   +13.6 / +5.9 ps
Setup / hold at global route                          -28.3 / +5.6 ps   +7.3 / +7.5 ps
Repair cells added at global route                    1,371             314
Global-route overflow                                 0                 0
====================================================  ================  ===============

The routed figures of the stock tree are those of make measure and the
port's sign-off on run rod_port_eco_6 (port 1 for the spread), and its
64.5 ps slew that of run rod_port_4.

The inputs of the tree's own buffers read up to 110.5 ps of slew at TT
(``core_trunk_0/A``, at the end of the root's 128 um wire), under the
kit's 320 ps limit. A check of launch-to-capture clock skew proposed for the
tree stage (``flow/common/clock_branch_check.tcl``, not part of the stage)
reads 17 register pairs over 40 ps at FF on this tree, worst 51.3 ps, all
from the early pin registers of ``u_spy_capture`` into their gated slots,
against 29 pairs and 98 ps on the stock tree once routed.

4 Open
------

- The port's share of insertion misses the plan's 200 ps: 237.2 ps at SS.
  The root and trunk take about 110 ps to reach the southern branches from
  the pin in the middle of the north edge, on M5. The specification's
  clocking section now plans 240 ps for the port.
- The figures are from placement and global-route parasitics. The routed
  port, its ECO rounds and sign-off have not been run on this tree in this
  record.
