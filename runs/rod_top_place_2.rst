.. ============================================================================
.. rod_top_place_2.rst : top placement with routing room over the banks
.. ============================================================================

rod_top placement 2: M6 cleared over the SRAMs, rows kept off the ports
=======================================================================

Three changes followed the first placement, each measured by a global
route of 5 rip-up iterations on the placed database:

- the core grid's M6 straps stop at the SRAMs' edges, so that M6 over a bank
  is left to signals (the M5 straps over each SRAM still reach its M4 pins
  and meet M6 above and below it)
- the rows above and below the banks grow from 6.48 to 8.64 um, which makes
  the band 101.52 um
- the channels between ports and the end columns keep rows only within
  40 um of the band, where the chain and scan pins are, so that no cell is
  placed where its nets must cross a port

=============================================  ========  ==============  ============
Placement                                      Band um   core_clk WNS ps  GR overflow
=============================================  ========  ==============  ============
1: M6 straps over SRAMs, 6.48 um rows          97.20     +50.9           5,607
M6 cleared, 8.64 um rows                       101.52    +59.6           769
2: as above, rows kept off the ports           101.52    +7.2            498
=============================================  ========  ==============  ============

``make place-top`` at commit bcf1950 then rebuilt the floorplan and placement
on 4 threads. The stages took:

==============================  ==========
Stage                           Time (s)
==============================  ==========
Synthesis (Yosys, ORFS)         132
Port views, three corners       31 + 22 + 26
Floorplan and scan swap         33
Ports and SRAMs                 2
Pins                            1
Taps and power grid             7
Placement, chains, repair       394
Timing reports (func, shift)    30 + 31
==============================  ==========

Floorplan
---------

The die is 368.712 x 489.240 um. The band (366.552 x 101.520 um) holds the
14 SRAMs and 23,905 of the top's 25,242 placed cells; together with their
taps they fill 46.1% of it. The rest are link and reset buffers in the edge
strips and hold room in the channels. The SRAM row (242.8 um) is centred,
with 61.88 um of logic room at each end. The scan stitch made one chain a
domain: core_clk 4,973 flops, ro_clk 560, ttc_clk 271 and apb_clk 94, and
joined port 7's chain outputs to the top's scan_out[0..7]. The placement
checks (constraints, macro positions, supplies) are clean.

.. image:: rod_top_place_2.png
   :width: 50%

Timing
------

Placed timing, SS, ideal clocks, placement parasitics, 5% OCV, 10% on the
SRAMs, uncertainties of the limits (hold at the slow and fast corners):

=========  =====  ============  =========  ============  ============
Clock      Mode   Setup WNS ps  TNS ps     Hold slow ps  Hold fast ps
=========  =====  ============  =========  ============  ============
core_clk   func   +7.2          0          +30.2         -12.4
rx_clk_*   func   +1554.4       0          +568.0        +553.9
ttc_clk    func   +11666.0      0          +41.6         +15.8
ro_clk     func   +606.1        0          +40.4         +15.1
apb_clk    func   +3828.4       0          +12.4         +0.3
core_clk   shift  +1949.3       0          +30.2         -12.4
rx_clk_*   shift  +6884.2       0          +418.0        +403.9
ttc_clk    shift  +1908.1       0          +37.5         +15.0
ro_clk     shift  +1797.5       0          +40.4         +15.1
apb_clk    shift  +2093.6       0          +12.4         +0.3
=========  =====  ============  =========  ============  ============

The worst core_clk paths in func are these:

.. code-block:: text

      7.2  u_core_reset_sync.stage2/QN -> g_port[0].u_port/core_rst_n
     36.3  u_core_reset_sync.stage2/QN -> g_port[1].u_port/core_rst_n
     79.1  u_core_reset_sync.stage2/QN -> u_event_builder.u_banks.bank_enable[7]/D
     89.0  u_core_reset_sync.stage2/QN -> u_trigger_control.u_registers.counts[0][3]/D
     94.7  u_trigger_control.now[1]/QN -> u_trigger_control.age_2[14]/D
    150.0  u_event_builder.u_reader.queue_read_pointer[0]/QN -> u_event_builder.u_reader.record_address[10]/D

One flop of ``u_core_reset_sync`` drives the synchronous reset of every
core_clk register of the top and the eight ports' ``core_rst_n`` pins. The
port view charges its ``core_rst_n`` pin about 420 ps of setup, because the
port's model is written with ``test_mode`` free and so includes the reset
bypass to all its registers. A copy of the reset register beside each port
row would give these paths room. The first register-to-register path
outside the reset has +94.7 ps.

The early sign-off run on this database (``make early-top``) gives SIGNOFF
PARTIAL: lock, placement taps, constrained, exceptions and sdc pass in both
modes.

Open
----

The global route still overflows over banks 3 and 4, next to the index RAMs
(498 after 5 iterations, 66 on M2 to 126 on M4), and was not run to the
end. Hold with ideal clocks misses by 12.4 ps on core_clk at the fast
corner and is left to the clock tree stage. All figures at the SRAM pins
rest on typical-only views and are estimates.
