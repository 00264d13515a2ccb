.. ============================================================================
.. rod_port_eco_6.rst : third post-route round, routed in place
.. ============================================================================

rod_port ECO 6: third post-route round, routed in place
=========================================================

The third post-route round (``ECO_ROUND=3``, commit e520a7e, make rule of
commit ee62ef0) ran on the routed layout of run rod_port_eco_5
(``eco_post2.odb``) with that layout's own extraction
(``eco_post3_input.spef``). Unlike the earlier rounds, the changed nets were
routed in place and the clock wires stayed as they were, because the whole
route of round 2 had moved a gated branch's clock by up to 35 ps at FF.
``eco_vt.tcl`` then checked slew by threshold swaps on the routed layout,
and the port was finished, streamed and given new views (``make`` with the
earlier stages held by ``-o``).

The round
---------

The functional session read the extracted layout at setup +0.7 ps at SS and
hold -15.9 ps at FF and -11.4 ps at SS. Two ``u_record_formatter`` buffer
registers over the slew limit less 20% took the SLVT flop. Hold repair
within setup added 108 cells, which took FF hold to -10.9 ps. What is left
is the input pin registers, which the repair cannot reach (design review,
case R15). The shift session needed no cell (hold +7.0 ps at FF after the
global route).

The in-place route first stopped on DRT-1231 at the SE pin of an untouched
``u_link_cdc_fifo`` register and kept 772 markers through 60 passes. The
stage now removes the signal wires within 0.5 um of the unrouted nets'
cells (4,332 nets) and those around the cell that the router named (135
nets) ahead of the route, and keeps every clock wire. The route then ended
with no violation. ``eco_vt.tcl`` found no pin over 288 ps at SS and
swapped nothing.

.. code-block:: text

   eco_post: repaired, before routing: setup 0.7 ps at slow (tns 0.0), hold -10.9 ps at fast, -11.4 ps at slow
   eco_post: 108 cells added
   eco: wires of 4332 signal nets within 0.5 um of the unrouted nets' cells removed ahead of the route
   eco: detailed route 1: 0 violations
   eco_vt: routed: setup 0.6 ps, hold -11.2 ps

Sign-off
--------

The whole run rod_port (``signoff run signoff/rod_port.toml -j 8 --record``,
at revision ee62ef0) on this layout gave SIGNOFF OPEN, with 26 checks
passing and ``slack`` open on hold alone. The table compares it with run
rod_port_eco_5.

=====================  ==========================  ==========================
Check                  rod_port_eco_5              rod_port_eco_6
=====================  ==========================  ==========================
Setup, worst           +1.2 ps                     +1.1 ps
Hold at SS             -11.4 ps, 393 endpoints     -11.0 ps, 413 endpoints
Hold at TT             -11.4 ps, 192 endpoints     -11.5 ps, 234 endpoints
Hold at FF             -15.9 ps, 206 endpoints     -10.6 ps, 203 endpoints
Register skew (SS)     38.2 ps                     38.5 ps (limit 50)
Clock pin slew (TT)    40.0 ps                     39.9 ps (limit 60)
Register latency       about 290 ps at SS          291.5 ps at SS (mean)
IR drop                0.155%                      0.156% (limit 1%)
Power                  9.16 mW                     9.16 mW
Cell area              6,245.4 um2                 6,253.3 um2
drc, lvs, routing      pass                        pass (0 judged markers)
=====================  ==========================  ==========================

Every hold miss at SS and TT is an input pin register (at SS, 299 on
``up_data``, 32 each on ``trig_orbit`` and ``cfg_wdata``, 16 on
``trig_event``, 12 on ``trig_bunch`` and 22 on other inputs). At FF, 197
of the 203 are input pin registers. The other six are register paths inside
``u_record_formatter``, five from its ``buffer`` registers into
``write_data`` (worst ``buffer[54]`` at -9.4 ps, whose register took the
SLVT flop for slew in this round) and one from ``u_zero_suppress``
``out_sideband[2]`` at -0.2 ps. The scan hops into ``u_own_queue`` that
round 2's whole route had opened are closed.

The input window at SS was read from the run's own layout, parasitics and
SDC in OpenSTA (``cfg_wdata[27]`` into ``u_port_registers``). The budget
reference register is clocked at 271 ps early and 312 ps late, and the pin
register at 249 ps early and 284 ps late. The two clock paths share nothing
below the pin, so on-chip variation takes 75 ps of the window, and setup
(+18.8 ps) and hold (-10.4 ps) leave 8.4 ps between them. The fix remains
a shorter port clock tree (design review, case R15).

Not run or not checked
----------------------

- The six register paths at FF were not repaired. A fourth round would
  take them, but the port's clock tree is to be built again for case R15,
  which repeats every post-route round.
- The mutants check passed with its four known survivors, which are listed
  in the specification.
