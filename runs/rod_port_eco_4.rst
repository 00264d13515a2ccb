.. ============================================================================
.. rod_port_eco_4.rst : post-route ECO round on the routed port
.. ============================================================================

rod_port ECO 4: a repair round on the extracted port, routed again whole
==========================================================================

A post-route round (``eco_post.tcl``, ``eco_post_shift.tcl``, commit
35c75a1 and the route changes after it) on the routed port of run
rod_port_eco_3 (``eco.odb``), with that layout's parasitics extracted in a
session of their own. It repairs what sign-off run rod_port_5 found open:
the pin registers' clocks (port skew 69.4 ps, input setup -34.3 ps), hold on
the scan hops (-33.3 ps at FF), clock pin slew (2 pins) and slew (24 pins).
Both repair rounds finished; the in-place route did not, and the port was
routed again whole. A partial sign-off run (timing) on the result passes
setup and clocks; hold and slew are open (see the end).

What the round does
-------------------

- Port budgets as sign-off counts them. Sign-off times one corner a session
  and takes the register nearest that corner's mean as the budgets'
  reference. In a session of both corners the SDC's ``at_mean_arrival``
  takes one register for both, here u_own_queue/read_data[120], whose
  arrival sat 8.1 ps from sign-off's reference at SS and 6.1 ps at FF.
  ``budgets.tcl`` moves each core_clk budget by that distance at its
  binding corner (input setup and output setup at SS, input hold and output
  hold at FF). With it the session read hold -33.3 ps at FF, as run
  rod_port_5 did.
- The 500 input pin registers take ``SDFHx1_ASAP7_75t_SL``, whose layout is
  the LVT flop's with another implant: on the routed port of run
  rod_port_eco_3 the swap gave trig_event[12] 2.9 ps of setup at SS and
  2.4 ps of hold at FF, and the chain receivers' entries 3.3 and 1.7 ps.
- Pin register clocks (``pin_clocks.tcl``): 77 groups, each the registers
  of one leaf buffer that drives pin registers. A buffer went ahead of each
  of the two feeds of the branches that the tree stage had moved up
  (BUFx4_ASAP7_75t_R ahead of pin_clock_feed_1, BUFx3_ASAP7_75t_R ahead of
  pin_clock_feed_0), and 78 leaf buffers were resized, each for the best
  worst slack of the checks that its clock moves (setup and hold into its
  registers, setup out of them), within 45 ps of each corner's mean and
  62 ps of clock slew at SS. The worst group slack went from -32.8 ps to
  -4.1 ps: the groups are then limited by their own window (setup at SS
  against hold at FF), which the derates on about 300 ps of latency on
  both sides of a port path leave a few picoseconds wide (design review,
  case R13).
- Setup by resizing the cells in place (``repair_timing -setup
  -match_cell_footprint`` without buffering, gate cloning or pin swaps):
  255 cells, 47 of them threshold swaps that keep their wires and 208
  larger cells whose nets are routed again (the kit's Liberty gives no
  footprint that would hold them to one size). Setup at SS went from
  -39.0 ps to +0.5 ps in the flow's session, with the flow SDC's
  test-mode reset paths among the repaired ones.
- Clock pins over 58 ps at SS: 2 buffers.
- Slew (20 pins), then hold within setup at a margin of 6 ps: 652 hold
  cells. Hold after the functional round -5.8 ps at FF and -9.5 ps at SS
  in that session; in shift mode -24.4 ps at FF before and +6.8 ps after
  the shift round (7 cells). 659 cells were added in all and 1,077 nets
  changed.
- The shift round reads the extracted parasitics of every net except the
  1,077 that the functional round changed (``scripts/spef_drop_nets.py``):
  the parasitics of a changed net describe its old wiring (see run
  rod_top_eco_3's hold miss at bank_write_data[56]).

The route
---------

The changed nets were routed in place, the other wires kept. Three routes
at 12 threads stopped in the router's third pass, 30 to 45 minutes in, on
a pin of an untouched register without an access point (DRT-1231):
u_spy_capture g_slot[1].bunch[10] (SE), then u_zero_suppress
count_sideband[55] (SI), then u_own_queue read_data[63] (D). Pin access
had been computed afresh for every cell before the first of them, and
each later route started with the wires around the last stop removed.
The three routes left 717, 1,428 and 2,138 markers after their second
pass. The port's ECO therefore routes the port again whole, as its
shift stage did in run rod_port_eco_3. With the scripts of 7892c8c the
shift round ran again (the same 7 cells) and the whole route, at 12
threads, reached 0 markers in 1 h 27 min of detailed routing. The shift
script was edited while that run went on, and OpenROAD reads its script as
it goes: after the route it read a stray ``_connect`` from the new file and
stopped, after the database was written (the report holds the route's
lines; the finish stage connects the supplies again). The finish stage, GDS
and views followed (``make`` with the earlier stages held by ``-o``); the
port's LEF is byte for byte the one of run rod_port_eco_3.

A probe of the functional round's database in a session of its own found
a weakness of the round: there the SDC chose another reference register
(u_spy_capture token_valid, 36.9 ps from sign-off's at SS and 25.6 ps at
FF), since the SDC picks it before the parasitics are read. The budgets'
correction covers the binding corners, but the other corner's checks are
then off by the difference of the two distances, 11 ps of pessimism on
the input hold at SS in that session. After this run both rounds read the
parasitics before the SDC, and the functional round sets its budgets again
once the pin clocks have moved (the mean moves by about 2 ps with them).
Read so, on eco.odb, the SDC's reference (g_aligner[0] word 0
stored[31]) sat 0.3 ps from sign-off's at SS and at FF, and the session
read hold -33.3 ps at FF, as run rod_port_5 did. The route of this run
continues from the functional round of 35c75a1's scripts; the make rules
will run the rounds again with these.

Sign-off
--------

Partial run rod_port_post_s9 (``signoff run signoff/rod_port.toml --only
timing -j 14``, at revision 64d5b3e, on the layout above). A run with
``--only`` is no sign-off; drc, lvs, ir, power and the RTL-level checks
last ran on the layout of run rod_port_eco_3 (run rod_port_5). The routing
check ran alone afterwards.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
clocks                 pass: port-register skew within 50 ps at every corner (69.4 ps at SS in rod_port_5), clock pin slew within 60 ps at TT; its pending row is removed
slack, setup           pass: +1.1 ps worst, output setup passes (-34.3 ps and -7.4 ps in rod_port_5)
slack, hold            open: -17.1 ps at SS, -17.6 ps at TT, -22.8 ps at FF on 166, 134 and 174 endpoints in both modes (worst trig_bunch[6] into u_spy_capture token_bunch[6] at SS and TT; a scan hop into u_own_queue word_data[107] SI at FF); -33.3 ps at FF in rod_port_5
electrical             open: 5 pins over 320 ps of slew at SS (worst u_record_formatter/_10136_/A 346.6 ps); 24 in rod_port_5
sdc, constrained,      pass
exceptions, corners,
parasitics
routing                pass, in a run of its own (rod_port_post_s9_routing, ``--only routing``): 0 opens, shorts and rule markers, 278,840 um of wire
=====================  ==========================================================

The flow's own report on the final database (two corners, the flow SDC)
read setup -14.2 ps (down_data outputs) and hold -30.7 ps at FF on the
input pin registers. The input hold misses come after the round: the
functional round read the pin registers' hold within 6 ps at FF. The
probable cause, not yet checked, is that the round timed each clock net
whose leaf buffer it resized without its wire (the resizer drops a
changed net's extracted parasitics, and the round has no placement
estimates to put in their place), so it set the pin registers earlier
than they sit once routed. The next round should time the resized clock
nets with estimates of their wires, or measure each candidate on the
routed layout, and repair hold on the final route's extraction.
