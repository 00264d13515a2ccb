.. ============================================================================
.. rod_top_eco_3.rst : top on the port of run rod_port_eco_3
.. ============================================================================

rod_top ECO 3: the top on the port with its link registers at the pin
=======================================================================

The top was laid out again from its synthesis of the current RTL (the
netlist of run rod_top_eco_2, whose inputs are unchanged) on the port of
run rod_port_eco_3, with the VSS window fix of the grid (commit db4c186)
and the one-route ECO (commit 5d36691).

To finish within one working day, the stages up to the detailed route ran
beside the port's layout, on views written from the port's clock tree
database (placement parasitics, one session a corner), and its ECO stages
ran on the routed port's views and its clock latency. The LEF of those
early views is byte for byte the routed port's LEF (same outline, pins and
obstructions), so the placement and routing stand as they would on the
final views; the port's latency there was 304.7 ps against 306.6 ps routed.
The make rules build every stage on the routed port's views; this run's
early stages were started by hand with the same scripts.

==========================  =========================================================
Stage                       Result
==========================  =========================================================
floorplan, placement        placement checks clean; 334 s at 4 threads
clock tree                  core_clk insertion 618.2 ps at SS, skew 72.1 ps (estimate); port pins 1.8 ps apart; hold cells 843 (1.96%)
global route                no overflow; insertion 726.0 ps, skew 118.2 ps and port pins 39.8 ps apart at SS on global-route parasitics; setup -40.3 ps, hold -40.7 ps
detailed route              0 markers, 7,401 s at 4 threads
ECO, functional             on the routed port's views: routed setup +14.4 ps, hold -51.6 ps; 8 port clock pin buffers, H-tree sized (pins 292.9 to 297.3 ps at SS, 212.3 to 216.1 ps at FF); 3 clock buffers for 11 register clock pins; after repair setup +14.5 ps, hold +6.0 ps; hold cells 1,041 (2.38%); insertion 663.0 ps, skew 92.2 ps at SS (extracted and estimated parasitics)
ECO, shift                  hold -9.9 ps before repair (the link inputs no longer miss), +5.8 ps after, 4 cells; the changed nets routed in place
==========================  =========================================================

The shift stage's in-place route ended with 0 markers (3,350 s for the
stage at 8 threads); the finish stage and the GDS followed.

Sign-off
--------

Partial run rod_top_7 (``signoff run signoff/rod_top.toml -j 14 --only
...``, on the layout above at revision c22d72f). Left out for time: drc
(about 90 minutes at the top), and the RTL-level checks bench, coverage,
mutants, rtl and gatesim, which passed in run rod_top_6 on the same RTL. A
run with ``--only`` is no sign-off.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
lvs, macros            pass: the port's GDS, LEF and placements agree (they failed in rod_top_6 on the previous port's outline); both fail here only because their pending rows are still listed
ir                     pass: 1.43% on VDD, 1.42% on VSS (limit 2%; VSS was 5.79% in rod_top_6)
power                  pass: 142.4 mW on the workload at TT, each port counted at the 9.19 mW of run rod_port_5
electrical             pass (its pending row is still listed)
routing, placement     pass
sdc, constrained,      pass
exceptions, crossings
slack, setup           pass at SS in both modes
slack, hold            open: -9.9 ps at TT and -19.2 ps at FF on 1 endpoint in both modes (u_event_builder writer's write_data[56] into bank_write_data[56]); the link inputs' shift hold passes (-105.0 ps in rod_top_6)
clocks                 open: clock pin slew 67.6 ps at TT on 6 of 6,066 pins (worst u_core_reset_sync.stage1)
levels                 open: the port's run rod_port_5 is SIGNOFF OPEN
=====================  ==========================================================

drc ran afterwards on the same layout and GDS, alone (``signoff run
signoff/rod_top.toml --only drc -j 4 --out build/signoff/top_drc_s9``, at
revision 8c698e2, 7,126 s): the GDS holds every wire and cell of the
database, and the deck's 258 rules on 322 of the die's 1,610 windows left
0 judged markers (232,270 markers in 16 rules that stock blocks break too
are not judged). Its only failure was the pending row for drc, under which
nothing failed; the row is removed.

The hold miss at bank_write_data[56] comes from stale parasitics in the
ECO. The functional repair put a buffer (eco_wire8206) on the long net
from write_data[56] and removed the net's wires; the shift round read the
extracted SPEF again, which gave the driver's side of the split net the
whole old wire (20.7 fF against 0.6 fF once routed). That session read the
path's hold at FF as +14.3 ps; routed, it is -19.2 ps. From commit 35c75a1
on, a round leaves the nets that an earlier round changed out of the SPEF
that it reads (``scripts/spef_drop_nets.py``). The clock pins over the
slew limit sit on long clock wires, whose slew is alike at every corner:
u_core_reset_sync.stage1 read 73.5 ps at SS in the flow and 67.6 ps at TT
in sign-off, so the ECO's clock slew repair now reads 58 ps at SS in place
of 65.

The pending rows for lvs, macros, ir and electrical are removed, since
nothing fails under them.
