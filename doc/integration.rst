.. ============================================================================
.. integration.rst : notes for the chip team on placing rod_top
.. ============================================================================

##########################################
Arrowhead-ROD integration notes
##########################################

Arrowhead-ROD is delivered as one hardened block, ``rod_top``, which contains
the eight port partitions (``rod_port``) and the top logic with its 14 SRAMs.
The chip places ``rod_top`` once, with no parameters, and connects its
clocks, resets, links, timing inputs, readout, APB and test pins. The pins,
protocols and registers are specified in the Arrowhead-ROD interface
specification, and the design in the Arrowhead-ROD specification. These notes
give what the chip team needs besides them, and state which views exist.

The design is not signed off. Both levels have been synthesized and placed
but not given a clock tree or routed (section 10). The placed block measures
368.712 x 489.240 um (run rod_top_place_2).


==============================================================================
1  Clocks and resets
==============================================================================

Every clock has its own pin and its own active-low reset pin. The clocks are
asynchronous to one another in functional mode, and the block handles every
crossing itself. The table gives the pins, the clock frequencies and the
minimum length of each reset pulse.

==============  ================  ===============  ==================  =============
Clock pin       Frequency         Reset pin        Minimum reset       Pin side
==============  ================  ===============  ==================  =============
``core_clk``    1.000 GHz         ``core_rst_n``   200 ns              Southwest corner
``rx_clk_p``    320.64 MHz        ``rx_rst_n_p``   50 ns               Outer edge at port p
``ttc_clk``     40.08 MHz         ``ttc_rst_n``    200 ns              East
``ro_clk``      390.625 MHz       ``ro_rst_n``     50 ns               East
``apb_clk``     100 MHz           ``apb_rst_n``    100 ns              West
==============  ================  ===============  ==================  =============

The reset pins may be driven from any clock or none. Each passes through a
two-flip-flop synchronizer in its own domain, and both assertion and release
are synchronous, because the scan flip-flops of ASAP7 have no asynchronous
reset. The chip must observe these rules.

* Every clock runs while any reset pin is low. A domain whose clock is
  stopped never takes its reset, and its partners wait for its reset
  handshake.
* Each reset pulse lasts at least its minimum length, and two pulses of the
  same reset are at least that length apart.
* The resets may be asserted and released in any order and with any overlap.
  A reset of one domain alone is allowed, and its effect on the others is
  given in the Arrowhead-ROD specification, section 5.2.

After all resets every register holds its reset value, ``ro_valid``,
``ro_sop``, ``ro_eop``, ``apb_pready`` and ``apb_pslverr`` are 0, and the first
event is event 0. The minimum lengths cover the synchronizers and the reset
handshake with the slowest partner clock (Arrowhead-ROD specification,
section 5.3).

``core_clk`` enters at the southwest corner beside the chip PLL. The block
budgets 600 ps of insertion from that pin to any flip-flop or SRAM and
100 ps of skew. Each ``rx_clk_p`` is used only inside port p, from the outer
edge beside that port.


==============================================================================
2  Pins and budgets
==============================================================================

The pin budgets are external delays against each pin's own clock, counted
from the mean clock arrival at the block's registers. Every input is assumed
to be driven by BUFx4_ASAP7_75t_R and every output to see 4 fF. The table
gives the budgets by interface.

.. list-table::
   :header-rows: 1
   :widths: 36 16 28 20

   * - Pins
     - Clock
     - Budget (func)
     - Pin side
   * - ``link_0`` to ``link_31`` [32:0]
     - rx_clk_(n/4)
     - input 0.15 to 1.40 ns
     - Outer edge
   * - ``ttc_bunch_marker``, ``ttc_orbit_reset``, ``ttc_spy_command``
     - ttc_clk
     - input 1.0 to 12.0 ns
     - East
   * - ``ro_data``, ``ro_valid``, ``ro_sop``, ``ro_eop``
     - ro_clk
     - output 1.28 ns
     - East
   * - ``ro_ready``
     - ro_clk
     - input 1.28 ns
     - East
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - apb_clk
     - input 5.5 ns
     - West
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - output 5.0 ns
     - West
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift clocks
     - 2.5 ns in ``shift``
     - West

Link n belongs to port n/4. Ports 0 to 3 form the south row, west to east,
and ports 4 to 7 the north row, east to west, so the links of ports 0 to 3
are on the south edge and those of ports 4 to 7 on the north edge, each
beside its port. Top pins are on M4 (west and east edges) and M5 (north and
south edges). Block signals route up to M7, and M8 and M9 above the block
carry its power mesh.


==============================================================================
3  Power
==============================================================================

The block has one supply pair, ``VDD`` and ``VSS``. The chip feeds it from
above, at points on the block's M9 straps on a 50 um grid.

============================  =====================================================================
Level                         Grid
============================  =====================================================================
``rod_port``                  M1 and M2 rails, M5 straps at 2.16 um and M6 straps at 4.32 um. The
                              supply pins are the M6 straps.
``rod_top``                   M1 and M2 rails and M5 and M6 straps at 5.4 um over the band, with
                              every other M6 pair kept over the SRAMs; M7 straps of 0.544 um at
                              10.8 um over the ports' M6 pins; an M8 and M9 mesh of 1.6 um straps,
                              each net every 12.5 um. The supply pins are the M9 straps.
============================  =====================================================================

The 3% static IR-drop limit per rail is shared as 1.0% inside a port and 2.0%
at the top, so the chip's own drop is counted from the feed points on M9.
The SRAM powers taken for the analysis are 1.0 mW per fakeram7_64x256,
1.5 mW per fakeram_256x128, 0.4 mW per fakeram7_256x32 and 0.8 mW per
fakeregfile_128x64. They are estimates, as the SRAM views are typical only.
The port grid's drop is estimated at 0.80% on the placed port with an
assumed activity and placement parasitics (run rod_port_grid_1), against its
1.0% share. That is an estimate, not a routed analysis with the workload's
activity. The top grid's SRAM feed and mesh pitch were chosen on the routed
top of the frozen RTL (run rod_top_grid_1): the drop estimated there fell
from 5.97% to 1.32% on VDD.


==============================================================================
4  Hand-off views
==============================================================================

The Makefile builds the views into ``build/``, from a checkout and the
installed tools. The table lists the hand-off views, the target that builds
each, and whether a run of it is recorded in ``runs/``. The constraints are
written by hand and kept in ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - View
     - Make target
     - Built as
     - State
   * - Port netlist, synthesized before scan and placement
     - ``synth-port``
     - ``build/rod_port/results/asap7/rod_port/base/1_2_yosys.v``
     - Run recorded
   * - Port placed database
     - ``place-port``
     - ``build/rod_port/placed.odb``
     - Run recorded
   * - Port LEF
     - ``views-port``
     - ``build/rod_port/views/rod_port.lef``, abstract of the placed port
     - Target, no run record
   * - Port Liberty, one per corner
     - ``views-port``
     - ``build/rod_port/views/rod_port_slow.lib``, ``rod_port_typical.lib``,
       ``rod_port_fast.lib``
     - Target, no run record
   * - Top netlist, synthesized with the ports as black boxes
     - ``synth-top``
     - ``build/rod_top/results/asap7/rod_top/base/1_2_yosys.v``
     - Run recorded
   * - Top placed database
     - ``place-top``
     - ``build/rod_top/place.odb``
     - Run recorded
   * - SDC per mode
     - none
     - ``constraints/rod_top.func.sdc``, ``constraints/rod_top.shift.sdc``
     - Written by hand
   * - GDS, port and top
     - none
     -
     - Not built
   * - SPEF, port and top
     - none
     -
     - Not built
   * - Routed netlists, port and top
     - none
     -
     - Not built
   * - Top LEF and Liberty
     - none
     -
     - Not built
   * - Hold-fix tally
     - none
     -
     - Not built

GDS, SPEF and the final netlists need the clock tree and routing stages,
which have not been written. Until they are, no view above is the final one,
and the placed views carry ideal clocks and placement parasitics.


==============================================================================
5  Port timing model
==============================================================================

The top is built with the port as a hard macro, described by its LEF and by
one Liberty model per corner (slow, typical, fast). ``make views-port``
writes each model in its own OpenROAD session, because with several corners
loaded every model would receive the slow corner's clock-to-output and would
hide hold at the top. The slow session also writes the LEF.

Each model is written from ``constraints/rod_port.flow.sdc`` with the driving
cell removed from the clock inputs and a source latency of 0. The model
tool counts a driving cell on a clock pin into every arc, about 25 ps, and
the top would then read its hold checks better than the flat design has
them. The data inputs keep their BUFx4_ASAP7_75t_R drive. As the flow SDC
leaves ``scan_en`` and ``test_mode`` free, the model holds the scan and
reset bypass arcs as well as the functional ones. The capture SRAM has a
typical view only, which serves every corner, so the models' figures are
estimates.

The models are taken from the placed port, with ideal clocks, because the
port has no clock tree yet. The script that writes them
(``flow/port_views/write_views.tcl``) propagates the clocks when
``PORT_CLOCK_TREE`` is set, for use once the port has a tree.


==============================================================================
6  Constraints per mode
==============================================================================

Each level has one constraint file per mode and one for the flow. The table
gives the files of the top.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``constraints/rod_top.func.sdc``    Functional clocks, ``scan_en`` = 0 and ``test_mode`` = 0 by
                                    case analysis, pin budgets, crossings
``constraints/rod_top.shift.sdc``   Every clock pin at 100 MHz in phase, ``scan_en`` = 1 and
                                    ``test_mode`` = 1 by case analysis, 2.5 ns on every pin
``constraints/rod_top.flow.sdc``    Functional clocks with ``scan_en`` and ``test_mode`` left
                                    free, for placement and repair
==================================  ==========================================================

The port has the same three files (``rod_port.func.sdc``,
``rod_port.shift.sdc``, ``rod_port.flow.sdc``). Chip-level timing of the block
uses the func and shift files. Every crossing between clocks is constrained
by ``set_max_delay -ignore_clock_latency`` with its hold check a false path,
and no clock groups are declared, so chip-level constraints must not group
the block's clocks either. Each exception carries its reason in the file.

The pin budgets count from the mean clock arrival at the block's registers.
The mode files take that arrival from ``at_mean_arrival``, which they load
from the sign-off tool's ``sdc.tcl`` and which runs in OpenROAD and OpenSTA.
A chip-level tool without it needs the same latency set in its place.


==============================================================================
7  Scan
==============================================================================

Every flip-flop is a scan flip-flop and every clock gate an ICG whose test
enable is ``scan_en``. The chains are stitched by location after global
placement, one set per clock domain. Each chain leaves its port, and the top,
through a lockup latch (DLLx1_ASAP7_75t_L) that is open while its clock is
low, so a chain can cross from one port's clock tree to the next. The top has
12 chains, with ``scan_in`` and ``scan_out`` on the west edge.

========  ===========  ============================================================  ===============
Chain     Clock        Order                                                         Scan flip-flops
========  ===========  ============================================================  ===============
0 to 6    core_clk     Port chain k of port 0, then ports 1 to 7 in chain order      9,256 to 9,264
7         rx_clk_0..7  Port chain 7 (rx_clk) of port 0, then ports 1 to 7            9,696
8         core_clk     The top's own core_clk flip-flops                             4,973
9         ro_clk       The top's own ro_clk flip-flops                               560
10        ttc_clk      The top's own ttc_clk flip-flops                              271
11        apb_clk      The top's own apb_clk flip-flops                              94
========  ===========  ============================================================  ===============

The port figures are 8 x 1,157 or 1,158 and 8 x 1,212, from the placed port
with two queue records and its pins registered (run rod_port_place_5), and
the top's from its placement (run rod_top_place_2). In ``shift`` every clock pin
is driven at 100 MHz in phase by the test controller, ``scan_en`` and
``test_mode`` are 1, and each reset follows its pin, since ``test_mode``
bypasses the synchronizers. A load of a 9,696-flip-flop chain takes about
97 us. ``make scan-sim`` shifts every chain of both levels on their final
netlists, with every functional input toggling; it passed on the layouts of
runs rod_port_eco_2 and rod_top_eco_2.

In ``func`` the scan inputs carry no data, since ``scan_en`` = 0 and the
port's RTL reads no ``scan_in``. The sign-off's ``rtl`` check compares the
port netlist with that RTL with ``scan_en`` = 0 (in run rod_port_5, 28,404
of 28,436 compare points proved and 32 by 20,000 random cycles). The port's ``func``
constraints therefore make the paths from ``scan_in`` false for setup and
keep their hold, and the port's timing views carry hold arcs only at its
``scan_in`` pins. Scan data is timed in ``shift`` at 100 MHz.


==============================================================================
8  Readout MAC
==============================================================================

The readout interface runs on ``ro_clk``, which the MAC supplies. The MAC
must expect the following behaviour.

* A beat moves on a rising ``ro_clk`` edge at which ``ro_valid`` and
  ``ro_ready`` are both 1. ``ro_valid`` does not depend on ``ro_ready`` in
  the same cycle, and ``ro_ready`` may be low for any time.
* While ``ro_valid`` is 1 and ``ro_ready`` is 0, ``ro_data``, ``ro_sop`` and
  ``ro_eop`` stay stable. Only a core reset or an ro reset drops ``ro_valid``
  before the beat moves.
* A beat carries two 128-bit words, the first in bits 127:0. An event is 33
  to 177 beats. Its first beat has ``ro_sop`` = 1 and the event header in bits
  127:0, its last beat has ``ro_eop`` = 1 and the trailer in bits 255:128, and
  no beat has both. Beats follow back to back, across events too, while
  ``ro_ready`` is high.
* ``ro_data``, ``ro_sop`` and ``ro_eop`` carry meaning only while ``ro_valid``
  is 1.
* After a core reset alone, or an ro reset, an event may end without
  ``ro_eop``. The MAC must drop an event whose next ``ro_sop`` comes before
  its ``ro_eop``. After a core reset event numbers start again at 0, and after
  an ro reset they may have a gap.

With ``ro_ready`` held high the block delivers 0.78125 words per core cycle
under the sustained workload (bench run ``test=workload`` in the
Arrowhead-ROD specification, section 10.1), a beat in every ``ro_clk`` cycle.
When ``ro_ready`` is low nothing is lost. The block fills its FIFO and ring
and then refuses new triggers, which ``ADMIT_DROPS`` counts.


==============================================================================
9  Programming a spy run
==============================================================================

A spy run is set up over APB and started by one pulse on
``ttc_spy_command``. The registers are given in the Arrowhead-ROD interface
specification, section 5. The steps are these.

1. Check ``LINK_STATUS`` of every port (0x804 + 0x100 p). Bits 3:0 show the
   locked links and bits 7:4 the links with a valid bunch number. A link that
   is not ready gives records with the lock status and no frames.
2. Write the window, w - 1, to ``CONTROL`` (0x004).
3. Write the link latency in bunches to ``LINK_LATENCY`` (0x008), 5 to 1023.
4. Write the target orbit to ``SPY_ORBIT`` (0x00C) and the target bunch to
   ``SPY_BUNCH`` (0x010), 0 to 3563.
5. Write the spacing between firings in bunches to ``SPY_SPACING`` (0x014),
   4 to 3563.
6. Write the number of firings to ``SPY_COUNT`` (0x018), 1 to 65,535.
7. Read ``SPY_STATUS`` (0x01C) until it reads 1, which shows that the ttc side
   holds the target.
8. Pulse ``ttc_spy_command`` high for one ``ttc_clk`` cycle before the TTC
   counters reach the target orbit and bunch. A command in the cycle of the
   match does not fire.

The firings after the first follow every ``SPY_SPACING`` bunch crossings,
whatever the spacing of the orbit markers. Where the markers are not 3,564
bunches apart, the bunch numbers of the later firings follow the counters,
and a target bunch beyond the end of its orbit is never reached (Arrowhead-ROD
interface specification, section 3.2).

A write of a value out of range ends with ``apb_pslverr`` = 1 and changes
nothing. The window is taken by each token at its admission, so ``CONTROL``
may be changed during a run. ``CAPTURE_TIMEOUT`` of each port (0x810 +
0x100 p, default 1,000 core cycles) should be at least the window and lead
time of section 6.3 of the Arrowhead-ROD specification. The progress of a run
can be read in ``EVENTS_ADMITTED``, ``EVENTS_SENT`` and the three drop
counters. A ttc reset or a core reset disarms the spy. After a ttc reset
``SPY_STATUS`` reads 2 until the block has sent the target again, and step 7
applies before the next command. A core reset returns every register to its
reset value, so steps 2 to 7 are repeated.


==============================================================================
10  Not yet delivered
==============================================================================

The following parts of the hand-off do not exist yet.

* Clock tree synthesis and routing of both levels, and with them GDS, SPEF
  and the routed netlists.
* The top's LEF and Liberty views.
* Timing, IR-drop, DRC and LVS sign-off, the hold-fix tally by clock pair and
  scan segment, and the scan shift simulation.

Both levels have been synthesized and placed (runs in ``runs/``). The port
has 30,644 cells after synthesis (run rod_port_synth_3) and is placed at
54.7% in a core of 75.222 x 172.800 um, 23.9% of its cells SLVT (run
rod_port_place_5). The top has 22,916 cells of its own, and its band of
366.552 x 101.520 um is filled to 46.1% (runs rod_top_synth_1 and
rod_top_place_2). With ideal clocks the placed port has core_clk setup of
-10.4 ps at 130 endpoints driven from ``down_ready`` and the placed top +7.2
ps, and the top's global route still overflows 498 times over banks 3 and 4.
The RTL has since addressed the port's miss and the top's tight reset path.
It carries the chain's ready as four copies and gives each port a core reset
register of its own. The chain's ready has since been given a latency of one
cycle, so each ``down_ready`` copy goes straight into a register at the port
pins (Arrowhead-ROD interface specification, section 8). Neither level has
been placed again with these changes, so the placed figures are still those
of the runs above. The early
sign-off of both levels gives SIGNOFF PARTIAL. The testbench passed
its twelve runs and the reset simulation its four on revision 9caa9b3, before
the port's pins were registered (Arrowhead-ROD specification, section 10).
Clock tree, routing, GDS and sign-off are the next work. The design is not
signed off, and every figure here that rests on a placed database is an
estimate.
