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

The layout figures in these notes are those of the port of run
rod_port_eco_8 and of the top of run rod_top_eco_9, laid out on that port,
wherever no other run is named. The current flow builds that port again
exactly, but its build of the top stops in the clock balance stage
(section 9). The design is not signed off, because the flat core_clk
insertion and skew miss their targets of the requirements, the port views
fail the project's ``make check-views``, and ``make signoff`` does not
finish.

.. figure:: ../runs/rod_top_final.png
   :width: 420px

   The top of run rod_top_eco_9. The eight ports stand in two rows of four,
   each with its capture SRAM against one side wall, and the top's SRAMs lie
   in the band between the rows.


==============================================================================
1  Pins and budgets
==============================================================================

The top has 1,450 signal pins and one supply pair. The signal pins are on M4
along the west and east edges and on M5 along the north and south edges
(final layout of run rod_top_eco_9). The table gives the pins by interface.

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

The top's sign-off of run rod_top_eco_9 times every budget of both modes at
every corner, with worst slacks of +27.6 ps for setup and +6.2 ps for hold
over all paths. The SDC views take the reference of each budget from
``at_mean_arrival``, a procedure of the sign-off tool's ``sdc.tcl``, which
they source and which runs in OpenROAD and OpenSTA. A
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
registers after the pin, from the top's sign-off of run rod_top_eco_9.

============  ============  ==================  =========================================
Clock         Period (ns)   Setup uncertainty   Mean arrival after the pin, SS / TT / FF
============  ============  ==================  =========================================
core_clk      1.000         30.0 ps             536.8 / 425.5 / 363.5 ps
rx_clk_p      3.11876       93.6 ps             not measured at the top pin
ttc_clk       24.9501       748.6 ps            220.1 / 165.2 / 136.8 ps
ro_clk        2.560         76.8 ps             184.5 / 134.4 / 106.7 ps
apb_clk       10.000        300.0 ps            133.6 / 96.8 / 76.7 ps
============  ============  ==================  =========================================

The block takes each clock at its pin with no source latency, and its views
are written the same way (section 7), so the chip's insertion up to the pin
adds to every arc. A chip that clocks its own registers in step with the
block's must deliver the core_clk edge at the pin 536.8 ps ahead of them at
SS (425.5 ps at TT, 363.5 ps at FF). No functional pin is timed on core_clk,
since ``core_rst_n`` is asynchronous and the test pins are constants in
``func``.

On the flat design (``make measure`` on the layouts of runs rod_port_eco_8
and rod_top_eco_9) core_clk reaches its latest register 654.6 ps after the
pin at SS, 540.6 ps at TT and 477.4 ps at FF, against the 600 ps that the
requirements allow. The latest sink is an event slot's register behind its
clock gate (``u_event_builder.u_slots.g_slot[4].orbit[10]``), and the
earliest at SS is the clock pin of port 4's capture SRAM. The eight port
core_clk pins are reached 297.7 to 342.9 ps after the die pin at SS, a
spread of 45.2 ps against the plan's 15 ps, and the registers of ports 0
and 1, whose pins are the latest, reach 624.5 ps. Skew at SS is 142.1 ps
over all sinks and 72.4 ps within the worst port, against 100 ps and 80 ps
(section 9).

Each rx_clk_p clocks port p alone, from a tree that starts at the port's
outer edge. The port's registers are clocked 210.0 ps after its rx_clk pin
on average at SS, 155.8 ps at TT and 126.8 ps at FF (sign-off of run
rod_port_eco_8). The top's wire from ``rx_clk_p`` to the port pin is not
measured separately.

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
their reset values. They passed on the RTL of revision 10eab51, which
follows the last change under ``rtl/``. The bench runs ``test=reset_each``
and ``test=reset_min`` passed on the RTL, and in gate-level simulation of the
synthesized and final netlists of the port of run rod_port_eco_8 from three
random starts and from all ones (its sign-off). On the synthesized and final
netlists of the top of run rod_top_eco_9, the top's sign-off passed 24 of 24
gate-level runs, these two among them.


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
The table gives the power by level in mW, for the port from its sign-off of
run rod_port_eco_8 and for the top from its sign-off of run rod_top_eco_9,
which counts each port at the figure of the port's row.

================================  ======  =====  =========  =====  ======  ==============
Level                             Total   Clock  Registers  Logic  Macros  Run
================================  ======  =====  =========  =====  ======  ==============
``rod_port``, each copy           12.08   5.15   2.30       0.80   3.83    rod_port_eco_8
``rod_top`` without the ports     69.46   4.49   3.34       1.77   59.86   rod_top_eco_9
``rod_top`` with the eight ports  166.1                            156.50  rod_top_eco_9
================================  ======  =====  =========  =====  ======  ==============

The port's macro figure is its capture SRAM, and the top's is its 14 SRAMs,
with the eight ports added in the last row. Leakage is 0.33 mW of the port's
figure and 1.85 mW of the top's own.

4.3  Static IR drop
-------------------

The 3% limit on static IR drop per rail is shared as 1.0% inside a port and
2.0% at the top, since the drops add. Sign-off takes every supply pin shape
of a level as an ideal supply over its whole length, so the chip's own drop
up to the M9 straps comes on top of these figures. The table gives the drop
by level and rail.

==========  ====  ================  ======  =========================================  ==============
Level       Rail  Drop              Limit   Worst at                                   Run
==========  ====  ================  ======  =========================================  ==============
rod_port    VDD   0.175%, 1.23 mV   1.0%    ``core_trunk_0``                           rod_port_eco_8
rod_port    VSS   0.172%, 1.20 mV   1.0%    ``core_root_buffer``                       rod_port_eco_8
rod_top     VDD   1.425%, 9.97 mV   2.0%    ``u_readout_fifo.g_ram[0].u_ram.u_ram``    rod_top_eco_9
rod_top     VSS   1.428%, 10.00 mV  2.0%    ``u_readout_fifo.g_ram[1].u_ram.u_ram``    rod_top_eco_9
==========  ====  ================  ======  =========================================  ==============

Both levels' figures come from their sign-off runs. The two levels together
drop 1.60% on VDD and 1.60% on VSS, against 3%.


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
the port of run rod_port_eco_8 and the top of run rod_top_eco_9 were built
from.

=========  ======================  ==============================  ==========  ==============
Chain      Clock                   Path                            Scan flops  Lockup latches
=========  ======================  ==============================  ==========  ==============
0 to 3     core_clk                port chain k of ports 0 to 7    9,496       8
4 to 6     core_clk                port chain k of ports 0 to 7    9,488       8
7          rx_clk_0 to rx_clk_7    port chain 7 of ports 0 to 7    9,696       8
8          core_clk                top logic                       5,122       1
9          ro_clk                  top logic                       562         1
10         ttc_clk                 top logic                       284         1
11         apb_clk                 top logic                       94          1
=========  ======================  ==============================  ==========  ==============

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
them. It passed every chain of the port of run rod_port_eco_8, and on the
top of run rod_top_eco_9 it passed every chain, at the lengths of the table
above.


==============================================================================
6  Port timing model
==============================================================================

Inside the block each port is timed by its Liberty model. The top's
sign-off, its repair sessions and its own views (section 7) read it. The
chip needs it only to time the block from its parts. The model is
written for each corner (slow, typical, fast) from the routed port
(``final.odb`` with ``final.spef``) as two views.

=========  ==========================================  =============
View       Used for                                    File
=========  ==========================================  =============
Late       Setup checks, read as the max library       ``rod_port_CORNER.lib``
Early      Hold checks, read as the min library        ``rod_port_CORNER_early.lib``
=========  ==========================================  =============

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
rod_port_eco_8 and rod_top_eco_9 (``scripts/compare_views.tcl`` writes both
sessions of each corner, ``scripts/compare_views.py`` compares them). A
positive difference in an arrival or slack is optimistic for hold. The link
inputs are left out, since the top counts their input delay from the mean
rx_clk register inside the port. The check compares the rise and the fall
edge of each pin that it covers, which gives 2,696 edges on the 1,348 output
pins of the eight ports and 3,532 edges on 1,766 of their input pins. The
table gives the range over those edges, in ps.

.. list-table:: Accuracy of the port views, view minus flat (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - SS
     - TT
     - FF
   * - Output arrival, early view
     - -6.4 to -1.7
     - -6.1 to -1.2
     - -6.0 to -0.9
   * - Output arrival, late view
     - -6.7 to -2.2
     - -6.3 to -1.5
     - -6.2 to -1.2
   * - Input slack, hold
     - -9.9 to +2.7
     - -8.5 to +2.3
     - -7.4 to +1.8
   * - Input slack, setup
     - -18.7 to -4.5
     - -16.6 to -3.6
     - -14.6 to -2.2

The check allows each difference 5 ps on the optimistic side, and each
arrival 10 ps on the pessimistic side. The late output arrivals exceed the
optimistic limit on 106 rise or fall edges of 57 output pins at SS (46 edges
of 24 pins at TT, 32 of 16 at FF), and every other quantity is within its
limits at every corner.

Views that wrote every constraint arc at the slew of the port SDC's driving
cell (about 15 ps) read setup up to 32.2 ps better than the flat design on
the long configuration and trigger nets and the hop from port 3 to port 4,
where the slew at the pin was higher (layouts of runs rod_port_eco_6 and
rod_top_eco_7). The arcs are now written at the slews given above. Sign-off
reads the late view alone, so its hold at the port outputs is read on the
late launch, up to 24.2 ps after the flat design's early arrival at SS
(``g_port[0]/down_data[112]``, falling), which is optimistic. Flat timing
(``make measure``) covers both.


==============================================================================
7  Hand-off views
==============================================================================

``make handoff`` (``mk/handoff.mk``) writes the views of both levels into
``build/handoff/rod_port`` and ``build/handoff/rod_top``, from the final
databases that the layout rules build, which are those of runs
rod_port_eco_8 and rod_top_eco_9. LEVEL stands for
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
deck. The sign-off LVS check of each level traces the GDS metal and vias to
the cells' pins and extracts no device.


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

The top has 1,294 hold-fix cells of 131.9 um2, 2.88% of its 4,576.1 um2 of
standard cells against a limit of 10% (run rod_top_eco_9). The table gives
the top's cells.

=========================================  ======
Clock pair or scan segment                 Cells
=========================================  ======
core_clk to core_clk                       914
core_clk, port 7 to top (chain hop)        119
core_clk, top to ports 0, 1, 4, 5 and 6    6
core_clk to core_clk, from inputs          2
apb_clk to apb_clk, from inputs            44
ttc_clk to ttc_clk                         5
ro_clk to ro_clk, from inputs              1
Scan chains 0 to 7, scan_in to port 0      16
Scan chain 8                               175
Scan chains 9 to 11                        12
Total                                      1,294
=========================================  ======


==============================================================================
9  What is not signed off
==============================================================================

The design is signed off when one ``make signoff`` run, which rebuilds both
levels from a clean checkout, gives SIGNOFF PASS at both levels and the
project's own scripts pass on the same layouts: ``make measure``,
``make check-views``, the scan shift simulation, the reset simulation and the
floorplan checks. The design is not signed off by this definition.
``make signoff`` on a clean checkout builds the port of run rod_port_eco_8
again at every figure, on which the sign-off command gives SIGNOFF PASS,
and then stops in the top's first clock balance round with 284 routing
markers on clock nets, which stay through a whole route of every net (run
record rebuild_2). The layouts of runs rod_port_eco_8 and rod_top_eco_9
were built at other thread counts on an earlier machine, where both
levels built again from an empty build folder repeated them stage by stage
(run record rebuild_1). On that build the targets of ``make signoff``, run
one by one, gave SIGNOFF PASS at both levels, and the project's scripts
gave the figures below again. The targets of the requirements that are missed are the core_clk insertion
and the core_clk skew over all sinks, measured on the flat design by
``make measure`` on the layouts of runs rod_port_eco_8 and rod_top_eco_9.
Insertion is 654.6 ps at SS against 600 ps, while 540.6 ps at TT and
477.4 ps at FF pass. Skew over all sinks is 142.1 ps at SS and 118.5 ps at
TT and FF against 100 ps, while the skew within a port (72.4 ps at SS) meets
its 80 ps. The plan's 15 ps between the port core_clk pins is missed as
well, with a spread of 45.2 ps at SS. ``make measure`` fails on these
targets alone, and its flat timing, hold-fix tally and SLVT share pass. Of
the other scripts, ``make check-views`` fails on the late output arrivals of
the port views (section 6). The scan shift and reset simulations pass, and
so do the floorplan checks (``make floorplan-final``) on the placed and
final port and on the final top of run rod_top_eco_9.

The sign-off command gave SIGNOFF PASS on the port of run rod_port_eco_8
(``rod_port`` at revision 5e5ee0e, 28 checks) and SIGNOFF PASS on the top
of run rod_top_eco_9 (``rod_top`` at revision e5dc68b, 29 checks), and
again on the same layouts rebuilt (run rebuild_1: ``rod_port`` at revision
662be24, 29 checks, and ``rod_top`` at revision f9913f6, 30 checks), and
on the port of the current flow (run rebuild_2: ``rod_port`` at revision
d9ab12c, 29 checks). The
first table gives the targets of the requirements that the command does not
measure, each from the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Target
     - Figure
     - Limit
     - Result
   * - core_clk insertion, flat
     - 654.6 ps at SS, 540.6 ps at TT, 477.4 ps at FF
     - 600 ps
     - Missed at SS
   * - core_clk skew, flat
     - 142.1 ps over all sinks at SS (118.5 ps at TT and FF), and
       72.4 ps in the worst port at SS
     - 100 ps, 80 ps in a port
     - Missed overall, met in a port
   * - Hold-fix cells
     - 3.18% of the port's standard-cell area, 2.88% of the top's
       (section 8)
     - 8% a port, 10% at the top
     - Met
   * - SLVT share of cells
     - 26.1% in the port, 4.14% at the top
     - 32%
     - Met
   * - Utilization, placed
     - 55.6% in the placed port; the top's band (339.552 x 101.484 um)
       51.4% on the final top of run rod_top_eco_9
     - 54% a port, 52% at the top
     - Met (the port within the check's 2 points)
   * - Channels between ports
     - 6.048 um between the ports, end columns 7.104 to 7.152 um, on the
       final top of run rod_top_eco_9
     - 12 um
     - Met

The second table gives the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Check
     - Figure
     - Limit
     - Result
   * - Flat timing (``make measure``)
     - Worst setup +27.6 ps at SS, worst hold +3.4 ps over every mode and
       corner
     - 0 ps
     - Passed
   * - Port views (``make check-views``)
     - Late output arrivals up to 6.7 ps earlier than flat timing at SS
       (section 6)
     - 5 ps
     - Failed
   * - Scan shift simulation (``make scan-sim``)
     - Every chain of the port (run rod_port_eco_8) and of the top (run
       rod_top_eco_9)
     - None
     - Passed
   * - Reset simulation (``make reset-sim``)
     - Four runs on the RTL of revision 10eab51 (section 3)
     - None
     - Passed
   * - Floorplan checks
     - The port of run rod_port_eco_8 and the top of run rod_top_eco_9, placed
       and final
     - The targets above
     - Passed

The routed clock nets in the band take detours and lower layers than the
tree stage estimated, and the top's clock balance stage, which moves the
top's own sinks on the extracted layout, leaves the H-tree as routed. Its
south-west leaf net brings the core_clk pins of ports 0 and 1 to 343 ps
after the die pin at SS, against 298 to 309 ps for the other six ports, so
the registers of ports 0 and 1 reach 624.5 ps. The latest sinks of the top
are event-slot registers behind their clock gates (``g_slot[4].orbit[10]``
at 654.6 ps). Flat timing meets setup and hold in every mode and corner
nonetheless (core_clk hold +3.4 ps at FF).

The sign-off DRC deck ran on a sample of windows (36 of the port's 144 in run
rod_port_eco_8, 322 of the top's 1,610 in run rod_top_eco_9), with no
judged marker. The accuracy of the top's own views (section 7) has
not been measured.
