.. ============================================================================
.. rod_top_eco_5.rst : trials of the top's ECO on port views with slew limits
.. ============================================================================

rod_top ECO 5 (trials, not signed off)
=======================================

The top's ECO stages ran again from its routed database (``route.odb``) and
that layout's extraction, on the port views of run rod_port_eco_5 written
again with the kit's 320 ps slew limit on every input pin
(``write_views.tcl``, commit afa7d3d). No whole sign-off run was made on
these layouts; they are trials of the new stages.

Why the views carry the limit
-----------------------------

On the layout of run rod_top_eco_4, a BUFx4 (``cts_place3901``) drove
``cfg_wdata[6]`` of ports 0 to 3 along about 280 um of wire (62 fF), with
320 ps of wire delay, and port 3's pin read 961 ps of slew at SS. The
views' arcs are scalar and their pins had no limit, so neither the flow's
repair nor sign-off's ``electrical`` check saw it; about 300 port input
pins were over 320 ps.

Trial A (clock pin buffers over 58 ps at SS)
--------------------------------------------

- Functional repair: the slew repair inserted 313 buffers in 182 nets and
  resized 64 cells (setup 14.5 ps, unchanged); 526 cells added in all,
  hold +6.1 ps before routing, hold cells 2.41% of the standard-cell area.
- Functional hold stage: 37 cells; shift stage: 6 cells; the in-place
  route reached 0 markers in its first try.
- ``eco_vt.tcl`` on its own extraction: 13 pins over 288 ps at SS, 4
  cells swapped (worst: a hold cell from 396.5 ps to 277.6 ps), 0 pins
  over 320 ps after; flow figures setup 13.3 ps, hold 1.5 ps.
- ``signoff run signoff/rod_top.toml --only slack,electrical,clocks`` on
  this layout before its swap stage (out top_pre_s11, with the port views
  of rod_port_eco_5 without the limit): slack passed (setup 13.3 ps, hold
  1.5 ps); electrical passed on every item and failed only on its pending
  row; clocks failed on one pin, ``u_apb_bridge.u_config_master.
  port_cfg_req[1]`` CLK, 60.6 ps at TT against 60 (66.4 ps at SS), on a
  leaf net that the functional stage's clock buffer had split and the route
  made longer. The swap stage then took its leaf buffer to SLVT: 65.7 ps at
  SS, not re-checked at TT.

Trial B (clock pin buffers over 52 ps at SS)
--------------------------------------------

16 clock buffers for 138 register clock pins. Once routed, the flow read
hold -7.9 ps, and one buffer's net (``eco_clock_net_08176``) 61.8 ps at SS.
The threshold went back to 58 ps (commit 8feb496) and the layout of trial
A is the top's current one.
