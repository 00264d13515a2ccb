.. ============================================================================
.. rod_top_eco_8.rst : the top on the port of run rod_port_eco_8, signed off
.. ============================================================================

rod_top ECO 8: the top on the new port, with a post-route round
================================================================

The top was laid out again on the views of run rod_port_eco_8 (the port of
the overlapping-window capture, design review R18), with that port's clock
latency of 216.6 ps, and finished with ``make final-top NUM_CORES=8``. A
first sign-off of the result (``--only slack,clocks,electrical,crossings``)
passed ``crossings`` and failed on four items that the stages before had
left.

.. code-block:: text

   fail setup/func/SS: -0.1261 ns, core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   fail hold/func/FF: -0.019 ns, trig_orbit[0] to g_slot[6].orbit[0] (9 endpoints)
   fail slew/func/SS: g_port[5].u_port/trig_event[13] 0.0815 ns (at most 0.08)
   fail slew/func/TT (clocks): 66.7 ps on 7 tag_orbit_2 clock pins (at most 60)

Post-route round
----------------

Two stages now follow the threshold swaps (commit 1da4d33).
``eco_post.tcl`` reads the routed top with the sign-off's func constraints,
which bound each reset pin to one core period where the flow's constraints
allow the shift budget. It removes hold cells on paths that miss setup,
repairs setup by sizing, slew by ``repair_design`` and hold by hold cells,
and buffers each port input pin over 76 ps at SS beside the pin.
``eco_post_shift.tcl`` repairs shift hold, deletes a tree buffer left
without a load (``clkbuf_1_0__f_ttc_clk``), gives register clock pins over
58 ps at SS a buffer at their centre, and routes the changed nets in place.

The setup miss was the shift stage's own work. In shift ``core_rst_n`` was
timed for hold against core_clk, and its synchronizer stands 214 um from the
pin (0, 2.3 um) on a late branch of the tree (447 ps at FF against a mean of
328 ps), so hold repair put three delay cells on the pin's net. In the first
trial of the post-route round the functional round removed them, and the
shift round put four HB4 cells back, which sign-off read at -401.0 ps of
setup in func. In shift the pin reaches only D pins of scan flops (740) and
clock gate enables (32), which scan_en at 1 leaves unused. The shift
constraints now time it as an asynchronous input with the other core
inputs' shift budget of 7.5 ns and no hold check (commits c570b4e, f677f70
and d9ec055), and the top's scan shift simulation toggles it through every
shift. A bound of 1.0 ns in shift, tried first, failed 798 endpoints
that the reset bypass reaches at SS (-389.9 ps), and sign-off's constrained
check had failed the pin while its hold alone was cut. The stages ran again
from the shift stage of the ECO.

.. code-block:: text

   eco: shift mode before repair: hold -65.5 ps (tns -101.2)
   eco: shift mode: 6 cells added
   eco_vt: after the clock swaps: setup -5.3 ps, hold -19.4 ps
   eco_post: setup repaired: setup 7.6 ps (tns 0.0), hold -19.4 ps (tns -68.4)
   eco_post: slew repair stopped (RSZ-0074, net5798)
   eco_post: g_port\[5\].u_port/trig_event[13] at 80.0 ps: buffer beside the pin
   eco_post: repaired, before routing: setup 7.6 ps (tns 0.0), hold 6.2 ps (tns 0.0)
   eco_post: functional: 29 cells added
   eco_post: tree buffer clkbuf_1_0__f_ttc_clk drives no load: deleted with clknet_1_0__leaf_ttc_clk
   eco_post: 1 clock buffers for 7 register clock pins over 58.0 ps at slow
   eco_post: shift mode: 0 cells added
   eco_post: 0 violations after detailed route 1
   eco_clock: extracted: setup 9.2 ps, hold 6.2 ps
   eco_clock: 0 register clock pins over 58.0 ps at slow on 0 nets

The last stage, ``eco_clock.tcl`` (commit d9ea93b), extracts the routed
ECO again and buffers register clock pins still over 58 ps at SS. One
layout of the 1.0 ns shift bound needed it: the in-place route left
``eco_clock_net_111281`` at 84 to 101 ps at SS on pins 10 um from its
driver, and sign-off read 83.8 ps at TT and hold -4.4 ps at FF there. On a
copy of that layout the stage buffered the 7 pins, routed in 13 minutes
with no violation and left no register clock pin over 56.1 ps at SS. On
this layout it found none.

Sign-off
--------

``signoff run signoff/rod_top.toml -j 10 --record`` at revision d9ea93b
gave SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, faults
and record not applicable) and wrote the figures of ``runs/signoff.csv``.
DRC took 33 minutes of the run's 35. The table compares it with the last
whole sign-off of the top, run rod_top_eco_6 on the port of the earlier
RTL.

=========================  ==========================  ==========================
Check                      rod_top_eco_6               rod_top_eco_8
=========================  ==========================  ==========================
Setup, worst (SS)          +13.3 ps                    +9.25 ps (``target_rdata[22]``)
Hold at SS / TT / FF       +1.5 ps at worst            +17.1 / +11.8 / +6.2 ps
Setup in shift (SS)        met                         +4.43 ns
Clock pin slew (TT)        61.0 ps on one pin          45.8 ps (limit 60)
IR drop                    1.43%                       1.43% (limit 2%)
Power (TT, workload)       142.2 mW                    165.3 mW
Cell area                  4,476.9 um2                 4,554.5 um2
Hold-fix cells             2.61% (rod_top_eco_7)       3.26% (1,455 cells)
levels, drc, lvs           FAIL, pass, pass            pass
=========================  ==========================  ==========================

The power figure is an estimate from the bench's workload activity on
typical-only SRAM views. ``make scan-sim SCAN_SIM_LEVEL=top`` on
``final.v`` shifted every chain at its traced length and inversion, with
``core_rst_n`` and the other functional inputs toggling (PASS, 205 s).

Flat figures
------------

``make measure`` on the layouts of this run and run rod_port_eco_8 meets
setup and hold in every flat session, and the hold-fix and SLVT shares.
Flat timing of run rod_top_eco_7 had read core_clk hold -8.7 ps at FF.

=================================  ==============  ==============  ==============
Flat figure                        SS              TT              FF
=================================  ==============  ==============  ==============
core_clk hold, func                +24.5 ps        +11.0 ps        +3.4 ps
core_clk setup, func               +9.2 ps         -               -
core_clk insertion (600 ps)        739.4 ps        605.4 ps        531.1 ps
Skew over all sinks (100 ps)       254.3 ps        222.2 ps        204.5 ps
Skew in the worst port (80 ps)     72.4 ps         62.5 ps         61.8 ps
Port pin spread (15 ps target)     23.0 ps         15.9 ps         11.8 ps
=================================  ==============  ==============  ==============

The earliest sink is an index SRAM's clock pin and the latest an event
slot's orbit register behind its clock gate. The top's clock trunk builds
each gated branch on its own and does not balance it against the others,
so those registers come about 150 ps after the top's mean register arrival
at SS. Insertion and skew stay open.

``make check-views`` on the same layouts passes the early output arrivals
and the input setup and hold slacks at every corner, now that the views'
setup arcs are written at 80 ps of input slew. The late output arrivals
read up to 7.1 ps earlier than flat timing at SS on 124 of 2,696 pins
(``g_port[3]/down_data[70]``), against a limit of 5 ps.

Not run or not checked
----------------------

- The port was not laid out again; its figures are those of run
  rod_port_eco_8.
- The clock insertion and skew of the top were not repaired. Moving each
  gated branch's clock gate to a trunk tap of its own latency is the
  likely fix, and needs the top's clock tree stage again.
