.. ============================================================================
.. rebuild_2.rst : in-place routes that cannot finish clean
.. ============================================================================

Rebuild 2: both levels laid out again with in-place routes that go on
======================================================================

Why
---

``make signoff`` on a clean checkout of revision e90acf8, on another
machine and at the thread counts that the Makefile pinned (10, 8 and 10),
stopped in the top's first clock balance round, as it had at 6 threads on
this machine at revision ff2bd00:

.. code-block:: text

   eco: detailed route 1 stopped at u_trigger_control.u_queue.g_entry\[4\].entry_data\[43\]$_DFF_P_: its 0 half-routed nets and 366 signal nets around them cleared
   eco: detailed route 2: 49 violations
   Error: clock_balance.tcl, 681 balance_1: 49 routing violations left

A pinned thread count repeats a layout only on the machine that built it.
Every in-place route stopped its stage on any marker left, and three of
them cleared wires around a register named for the layouts then on record.

Runs before the mend
--------------------

``make signoff-layouts`` at revision e90acf8 from an empty build folder,
with the three counts set to 6 on make's command line, stopped before the
clock balance, at the global route's timing gate:

.. code-block:: text

   eco_vt: after the setup swaps: setup -6.2 ps, hold 0.7 ps          (port)
   groute: setup slow  worst slack -151.3 ps
   Error: route.tcl, 155 groute: setup -151.3 ps is too far for detailed routing

The clock balance round of revision e90acf8, with its ``ECO_ROUTE_CLEAR``,
run at 9 threads on a copy of the routed top of the build below (the same
``route.odb`` and ``route.spef``), stopped in its second in-place route:

.. code-block:: text

   eco: detailed route 1 stopped at u_trigger_control.u_queue.g_entry\[10\].entry_data\[17\]$_DFF_P_: its 0 half-routed nets and 173 signal nets around them cleared
   Error: u_event_builder_u_slots_g_slot__7___u_gate_u_icg_delay_0_net 1 pin not visited #guides = 3
   Error: checkConnectivity break, net u_event_builder_u_slots_g_slot__7___u_gate_u_icg_delay_0_net
   Error: clock_balance.tcl, 681 eco: detailed route stopped (DRT-0206) and named no instance of the design

The round removes delay cells ahead of late clock gates. Each removed cell
hands its loads to the net that drove it, whose cells all stay as they
were, so the net kept its old wire, which misses the new loads. The first
version of the mend (revision 6bb623d) stopped there the same way.

The change
----------

- ``route_changed_nets`` (``flow/common/eco_nets.tcl``): an in-place route
  that runs to its end with markers, or that stops on every try, goes on
  to a whole route of the signal nets with the clock wires kept, and then
  to a whole route of every net. A stage stops only on markers left after
  that (revision c50f8b6).
- A route that stops on a net's connectivity (DRT-0206) removes that
  net's wire and is tried again, as after a pin without access, and a net
  whose pins changed counts as changed, so its wire is removed ahead of the
  route (revision d9ab12c).
- The top's ``eco_shift`` and ``eco_post_shift`` stages route through
  ``route_changed_nets``. The build sets no ``ECO_ROUTE_CLEAR``; the three
  registers stand in ``flow/retired/route_clear.mk`` and apply at revision
  e90acf8.
- Synthesis and every layout stage run on one thread count,
  ``LAYOUT_THREADS`` 9 (revision 6bb623d).

The run
-------

``make signoff NUM_CORES=9`` started from an empty build folder at
revision 6bb623d. The port's stages, on 9 threads, give every summary line
of run rod_port_eco_8 again, and its stages took 87 minutes:

.. code-block:: text

   cts: core_clk insertion 242.4 ps at SS
   eco: routed: setup -0.1 ps (tns -0.1), hold -40.4 ps (tns -163.6)
   eco_post: repaired, before routing: setup 0.2 ps at slow (tns 0.0), hold 6.1 ps at fast, 9.9 ps at slow (tns 0.0)
   eco_vt: after the setup swaps: setup 0.5 ps, hold 3.4 ps
   eco_slew: 2 nets with a pin over 288 ps at slow

The top is another layout than that of run rod_top_eco_9. Its global
route read setup -59.1 ps (gate -80 ps), and its detailed route ended with
no marker after 1,097 s. The first clock balance round stopped on DRT-0206
as described above, and the build was resumed at revision d9ab12c with
``make signoff NUM_CORES=12`` on the same build folder. The port and the
top up to ``route.spef`` were kept, their files dated after the changed
scripts so that make took them as built: their stages do not read the changed
procedures, or take the same steps with them (the port's changed-net list
and its slew stage's changed nets were computed again with the new
procedures, and came out the same, 278 and 13 nets). The round then
stopped on markers:

.. code-block:: text

   balance_1: extracted: port pins 314.1 to 355.3 ps (spread 41.1), aim 566.0 ps; top sinks 474.2 to 782.3 ps (mean 575.4); port registers about 516.1 to 633.3 ps; setup -44.9 ps
   balance_1: wires of 73 nets removed
   eco: detailed route 1 stopped at u_trigger_control.u_queue.g_entry\[10\].entry_data\[17\]$_DFF_P_: its 0 half-routed nets and 173 signal nets around them cleared
   eco: detailed route 2: 284 violations
   eco: in-place route not clean: wires of all 31084 signal nets, clock wires kept, removed for a whole route
   eco: whole route: 284 violations
   eco: whole route of the signal nets not clean: wires of all 32095 routed nets removed for a whole route
   eco: whole route: 284 violations
   Error: clock_balance.tcl, 681 balance_1: 284 routing violations left
   build/rod_top/balance_1.odb: 3697.81 s elapsed, 13255544 kB peak

Each of the three routes ran its 30 passes and held at 284 markers from
its fourth, seventh and sixth pass on. They are 204 shorts, 45 end-of-line keep-outs, 16 cut spacings
and 19 others, on M2 (89), M4 (65), M6 (45) and M3 (43). Every marker
names a clock net: the nets of the round's new delay stages
(``clk_balance_*``, many of them driving 20 registers), the H-tree's leaf nets
(``clk_h_*``) and the gated trees of the event slots and the trigger
queue. None of these nets has a non-default rule, a do-not-touch or a
special wire, and the whole route of every net starts from a global route
of its own. The clock nets are held to M4 to M7 (``set_routing_layers
-clock``), as in the route stage, whose route of the same trees before the
round ended clean.

A trial on the round's placement, written before its route, routed every
net again from a global route of its own with the clock nets allowed on
the signal layers (M2 to M7), at 9 threads. It ended clean after 7 passes:

.. code-block:: text

   passes   11659  1247  751  51  17  14  0
   diag: 0 violations

Revision e3bcaa3 sends a route whose markers name a clock net straight to
the route of every net, and revision dab3788 routes the clock nets of that
route on the stage's signal layers. Neither has run in a stage of the
top.

Results
-------

========================================  =============================  =============================
Item                                      Before (e90acf8)               After (d9ab12c)
========================================  =============================  =============================
Port layout                               6 threads: setup -6.2 ps       9 threads: rod_port_eco_8 again
                                          after the swaps
``make signoff-port``                     not run                        SIGNOFF PASS, 29 checks,
                                                                         ``record`` 18 of 18
Top, global route                         6 threads: stopped, setup      9 threads: setup -59.1 ps
                                          -151.3 ps
Top, clock balance round 1 (9 threads)    stopped, DRT-0206              stopped, 284 markers after the
                                                                         in-place and both whole routes
``make signoff-top``, own checks          not reached                    not reached
========================================  =============================  =============================

Open
----

- ``make signoff`` on a clean checkout stops in the top's first clock
  balance round on this machine at 9 threads, and at 6 threads before it,
  at the global route's timing gate. No level of this build was signed off
  by one ``make signoff`` call: ``make signoff-port`` ran on its own on the
  build's port, and the top was not laid out.
- The layouts on record stay those of runs rod_port_eco_8 and
  rod_top_eco_9, with their sign-off and their misses in
  ``signoff/pending``. The current flow builds that port again exactly at
  9 threads, but not that top.
- The mended routes took the steps above on the top's first balance round
  only. The later in-place routes (the second balance round, the ECO
  stages) did not run with them, and the route of a stage whose markers
  name a clock net (revisions e3bcaa3 and dab3788) was tried only on the
  routed gcd of the flow's examples and, as a route of its own, on the
  round's placement.
- Clock nets routed on M2 and M3 are slower than on the upper layers; the
  second balance round and the ECO stages would read them extracted, but
  their effect on insertion and skew is not measured.
- The build was resumed, not rebuilt, after revision d9ab12c.
