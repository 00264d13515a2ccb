.. ============================================================================
.. rod_top_eco_4.rst : the top's ECO again, on the extracted parasitics
.. ============================================================================

rod_top ECO 4: repairs on the extracted parasitics
====================================================

The top's ECO stages run again from its routed database (``route.odb``)
and that layout's extraction (``eco_input.spef``), both unchanged since
run rod_top_eco_3, on the views of the port of run rod_port_eco_4 (the
port's layout before its second post-route round; its LEF is the same).

The hold miss at bank_write_data[56]
------------------------------------

Run rod_top_eco_3 missed hold by 19.2 ps at FF from the event builder's
``write_data[56]`` into the banks' ``bank_write_data[56]``, and its record
put it down to the split net's old parasitics. The functional stage of
this run, with each later session leaving out the parasitics of the nets
that an earlier one changed (``read_spef_except``), still finished at
+6.1 ps in its own session and read -20.1 ps at FF once routed.

A probe of the functional stage's output found the cause: each repair
session ran ``global_route`` before it repaired (the global router must
hold the design before cells are resized or added), and the global route
left estimates from its guides on every net in place of the extracted
parasitics. In the probe the worst setup went from 14.5 ps to 258.4 ps
across that one command, and the path into bank_write_data[56] from -30.3
ps to +16.8 ps at FF. The repairs of run rod_top_eco_3 and of this run's
first attempt had therefore worked on those estimates. Read again after
the global route, the extracted parasitics give back the figures from
before it (setup 14.5 ps, the path -30.3 ps).

The stages now (commit 332f093):

- ``eco.tcl``, ``eco_shift.tcl``: the extracted parasitics (less the
  changed nets) are read again after the global route.
- ``eco_hold.tcl``, new: functional hold again on ``eco_func.odb`` in a
  session of its own, with the extracted parasitics of every net that the
  functional stage left alone and of the clock nets it changed, none for
  the data nets it changed. A first trial without the changed clock nets'
  parasitics read the port clock pins early and 780 endpoints (most of them
  chain_sink entries from port 7) up to 65 ps short; with them, 42
  endpoints to -41.4 ps, which 34 hold cells repaired to +6.1 ps, setup
  unchanged at 14.5 ps. The functional stage's own output (``eco_func.odb``)
  came from the earlier script, whose repairs had run on the estimates.
- ``eco_shift.tcl``: shift hold (+4.5 ps at FF after its repair) and the
  in-place route of the nets that the three sessions changed.

The route
---------

The first in-place route stopped in the router's third pass, 45 minutes
in, at a pin of an untouched register without an access point (DRT-1231,
u_trigger_control queue entry 7 ``entry_data[31]`` SI), as the port's
in-place routes had. The stage now removes the wires of the nets on and
around the cell that the router names and routes again, up to three
routes, and ``ECO_ROUTE_CLEAR`` names cells whose surroundings it clears
before the first. The second attempt cleared the wires of 145 nets around
that register first.

The second route reached 0 markers in its first try. The flow's final
report on the extracted layout (two corners, the flow SDC): setup +13.2
ps at SS, hold +15.4 ps at SS and +1.9 ps at FF; 1,107 hold cells, 2.53%
of the standard-cell area. The layout's GDS merges the port's GDS of run
rod_port_eco_5 (the port's LEF is unchanged since run rod_port_eco_3).

Sign-off
--------

Whole run rod_top (``signoff run signoff/rod_top.toml -j 14 --record``, at
revision d596703) on this layout, with the port's views, LEF and GDS of
run rod_port_eco_5. The top's ECO had timed the port by the views of run
rod_port_eco_4; sign-off reads those of the port's later layout.
SIGNOFF FAIL, 25 checks passing.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack                  setup +13.2 ps, hold +1.9 ps, both modes and every corner; the check failed only because its pending row (bank_write_data[56]) had nothing left under it, and the row is removed
clocks                 pass on every item; failed only on its stale pending row (clock pin slew, 67.6 ps in run rod_top_7), which is removed
electrical             open: 7 pins over 320 ps of slew at SS in both modes, worst eco_hold8431/A 396.5 ps, where the new stage's hold cell eco_hold_hold8451 drives a long wire to u_chain_sink entry 2 entry_word[8] SI; the stage puts its cells on nets that its session times without wires, and no slew repair on them follows
levels                 open: the port is not signed off (run rod_port, SIGNOFF FAIL)
drc, lvs, routing      pass: 0 judged markers in 322 of 1,610 windows; LVS clean against the port's LEF and GDS
ir, power              pass: 1.43% (VDD) and 1.42% (VSS) against 2%; 142.1 mW, each port at its own run's 9.16 mW
RTL and gate checks    pass: design, bench, coverage, mutants, gatesim, rtl, equiv, crossings, structure
=====================  ==========================================================

Own checks on the final layouts: the floorplan check passes (band 51.0%,
channels 6.048 um); ``make measure`` reads core_clk insertion 708.0 ps at
SS against 600 ps, skew 163.1 ps overall and 126.5 ps within port 1 at SS,
flat setup -205.5 ps at SS on scan-data pins of port 4 that port 3's
lockup latches feed (the top on the ports' views reads +13.2 ps), and
flat hold -15.9 ps at FF on the port's own misses in each copy; hold-fix
cells 2.53% of the top's standard-cell area.

Next: repair slew after the functional hold stage on estimates of the
changed nets' wires; exempt the functional mode's scan-data pins from
setup only with a proof that scan_en holds them off.
