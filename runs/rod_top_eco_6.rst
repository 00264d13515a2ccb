.. ============================================================================
.. rod_top_eco_6.rst : whole sign-off of the top on the port of rod_port_eco_6
.. ============================================================================

rod_top ECO 6: whole sign-off on the port of rod_port_eco_6
============================================================

The top's layout is that of trial A of run rod_top_eco_5 (its ECO on port
views with the kit's slew limit at their input pins, then ``eco_vt.tcl``
and the finish stage). It was streamed again with the port GDS of run
rod_port_eco_6, and sign-off read the port views of that run, which were
written again after its third post-route round. The views' arcs moved by
up to 3.5 ps, apart from the rx_clk hold arc of ``scan_in[7]`` (+11.0 ps at
SS, +5.0 ps at FF).

Sign-off
--------

The whole run rod_top (``signoff run signoff/rod_top.toml -j 7 --record``,
at revision ee62ef0) gave SIGNOFF FAIL, with 26 checks passing, ``clocks``
and ``electrical`` failed, and ``levels`` open. The table compares it with
run rod_top_eco_4.

=====================  ==========================  ==========================
Check                  rod_top_eco_4               rod_top_eco_6
=====================  ==========================  ==========================
Setup, worst           +13.2 ps                    +13.3 ps
Hold, worst            +1.9 ps                     +1.5 ps (FF), +7.2 ps (SS)
Slew over 320 ps       7 pins (worst 396.5 ps)     none
Clock pin slew (TT)    within 60 ps                61.0 ps on one pin
IR drop                1.43% (VDD), 1.42% (VSS)    1.43% (VDD), 1.42% (VSS)
Power                  142.1 mW                    142.2 mW (run of power, ir, levels)
Cell area              4,457.5 um2                 4,476.9 um2
drc, lvs, routing      pass                        pass (0 judged markers in 322 of 1,610 windows)
levels                 open                        open (the port is not signed off)
=====================  ==========================  ==========================

``electrical`` failed only because its pending row had nothing left under
it, and the row is removed. The new slew buffers on the nets into the ports
and the threshold swaps of ``eco_vt.tcl`` leave no pin over the limit.

The one clock pin over the limit is ``u_apb_bridge.u_config_master.
port_cfg_req[1]`` (61.0 ps at TT in both modes). It sits at the east end of
the leaf net ``clknet_leaf_87_clk_tap_net``, whose BUFx24 SLVT leaf buffer
drives 17 sinks spread over 94 um with 24 fF of wire. The functional stage
put a clock buffer on the net's west end, and the route of that change made
the net longer. A buffer or a copy of the leaf buffer beside the east sinks
is the fix, and it needs another in-place route of the top.

The ``power`` figure of this run (68.85 mW) leaves out the ports. The run
started before the port's own run had finished, so ``levels`` found no run
that had judged the port's GDS and the ports counted only as their views,
which carry no power. A run of ``power``, ``ir`` and ``levels`` alone after
the port's run (``--only power,ir,levels``, out rod_top_power) counted each
port at the 9.16 mW of its own run: 142.2 mW in all, IR drop 1.43% (VDD)
and 1.42% (VSS), and ``levels`` open on the port's SIGNOFF OPEN.

Flat timing
-----------

``make measure`` on this layout and that of rod_port_eco_6 read core_clk
hold at -8.4 ps at SS on 16 endpoints, the worst from port 7's
``u_chain_merge`` ``down_data_n`` registers into the top's ``u_chain_sink``
entries. The top on the port's views reads the worst of these at +7.2 ps.
The worst core_clk hold on the views lies 15.6 ps above the flat worst at
SS, 9.0 ps at TT and 10.1 ps at FF. In the session that writes the slow
view, with its derates removed, the rising clock-to-output path of
``down_data[112]`` reads 347.6 ps early and 366.3 ps late at a 4 fF load,
and the view's ``cell_rise`` at that load is about 365 ps: the views carry
the late paths, which the top reads for hold too (design review, case R16).
The view arcs do not change when the derates are removed before
``write_timing_model``. At FF
the flat misses (-8.6 ps on 40 endpoints) are the port's own
``u_record_formatter`` paths in each copy. The flat core_clk tree measured
706.2 ps of insertion at SS, 153.7 ps of skew over all sinks and 125.7 ps
within a port.

Not run or not checked
----------------------

- The clock pin over the limit was not repaired.
- The top was not repaired for the flat hold misses at the port outputs.
