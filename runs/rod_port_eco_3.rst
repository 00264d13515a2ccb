.. ============================================================================
.. rod_port_eco_3.rst : port on the frozen outline, early pin and link registers
.. ============================================================================

rod_port ECO 3: frozen outline, early pin registers, link registers at the pin
================================================================================

The port was laid out again from its placement on the frozen outline of
77.328 x 175.230 um (commit 6e15280; floorplan 53.7% utilized) with the
clock tree and ECO changes of commits a059b32 to fee8178:

- the 132 link input registers on seven leaf buffers of their own at the
  rx_clk pin, and hold at the link pins repaired against links that change
  15 ps before that pin (``link_change_after_clock``), so that the views'
  hold arcs there suit the top's shift budget (design review, case R14);
- pin register groups with an input register aimed 30 ps ahead of the
  mean arrival at SS (``pin_input_clock_lead``), output groups 10 ps, and a
  clock gate whose pin registers stay late moved up the buffers above it;
- clock leaf nets whose sinks span more than 40 um split in two;
- the ECO's hold repair within setup (no ``-allow_setup_violations``), the
  inputs first to a margin of 20 ps, and slew repair with 20% room for the
  route.

The stages ran at 12 threads, beside the top's stages at 4.

==========================  =========================================================
Stage                       Result
==========================  =========================================================
clock tree                  4 clock gates moved up one stage (the chain receivers' three up-entry gates and the output gate); 2 leaf nets split; 669 pin registers 249.9 to 285.3 ps at SS (mean 266.7) against a register mean of 294.0 ps, 159.6 to 176.3 ps at FF (mean 164.1) against 181.1; link registers 76.8 to 80.5 ps at SS; insertion 346.0 ps; hold cells 2,101 (2.54% of cell area); 560 s
global route                setup -28.3 ps at SS on scan_in[5] into its chain head with scan_in timed at 850 ps; +2.3 ps with the budget of 700 ps that commit a2beb77 gave it (withdrawn at fee8178, see below)
detailed route              four passes (``ROUTE_END_ITERATION=3``), 51 markers left, for extraction only
ECO, functional             routed: setup +6.2 ps, hold -79.0 ps; after port buffers, hold and slew repair: setup -18.6 ps (TNS -1.04 ns), hold -11.3 ps (TNS -2.02 ns)
ECO, shift                  hold -116.9 ps to +9.5 ps; the port routed again whole, 0 markers; 9,172 s with the stage's repair
finish                      flow report (two corners, flow SDC): setup -39.0 ps (core_rst_n through the test-mode bypass into the aligners), hold -33.3 ps
views                       LEF identical to the one written at the clock tree stage, on which the top was placed and routed
==========================  =========================================================

The functional ECO left hold where the setup budget allowed it. The hold
misses that it reports are the inputs into their pin registers: up_data
into the chain receivers' entries (384 endpoints), trig_* into the spy
capture and cfg_wdata into the registers. In this session of two corners,
the budgets' reference register (``at_mean_arrival``) is the one nearest
the mean at both corners at once, u_own_queue/read_data[120]: 6.5 ps ahead
of the mean at SS and 14 ps ahead at FF. Sign-off reads each corner alone
and takes the register nearest that corner's mean, so its input hold at FF
reads about 13 ps better, and its input setup at SS about 7 ps worse, than
this repair saw. The repair and the sign-off therefore disagree on the
port's budgets by up to 14 ps, which the next layout must take into
account.

The output setup miss of the ECO (-18.6 ps on down_data) comes from the
port buffer that every output now has: the output registers, 10 ps ahead
of the mean, leave about 130 ps for their clock-to-output and two buffers.

Sign-off
--------

Whole run rod_port_5 (``signoff run signoff/rod_port.toml -j 7 --record``,
on the layout above at revision fee8178) ends SIGNOFF OPEN: 24 checks pass,
``slack``, ``clocks`` and ``electrical`` are open (pending rows).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
drc, lvs               pass (258 rules of the deck)
ir                     pass: 0.158% on VDD, 0.148% on VSS (limit 1%)
power                  pass: 9.19 mW on the workload at TT
bench, coverage        pass: lines 100%, branches 99.6%
mutants                pass: 26 of 30 (86.7%), control 20 of 20
rtl, equiv, gatesim    pass (rtl: 32 of 28,436 compare points by 20,000 random cycles)
sdc, constrained       pass; exceptions pass (16, the scan_in setup false path new)
clocks, port skew      fail: core_clk 69.4 ps at SS (limit 50) on 125 of 669 port registers, 52.2 ps at TT on 45, 43.2 ps at FF; rx_clk 106.6 ps at SS (limit 155.9)
clocks, pin slew       fail: 88.6 ps at TT on 2 of 9,335 pins (scan_lockup_3)
electrical             fail: 24 pins over 320 ps of slew at SS (worst u_record_formatter/grt_hold5441/A 443.2 ps), 1 at TT
slack, setup           open: -34.3 ps at SS in func, 500 endpoints, TNS -6.34 ns (trig_event[12] into u_spy_capture)
slack, output setup    open: -7.4 ps on 32 outputs (down_data)
slack, hold            open: -20.1 ps at SS, -27.9 ps at TT, -33.3 ps at FF on 12, 118 and 323 endpoints in both modes (scan hops, worst u_link_cdc_fifo's synchronizer into u_zero_suppress count_shift[59] SI); output hold -1.8 ps at FF on 4 (cfg_rdata)
=====================  ==========================================================

Against run rod_port_4 (layout rod_port_eco_2), setup goes from -101.7 ps
to -34.3 ps and its misses from 404 to 500 endpoints, output setup from
-20.3 ps to -7.4 ps, and the 3 clock pins of the long leaf net are gone;
hold goes from -13.5 ps to -33.3 ps at FF, port skew now fails and slew
misses rise from 11 to 24 pins.

What the figures show:

- The input pin registers, aimed 30 ps ahead of the mean at the tree
  stage on placement parasitics, came out up to 70 ps ahead once routed
  (request_wdata at 237.2 ps against 306.6 ps at SS). That breaks the
  port-register skew limit of 50 ps and takes the inputs' setup. The
  branches that carry them are slower on placement parasitics than
  routed, against the gated branches of the rest of the tree. Where each
  pin register group sits must be settled on the routed layout, for
  example by sizing the pin branch buffers in the ECO as the top does for
  its port pins, within about 10 to 40 ps of lead at every corner.
- The hold misses are scan hops between registers on different leaves.
  The shift stage repairs their hold on placement parasitics and the
  whole-port route that follows changes them; the slew misses come the
  same way (a delay cell of the global route stage on a net that the last
  route made longer). Both need a repair round on the routed and extracted
  port, with an in-place route of the changed nets.

``make scan-sim SCAN_SIM_LEVEL=port`` passes on this layout's netlist: 8
chains shifted at their traced lengths (1,532 shift cycles) with 372
functional input bits toggling. ``check_floorplan.tcl`` on the final
database reports one finding, utilization 60.0% against 54% plus or minus 2.

.. image:: rod_port_final.png

The routed port of this run (``flow/common/layout_image.tcl`` on its final
database, 300 pixels wide): the capture SRAM on the east wall, the cells
filling the rest of the frozen outline at 60.0%.
