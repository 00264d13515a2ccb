.. ============================================================================
.. rod_port_eco_1.rst : port buffers and hold repair on the routed port
.. ============================================================================

rod_port ECO 1: port buffers, hold repair in both modes, route completed
=========================================================================

The routed port of run rod_port_route_2 (four router passes, 49 markers)
was read by two sign-off checks before any change (``signoff run
signoff/rod_port.toml --only clocks,slack`` and ``--only electrical``,
revision f6c014b). Besides the known setup miss on the ``down_ready``
paths, they found three faults that the flow had not seen:

- ``electrical``: 544 ports meet logic with no buffer between (the port
  flow had no ``buffer_ports``), and 17 pins over the 320 ps slew limit at
  SS in ``u_record_formatter``.
- ``slack``, shift mode: 657 hold misses (worst -100.1 ps at SS). In shift
  mode both clocks run in phase, so the ``rx_clk``/``core_clk`` crossings,
  false for hold in the flow's functional constraints, are timed, and the
  functional inputs have a minimum delay of 0 there as well.
- ``slack``, functional mode: 385 hold misses at SS (worst -64.2 ps) on
  the pin registers of the core_clk inputs.

The ``clocks`` check passed at the port level: the pin registers lie
within the 50 ps that ASAP7 allows from the mean register arrival.

Repair
------

``flow/rod_port/eco.tcl`` reads the routed database with parasitics
extracted in a session of its own (``extract.tcl``; extraction drops the
router's patches from the database it reads), buffers every signal port
(``BUFx4_ASAP7_75t_SL``), repairs slew and repairs hold in the functional
mode without giving up setup. ``flow/rod_port/eco_shift.tcl`` then reads
the sign-off's own shift constraints and repairs hold there, leaving out
the functional inputs, whose repair in shift mode, where no setup guards
it, would cost the functional setup.

.. code-block:: text

   eco: routed: setup -16.2 ps (tns -1571.3), hold -79.8 ps (tns -21260.2)
   Inserted 382 input buffers, 177 output buffers, 5 slew buffers
   Found 564 endpoints with hold violations, inserted 100 hold buffers
   eco: repaired, before routing: setup -48.7 ps (tns -5909.5), hold -56.9 ps (tns -11846.7)
   eco: shift mode before repair: hold -71.4 ps (tns -6468.0)
   Found 140 endpoints with hold violations, inserted 311 hold buffers
   eco: shift mode repaired: hold 8.0 ps (tns 0.0)

The port buffers cost the hop paths about 30 ps of setup. The functional
hold left at the inputs is on pin registers that the tree clocks about
45 ps after the mean arrival that the budgets count from: at SS their
setup window is then narrower than the delay that hold at FF asks for,
so repair stopped, and the top, whose paths to these pins have most of a
period to spare, repairs the rest.

Three attempts that failed on the way, each stopped at its first error:
setup repair on the routed nets crashed in ``UnbufferMove`` and stopped
with RSZ-0074 in buffering moves, and sizing alone made the ``down_ready``
paths worse (-16.2 to -17.4 ps), so setup is not repaired in this stage.
An incremental detailed route, with the wires of every changed net and of
every cell within a row and 2 um of a change removed, stopped twice at 30%
of its first pass with DRT-1231 on the SE pin of an untouched register
(``u_own_queue/g_entry[1].g_word[1].word_data[15]``). The stage therefore
removes every wire and routes the port again from a fresh global route.

Run
---

The stage (revision 5e36cc7) ran on the routed database of run
rod_port_route_2. The functional repair took 128 s and inserted 1,133
hold cells. The shift repair then inserted 311, and the route from a
fresh global route (no overflow, 353,525 um) took 6,257 s and 17.6 GB on
8 threads:

==========  ========
Pass        Markers
==========  ========
0           13,388
1           2,188
2           1,553
3           101
4           4
5           3
6           3
7           0
==========  ========

``finish.tcl`` then wrote the final database, netlist and SPEF, and the
GDS (10 s) and the three views (one session a corner) were written from
them. The database was built in a folder of its own beside the port's,
so that the top's running stages kept their inputs, and then copied into
``build/rod_port``. Timing of the final report (flow SDC, slow and fast
corners, extracted parasitics):

.. code-block:: text

   worst slack max -199.96      tns max  -52,310.84
   worst slack min   -2.96      tns min       -3.68
   -199.96  u_chain_merge/down_data_n[32]$_DFF_P_/D      (down_ready, hold cells on the D pin)
    -59.61  u_record_formatter/buffer[228]$_SDFF_PP0_/D   (set_max_delay from core_rst_n)
     -2.96  u_own_queue/g_entry[0].g_word[2].word_data[45]$_DFF_P_/SI

Hold is met but for a few ps on scan links. The setup misses are those
of the port budgets: hold cells on the pin registers' inputs, and the
input buffer ahead of the reset's fan-out. The scan shift simulation
(``make scan-sim SCAN_SIM_LEVEL=port``) passed on the final netlist, all
eight chains at their traced length.

Sign-off
--------

The first whole ``signoff run signoff/rod_port.toml`` on this layout
(revision c5bee05 for the configuration, 1,946 s on 6 cores) ended
SIGNOFF FAIL. Beyond ``slack``, it failed on ``structure`` (the eight
scan lockup latches were not listed under [[allow]]) and ``crossings``
(no [[crossing]] entry at all), and on six pending rows under which
nothing failed any more (routing, drc, lvs, power, ir, clocks). The
configuration was mended (3234619), those rows removed, and the second
whole run ended SIGNOFF OPEN: 26 checks pass and ``slack`` is open.

.. code-block:: text

   setup/func/SS   -213.1 ps   down_ready[0] to u_chain_merge/down_data_n[32]; 504 of 18,988 endpoints
   output_setup/func/SS -30.5 ps   u_chain_merge/down_data_n[2] to down_data[2]; 52 of 169
   hold/func/FF      -3.0 ps   2 scan links in u_own_queue
   hold/shift/SS    -67.6 ps   u_link_cdc_fifo stored to read_words; 132 endpoints
   drc  0 violations (36 of 144 windows)   ir  0.18% VDD, 0.16% VSS   power  9.09 mW
   clocks: port registers within 20.5 ps of the mean at SS (limit 50)
