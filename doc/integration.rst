.. ============================================================================
.. integration.rst : datasheet for placing rod_top in a chip
.. ============================================================================

##########################################
Arrowhead-ROD integration notes
##########################################

Arrowhead-ROD is delivered as one hardened block, ``rod_top``. It contains
the eight port partitions (``rod_port``, one netlist placed eight times) and
the top logic with its 14 SRAMs. The chip places ``rod_top`` once, with no
parameters, and connects its clocks, resets, links, timing inputs, readout,
APB and test pins. The block measures 341.712 x 458.460 um, routes its
signals on M2 to M7 and carries its supply mesh on M8 and M9. The protocols
and registers behind the pins are given in the Arrowhead-ROD interface
specification, and the design in the Arrowhead-ROD specification.

Both levels are signed off, on the port of run rod_port_eco_8 and the top
of run rod_top_eco_8, with three targets of the requirements open (section
9). Sections 5, 8 and 9 give the figures of these layouts. The other
sections still give those of the earlier layouts (the port of run
rod_port_eco_6, with its earlier clock tree, and the tops of runs
rod_top_eco_6 and rod_top_eco_7), and each figure names its run.

.. figure:: ../runs/rod_top_final.png
   :width: 420px

   The routed top of run rod_top_eco_6, drawn from its GDS by
   ``scripts/render_gds.py`` with the M8 and M9 mesh uppermost. The ports
   stand in two rows of four, and the event banks, the index SRAMs and the
   readout FIFO macros lie in the band between the rows. The kit has no
   layout of the SRAMs, so they show as their routing only.


==============================================================================
1  Pins and budgets
==============================================================================

The top has 1,450 signal pins and one supply pair. The signal pins are on M4
along the west and east edges and on M5 along the north and south edges
(abstract of run rod_top_eco_7). The table gives the pins by interface.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Interface
     - Pins
     - Clock
     - Side
   * - Core
     - ``core_clk``, ``core_rst_n``
     - core_clk
     - West edge at the southwest corner
   * - Links
     - ``rx_clk_p``, ``rx_rst_n_p`` and ``link_n`` [32:0] for n = 4p to
       4p + 3, for each port p of 0 to 7
     - rx_clk_p
     - Outer edge beside port p, south for ports 0 to 3, north for ports 4
       to 7
   * - Timing
     - ``ttc_clk``, ``ttc_rst_n``, ``ttc_bunch_marker``,
       ``ttc_orbit_reset``, ``ttc_spy_command``
     - ttc_clk
     - East
   * - Readout
     - ``ro_clk``, ``ro_rst_n``, ``ro_ready`` in, ``ro_data`` [255:0],
       ``ro_valid``, ``ro_sop``, ``ro_eop`` out
     - ro_clk
     - East
   * - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr`` [11:0], ``apb_pwdata`` [31:0] in,
       ``apb_prdata`` [31:0], ``apb_pready``, ``apb_pslverr`` out
     - apb_clk
     - West
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in`` [11:0] in, ``scan_out`` [11:0]
       out
     - shift clocks (section 5)
     - West

Each mode has its own constraints (``rod_top.func.sdc`` and
``rod_top.shift.sdc`` under ``constraints/``, handed off as the SDC views).
They drive every input, the clock pins included, with BUFx4_ASAP7_75t_R and
load every output with 4 fF. Each delay is external, at the pin, and counts
from the mean arrival of the pin's clock at the block's registers
(section 2.1). The table gives the functional budgets.

==============================================================  ==================  ==================
Pins                                                            Input, min / max    Output, min / max
==============================================================  ==================  ==================
``link_*``                                                      150 / 1,400 ps
``ttc_bunch_marker``, ``ttc_orbit_reset``, ``ttc_spy_command``  1,000 / 12,000 ps
``ro_ready``                                                    0 / 1,280 ps
``ro_data``, ``ro_valid``, ``ro_sop``, ``ro_eop``                                   0 / 1,280 ps
APB inputs                                                      0 / 5,500 ps
APB outputs                                                                         0 / 5,000 ps
``scan_out``                                                                        0 ps, hold only
==============================================================  ==================  ==================

Every reset pin (``core_rst_n``, ``ttc_rst_n``, ``ro_rst_n``, ``apb_rst_n``
and ``rx_rst_n_0`` to ``rx_rst_n_7``) is asynchronous in ``func``. Each feeds
only the first stage of its domain's synchronizer, with a bound of 1,000 ps
on the path and no hold check. In ``func`` the chip must hold ``scan_en``,
``test_mode`` and every ``scan_in`` at 0, and the constraints take them as
constants. In ``shift`` every pin except the clocks has an input or output
delay of 0 to 2,500 ps against its own clock, the resets included, since
``test_mode`` bypasses their synchronizers. ``scan_in`` and ``scan_out`` take
the clock of their chain, with ``scan_in[7]`` on rx_clk_0 and
``scan_out[7]`` on rx_clk_7.

Every budget of both modes is met at every corner in run rod_top_eco_7
(sign-off of ``slack``, ``electrical`` and ``clocks`` alone, setup +12.9 ps
and hold +1.8 ps over all paths). The SDC views take the reference of each
budget from ``at_mean_arrival``, a procedure of the sign-off tool's
``sdc.tcl``, which they source and which runs in OpenROAD and OpenSTA. A
chip-level tool without it must set the mean arrivals of section 2.1 in its
place.


==============================================================================
2  Clocks
==============================================================================

2.1  Clock pins and arrival
---------------------------

Every clock has its own pin, its own reset and its own tree. The constraints
give each clock a setup uncertainty of 3% of its period and a hold
uncertainty of 8 ps. The table gives the periods and the mean arrival at the
registers after the pin, from the top's sign-off of run rod_top_eco_7.

============  ============  ==================  =========================================
Clock         Period (ns)   Setup uncertainty   Mean arrival after the pin, SS / TT / FF
============  ============  ==================  =========================================
core_clk      1.000         30.0 ps             602.8 / 467.6 / 391.5 ps
rx_clk_p      3.11876       93.6 ps             not measured at the top pin
ttc_clk       24.9501       748.6 ps            269.7 / 209.3 / 177.9 ps
ro_clk        2.560         76.8 ps             192.8 / 140.8 / 112.2 ps
apb_clk       10.000        300.0 ps            140.5 / 102.0 / 81.0 ps
============  ============  ==================  =========================================

The block takes each clock at its pin with no source latency, and its views
are written the same way (section 7), so the chip's insertion up to the pin
adds to every arc. A chip that clocks its own registers in step with the
block's must deliver the core_clk edge at the pin 602.8 ps ahead of them at
SS (467.6 ps at TT, 391.5 ps at FF). No functional pin is timed on core_clk,
since ``core_rst_n`` is asynchronous and the test pins are constants in
``func``.

On the flat design (``make measure`` on the layouts of runs rod_port_eco_6
and rod_top_eco_7) core_clk reaches its latest register or SRAM 706.6 ps
after the pin at SS, 564.5 ps at TT (shift session) and 499.6 ps at FF,
against the 600 ps that the requirements allow. The eight port core_clk pins
are reached 291.7 to 312.2 ps after it at SS, a spread of 20.6 ps against the
plan's 15 ps. Skew at SS is 162.3 ps over all sinks and 125.7 ps within the
worst port (port 1), against 100 ps and 80 ps (section 9).

Each rx_clk_p clocks port p alone, from a tree that starts at the port's
outer edge. The port's registers are clocked 177.9 ps after its rx_clk pin
on average at SS, 129.7 ps at TT and 104.4 ps at FF (sign-off run rod_port
at ee62ef0, layout of run rod_port_eco_6). The top's wire from ``rx_clk_p``
to the port pin is not measured separately.

2.2  Asynchronous relations
---------------------------

All clocks are asynchronous to one another in ``func``, the eight rx_clk
included. Every crossing runs through core_clk, and the block makes each one
itself. The table gives the pairs and how each is crossed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pair
     - Crossing
   * - rx_clk_p and core_clk
     - In port p. ``link_cdc_fifo`` holds 8 entries of 132 bits in
       flip-flops, with Gray pointers through two-flop synchronizers.
   * - ttc_clk and core_clk
     - The trigger token (orbit 32 bits, bunch 12 bits) is held stable and
       crossed by a toggle request and acknowledge. The spy target crosses
       the other way in the same way. ``TTC_DROPS`` crosses as a 16-bit
       Gray count, each bit through ``sync_2ff``.
   * - apb_clk and core_clk
     - Request and response are held stable and crossed by a toggle
       request and acknowledge.
   * - core_clk and ro_clk
     - ``readout_fifo``, four fakeregfile_128x64 macros with Gray pointers.
       The event-cut flag crosses back through ``sync_2ff``.
   * - Every domain and its partners
     - The in-reset flag and its acknowledge, through ``sync_2ff``
       (section 3).
   * - Any other pair
     - No path in ``func``. The rx_clk of two ports never meet, nor an
       rx_clk and ttc_clk, ro_clk or apb_clk, nor those three among
       themselves.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period, 1,000 ps, with its hold check a false path. No clock groups
are declared. A chip-level SDC that groups the block's clocks as
asynchronous removes these bounds, so the block's own SDC views must be read
for its paths.


==============================================================================
3  Resets
==============================================================================

Every clock has its own active-low reset pin. Each pin passes through a
two-flip-flop ``reset_sync`` in its own domain, and both assertion and
release are synchronous, because no ASAP7 scan flip-flop has an
asynchronous reset. ``rx_rst_n_p`` goes straight to the synchronizer of
port p. The core reset reaches each port through a register of its own at
the top and a second ``reset_sync`` in the port, which adds 3 ns. In
``shift``, ``test_mode`` bypasses every synchronizer and the port copies, so
each reset follows its pin.

A reset must last long enough for its synchronizer, the round trip of its
in-reset flag and acknowledge with its slowest partner, and the clearing of
both sides. The table gives the minimum length, which is also the least gap
between two pulses of one reset, with the worst assertion and release times
of the Arrowhead-ROD specification, section 5.3.

==================  ===============  ==========  ===============  =============
Reset               Slowest partner  Minimum     Assertion (ns)   Release (ns)
==================  ===============  ==========  ===============  =============
``core_rst_n``      ttc_clk          200 ns      83.9             81.9
``rx_rst_n_p``      core_clk         50 ns       21.7             24.8
``ttc_rst_n``       core_clk         200 ns      152.7            177.7
``ro_rst_n``        core_clk         50 ns       18.4             20.9
``apb_rst_n``       core_clk         100 ns      63.0             73.0
==================  ===============  ==========  ===============  =============

The chip must observe these rules.

* Every clock runs while any reset pin is low. A domain whose clock stands
  still never takes its reset, and its partners wait for its handshake.
* Each pulse lasts at least its minimum, and two pulses of one reset are at
  least that far apart.
* The resets may be asserted and released in any order and with any overlap,
  from any state. A reset of one domain alone is allowed, and its effect on
  the others is given in the Arrowhead-ROD specification, section 5.2.

At power-up it is enough to start every clock, hold every reset low for at
least its minimum and release the resets in any order. Each reset's
handshake has cleared at most its release time after its pin rises, 177.7 ns
at the longest (``ttc_rst_n``). After all resets ``ro_valid``, ``ro_sop``,
``ro_eop``, ``apb_pready`` and ``apb_pslverr`` are 0 and the first event is
event 0. The outcome of an APB access during each
reset is given in the Arrowhead-ROD interface specification, section 5.5.

``make reset-sim`` (``scripts/reset_sim``) simulates ``rod_top`` in Icarus
from a state in which every register and memory is unknown, with every
clock at its period and every reset held for exactly its minimum. Its four
runs (``ro_ready`` at 0 and 1, each with two clock gate models) check that
no control output is unknown after reset and that three APB reads return
their reset values. They passed on the RTL of revision aa15a60, the last
change under ``rtl/``. The bench runs ``test=reset_each`` and
``test=reset_min`` passed on the RTL and in gate-level simulation of the
synthesized netlist and of the routed netlist of run rod_top_eco_6
(sign-off run rod_top at ee62ef0).


==============================================================================
4  Power
==============================================================================

4.1  Supply pins and grids
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``. The table gives each
level's supply pins and grid.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Level
     - Supply pins
     - Grid
   * - ``rod_top``
     - 27 straps of each net on M9, 1.6 um wide and running the full height,
       each net every 12.5 um
     - M1 and M2 rails, M5 and M6 straps every 5.4 um over the band with
       every other M6 pair kept over the SRAMs, M7 straps of 0.544 um every
       10.8 um that feed the ports' M6 pins and, through M6, the SRAMs, and
       an M8 and M9 mesh of 1.6 um straps, each net every 12.5 um
   * - ``rod_port``
     - 40 straps of each net on M6
     - M1 and M2 rails, M5 straps every 2.16 um and M6 straps every 4.32 um

The chip feeds the block on its M9 straps. Signal wires stay on M2 to M7 in
the top and on M2 to M6 in a port, so M8 and M9 carry the supply mesh
alone.

4.2  Power by level
-------------------

Sign-off estimates power at TT in ``func`` with the activity of the bench's
sustained workload (``test=workload``, 22,393.7 ns, without glitch power).
The SRAMs count with their typical Liberty views and the macro powers that
the specification takes for the IR analysis, so every figure is an estimate.
The table gives the power by level in mW, for the port from its sign-off run
(rod_port at ee62ef0) and for the top from its sign-off run (rod_top at
ee62ef0) and a later run of ``power``, ``ir`` and ``levels`` alone, which
counted each port at its own 9.16 mW.

================================  ======  =====  =========  =====  ======  ==============
Level                             Total   Clock  Registers  Logic  Macros  Run
================================  ======  =====  =========  =====  ======  ==============
``rod_port``, each copy           9.16    2.53   2.03       0.77   3.83    rod_port_eco_6
``rod_top`` without the ports     68.85   3.75   3.39       1.85   59.86   rod_top_eco_6
``rod_top`` with the eight ports  142.2                            133.16  rod_top_eco_6
================================  ======  =====  =========  =====  ======  ==============

The port's macro figure is its capture SRAM, and the top's is its 14 SRAMs,
with the eight ports added in the last row. Leakage is 0.36 mW of the port's
figure and 1.85 mW of the top's own. Power has not been estimated on the top
of run rod_top_eco_7.

4.3  Static IR drop
-------------------

The 3% limit on static IR drop per rail is shared as 1.0% inside a port and
2.0% at the top, since the drops add. Sign-off takes every supply pin shape
of a level as an ideal supply over its whole length, so the chip's own drop
up to the M9 straps comes on top of these figures. The table gives the drop
by level and rail.

==========  ====  ===============  ======  ==========================================  ==============
Level       Rail  Drop             Limit   Worst at                                    Run
==========  ====  ===============  ======  ==========================================  ==============
rod_port    VDD   0.152%, 1.06 mV  1.0%    ``clkbuf_2_1__f_core_clk_regs``             rod_port_eco_6
rod_port    VSS   0.156%, 1.09 mV  1.0%    ``clkbuf_2_1__f_core_clk_regs``             rod_port_eco_6
rod_top     VDD   1.430%, 10.0 mV  2.0%    ``u_readout_fifo.g_ram[0].u_ram.u_ram``     rod_top_eco_6
rod_top     VSS   1.422%, 9.96 mV  2.0%    ``u_readout_fifo.g_ram[1].u_ram.u_ram``     rod_top_eco_6
==========  ====  ===============  ======  ==========================================  ==============

The port's figures come from its sign-off run and the top's from the run of
``power``, ``ir`` and ``levels`` alone. The two levels together drop 1.58%
on each rail, against 3%. IR drop has not been analysed on the top of run
rod_top_eco_7.


==============================================================================
5  Scan
==============================================================================

Every flip-flop is a scan flip-flop and every clock gate an ICG whose test
enable is ``scan_en``. In ``shift`` the test controller drives every clock
pin at 100 MHz, and ``scan_en`` and ``test_mode`` are 1. The chains are
stitched by clock domain and location after global placement. Chains 0 to 7
run through port chains 0 to 7 of ports 0 to 7 in chain order, and chains 8
to 11 hold the top's own flip-flops. The table gives each chain with the
lockup latches on it, from the chain reports of the clock tree stages that
the port of run rod_port_eco_8 and the top of run rod_top_eco_8 were built
from. The scan shift simulation traced the same lengths.

=========  ======================  ==============================  ===========  ==============
Chain      Clock                   Path                            Scan flops   Lockup latches
=========  ======================  ==============================  ===========  ==============
0 to 3     core_clk                port chain k of ports 0 to 7    9,496        8
4 to 6     core_clk                port chain k of ports 0 to 7    9,488        8
7          rx_clk_0 to rx_clk_7    port chain 7 of ports 0 to 7    9,696        8
8          core_clk                top logic                       5,122        1
9          ro_clk                  top logic                       562          1
10         ttc_clk                 top logic                       284          1
11         apb_clk                 top logic                       94           1
=========  ======================  ==============================  ===========  ==============

A port's chains 0 to 3 hold 1,187 scan flip-flops, chains 4 to 6 hold
1,186 and the rx_clk chain 7 holds 1,212. Every port chain leaves its port
through a lockup latch (DLLx1_ASAP7_75t_L, open while its clock is low), and
each top chain of its own ends in one. A load of the longest chain, chain 7,
takes 9,696 cycles, which is 97.0 us at 100 MHz.

The scan pins are on the west edge. ``scan_in[0]`` to ``scan_in[7]`` lie
level with port 0 and ``scan_out[0]`` to ``scan_out[7]`` level with port 7,
and the pins of chains 8 to 11 lie beside the band.

The shift clocks are in phase at the pins. The shift constraints give all
twelve clocks the same edge at their pins and no source latency. The trees
start at different places (core_clk at the southwest corner, each rx_clk at
its port's outer edge) and reach their registers at the different mean
arrivals of section 2.1. No chain passes between core_clk and another
clock, and every path between core_clk and another clock keeps only a setup
bound in ``shift``. Chain 7 passes from rx_clk_p to rx_clk_p+1 at each port
hop, where the lockup latch moves the launch to the falling edge. The
tolerance of the block to a phase difference between the clock pins has not
been measured.

``make scan-sim`` (``scripts/scan_sim``) shifts 256 bits through every chain
of both final netlists, at the length and inversion traced from the netlist,
with every functional input toggling, ``core_rst_n`` of the top among
them. It passed on the layouts of runs rod_port_eco_8 and rod_top_eco_8.


==============================================================================
6  Port timing model
==============================================================================

Inside the block each port is timed by its Liberty model. The top's
sign-off, its repair sessions and its own views (section 7) read it. The
chip needs it only to time the block from its parts. The model is
written for each corner (slow, typical, fast) from the routed port
(``final.odb`` with ``final.spef``) as two views.

=========  ==========================================  ================================
View       Used for                                    File
=========  ==========================================  ================================
Late       Setup checks, read as the max library       ``rod_port_CORNER.lib``
Early      Hold checks, read as the min library        ``rod_port_CORNER_early.lib``
=========  ==========================================  ================================

Each view is written by ``write_timing_model`` in an OpenROAD session of its
own, from the port's flow constraints. ``scan_en`` is left free, so one
model holds the functional and the scan arcs, and ``test_mode`` is held at 0,
since the reset bypass that it opens is timed by the port's own sign-off in
``shift``. No input has a driving cell, the clocks have no source latency,
and the clocks are propagated. The constraint arcs are scalar, so each is
written at one slew at the pin. Setup arcs are written at 80 ps, hold arcs
at 5 ps, and every input pin carries a ``max_transition`` of 80 ps, so that
neither arc reads better than the flat design while the top keeps its nets
within that slew. At SS an input pin register's setup grows by 13 ps from
20 to 100 ps of slew and its hold shrinks by 5 to 10 ps. The capture SRAM
has a typical view only, so the arcs through it are estimates.

The early view is needed because ``write_timing_model`` takes every
clock-to-output arc from the late path (Arrowhead-ROD design review, case
R16). On the late views alone the top's worst core_clk hold read 15.6 ps
above flat timing at SS, 9.0 ps at TT and 10.1 ps at FF (layouts of runs
rod_port_eco_6 and rod_top_eco_6). The top's layouts of runs rod_top_eco_6
and rod_top_eco_7 were repaired and judged on the late views alone, and the
repair sessions of run rod_top_eco_7 derated the port's arcs early to 0.90
to allow for them.

The accuracy of the model is the difference between the top timed on the
views and the flat design, at the port pins, in ``func``, with derates
removed, as ``make check-views`` measured it on the layouts of runs
rod_port_eco_6 and rod_top_eco_7 (``scripts/compare_views.tcl`` writes both
sessions of each corner, ``scripts/compare_views.py`` compares them). A
positive difference in an arrival or slack is optimistic for hold. The link
inputs are left out, since the top counts their input delay from the mean
rx_clk register inside the port. The table gives the range over the 2,696
output pins and the 3,532 input pins, in ps.

.. list-table:: Accuracy of the port views, view minus flat (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - SS
     - TT
     - FF
   * - Output arrival, early view
     - -7.8 to -1.3
     - -7.4 to -0.5
     - -7.6 to -0.3
   * - Output arrival, late view
     - -8.7 to -1.9
     - -8.1 to -0.9
     - -8.1 to -0.5
   * - Input slack, hold
     - -30.0 to +4.8
     - -28.6 to +2.8
     - -25.8 to +2.2
   * - Input slack, setup
     - -4.3 to +32.2
     - -5.1 to +28.3
     - -1.9 to +27.1

The hold side is within the check's 5 ps limit at every corner. The setup
side is not: those views wrote every constraint arc at the slew of the
port SDC's driving cell (about 15 ps), and on the long configuration and
trigger nets and the hop from port 3 to port 4 the slew at the pin was
higher, so the views read setup at those pins up to 32.2 ps better than the
flat design. The views are now written at the slews given above, which have
not yet been compared with flat timing on a layout. Sign-off reads the late view
alone, so its hold at the port outputs is read on the late launch (up to
18.3 ps optimistic at SS). Flat timing (``make measure``) covers both.


==============================================================================
7  Hand-off views
==============================================================================

``make handoff`` (``mk/handoff.mk``) writes the views of both levels into
``build/handoff/rod_port`` and ``build/handoff/rod_top``, from the final
databases that the layout rules build, which at the time of writing are
those of runs rod_port_eco_6 and rod_top_eco_7. LEVEL stands for
``rod_port`` or ``rod_top``. The table gives the views.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - Files
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - A copy of the level's ``final.gds``. The SRAMs have no layout in the
       kit and are empty cells.
   * - Netlist for timing and simulation
     - ``LEVEL.v``
     - A copy of the flow's ``final.v``, without taps, fillers or supply
       pins. The top instantiates ``rod_port`` as a module.
   * - Netlist for LVS
     - ``LEVEL.lvs.v``
     - Written from ``final.odb`` with ``-include_pwr_gnd``, every tap and
       filler kept.
   * - LEF abstract
     - ``LEVEL.lef``
     - Port from the port views rule, supply pins on M6. Top from
       ``write_abstract_lef -bloat_occupied_layers``, 1,452 pins, ``VDD``
       and ``VSS`` on M9, obstructions M1 to M9.
   * - Liberty, port
     - ``rod_port_{slow,typical,fast}.lib`` and
       ``rod_port_{slow,typical,fast}_early.lib``
     - Per corner, late and early views (section 6).
   * - Liberty, top
     - ``rod_top_{func,shift}_{slow,typical,fast}.lib``
     - One session per mode and corner, from the mode's SDC without the
       driving cell on clock inputs, source latency 0, propagated clocks,
       ``final.spef``, on the port's view of that corner. Input pins carry
       the kit's 320 ps ``max_transition``.
   * - SPEF
     - ``LEVEL_{slow,typical,fast}.spef``
     - Copies of ``final.spef``. The kit has one set of extraction rules,
       which sign-off uses at all three corners.
   * - SDC
     - ``LEVEL.{func,shift}.sdc``
     - Copies of ``constraints/``.

The top's views are written by the same ``write_timing_model`` as the
port's, so each of their clock-to-output arcs is the late one as well. Their
accuracy against the flat design has not been measured. The kit has no LVS
deck. The sign-off LVS check of each level traced the GDS metal and vias to
the cells' pins and extracted no device (sign-off runs rod_port and rod_top
at ee62ef0).


==============================================================================
8  Hold-fix cells
==============================================================================

``make measure`` counts each level's hold-fix cells
(``scripts/measure/hold_fix.tcl``) by the clock pair of the worst hold path
through each cell in the level's flow constraints, or by the scan segment
that it repairs. The port has 2,701 hold-fix cells of 196.9 um2, 3.18% of
its 6,196.5 um2 of standard cells against a limit of 8% (run
rod_port_eco_8). Every copy of the port carries them. The table gives the
port's cells.

=========================================  ======
Clock pair or scan segment                 Cells
=========================================  ======
core_clk to core_clk                       125
core_clk to core_clk, from inputs          1
core_clk to core_clk, to outputs           123
rx_clk to rx_clk                           1,124
rx_clk to rx_clk, from inputs              772
Scan chains 0 to 6                         455
Scan chain 7                               100
No timed hold path                         1
Total                                      2,701
=========================================  ======

The top has 1,455 hold-fix cells of 148.4 um2, 3.26% of its 4,554.5 um2 of
standard cells against a limit of 10% (run rod_top_eco_8). The table gives
the top's cells.

=========================================  ======
Clock pair or scan segment                 Cells
=========================================  ======
core_clk to core_clk                       998
core_clk, port 7 to top (chain hop)        135
core_clk, other paths to or from ports     32
core_clk to core_clk, from inputs          2
apb_clk to apb_clk, from inputs            44
ttc_clk to ttc_clk                         5
ro_clk to ro_clk, from inputs              1
Scan chains 0 to 7, scan_in to port 0      13
Scan chain 8                               213
Scan chains 9 to 11                        12
Total                                      1,455
=========================================  ======


==============================================================================
9  What is not signed off
==============================================================================

Both levels give SIGNOFF PASS: the port of run rod_port_eco_8 (rod_port
at 5e5ee0e, 28 checks) and the top of run rod_top_eco_8 (rod_top at
d9ea93b, 29 checks). Three targets that the sign-off does not measure stay
open in the project's pending list. The table gives each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Item
     - Figure
     - Limit
     - Run
   * - core_clk insertion (``clock_insertion``)
     - 739.4 ps at SS, 605.4 ps at TT and 531.1 ps at FF, flat, at the event
       slots' orbit registers behind their clock gates
     - 600 ps
     - rod_port_eco_8, rod_top_eco_8
   * - core_clk skew (``clock_skew``)
     - 254.3 ps over all sinks at SS, from the index SRAMs' clock pins to
       the slots' gated orbit registers; 72.4 ps in the worst port
     - 100 ps, 80 ps in a port
     - rod_port_eco_8, rod_top_eco_8
   * - Port views (``views_check``)
     - Late output arrivals up to 7.1 ps earlier than flat timing at SS on
       124 of 2,696 pins
     - 5 ps
     - rod_port_eco_8, rod_top_eco_8

The top's clock trunk builds each gated branch on its own and does not
balance it against the others, so the slots' orbit registers come about
150 ps after the top's mean register arrival at SS. Flat timing meets setup
and hold in every session nonetheless (core_clk hold +3.4 ps at FF).

The sign-off DRC deck ran on a sample of windows (322 in the top), with no
judged marker.
The accuracy of the top's own views (section 7) has not been measured.
