.. ============================================================================
.. interface.rst : Arrowhead-ROD pins, protocols and registers
.. ============================================================================

########################################
Arrowhead-ROD interface specification
########################################

This document specifies what is seen at the pins and registers of
Arrowhead-ROD, the 32-link spy readout and event-record assembler, at both
hardened levels (``rod_top`` and ``rod_port``). Together with the
Arrowhead-ROD specification, which gives the data flow, the record and event
formats, the resets and the latency and rate figures, it is meant to be
complete enough for a testbench to check the design from the pins alone.

Wherever two requests can meet on one register, memory or handshake, the
outcome is stated, or it is stated that the order is free. Section 9 collects
these cases.


==============================================================================
1  Pins of rod_top
==============================================================================

The table lists every pin of the top level. The budgets are those of the
Arrowhead-ROD requirements, given as external delays at the pin against the
pin's clock. Every input is driven by BUFx4_ASAP7_75t_R and every output is
loaded with 4 fF. In ``shift`` every pin except the clocks has a budget of
2.5 ns against the 100 MHz shift clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 16 36

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.000 GHz, southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Core reset, active low, at least 200 ns
   * - ``rx_clk_0`` to ``rx_clk_7``
     - in
     - 1
     -
     -
     - Recovered link clock of port p, 320.64 MHz
   * - ``rx_rst_n_0`` to ``rx_rst_n_7``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Link reset of port p, active low, at least 50 ns
   * - ``ttc_clk``
     - in
     - 1
     -
     -
     - Timing clock, 40.08 MHz
   * - ``ttc_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Timing reset, active low, at least 200 ns
   * - ``ro_clk``
     - in
     - 1
     -
     -
     - Readout clock, 390.625 MHz
   * - ``ro_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Readout reset, active low, at least 50 ns
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - APB reset, active low, at least 100 ns
   * - ``link_0`` to ``link_31``
     - in
     - 33
     - ``rx_clk_(n/4)``
     - 0.15 to 1.40 ns
     - Link n, port n/4, link n mod 4 of the port. Bits 31:0 data, bit 32 marker
   * - ``ttc_bunch_marker``
     - in
     - 1
     - ``ttc_clk``
     - 1.0 to 12.0 ns
     - Bunch 0 of an orbit (section 3)
   * - ``ttc_orbit_reset``
     - in
     - 1
     - ``ttc_clk``
     - 1.0 to 12.0 ns
     - Sets the orbit counter to 0 (section 3)
   * - ``ttc_spy_command``
     - in
     - 1
     - ``ttc_clk``
     - 1.0 to 12.0 ns
     - Arms the spy (section 3)
   * - ``ro_data``
     - out
     - 256
     - ``ro_clk``
     - 1.28 ns
     - Readout beat, two 128-bit words, first word in bits 127:0
   * - ``ro_valid``
     - out
     - 1
     - ``ro_clk``
     - 1.28 ns
     - Beat valid
   * - ``ro_sop``
     - out
     - 1
     - ``ro_clk``
     - 1.28 ns
     - Beat holds the event header in bits 127:0
   * - ``ro_eop``
     - out
     - 1
     - ``ro_clk``
     - 1.28 ns
     - Beat holds the event trailer in bits 255:128
   * - ``ro_ready``
     - in
     - 1
     - ``ro_clk``
     - 1.28 ns
     - The MAC takes the beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 5.5 ns
     - APB select, enable, write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 5.5 ns
     - Byte address (section 5)
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 5.5 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 5.0 ns
     - Read data, valid with ``apb_pready`` on a read without error
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 5.0 ns
     - Access complete, from a register
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 5.0 ns
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 2.5 ns in shift
     - Scan shift enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     - static
     - 2.5 ns in shift
     - Test mode, bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 12
     - shift clocks
     - 2.5 ns in shift
     - Chains 0 to 7 through port chains 0 to 7 of ports 0 to 7 in chain order,
       8 top core_clk, 9 ro_clk, 10 ttc_clk, 11 apb_clk
   * - ``scan_out``
     - out
     - 12
     - shift clocks
     - 2.5 ns in shift
     - Chain outputs as ``scan_in``, 0 until the chains are stitched

After all resets, ``ro_valid``, ``ro_sop``, ``ro_eop``, ``apb_pready`` and
``apb_pslverr`` are 0. ``ro_data``, ``ro_sop`` and ``ro_eop`` carry meaning
only while ``ro_valid`` is 1, and may keep their last values after it falls.


==============================================================================
2  Pins of rod_port
==============================================================================

The port partition has the pins below. The top connects port p to links 4p
to 4p + 3, ``rx_clk_p`` and ``rx_rst_n_p``, ties ``port_index`` to p, drives
``core_rst_n`` from a register of its synchronized core reset, one for each
port (bypassed in ``shift``), ties port 0's ``up_*`` inputs to 0, connects
port p's ``down_*`` to port p + 1's ``up_*``, and connects port 7's
``down_*`` to ``chain_sink``. Every core_clk pin is
registered inside the port. Its budget is the part of the 1.0 ns period that
the port may use, 150 ps, counted from the register's clock pin to the port
pin for an output and from the port pin to the register's data pin with setup
for an input. Clock insertion is balanced at the top and not counted.

``trig_*``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` and
``port_index`` go straight into registers with no logic before them, and the
port acts on them one cycle later. After ``core_rst_n`` rises, the port
ignores ``cfg_req`` and ``trig_valid`` sampled at the first core_clk edge and
acts on those sampled from the third edge on. At the second edge either can
happen. The chain pins are registered in the same way (section 8). The three entries of the chain's ``up`` stage take
``up_data``, ``up_last`` and ``up_valid`` in every cycle after one in which
``up_ready`` was 1, and each copy of ``down_ready`` goes into a register of
its own. Ready is carried as four copies of one value, each from its own
register in the receiving stage. Copy k of ``down_ready``, through its
register, selects bits 33k to 33k + 32 of the 130-bit output register
(``down_data``, ``down_last`` and ``down_valid``, the last copy 31 bits).
Every core_clk output (``capture_ready``, ``cfg_ack``, ``cfg_err``,
``cfg_rdata``, ``up_ready``, ``down_data``, ``down_last`` and
``down_valid``) comes straight from the QN pin of a register that stores the
inverted value.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 18 36

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, centre of the north edge (R0)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Core reset, active low, synchronized again in the port
   * - ``rx_clk``
     - in
     - 1
     -
     -
     - Recovered link clock
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - synchronizer
     - Link reset, active low
   * - ``link_0`` to ``link_3``
     - in
     - 33
     - ``rx_clk``
     - 0.15 to 1.45 ns
     - Links of the port. The top's budget plus 50 ps for its input buffer
   * - ``port_index``
     - in
     - 3
     - static
     -
     - Position p of the port on the chain
   * - ``trig_valid``
     - in
     - 1
     - ``core_clk``
     - 150 ps
     - Admitted token, one-cycle pulse (section 7)
   * - ``trig_event``
     - in
     - 16
     - ``core_clk``
     - 150 ps
     - Event number of the token
   * - ``trig_orbit``
     - in
     - 32
     - ``core_clk``
     - 150 ps
     - Orbit of the token
   * - ``trig_bunch``
     - in
     - 12
     - ``core_clk``
     - 150 ps
     - Bunch of the token, first frame of the window
   * - ``trig_window``
     - in
     - 2
     - ``core_clk``
     - 150 ps
     - w - 1 of the token
   * - ``capture_ready``
     - out
     - 1
     - ``core_clk``
     - 150 ps
     - A capture slot is free and the port's core logic is out of reset
   * - ``cfg_req``
     - in
     - 1
     - ``core_clk``
     - 150 ps
     - Configuration request to this port, one-cycle pulse (section 6)
   * - ``cfg_write``
     - in
     - 1
     - ``core_clk``
     - 150 ps
     - Request is a write
   * - ``cfg_addr``
     - in
     - 6
     - ``core_clk``
     - 150 ps
     - Register word address, ``apb_paddr[7:2]``
   * - ``cfg_wdata``
     - in
     - 32
     - ``core_clk``
     - 150 ps
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``core_clk``
     - 150 ps
     - Answer, one-cycle pulse
   * - ``cfg_err``
     - out
     - 1
     - ``core_clk``
     - 150 ps
     - Request refused, valid with ``cfg_ack``
   * - ``cfg_rdata``
     - out
     - 32
     - ``core_clk``
     - 150 ps
     - Read data, valid with ``cfg_ack``
   * - ``up_data``
     - in
     - 128
     - ``core_clk``
     - 150 ps
     - Chain word from upstream (section 8)
   * - ``up_last``, ``up_valid``
     - in
     - 1
     - ``core_clk``
     - 150 ps
     - Last word of a record, word valid
   * - ``up_ready``
     - out
     - 4
     - ``core_clk``
     - 150 ps
     - The port takes the upstream word of the next cycle. Four equal copies,
       each from its own register
   * - ``down_data``
     - out
     - 128
     - ``core_clk``
     - 150 ps
     - Chain word to downstream
   * - ``down_last``, ``down_valid``
     - out
     - 1
     - ``core_clk``
     - 150 ps
     - Last word of a record, word valid
   * - ``down_ready``
     - in
     - 4
     - ``core_clk``
     - 150 ps
     - Downstream takes the word of the next cycle. Four copies of one value,
       which must be equal, each into its own register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in func
     - 2.5 ns in shift
     - As at the top
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - 2.5 ns in shift
     - Chains 0 to 6 on core_clk, chain 7 on rx_clk, on the upstream edge
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - 2.5 ns in shift
     - Chain outputs on the downstream edge, each through a lockup latch,
       0 until stitching

The port's parameter ``OWN_QUEUE_RECORDS`` (2 to 8, default 2) sets the depth
of the own-record queue. The top instantiates every port with the same value
and no override.


==============================================================================
3  Links and timing inputs
==============================================================================

3.1  Links
----------

Each link pin is sampled on every rising edge of its port's rx_clk. The word
layout, the frame marker coding and the rules for lock and for the bunch
number are in the Arrowhead-ROD specification, section 2.1. A link's words
are taken whatever the state of the other links, and no link needs to be
aligned with another.

3.2  Timing inputs
------------------

The three timing inputs are sampled on every rising edge of ttc_clk. A cycle
in which ``ttc_bunch_marker`` is sampled high is bunch 0 of an orbit, and the
TTC bunch counter shows 0 in the next cycle. The table gives the counter
updates, in order of priority for each counter.

=========================================  =====================================  ==============================
Sampled input                              Bunch counter, one cycle later         Orbit counter, one cycle later
=========================================  =====================================  ==============================
``ttc_rst_n`` in reset                     0                                      0
``ttc_orbit_reset`` = 1                    (as below)                             0
``ttc_bunch_marker`` = 1                   0                                      orbit + 1
neither                                    bunch + 1, 3563 wraps to 0             unchanged
=========================================  =====================================  ==============================

A marker together with an orbit reset therefore starts orbit 0. The first
marker after a ttc reset, without an orbit reset, starts orbit 1. Markers
may come at any spacing. Each one restarts the bunch count, and where no
marker follows bunch 3563 the bunch counter wraps to 0 in the same orbit.
The frame aligners number link frames by the same rule (Arrowhead-ROD
specification, section 2.1), so a token's bunch names the same frame on the
links whatever the orbit length.

Timing inputs sampled at the first two ttc_clk edges after ``ttc_rst_n``
rises are ignored, and from the fourth edge they act. At the third edge
either can happen.

Every ttc_clk cycle in which ``ttc_spy_command`` is sampled high is one spy
command. Its effect is given in the table, where the copy is the ttc side's
copy of the spy target registers (section 5.3).

=====================================================  ===============================================
Case                                                   Effect
=====================================================  ===============================================
Copy not valid                                         None, the spy stays disarmed
Copy valid, ``SPY_COUNT`` = 0                          The spy is disarmed
Copy valid, ``SPY_COUNT`` > 0                          Armed: next firing at the target orbit and bunch,
                                                       remaining firings = ``SPY_COUNT``
Command while armed                                    Restarts from the target as above
Command in the cycle of a match                        The command wins and that cycle does not fire
=====================================================  ===============================================

A command sampled at the ttc_clk edge at which the counters take the target
values wins over that match, and one sampled at the edge before arms the spy
in time for it.

While armed, the spy fires first in the cycle in which the counters equal the
target orbit and bunch, and then every ``SPY_SPACING`` cycles, each counted
from the firing before, until the remaining firings are used up and the spy
disarms. Each firing carries the counters of its own cycle as its orbit and
bunch. With orbits of 3,564 bunches a firing at bunch b is followed by bunch
b + spacing, or by bunch b + spacing - 3564 of the next orbit, so a firing at
bunch 3560 with a spacing of 5 is followed by bunch 1 of the next orbit.

Because the firings after the first are counted in bunch crossings, a run
keeps its spacing through orbits of any length. A short orbit moves the
bunch numbers of the later firings (with markers 3,556 bunches apart and a
spacing of 5, bunch 3555 is followed by bunch 4 of the next orbit), and a
long one repeats bunch numbers within the orbit. A target bunch that its
orbit ends before is never seen, so a command with that target fires nothing
and the spy stays armed until the next command or a ttc or core reset.

A firing is sent as a token if the token crossing is idle, and is counted in
``TTC_DROPS`` otherwise. With a spacing of 4 or more the crossing is always
idle again. A ttc reset or a core reset disarms the spy and invalidates the
copy.


==============================================================================
4  Readout interface
==============================================================================

A beat moves on a rising ro_clk edge at which ``ro_valid`` and ``ro_ready``
are both 1. Once ``ro_valid`` is 1 it stays 1, and ``ro_data``, ``ro_sop``
and ``ro_eop`` stay unchanged, until the beat moves. The only exceptions are
a core reset and an ro reset, which drop ``ro_valid`` at once. ``ro_valid``
does not depend on ``ro_ready`` in the same cycle. ``ro_ready`` may change in
any cycle and may stay low for any time.

Each beat carries two 128-bit words, the first in bits 127:0 and the second
in bits 255:128. An event is one event header, 32 records, an optional zero
pad word and an event trailer (formats in the Arrowhead-ROD specification,
section 3). Its length is even, 66 to 354 words, so it fills 33 to 177 beats
with no half beat. The first beat of an event has ``ro_sop`` = 1 and the
event header in bits 127:0. The last beat has ``ro_eop`` = 1 and the trailer
in bits 255:128. No beat has both. Beats follow back to back, across events
too, while ``ro_ready`` is high and data is available.

Events leave in event-number order. Event numbers start at 0 after a core
reset and increase by one per admitted event (modulo 65,536), since dropped
tokens receive no number. The only gaps follow an ro reset, which loses the
events that were in the readout FIFO or in its output registers. A receiver
must discard an event whose
next ``ro_sop`` arrives before its ``ro_eop``, which happens only after a
core reset or an ro reset.

While ``ro_ready`` is low the FIFO (128 beats) fills, then the event builder
waits, the ring fills and tokens are dropped at admission (``ADMIT_DROPS``).
No word of an admitted event is lost.


==============================================================================
5  APB and registers
==============================================================================

5.1  Transfers
--------------

The slave follows the APB protocol without ``pstrb`` and ``pprot``. A
transfer has a setup cycle (``apb_psel`` = 1, ``apb_penable`` = 0) and an
access phase (``apb_psel`` = 1, ``apb_penable`` = 1) that lasts until
``apb_pready`` = 1. The master holds address, direction and write data
stable from the setup cycle to the end of the access phase. The access
completes in the cycle in which ``apb_pready`` = 1, when ``apb_pslverr`` and,
for a read without error, ``apb_prdata`` are valid. ``apb_pready`` comes from
a register, so the first access cycle is always a wait state. With nothing in
reset an access takes 2 to 10 apb_clk cycles from the start of its access
phase.

An access is performed with the address, direction and data of its access
phase, even when its setup cycle fell while the bridge was in reset. One
access is in progress at a time. Every access is performed whole or not at
all, and a write that ends with an error changes nothing.

5.2  Address map and errors
---------------------------

``apb_paddr`` is a byte address. Registers are 32 bits wide at addresses that
are multiples of four.

=====================  ==========================================================
Address                Contents
=====================  ==========================================================
0x000 to 0x040         Top registers (section 5.3)
0x044 to 0x0FF         Unmapped
0x100 to 0x7FF         Unmapped
0x800 + 0x100 p        Registers of port p, offsets 0x00 to 0x1C (section 5.4)
+ 0x20 to + 0xFF       Unmapped, in each port's page
=====================  ==========================================================

An access ends with ``apb_pslverr`` = 1 in each of these cases.

* The address is unmapped, or ``apb_paddr[1:0]`` is not 0.
* A write to a read-only register.
* A read of a write-only register (``COUNTER_CLEAR``).
* A write of a value outside the register's legal range. The whole 32-bit
  word is checked, so 0x0000_0400 written to ``LINK_LATENCY`` is refused.
* The crossing stays busy with a reset for 8 apb_clk cycles (section 5.5).

Bits outside a register's fields read as 0. A write to a register without a
range check ignores the bits outside its fields.

5.3  Top registers
------------------

The top registers are in core_clk and keep their values through every reset
except the core reset. Counters are 16 bits wide and saturate at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 8 18 9 12 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F_4401
     - [31:0] identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [1:0] window length w - 1, taken by each token at its admission
   * - 0x008
     - ``LINK_LATENCY``
     - RW
     - 40
     - [9:0] link latency in bunches, 5 to 1023, else error. The queue delay is
       (``LINK_LATENCY`` - 4) x 25 core cycles
   * - 0x00C
     - ``SPY_ORBIT``
     - RW
     - 0
     - [31:0] target orbit
   * - 0x010
     - ``SPY_BUNCH``
     - RW
     - 0
     - [11:0] target bunch, 0 to 3563, else error
   * - 0x014
     - ``SPY_SPACING``
     - RW
     - 4
     - [11:0] bunches between firings, 4 to 3563, else error
   * - 0x018
     - ``SPY_COUNT``
     - RW
     - 1
     - [15:0] firings per spy command, 0 arms nothing
   * - 0x01C
     - ``SPY_STATUS``
     - RO
     - 0
     - [0] the ttc side holds the current target, [1] a target transfer is in
       flight or pending, a re-send after a ttc reset included
   * - 0x020
     - ``TTC_DROPS``
     - RO
     - 0
     - [15:0] firings that found the token crossing busy
   * - 0x024
     - ``QUEUE_DROPS``
     - RO
     - 0
     - [15:0] tokens that arrived with 16 tokens queued
   * - 0x028
     - ``ADMIT_DROPS``
     - RO
     - 0
     - [15:0] due tokens refused at admission
   * - 0x02C
     - ``EVENTS_ADMITTED``
     - RO
     - 0
     - [15:0] tokens admitted as events
   * - 0x030
     - ``EVENTS_SENT``
     - RO
     - 0
     - [15:0] events whose trailer was written into the readout FIFO
   * - 0x034
     - ``TOKENS_RECEIVED``
     - RO
     - 0
     - [15:0] tokens that reached core_clk, queue drops included
   * - 0x038
     - ``BUILDER_STATUS``
     - RO
     - 0x0001_0000
     - [4:0] events admitted and not yet fully written to the readout FIFO
       (0 to 16), [16:5] free ring words (0 to 2,048)
   * - 0x03C
     - ``ERRORS``
     - RO, W1C
     - 0
     - [0] a record's event number did not match its slot, [1] events were lost
       in a readout flush (see below). Sticky, a write of 1 clears the bit
   * - 0x040
     - ``COUNTER_CLEAR``
     - WO
     -
     - [0] write 1 to clear ``TTC_DROPS``, ``QUEUE_DROPS``, ``ADMIT_DROPS``,
       ``EVENTS_ADMITTED``, ``EVENTS_SENT`` and ``TOKENS_RECEIVED``

Every successful write to ``SPY_ORBIT``, ``SPY_BUNCH``, ``SPY_SPACING`` or
``SPY_COUNT`` marks the target as programmed and sends all four values to the
ttc side. Writes that follow while a transfer is in flight are sent in one
more transfer, so the ttc side always ends with the last values written.
``SPY_STATUS`` reads 1 (bit 0 set, bit 1 clear) once that has happened, and 2
while a transfer is in flight or pending. After a core reset the target is
not programmed, ``SPY_STATUS`` reads 0, and nothing is sent until the first
such write. A ttc reset invalidates the ttc side's copy. If the target has
been written since the last core reset, ``SPY_STATUS`` reads 2 from the time
the core sees the ttc side's in-reset flag (at most 3 ttc_clk and 5 core_clk
cycles after the pin falls) until the copy that the core sends again, without
a write, is acknowledged. It then reads 1. If the target has not been
written, it reads 0 throughout. Software should wait for ``SPY_STATUS`` = 1
before a spy command. A transfer takes at most 4 ttc_clk and 5 core_clk
cycles, so ``SPY_STATUS`` reads 1 at most 8 ttc_clk and 10 core_clk cycles
after the last write to the target completes, and at most 4 ttc_clk and 5
core_clk cycles after the release time of a ttc reset (Arrowhead-ROD
specification, section 5.3).

``ERRORS`` bit 1 is set by a flush of the readout FIFO, which an ro reset
starts when the core side sees the ro side's in-reset flag. It is set
whenever the reset loses an event, that is in these cases.

* When the reset takes effect on the ro side, an event has started on the
  pins (its ``sop`` beat has moved) and its ``eop`` beat has not moved, or
  ``readout_tx`` holds a beat that has not moved.
* When the core side sees the flag, the FIFO holds an entry that the ro side
  has not taken, or an event is partly written into it (its last entry
  written is not the ``eop`` entry).
* While the crossing is blocked by the reset, the event builder offers an
  event header entry. That event is discarded whole.

The ro side takes its state from the cycle before the synchronized reset
acts, so an ``eop`` beat that moves on the second or third ro_clk edge after
``ro_rst_n`` falls may still count its event as lost (order free). A core
reset clears the bit, and a core reset alone never sets it, although it cuts
an event in the same way.

The counters obey these rules at rest, once no token is queued or crossing
and the builder is empty, as long as no counter has saturated or been
cleared and no reset but the core reset has occurred since. Firings is the
number of spy firings.

* firings = ``TTC_DROPS`` + ``TOKENS_RECEIVED``
* ``TOKENS_RECEIVED`` = ``QUEUE_DROPS`` + ``ADMIT_DROPS`` + ``EVENTS_ADMITTED``
* ``EVENTS_ADMITTED`` = ``EVENTS_SENT`` + ``BUILDER_STATUS[4:0]``
* ``RECORDS_SENT`` of every port = 4 x ``EVENTS_ADMITTED``
* the sum over ports of ``INCOMPLETE_RECORDS`` = the sum over events of the
  header's count of records with a non-zero status

5.4  Port registers
-------------------

Port p's registers lie at 0x800 + 0x100 p plus the offset below. They are in
core_clk and keep their values through an rx reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 9 12 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``PORT_ID``
     - RO
     - p
     - [2:0] ``port_index``
   * - 0x04
     - ``LINK_STATUS``
     - RO
     - 0
     - [3:0] link locked, [7:4] link bunch number valid, bit k for link k
   * - 0x08
     - ``ALIGN_ERRORS_01``
     - RO
     - 0
     - [15:0] link 0, [31:16] link 1: bad frames seen in lock, saturating
   * - 0x0C
     - ``ALIGN_ERRORS_23``
     - RO
     - 0
     - [15:0] link 2, [31:16] link 3
   * - 0x10
     - ``CAPTURE_TIMEOUT``
     - RW
     - 1000
     - [15:0] window time-out in core cycles, 64 to 65,535, else error. Each
       window uses the value in force when its token arrived
   * - 0x14
     - ``INCOMPLETE_RECORDS``
     - RO
     - 0
     - [15:0] records with a non-zero status
   * - 0x18
     - ``RECORDS_SENT``
     - RO
     - 0
     - [15:0] records that left the own queue
   * - 0x1C
     - ``COUNTER_CLEAR``
     - WO
     -
     - write 1 to clear: [0] both alignment error registers,
       [1] ``INCOMPLETE_RECORDS``, [2] ``RECORDS_SENT``

5.5  APB and resets
-------------------

The bridge performs an access only while its crossing to core_clk is free,
that is, when neither side is in reset and no reset acknowledge is pending.
If the access phase finds the crossing busy, the bridge holds ``apb_pready``
low for up to 8 apb_clk cycles. If the crossing becomes free within them,
the access is performed as usual. Otherwise it ends with ``apb_pslverr`` = 1
and changes nothing. While the APB side is itself in reset, ``apb_pready``
stays low and the count of 8 starts only when that reset has passed the
synchronizer.

The table gives the outcome of an access for each reset. The times are at
the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome of an access
   * - ``core_rst_n``
     - An access phase that starts at least 3 apb_clk cycles after the pin
       falls, while the pin stays low for 8 more cycles, ends with an error.
       An access phase that starts in the first cycle after the pin rises, or
       later, is performed normally after at most 4 extra wait states, against
       registers at their reset values. An access in flight when the pin falls
       ends normally if the core answered first, and with an error otherwise
       (order free). Between these cases either outcome can occur.
   * - ``apb_rst_n``
     - An access phase that starts while the pin is low, or in the first cycle
       after it rises, waits until at most 3 cycles after the pin rises and is
       then performed normally. An access in flight when the pin falls is
       performed whole or not at all (order free), and its response may be
       lost.
   * - ``rx_rst_n_p``, ``ttc_rst_n``, ``ro_rst_n``
     - No effect on APB accesses. ``LINK_STATUS`` of port p reads 0 during an
       rx reset. After a ttc reset ``SPY_STATUS`` reads 2 until the target has
       been sent again and acknowledged, or 0 if the target has not been
       written since the last core reset (section 5.3).


==============================================================================
6  Configuration bus
==============================================================================

The bridge reaches the registers over a configuration bus in core_clk, with
one target per port and one for the top registers. For each request the
bridge raises ``cfg_req`` of one target for one cycle, with ``cfg_write``,
``cfg_addr`` (the word address ``apb_paddr[7:2]``) and ``cfg_wdata`` valid in
that cycle and held until the answer. The target answers with a one-cycle
``cfg_ack`` at most 4 cycles after ``cfg_req``, with ``cfg_err`` and, for a
read, ``cfg_rdata``. A port registers these signals at both of its pins.
Only one request is outstanding at a time, and none is issued while the core
is in reset. The target sets ``cfg_err`` for the cases of section 5.2 that
concern its own registers (unmapped offset, read-only, write-only, illegal
value), and the bridge returns it as ``apb_pslverr``.


==============================================================================
7  Trigger broadcast
==============================================================================

``trig_valid`` is a one-cycle pulse to all eight ports, with ``trig_event``,
``trig_orbit``, ``trig_bunch`` and ``trig_window`` valid in the same cycle.
Pulses are at least 8 core cycles apart. The top admits a token only when it
saw ``capture_ready`` = 1 from every port three cycles before the pulse, since
it registers the pin twice before its decision.

``capture_ready`` is a register. It is 1 when at least one of the port's four
capture slots is free and the port's core logic is out of reset. The top
requires it to fall within 5 core cycles of the ``trig_valid`` that takes the
last free slot, and the port lets it fall two core cycles after that
``trig_valid``, because the token is first registered at the pins. Because only admissions take slots and they are at least 8
cycles apart, a port that showed ``capture_ready`` = 1 always has a free slot
when the token arrives. A ``trig_valid`` that found no free slot would be
ignored by the port.

A port takes the next slot of its ring, latches the token's event number,
orbit, bunch, w and the current ``CAPTURE_TIMEOUT``, and from then on
captures as the Arrowhead-ROD specification, section 2.4, states. It sends
exactly four records per token, one per link, in link order.


==============================================================================
8  Chain
==============================================================================

Each chain hop carries ``data[127:0]``, ``last``, ``valid`` and
``ready[3:0]``, whose four bits are copies of one value (section 2). Ready
has a latency of one cycle. A word moves at a rising core_clk edge at which
valid is 1, provided that ready was 1 at the edge before. Ready = 1 is a
promise that the receiver takes whatever the hop carries in the next cycle,
so a receiver sets ready from the room it will have and never from valid.
Once valid is 1 it stays 1, with data and last unchanged, until the word
moves. Valid does not wait for ready, and ready may fall in any cycle.

The table gives one hop over six cycles. Ready falls in cycle 2, so word B
still moves in cycle 2, and word C waits from cycle 3 to cycle 4.

=====  =====  =====  =====  ======================
Cycle  valid  data   ready  Word that moves
=====  =====  =====  =====  ======================
0      0             1      none
1      1      A      1      A
2      1      B      0      B
3      1      C      1      none, C is held
4      1      C      1      C
5      0             1      none
=====  =====  =====  =====  ======================

A record is a run of 2 to 11 words whose final word has ``last`` = 1. Records
are never interleaved. A record from a port's own queue moves without gaps,
while a forwarded record may have gaps where its upstream had them.

Each port has two registers on the path (``up`` and ``down``), so on an idle
chain a word takes two cycles per port and one more into ``chain_sink``, 17
cycles from port 0's ``up_*`` pins. At a record boundary the merge of port p
sends its own record first when its queue holds one and either p upstream
records have passed since its last own record or no upstream word is
waiting. Otherwise the upstream record goes first. After reset the own queue
has the first turn.

While a port's core logic is in reset its ``up_ready`` and ``down_valid`` are
0 and it takes no word. Since all ports share the core reset, the whole chain
empties together and no record is left partly sent. The ports enter and
leave reset 3 core cycles after ``chain_sink`` (a register at the top and
the port's synchronizer), which the minimum reset length of 200 ns covers.


==============================================================================
9  Requests that meet
==============================================================================

The table gives the outcome wherever two requests can meet on one register,
memory, queue or handshake. Cases that can not be set up from the pins to
the cycle are given all the same, because the outcome can be seen in the
counters and records.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Resource
     - Requests in the same cycle
     - Outcome
   * - Any top or port counter
     - ``COUNTER_CLEAR`` write and a hardware increment
     - The clear wins and the counter reads 0
   * - ``ERRORS`` bit
     - Write of 1 and a new error
     - The error wins and the bit stays 1
   * - Any read-only register
     - APB write and a hardware update
     - The write ends with an error and changes nothing, the update proceeds
   * - ``CONTROL``
     - APB write and an admission
     - The admission uses the old value, later admissions the new one
   * - ``LINK_LATENCY``
     - APB write while tokens are queued
     - Queued tokens become due by the new value. Several may be due at once,
       and they are then taken in order, at least 8 cycles apart
   * - ``CAPTURE_TIMEOUT``
     - APB write while windows are open
     - Open windows keep the value latched at their token
   * - Spy target registers
     - APB write while armed
     - The armed run keeps its target, until its first firing, and its
       remaining count. Once the new copy has arrived, the gap after each
       further firing is the new spacing. A gap already running when the
       copy arrives keeps the old spacing. The new orbit, bunch and count
       take effect at the next spy command
   * - Spy target copy
     - Spy command during a target transfer
     - The command uses the old copy or the new one, whole (order free)
   * - Spy
     - Spy command while armed, or in the cycle of a match
     - Restarts from the target, and the match does not fire
   * - Token crossing
     - Firing while the crossing is busy
     - The firing is counted in ``TTC_DROPS`` and sends nothing
   * - Token queue
     - Token arriving with 16 queued, also when the head leaves in that cycle
     - The token is dropped and counted in ``QUEUE_DROPS``
   * - Admission
     - ``capture_ready`` falling near the admission
     - The decision uses the value of two cycles before, and a port that
       showed 1 has a free slot for the token (section 7)
   * - Ring and event slots
     - Due token with the ring or the 16 event slots full
     - The token is dropped and counted in ``ADMIT_DROPS``
   * - Window length
     - ``CONTROL`` written while tokens are queued or being captured
     - Each token carries the w of its admission to every port and to its
       ring region. Events admitted before the write keep their w
   * - Capture slot
     - ``trig_valid`` in the cycle a slot is freed or closes
     - The token takes the next free slot of the ring, and the freed slot is
       free from the next cycle. Closing and allocation do not interact
   * - Capture window
     - Frame arriving in the cycle its window closes
     - The frame is not captured. One status bit is set, by the priority rx
       reset, lock, time-out
   * - Capture SRAM
     - Frame write and slot read
     - The write goes first and the read waits
   * - Chain merge
     - Own record and upstream record at one boundary
     - The grant order of section 8
   * - Event bank
     - Record write and event read on one bank
     - The write goes first and the read waits one cycle
   * - Index SRAM
     - Index write and index read on one macro
     - The write goes first and the read waits one cycle
   * - Readout
     - ``ro_ready`` low in mid-event
     - The beat is held with its data, nothing is lost, and the event resumes
       when ``ro_ready`` returns
   * - APB crossing
     - Access while the core or the crossing is in reset
     - Wait states for up to 8 cycles, then an error (section 5.5)
   * - APB crossing
     - First access after any reset ends
     - Performed normally once the crossing's in-reset flag has dropped, with
       wait states until then (section 5.5)
   * - Any crossing
     - Reset of one side in each cycle of a transfer
     - The transfer completes whole or is abandoned whole, never altered
       (order free). Section 5 of the Arrowhead-ROD specification gives what
       each reset clears
