.. ============================================================================
.. rod_port_place_2.rst : port placement with two queue records
.. ============================================================================

rod_port placement 2: internal paths meet 1 GHz, pins do not
============================================================

``make place-port`` rebuilt the port from a clean synthesis with
OWN_QUEUE_RECORDS = 2 (29,778 cells) on 6 threads. The stages took:

==============================  ==========
Stage                           Time (s)
==============================  ==========
Synthesis (Yosys, ORFS)         107
ORFS netlist database           27
Floorplan and scan swap         22
SRAM placement and taps         1
Pins                            1
Power grid                      3
Placement, stitch, repair       503
Timing reports (func, shift)    30 + 36
==============================  ==========

The floorplan reads the netlist and sizes the core at 54% of 6,931.3 um2 of
cells and SRAM: 74.736 x 171.990 um, die 76.896 x 174.150 um. After
placement the core holds 55.0% (cells, taps and SRAM), 29,522 cells besides
taps, 23.0% of them SLVT. ``make check-floorplan-port`` passes: SRAM in R0
against the east wall, halo clear, pin room kept, 557 pins on their edges,
seven core_clk chains of 1,148 scan flops and one rx_clk chain of 1,212, each
ending in its lockup latch.

Timing
------

Placed timing, with ideal clocks and placement parasitics:

.. code-block:: text

   Placed timing, mode func, stage placed: setup at slow, hold at fast, ideal clocks
   clock      check      wns_ps       tns_ps  failing
   core_clk   setup      -207.0     -74385.9      659
   core_clk   hold         -9.2      -3414.2      458
   rx_clk     setup       807.2          0.0        0
   rx_clk     hold         14.6          0.0        0

   Placed timing, mode shift, stage placed: setup at slow, hold at fast, ideal clocks
   core_clk   setup      2035.4          0.0        0
   core_clk   hold         -9.2      -3418.0      459
   rx_clk     setup      2026.8          0.0        0
   rx_clk     hold         -9.8      -1125.6      132

The worst register-to-register path on core_clk has +210 ps
(``u_zero_suppress/out_channels[83]``), and the rx_clk to core_clk bound has
+758 ps. Every failing path starts or ends at a core_clk pin:

=============================================================  ========  =========
Start and end points                                           Worst ps  Endpoints
=============================================================  ========  =========
``port_index[*]`` to ``u_own_queue`` read state and            -207      about 290
``u_chain_merge/down_data``, ``skid_word``, ``up_ready``
``trig_valid`` to ``u_spy_capture/slot_timer``,                -172      206
``count_flat``, ``link_status``, slot state, header gates
``port_index[*]`` to ``u_port_registers/cfg_rdata``            -54       3
``cfg_req`` to ``u_port_registers/request_*``                  -43       40
``up_valid`` to ``u_chain_merge`` entry gates, write pointer   -36       3
``u_chain_merge/down_data``, ``down_last`` to their pins       -27       114
=============================================================  ========  =========

Diagnosis
---------

As in the first placement, the miss is in the RTL at the pins, not in the
flow: ``port_index`` and ``trig_valid`` feed several gates before their
first register, though the specification registers every core_clk pin at
the pin. With those two registered the worst remaining path would be about
-54 ps, and -43 ps with ``port_index`` no longer in the read data mux. The
outputs lose 27 ps because the scan flop has only QN, so every output pin is
an inverter and a wire away from its register.

The early sign-off run on this database (``signoff run --early``) passes
lock, placement (taps), constrained and exceptions; its sdc check fails only
because ``signoff/rod_port.toml`` gives no ``[[timing.port]]`` budgets. With
the project's own budgets added (850 ps on core_clk pins, 1.40/0.15 ns on the
links, 2.5 ns in shift) the same run gave SIGNOFF PARTIAL.

The shift report holds ``scan_en`` at the flops' SE pins instead of the
port, and leaves the clock gates' SE free. Read as committed, the shift SDC
left 11,002 endpoints unconstrained in OpenSTA, because an ICG whose SE is a
constant 1 passes no clock edge there:

.. code-block:: text

   Warning: There are 11002 unconstrained endpoints.

Pins registered, as estimated in a scratch copy
-----------------------------------------------

To see what the RTL fix would give, a scratch copy of the repository placed
the same netlist with ``trig_*`` and ``port_index`` given a 60 ps input delay
in the flow and func SDCs, the clock-to-output of a register at the pin. The
copy is not committed.

.. code-block:: text

   timing func: core_clk   setup       -14.8        -27.0        3
   timing func: rx_clk     setup       832.0          0.0        0
   timing shift: core_clk  setup      2038.5          0.0        0

The three endpoints left are ``up_valid`` to ``u_chain_merge/up_ready`` and
``up_count[1:0]`` (-14.8 ps), inside the -50 ps target, and the output pins
then met their budget.

Repeatability and failure cases
-------------------------------

A fresh clone of the repository ran ``make place-port`` in 10 min 35 s and
gave the same figures to the last digit. The stage checks were seen to fail
on bad inputs: an SDC naming ``cfg_request`` stopped the stage (``SDC: port
'cfg_request' not found``, exit 1), and the placement checks run on the
unplaced, unstitched grid database reported ``There are 9248 unconstrained
endpoints`` and ``PSM-0069`` on VDD and VSS, exit 1.

Not checked here: hold with a real clock tree, routing, IR drop.
