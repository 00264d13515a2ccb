.. ============================================================================
.. rod_top_eco_7.rst : top ECO with the port's arcs derated for hold
.. ============================================================================

rod_top ECO 7: the port's arcs derated in the repair sessions
==============================================================

The top's ECO stages ran again from its routed database (``route.odb``) on
the port views of run rod_port_eco_6, with the port clock latency of that
run (291.5 ps). The repair sessions now derate the port's arcs early to
0.90 (commit 6df67b1), because the views carry the late clock-to-output
path of each arc, which the top also reads for hold (design review, case
R16). Flat timing of run rod_top_eco_6 had read core_clk hold at -8.4 ps
at SS at port 7's outputs, where the views read +7.2 ps.

The stages
----------

The table compares the flow's figures with trial A of run rod_top_eco_5,
whose layout run rod_top_eco_6 signed off.

==================================  ==================  ==================
Figure                              rod_top_eco_6       rod_top_eco_7
==================================  ==================  ==================
Functional hold before repair       -65.8 ps            -83.4 ps
Functional stage, cells added       526                 565
Functional hold stage, cells        37                  46
Shift stage, cells                  6                   7
In-place route                      0 markers           0 markers
eco_vt: setup, hold                 13.3 ps, 1.5 ps     12.9 ps, 1.8 ps
==================================  ==================  ==================

A new stage after ``eco_vt.tcl`` put a buffer beside each register clock
pin still over 58 ps at SS on the routed layout. Its only pin was
``port_cfg_req[1]``. The in-place route stopped on a pin without access
(DRT-1231) at ``u_trigger_control.age_2[10]``, and the route after it kept
16 shorts between the rerouted leaf net ``clknet_leaf_87_clk_tap_net`` and
signal wires through every pass, so the stage stopped. It was withdrawn
(commits 053a4e4 and 6e355cf), and the layout was finished from
``eco_vt.odb``.

Checks
------

``signoff run signoff/rod_top.toml --only slack,electrical,clocks`` (out
rod_top_eco7, at revision 6e355cf) passed ``slack`` (setup +12.9 ps, hold
+1.8 ps) and ``electrical``. ``clocks`` failed on 3 clock pins at TT in
both modes, the worst ``port_cfg_req[1]`` at 65.1 ps against 60. Its leaf
net came out of the route at 70.6 ps at SS, which ``eco_vt.tcl`` brought
to 69.8 ps by the SLVT flavour of its leaf buffer.

Three flat sessions of ``make measure`` on this layout and that of run
rod_port_eco_6 give the effect of the derate.

==================================  ==================  ==================
Flat core_clk                       rod_top_eco_6       rod_top_eco_7
==================================  ==================  ==================
Hold, func, SS                      -8.4 ps             +13.2 ps
Hold, func, FF                      -8.6 ps             -8.7 ps
Hold, shift, TT                     +0.9 ps             +6.1 ps
Setup, func, SS                     +13.3 ps            +12.9 ps
Insertion, SS                       706.2 ps            706.6 ps
Skew over all sinks, SS             153.7 ps            162.3 ps
==================================  ==================  ==================

The worst flat hold at SS is now +13.2 ps, still at port 7's outputs into
``u_chain_sink``. At FF the flat misses are the port's own
``u_record_formatter`` paths in each copy, as before.

Not run or not checked
----------------------

- No whole sign-off run was made on this layout. DRC, LVS, IR drop, power
  and the RTL and gate checks were not run on it.
- The flat sessions func TT, shift SS, shift FF and the abstract sessions
  were not run on it, nor the floorplan check and the scan shift
  simulation.
- The three clock pins over the limit were not repaired.
