.. ============================================================================
.. rod_port_eco_2.rst : port of the current RTL through ECO and sign-off
.. ============================================================================

rod_port ECO 2: the current RTL, pin registers ahead of the mean
=================================================================

The port was rebuilt from synthesis of the current RTL (the chain hop's
one-cycle ready latency, design review case R13, with ``down_ready`` into
registers at the pins) and the clock tree stage that clocks the core_clk
pin registers ahead of the mean register arrival (commit 1fbe772). The
stages up to the route ran at 8 threads, the ECO stages at 12.

==========================  =========================================================
Stage                       Result
==========================  =========================================================
clock tree                  669 pin registers at 267.9 to 305.6 ps (mean 291.9) against a register mean of 298.3 ps at SS; insertion 351.1 ps; hold cells 0.96%
global route                no overflow
detailed route              ran to the end, 8,662 s (see below)
ECO, functional             routed: setup -2.3 ps, hold -63.3 ps; after port buffers and hold repair: setup -46.0 ps (TNS -18.7 ns), hold 8.0 ps
ECO, shift                  hold -29.3 ps to 8.1 ps; the port routed again whole, 6,379 s, 0 markers
finish                      2 nets renamed apart from their cells
==========================  =========================================================

The route stage's ``ROUTE_END_ITERATION=3`` stood in front of the stage
command as a prefix and reached only its ``mkdir``, so the first route ran
to the end before the ECO routed the port again whole; the extraction stage
stopped on the same fault. Both now export their variables (commits
f8fec69, b95ddad).

The clock tree stage named two new nets after their buffers
(``pin_clock_branch_0``, ``pin_clock_feed_0``). The written netlist then
failed in Yosys, and the SPEF lost those nets' parasitics, so a first
sign-off run stopped in six checks and the views read the pin registers on
that branch up to 39 ps early. The finish stage now renames such nets and
the tree stage names them apart (commit 7354402); the layout was finished
again from its ECO database.

The functional ECO buys hold at the input pin registers with setup
(``-allow_setup_violations``): hold repair on the chain receivers'
``up_data`` entries took setup from -2.3 ps to -46.0 ps.

Sign-off
--------


Whole run rod_port_4 (``signoff run signoff/rod_port.toml -j 7 --record``,
on the layout above at revision 7354402) ends SIGNOFF FAIL: 24 checks
pass, ``clocks`` and ``electrical`` fail and ``slack`` is open.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
drc, lvs               pass (258 rules of the deck)
ir                     pass: 0.160% on VDD, 0.186% on VSS (limit 1%)
power                  pass: 9.15 mW on the workload at TT
clocks, port skew      pass: core_clk 34.0 ps at SS (limit 50), rx_clk 4.2 ps
clocks, pin slew       fail: 64.5 ps at TT on 3 of 9,335 pins (limit 60)
electrical             fail: 11 pins over 320 ps of slew at SS (worst 368.6 ps)
slack, setup           open: -101.7 ps at SS in func, 404 endpoints, TNS -27.4 ns
slack, output setup    open: -20.3 ps on 24 outputs (cfg_err)
slack, hold            open: -9.8 ps at TT, -13.5 ps at FF (cfg_wdata), both modes
bench, coverage        pass: lines 100%, branches 99.6%
mutants                pass: 26 of 30 (86.7%), control 20 of 20
=====================  ==========================================================

Against run rod_port_signoff_3 (frozen RTL), setup is -101.7 ps instead of
-213.1 ps: the ``down_ready`` paths are gone with the registered ready,
and what is left are the input pins whose hold repair took setup. The slew
misses are new: 11 pins in ``u_spy_capture`` and ``u_record_formatter``
after the whole-design route, and 3 register clock pins of
``u_zero_suppress``. ``make scan-sim`` passes on this layout's netlist:
8 chains shifted at their traced lengths with every functional input
toggling.

``make floorplan-final`` on this layout (check_floorplan.tcl run on the
final database): utilization 59.6% against 54% plus or minus 2, as before
(59.7%).
