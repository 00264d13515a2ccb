.. ============================================================================
.. rod_port_eco_5.rst : second post-route round on the routed port
.. ============================================================================

rod_port ECO 5: slew and hold on the routed port's own extraction
===================================================================

A second post-route round (``eco_post.tcl`` and ``eco_post_shift.tcl`` with
``ECO_ROUND=2``, commit 583648e) on the layout of run rod_port_eco_4
(``eco_post.odb``), with that layout's parasitics extracted in a session of
their own (``eco_post2_input.spef``), then the port routed again whole and
finished (``make`` with the earlier stages held by ``-o``).

What sign-off run rod_port_post_s9 left open, read again
-----------------------------------------------------------

The layout, parasitics and effective SDCs of run rod_port_post_s9 were
read again in OpenSTA, one corner a session, to sort its misses:

- Input pin registers (about 150 of the 174 hold misses at FF, and most at
  SS and TT). ``trig_bunch[6]`` reads hold -17.1 ps at SS, -17.6 ps at TT
  and -16.9 ps at FF, with 28.2 ps of setup at SS. Its path is the port's
  input buffer and the register. The hold check takes the budget
  reference's clock early (5% OCV) and the pin register's late, on about
  290 ps of latency each at SS, with no common path to credit; the pin
  register sits 3 ps ahead of the reference at FF. A delay cell there
  costs about 1.5 times at SS what it gives at FF, so the 17 ps that FF
  needs would take all 28 ps of setup at SS. The window is the budgets'
  with this clock latency (design review, case R15).
- Scan hops into ``u_own_queue`` entry 0 word 1 (23 endpoints at FF, up to
  -22.8 ps): that word's gated clock reached the input of one of its tree
  buffers (``clkbuf_3_6_0``) through 33.6 ps of wire with 101 ps of slew at
  FF after the whole route, so the word's registers were clocked about 35
  ps later than its neighbours'.
- Slew: two ``SDFHx1`` in ``u_record_formatter`` drove 22 fF of wire each
  (up to 346.6 ps at SS against 320).
- Every core_clk output met hold by 27.9 ps or more at FF.

The round
---------

- Functional session: the extracted layout read setup -0.5 ps at SS (tns
  -0.9 ps; sign-off read +1.1 ps) and hold -22.8 ps at FF, -18.6 ps at SS.
  Slew repair resized 2 cells and buffered 1 net; one register over the
  slew limit less 20% (``buffer[47]``, SDFHx2 RVT) took the SLVT flop of
  the same layout. Hold repair within setup at a margin of 6 ps inserted 83
  hold cells (the scan hops) and could not touch the input pin registers
  (RSZ-0064): after it, hold -17.0 ps at FF and -18.6 ps at SS, setup
  unchanged.
- Shift session: hold +1.1 ps at FF before, 17 hold cells, +6.1 ps after.
- The port was routed again whole (0 markers required by the stage).

Budgets tried and withdrawn
---------------------------

A minimum input delay of +20 ps on the functional core_clk inputs, with
-20 ps on the outputs (commit 6391678), would have paid for the window from
the sender's side. Sign-off's ``sdc`` check holds a port's minimum input
delay to at most 0 (an early run, early_s10, on the placed port failed
240 inputs at 0.02 ns), so the budgets went back to 0 (commit 583648e)
before this round's layout was made.

Sign-off
--------

Whole run rod_port (``signoff run signoff/rod_port.toml -j 8 --record``, at
revision 332f093, whose port scripts are those of 583648e) on this layout:
SIGNOFF FAIL, 25 checks passing. ``electrical`` failed only because its
pending row had nothing left under it (the row is removed); ``slack`` is
open on hold.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack, setup           pass: +1.2 ps worst, output setup included
slack, hold            open: -11.4 ps at SS (cfg_wdata[0]), -11.4 ps at TT (trig_orbit[0]), -15.9 ps at FF (a scan hop into u_own_queue entry 1 word 1, word_data[8] SI), on 393, 192 and 206 endpoints, alike in both modes
electrical             pass: no slew, capacitance or fanout miss (5 slew pins before); the check failed on its stale pending row alone
clocks                 pass: port-register skew 38.2 ps at SS, 33.3 ps at TT and 30.9 ps at FF against 50 (core_clk), clock pin slew 40.0 ps at TT against 60
ir                     pass: 0.155% (VSS) and 0.152% (VDD) against 1%
power                  pass: 9.16 mW
drc, lvs, routing      pass: 0 judged markers in 36 of 144 windows; LVS clean; 0 opens, shorts and rule markers
RTL and gate checks    pass: design, bench, coverage, mutants, gatesim, rtl, equiv, crossings, structure
=====================  ==========================================================

The hold misses at FF, sorted from the run's own layout, parasitics and
SDC in OpenSTA: 55 ``up_data`` and 32 ``trig_orbit``, 32 ``cfg_wdata``, 16
``trig_event`` and 12 ``trig_bunch`` input pin registers and a few more
inputs; 21 paths from u_zero_suppress ``out_sideband`` into
u_record_formatter ``write_data``; 13 scan hops inside u_own_queue, now
into entry 1 word 1. At SS, 279 of the 393 are ``up_data`` pin registers
and the rest other inputs. The input pin registers' setup at SS is 19 to
20 ps where their hold misses by 11 ps, so the round that set their clocks
(rod_port_eco_4) left them at the window that R15 describes, and the whole
route moved them by a few picoseconds. The reg-to-reg and scan-hop misses
at FF are the whole route's: it moves the wires of the gated clocks, which
the repair before it had timed as they were.

Next steps for the port, in order:

- Route the ECO's changed nets in place and keep the clock wires. Both
  levels' in-place routes now stop on DRT-1231 at an untouched pin; the
  top's stage removes the wires around the named cell and routes again,
  which the port's ECO can use too.
- Bring the port's clock latency to the plan's 200 ps at SS (about 290 ps
  now). A trial of the tree builder's options on the placed port (scratch
  runs, placement parasitics) found the gated branches to set it: without
  latency balancing the plain registers sat at about 200 ps and the gated
  ones at 330 ps (median), and the balancing puts 25 delay buffers into the
  rest. The gated subtrees (one clock gate per queue word, 129 to 402
  registers under each) need fewer levels, or their gates a place nearer
  the root.
