.. ============================================================================
.. rod_port_place_5.rst : port placement with the pins registered
.. ============================================================================

rod_port placement 5: core_clk within 11 ps at placement
========================================================

After the RTL registered ``trig_*``, ``cfg_*`` and ``port_index`` at the
pins, drove the chain and configuration outputs straight from QN and let
``down_ready`` select the output register's inputs, ``make place-port`` ran
again from synthesis on 6 threads. Synthesis gave 30,644 cells (6,297.8 um2
with the SRAM, 76 clock gates), 866 more than before, mostly the new pin
registers and the merge's input selection.

==============================  ==========
Stage                           Time (s)
==============================  ==========
Synthesis (Yosys, ORFS)         95
ORFS netlist database           20
Floorplan and scan swap         21
SRAM placement and taps         1
Pins                            1
Power grid                      2
Placement, stitch, repair       396
Timing reports (func, shift)    32 + 33
==============================  ==========

The core is 75.222 x 172.800 um (die 77.382 x 174.960 um), at 54.7% after
placement with 29,886 cells besides taps, 23.9% of them SLVT. The floorplan
check passes, with seven core_clk chains of 1,158 or 1,157 scan flops and
the rx_clk chain of 1,212 (9,318 in all). ``make early-port`` gives SIGNOFF
PARTIAL (lock, placement, constrained, exceptions and sdc pass).

.. code-block:: text

   Placed timing, mode func, stage placed: setup at slow, hold at fast, ideal clocks
   clock      check      wns_ps       tns_ps  failing
   core_clk   setup       -10.4      -1010.0      130
   core_clk   hold         -9.9      -3238.1      369
   rx_clk     setup       828.2          0.0        0
   rx_clk     hold         14.7          0.0        0

   Placed timing, mode shift, stage placed: setup at slow, hold at fast, ideal clocks
   core_clk   setup      2037.6          0.0        0
   core_clk   hold         -9.9      -3244.7      370
   rx_clk     setup      1968.7          0.0        0
   rx_clk     hold         -9.8      -1228.1      132

The target of -50 ps on core_clk and 5% of the period on every clock is met
in both modes. The 130 failing endpoints all start at ``down_ready``, which
selects the inputs of ``u_chain_merge/down_data_n[127:0]``, ``down_valid_n``
and ``down_last_n`` and so drives 130 multiplexers through a buffer tree
(-10.4 ps). The worst register-to-register path on core_clk has +243 ps
(``u_zero_suppress/out_channels[75]``).

Placed before the clock tree, hold is shown with ideal clocks only; the
failing hold endpoints are pin paths with a minimum input delay of 0, which
the top repairs for the chain hops. Not checked here: routing, IR drop with
the bench's activity.
