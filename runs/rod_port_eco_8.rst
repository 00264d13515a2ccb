.. ============================================================================
.. rod_port_eco_8.rst : the port of the overlapping-window capture, signed off
.. ============================================================================

rod_port ECO 8: new capture RTL, laid out from synthesis
=========================================================

The capture of overlapping windows changed ``spy_capture`` (every open slot
that wants a frame takes it, design review R18), so the port was built again
from synthesis with ``make final-port NUM_CORES=10`` at revision 332ea1d,
through the clock tree of run rod_port_cts_4, one post-route round
(``PORT_POST_ROUNDS`` 1) and the threshold swaps. A new stage,
``eco_slew.tcl`` (revision ba24997), then mended two nets that the swaps had
left over the slew limit, and the port was finished, streamed and given new
views (``make -j3 views-port NUM_CORES=4``).

Flow
----

Synthesis to placement took 4 minutes, the placed utilization is 55.6%
against the 54% of the floorplan (``make check-floorplan-port``: within its
2 points), and the design has 9,518 scan flip-flops on eight chains, 191
more than before. The stages read as follows.

.. code-block:: text

   cts: core_clk insertion 242.4 ps at SS
   cts: 1572 hold-fix cells, 114.6 um2 of 6107.2 um2 of standard cells (1.88%, budget 8%)
   detailed route: setup -0.8 ps at global route
   eco: routed: setup -0.1 ps (tns -0.1), hold -40.4 ps (tns -163.6)
   eco: shift mode repaired: hold 9.2 ps (tns 0.0)
   eco_post: extracted: setup -27.9 ps at slow (tns -2680.7), hold 1.2 ps at fast, 6.0 ps at slow
   eco_post: threshold swaps for setup: setup 2.2 ps at slow (tns 0.0), hold 0.7 ps at fast
   eco_post: slew repair stopped (RSZ-0074, net423)
   eco_post: repaired, before routing: setup 0.2 ps at slow (tns 0.0), hold 6.1 ps at fast
   eco: whole route: 0 violations
   eco_vt: after the setup swaps: setup 0.5 ps, hold 3.4 ps
   eco_vt: 32 pins over 320 ps at slow after the swaps
   eco_slew: 2 nets with a pin over 288 ps at slow
   eco_slew: 11 cells added
   eco: detailed route 1: 0 violations

The slew repair of the post-route round stopped on RSZ-0074 at net423,
whose global route reaches 1 of its 29 pins, before it came to two scan
enable branches of 84 and 82 ICG ``SE`` pins in ``u_own_queue``. Their
BUFx16f drivers read 78.6 ps on placement estimates, but the routed wires
put 62 pins over 288 ps and 32 over 320 ps at SS (up to 386.7 ps). The
threshold swaps cannot mend wire resistance. ``eco_slew.tcl`` repaired the
two nets alone, with every other net held by dont_touch, cut at 20 um of
wire, and routed the changed nets in place with no violation (909 s).

Sign-off
--------

``signoff run signoff/rod_port.toml -j 6`` on this layout passed every
check but ``slack``, which failed only because the pending row
``rod_port:slack:hold/*`` had nothing left under it, and ``record``, whose
figures had changed. The row was removed (revision 5e5ee0e) and the run
repeated with ``--record`` (``-j 6``, 31 minutes), which gave SIGNOFF PASS
with 28 checks passed and wrote the figures of ``runs/signoff.csv``. The table
compares the layout with run rod_port_eco_6, the last signed-off attempt on
the old RTL and tree.

=========================  ==========================  ==========================
Check                      rod_port_eco_6              rod_port_eco_8
=========================  ==========================  ==========================
Setup, worst (SS)          +1.1 ps                     +1.7 ps (``down_data[56]``)
Hold at SS                 -11.0 ps, 413 endpoints     +5.9 ps (``trig_bunch[0]``)
Hold at TT                 -11.5 ps, 234 endpoints     +4.1 ps
Hold at FF                 -10.6 ps, 203 endpoints     +3.4 ps (aligner register path)
Pin register skew (SS)     38.5 ps                     39.2 ps (limit 50)
Clock pin slew (TT)        39.9 ps                     43.9 ps (limit 60)
Register latency (SS)      291.5 ps (mean)             216.6 ps (mean)
Slew, worst (SS)           under 320 ps                286.3 ps (limit 320)
IR drop                    0.156%                      0.175% (limit 1%)
Power (TT, workload)       9.16 mW                     12.08 mW
Cell area                  6,253.3 um2                 6,196.5 um2
Hold-fix cells             6.04%                       3.18% (2,701 cells)
SLVT share                 25.4%                       26.1%
drc, lvs, routing          pass                        pass
=========================  ==========================  ==========================

The input pin registers of design review R15 now meet hold at every corner.
At the tree stage the new tree clocked them at 186.1 ps on average at SS,
against about 290 ps on the routed port of run rod_port_eco_6, and 5% of
on-chip variation on the shorter latency leaves the window open. The worst
hold at FF is now a register path inside the aligners. Power is 2.9 mW
higher, of which 5.15 mW is now the clock network; the power of the two
trees was not compared.

``make scan-sim SCAN_SIM_LEVEL=port`` on ``final.v`` shifted all eight
chains at their traced lengths and inversions with every functional input
toggling (PASS, 90 s).

Not run or not checked
----------------------

- The top has not yet been laid out on these views, so flat timing, flat
  insertion and skew (``make measure``) and ``make check-views`` have not
  run on this port.
- The port's clock figures against the plan's 200 ps in a port are the
  sign-off's mean register arrival (216.6 ps at SS); the latest register
  arrival was not measured on this layout.
