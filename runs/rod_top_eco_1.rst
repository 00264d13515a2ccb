.. ============================================================================
.. rod_top_eco_1.rst : ECO of the routed top, port views with test_mode at 0
.. ============================================================================

rod_top ECO 1: clock pins, hold and setup on the extracted top
==============================================================

The routed top of run rod_top_route_4 (revision 20a98f0) was repaired on
its extracted layout in three stages (``make eco-top``), then finished and
merged with the port's GDS. The port's layout is that of run
rod_port_eco_1. Its views were written again with ``test_mode`` held at 0
(``flow/port_views/write_views.tcl``, revision 86c899b). The RTL is that of
the freeze. The ready-latency change of the chain came later and has no
layout yet.

Port views
----------

With ``test_mode`` free, the reset bypass inside the port gave
``core_rst_n`` a setup arc of 544.6 ps at SS, which the top timed in func,
where the bypass is closed. In shift, where it is open, the port's own
sign-off times it against its 2.5 ns input budget. With ``test_mode`` at 0
the arc is -80.5 ps, the ``test_mode`` pin loses its arcs, and nothing else
in the views changes (LEF and the other pins' arcs compared). The top's
setup on the ports' ``core_rst_n`` pins, -34.6 ps in run rod_top_route_4,
no longer misses. The layout stages up to the route were not run again
with the new views.

Functional stage (eco.tcl)
--------------------------

On the route's extraction, 10 threads, 361 s:

.. code-block:: text

   eco: routed: setup -22.8 ps (tns -53.1), hold -77.8 ps (tns -24090.2)
   eco: port clock pins at slow 323.6 328.1 313.5 313.7 297.4 301.0 309.8 308.6, fast 256.4 260.9 246.6 246.7 231.9 235.4 243.2 241.9
   eco: port clock pins sized ...: slow 323.4 327.9 321.2 321.4 328.1 331.8 334.1 332.7, fast 256.1 260.6 249.2 249.3 247.5 251.1 253.1 251.8
   eco: 10 clock buffers for 28 register clock pins over 65.0 ps at slow
   eco: input buffer on scan_in[10]
   eco: repaired, before routing: setup 6.1 ps (tns 0.0), hold 3.1 ps (tns 0.0)
   eco: hold cells 1748, 178.3 um2, 3.95% of 4510.7 um2 of standard cells

- The six H-tree buffers are sized by search, one at a time, for the least
  spread of the eight port clock pins at the worse corner.
- Register clock pins over 65 ps of slew at SS get a buffer at the far
  sinks' centre (``u_trigger_control.trig_orbit[18]``, 63 um from its
  leaf, had 97.7 ps at TT).
- Setup repair mends the reset synchroniser's paths to clock gate enables
  (-22.6 ps), and hold repair adds 1,080 delay cells.

A first run of this stage left the kit's delay cells free for
``repair_design``, which used an HB1xp67 as a wire repeater. After routing
it drove 24.4 fF at 463 ps of slew and cost 120 ps of setup on a reset
path. The delay cells now serve hold repair only.

Shift stage (eco_shift.tcl)
---------------------------

Shift mode, on the functional stage's database:

.. code-block:: text

   eco: shift mode before repair: hold -107.2 ps (tns -102512.6)
   eco: shift mode repaired, before routing: hold -106.8 ps (tns -102288.0)
   eco: shift mode: 69 cells added

The link inputs miss hold by about 110 ps at SS and 95 ps at FF in shift,
where their minimum input delay is 0, behind each port's own rx_clk tree.
A trial that let the stage repair them took three delay cells a link,
3,229 cells, and would have put the hold cells at about 10.5% of the
top's standard-cell area, against 10%. They were left unrepaired. The stage then removed every wire
and routed the top again whole, 10 threads: global route with 14 extra
iterations, detailed route 42 minutes.

==========  ========
Pass        Markers
==========  ========
0           12,321
1           1,268
2           821
3           44
4           10
5           10
6           0
==========  ========

The nets that the functional stage changed lost their extracted
parasitics in this session (STA-1651), so its clock arrivals read low and
its 69 cells rest on partial parasitics.

Final stage (eco_final.tcl)
---------------------------

The new route moved the clock wires. On its extraction the top read:

.. code-block:: text

   eco_final: routed: setup -161.7 ps (tns -3612.3), hold -42.0 ps (tns -6764.3)
   eco_final: port clock pins at slow 330.3 336.2 340.5 341.6 356.3 355.9 346.6 347.0, fast 262.1 268.0 266.3 267.4 272.5 272.1 263.5 264.0
   eco_final: port clock pins sized ...: slow 327.7 333.6 328.9 330.0 332.4 332.0 329.4 329.9, fast 258.5 264.5 259.4 260.4 259.8 259.4 257.1 257.5

The final stage sizes the H-tree buffers again and repairs setup (51
endpoints, 34 cells resized, to +0.5 ps before routing). It then routes
only the nets of changed cells, keeping every other wire. Its hold repair
was taken out. On the 130 ``chain_sink`` inputs behind port 7, which the
pin sizing made 15 ps shorter, it placed one buffer a pass, about 10
seconds each. Under ``global_route -start_incremental`` it legalized the
whole top every few buffers. Neither run had finished after 20 minutes.

The detailed route kept every other wire and took 10 minutes on 12
threads (markers 964, 22, then 0). The route of the five changed H-tree
nets came out faster than the extraction that sized their buffers, so the
sizing did not hold.

Finish
------

``finish.tcl`` placed the fillers and wrote the final database, netlist
and parasitics, and the GDS was merged with the port's (40 s). The stage's
own report (flow constraints, extracted parasitics):

.. code-block:: text

   final: core_clk   slow    4987  insertion 766.6 ps, skew 208.1 ps (top mean 628.4 ps)
   final:   slow  287.1 293.1 303.3 299.1 296.9 298.4 301.6 303.4  spread 16.4
   final:   fast  220.7 226.7 236.8 232.5 227.7 229.2 231.9 233.8  spread 16.1
   final: setup slow  worst slack -50.1 ps   u_apb_bridge.u_config_master.target_port[0] -> target_rdata[11]
   final: hold  slow  worst slack -77.4 ps, fast -63.5 ps   g_port[7].u_port/down_data[102] -> u_chain_sink.g_entry[0].entry_word[102]
   final: setup slow TNS -970.6 ps over 41 endpoints
   final: hold cells 1818, 185.5 um2, 4.11% of 4518.2 um2 of standard cells

Compared with run rod_top_route_4, the functional hold inside the top
other than the chain input from port 7 is met, the reset paths into the
ports no longer miss, and the port pins spread over 16.4 ps against 30.8.
Each full route moved the clock: the top's mean came out 28 ps later than
in run rod_top_route_4, and the insertion 76 ps later.

Sign-off
--------

``signoff run signoff/rod_top.toml -j 10 --record --out
build/signoff/rod_top_5``, from a checkout of revision b126b8d (the RTL of
the freeze), took 63 minutes and ends ``SIGNOFF OPEN``: 24 checks pass,
among them drc (322 of the die's 1,610 windows), lvs, rtl, equiv, gatesim,
bench, coverage, mutants, crossings, power (141.7 mW) and sdc.

.. code-block:: text

   OPEN  slack        setup/func/SS -50.1 ps, 42 endpoints; hold/func -77.4 (SS) -68.7 (TT) -63.5 (FF) ps, g_port[7] down_data to chain_sink;
                      hold/shift -107.2 (SS) -98.0 (TT) -91.1 (FF) ps, link inputs into the ports' link pins
   OPEN  clocks       slew/TT 73.5 ps (at most 60) on 6 of 5,930 pins, u_trigger_control.u_queue entry registers
   OPEN  electrical   slew/SS 70 pins over 320 ps (cts_place4168/A 752.6 ps), 11 at TT, 7 at FF; capacitance 3 pins (eco_hold8081/Y 32.2 fF)
   OPEN  ir           drop/VDD 6.83%, drop/VSS 7.46% (at most 2) at u_readout_fifo.g_ram[1]
   OPEN  levels       the port is not signed off

Against run rod_top_4, the reset paths into the ports and most
functional hold now meet, and the clock pin slew misses on 6 pins instead
of 23. Setup and the slew pins are worse, after the ECO's whole-design
route.

Flat design
-----------

``make measure`` on the final layouts of both levels: insertion 820.2 ps
at SS (583.0 ps at FF) against 600, skew 258.3 ps over all sinks and 80.1
ps in port 1, port pins over 16.4 ps; setup -219.1 ps at SS; core_clk
hold -80.2 ps at SS, -70.0 ps at TT, -64.0 ps at FF in both modes. With
the port's own crossing exception now applied in shift too, every other
clock meets hold in both modes, the link inputs included. The top's
-107.2 ps on the links therefore comes from the port views' hold arcs at
the link pins (81.9 ps at SS), which the flat design does not show. Hold
cells are 3.9% of the top's cell area and 3.3% of the port's, SLVT 5.9%
and 25.9%.

Own checks on the final layout
------------------------------

- ``make floorplan-final-top`` (run as its script on the final database):
  passes; the band is 51.3% full (plan 52%, limit 54%), channels 6.048 um,
  end columns 7.10 to 7.15 um.
- ``make scan-sim SCAN_SIM_LEVEL=top``: all 12 chains shift at their
  traced length and inversion (382 s).

What the run teaches
--------------------

- A whole-design route after a repair moves the clock by tens of
  picoseconds. The next top should keep its clock wires from the tree
  stage on (route them first, then keep them), so that the clock that the
  repairs see is the one that is signed off.
- The port pins should be balanced with delay at the leaves, on nets that
  are not routed again, rather than by sizing the H-tree's long nets.
- The link inputs' shift hold is a miss of the top's view-based timing
  only: flat timing meets it. Why the port views ask 81.9 ps of hold at
  the link pins is to be found before any delay is added for it.
