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

When this record was written the shift stage's in-place route was still
running (5,764 markers after its first pass); the finish stage, the GDS and
a sign-off run on this top have not been run.
