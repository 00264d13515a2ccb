.. ============================================================================
.. specification.rst : Arrowhead-ROD specification and physical plan
.. ============================================================================

##############################
Arrowhead-ROD specification
##############################

Arrowhead-ROD is the spy readout and event-record assembler of a trigger crate
processor ASIC. It receives 32 trigger links in eight identical port
partitions. When a spy trigger fires, every link captures a window of one to
four bunch-crossing frames, which the port compresses and wraps in a record.
The records travel on a 128-bit daisy chain to the top level, which assembles
the 32 records of each event, adds a header and a CRC-32 trailer and sends the
event to the readout MAC. The block is built in ASAP7 at a 1.0 GHz core clock
and is bound by the Arrowhead-ROD requirements, which this specification does
not relax. The signals, protocols and registers seen at the pins are
specified in the Arrowhead-ROD interface specification.

The figures in this document are derived here from the requirements, and
none comes from a run unless the run is named. Figures that rest on the
typical-only Liberty views of the SRAM macros are marked as estimates.


==============================================================================
1  Levels and units
==============================================================================

The design has two hardened levels. The port netlist is placed eight times.

==============  ======  ==========  =========================================================
Level           Copies  Cells       Macros
==============  ======  ==========  =========================================================
``rod_port``    8       31,066      1 x fakeram7_64x256 (capture)
``rod_top``     1       23,039      8 x fakeram_256x128, 2 x fakeram7_256x32, 4 x fakeregfile_128x64
==============  ======  ==========  =========================================================

The cell counts are the planned sizes as synthesized with the own-record queue
depth ``OWN_QUEUE_RECORDS`` at 2, as sign-off counts them (runs rod_port_eco_8
and rod_top_eco_9), so the whole block holds about 8 x 31,066 + 23,039 =
271,600 cells. The first estimate was 24,000 cells a port and 17,000 at the
top, about 209,000 in all. The depth (2 to 8, first planned at 4) was fixed
after the first synthesis to bring the port nearest that estimate. At 4 records the port synthesized to 35,205 cells, so
the depth is 2, the least accepted (section 7.4). The sign-off limits on
cells, 48,000 a port and 34,000 at the top, are ceilings on synthesis, twice
the first estimate, because synthesis settings alone move the count by half.

The port partition contains the following units, in data-flow order.

======================  ==================  ===============================================================
Unit                    Clock               Function
======================  ==================  ===============================================================
``link_input``          rx_clk              Input registers of the four 33-bit links
``link_cdc_fifo``       rx_clk to core_clk  One 8-entry, 132-bit asynchronous FIFO for the four links
``frame_aligner`` (x4)  core_clk            Marker search, 256-bit frame assembly, bunch counter
``spy_capture``         core_clk            Four capture slots, window match per link, time-out
``capture_ram``         core_clk            fakeram7_64x256: 4 slots x 4 links x 4 frames
``zero_suppress``       core_clk            Occupancy mask and packed non-zero channels
``record_formatter``    core_clk            Header, 128-bit packing, CRC-32, trailer
``own_queue``           core_clk            ``OWN_QUEUE_RECORDS`` records of up to 11 words, in flip-flops
``chain_merge``         core_clk            Chain input and output stages, merge at record boundaries
``port_registers``      core_clk            Port registers on the configuration bus
======================  ==================  ===============================================================

The top level contains these units.

=================================  ==================  ================================================================
Unit                               Clock               Function
=================================  ==================  ================================================================
``apb_bridge``                     apb_clk to core     APB slave, request crossing, configuration bus master
``ttc_timing``                     ttc_clk             Bunch and orbit counters, spy arm and match, token crossing
``trigger_control``                core_clk            Token queue, delayed admission, event numbers, top registers
``chain_sink``                     core_clk            Chain input register after port 7
``event_builder``                  core_clk            Ring regions, record writer, index, reader, header, pad, trailer
``bank_ram`` (x8)                  core_clk            fakeram_256x128, the 2,048-word event ring
``index_ram`` (x2)                 core_clk            fakeram7_256x32, 512 record index entries
``readout_fifo``                   core to ro_clk      Four fakeregfile_128x64 in parallel, 128 x 256 bits
``readout_tx``                     ro_clk              Output register, framing, ready handling
=================================  ==================  ================================================================

Clock gates, synchronizers and every SRAM are instantiated through wrappers
(``clock_gate``, ``sync_2ff``, ``reset_sync``, ``reset_handshake`` and the RAM
wrappers).


==============================================================================
2  Data flow
==============================================================================

2.1  Links and frames
---------------------

Each link delivers one 33-bit word per rx_clk cycle (320.64 MHz). Bits 31:0
carry data and bit 32 is the frame marker. Eight consecutive words form one
256-bit frame, so frames arrive at 40.08 MHz, one per bunch crossing. Word k
of a frame occupies frame bits 32k+31:32k, and channel i occupies frame bits
16i+15:16i, so word k holds channel 2k in its low half and channel 2k+1 in its
high half.

The marker is coded as the following table gives. An orbit has 3,564 bunches,
and bunch 0 is the first frame of an orbit.

=============  ===================  ==============
Word of frame  Frame of bunch 0     Other frames
=============  ===================  ==============
0              1                    1
1              1                    0
2 to 7         0                    0
=============  ===================  ==============

A ``frame_aligner`` searches for the marker while out of lock and takes a word
with the marker set as word 0. A frame is good when word 0 carries the marker
and words 2 to 7 do not (word 1 may carry it). After four consecutive good
frames the link is locked. A bad frame in lock drops the lock at once and
adds one to the link's alignment error count. A frame is checked word by word.
The first word that makes it bad drops the lock. A marked word 2 to 7 is then
taken as word 0, and an unmarked word 0 starts the search at the next marked
word. The bunch counter is set to 0 by a frame whose word 1 is
marked and otherwise advances by one per frame, from 3563 to 0 when no marked
frame comes, as the TTC bunch counter does. It becomes valid at the first
bunch-0 frame after lock and stays valid until lock is lost. Only frames of a
locked link with a valid bunch number go to the capture logic. While the
port's rx side is in reset, its four links are held out of lock.

2.2  Timing and trigger
-----------------------

``ttc_timing`` counts bunches and orbits from ``ttc_bunch_marker`` and
``ttc_orbit_reset``. The spy target (orbit, bunch, spacing, count) is written
over APB and copied to the ttc_clk side by an acknowledged transfer. A
``ttc_spy_command`` arms the spy, which then fires in the ttc_clk cycle in
which the counters equal the target, fires again every spacing cycles after
that and disarms when the count is used up. A single command therefore
drives a whole workload of up to 65,535 firings. The exact counter and spy
rules are in the Arrowhead-ROD interface specification, section 3.2.

The firings after the first are counted in bunch crossings and not compared
with a computed orbit and bunch. With orbits of 3,564 bunches the two are the
same. With orbit markers at another spacing a run still fires every spacing
bunches, where a computed bunch beyond the end of a short orbit would never
be reached and would leave the spy armed without firing. The reference model
gives the firings for any orbit lengths (``spy_firings``).

A firing loads the token (orbit, bunch) at the end of the firing cycle, and
its request toggles one ttc_clk cycle later. The token is held stable until
core_clk acknowledges it. The whole handshake occupies the ttc side for three
ttc_clk cycles, so with a spacing of four bunches or more every firing finds
the crossing idle. A firing one to three ttc_clk cycles after a firing that
was sent finds the crossing busy. A firing that finds it busy is counted in ``TTC_DROPS`` and
sends nothing. Spacings below 4 are refused with an APB error.

2.3  Token queue and admission
------------------------------

``trigger_control`` keeps up to 16 tokens in arrival order, each with a 16-bit
arrival time from a free-running core_clk counter. The head token becomes due
when its age reaches

    D = (``LINK_LATENCY`` - 4) x 25 core cycles,

that is, the programmed link latency less a lead of four bunches of 25 core
cycles each. A due token is admitted only if every port shows
``capture_ready``, fewer than 16 events are in the builder, and the ring has
room for a region at the current window length. Otherwise it is dropped and
counted in ``ADMIT_DROPS``. An admitted token gets the next 16-bit event
number (0 after reset) and is broadcast to all eight ports, and to the event
builder, as a one-cycle ``trig_valid`` with its event number, orbit, bunch and
window (w - 1, taken from ``CONTROL`` in the admission cycle).

The decision reads ``capture_ready`` and the builder's status (events in the
builder, free ring words) through two registers, so it sees them as they were
two cycles earlier. Each decision, admission or drop, is followed by a
hold-off, so decisions are at least 8 core cycles apart. The spacing rests on
two rules.

* Every port must show an admission on ``capture_ready`` within 5 core cycles
  of its ``trig_valid``. The port lets ``capture_ready`` fall two core
  cycles after the ``trig_valid`` that takes its last free slot, one cycle
  for the token register at the pins and one for ``capture_ready``'s own
  register.
* The builder's status must show an admission before the next decision. It
  takes 4 cycles from the admission (allocation, the builder status register,
  the status copy in ``trigger_control`` and the room register), so
  admissions must be at least 4 cycles apart for this path alone. Admissions
  3 cycles apart would give a busy event slot to the second token, and any
  register added on the path raises the least spacing.

Spy firings are at least 4 bunches (100 core cycles) apart, so the spacing
matters only when several queued tokens fall due at once, after a write to
``LINK_LATENCY``.

Because the queue holds only the tokens of the last D cycles, its occupancy at
a steady spacing of s bunches is about (``LINK_LATENCY`` - 4) / s tokens. It
overflows, and tokens are counted in ``QUEUE_DROPS``, when that exceeds 16, so
a workload without queue drops needs ``LINK_LATENCY`` <= 4 + 16 s. The
sustained workload (``LINK_LATENCY`` 40, s = 4) keeps 36 / 4 = 9 tokens.

2.4  Capture
------------

Each port has four capture slots, used and retired in ring order. A
``trig_valid`` takes the next slot, and the slot latches the token's event,
orbit, bunch and w. For each of its four links the slot captures the first
frame with bunch number equal to the token's bunch that reaches it after the
token, then the next w - 1 consecutive frames, whatever their bunch numbers.
A window that starts at bunch 3562 with w = 4 therefore holds bunches 3562,
3563, 0 and 1. The windows of several slots may overlap on a link, and every
slot whose window wants a frame captures it and counts it.

The time-out counts ``CAPTURE_TIMEOUT`` core cycles from the token and covers
the whole window. A link's window closes early, as an incomplete record
holding the frames captured so far, in the cases below. Exactly one status bit
of the record header is set, with the priority of the table. A frame that arrives in the cycle in
which its window closes is not captured.

==============================================================  ===============  ========
Cause                                                           Status bit       Priority
==============================================================  ===============  ========
The port's rx side in reset, at the token or in the window      rx reset (57)    1
Link not locked, or bunch not valid, at the token or later      lock (56)        2
Time-out with frames still missing                              time-out (55)    3
==============================================================  ===============  ========

A slot is closed when its four links are closed. Closed slots are read in
token order, link 0 to 3, each link's frames in order, and the slot is freed
after its last frame is read. Every admitted token therefore yields exactly
four records in every port, and every event has exactly 32 records.

A frame is written to the capture SRAM once, however many slots capture it.
Each link numbers the frames that reach the capture logic modulo 4, and this
position is distinct for the frames of one window. The frame is written at
address {slot, link, position}, where slot is the youngest slot that captures
it (the slot of the latest token). Every slot that captures the frame records
that slot for the link and position, and a window is read through these
records from the position of its first frame. Because slots are freed in
token order, a slot's region outlives every older slot that refers to it. A
region holds only frames of its own slot's windows, one per position, so no
address is written twice while a slot refers to it.

Each link has one pending write, and a round-robin arbiter grants one link
per core cycle. The write data comes from the aligner's frame register, which
holds a frame for at least 8 core cycles because the next frame needs eight
more words at one word a cycle at most. Since a frame is written once, the
worst case is a frame on each of the four links in the same cycle, whatever
the number of slots that capture it. The following table gives the cycles of
the link granted last, counted from the cycle in which the aligner presents
its frame.

===================================================  ==================
Step                                                 Core cycle
===================================================  ==================
Frame presented and taken by each wanting slot       0
Write pending                                        1
Write granted, after the three other links           4 at the latest
Frame written to the SRAM                            5 at the latest
Next frame of the same link presented                8 at the earliest
===================================================  ==================

Every write therefore ends while its frame is still held, and a pending write
is never replaced by the next frame of its link. With at most one frame per
link in 8 cycles, the writes take at most half of the SRAM cycles, and a read
waits only in a cycle with a write. A closed slot is read only when no write
of a frame that it captured is pending.

The largest time-out is 65,535 core cycles, about 2,627 bunches, which is less
than one orbit (3,564 bunches). A slot that has missed its bunch can therefore
never capture the same bunch number of the next orbit. This holds while the
orbit markers are at least 2,627 bunches apart, and the time-out must be
set below the orbit length where they are not.

2.5  Zero suppression and records
---------------------------------

``zero_suppress`` replaces each frame by a 16-bit occupancy mask (bit i set
when channel i is non-zero) followed by the non-zero channels in ascending
order. ``record_formatter`` writes one header word, the mask and channel
fields of all captured frames packed eight to a 128-bit word, and one trailer
word with the length and the CRC-32. The formats are given in section 3. A
record is 2 words with no frames, 3 to 11 words otherwise.

The formatter starts a record only when the own queue has room for 11 words,
and the queue offers a record to the merge only when the whole record is in
it. An own record therefore moves on the chain without gaps.

2.6  Chain
----------

Every port has an input stage (``up``) and an output stage (``down``), with
their data registers and ready registers at the port pins. Ready has a
latency of one cycle. A word moves on a hop in a cycle in which valid is high
and the receiver's ready was high in the cycle before, and ``last`` marks the
final word of a record. A high ready is therefore a promise to take whatever
the hop carries in the next cycle. Records are never interleaved.

Both sides of a hop know from registers alone whether a word moves, so no
chain pin reaches logic before its register. The sender samples each copy of
``down_ready`` into a register at the pins, and its output register takes
the next word when it is empty or when its word moves. The output registers
store the inverted value, and ``down_data``, ``down_last``, ``down_valid``
and ``up_ready`` are driven straight from their QN pins.

The receiver (the ``up`` stage of a port, or ``chain_sink`` at the top) keeps
a one-cycle-delayed copy of its own ready. Its three entries are written in
turn and take ``up_data``, ``up_last`` and ``up_valid`` from the pins in every
cycle after one in which ``up_ready`` was high, whether valid is set or not. A
captured word counts from the next cycle, once its valid bit is in the entry.
Ready for the next cycle is high when the words held after the current cycle,
the capture of the current cycle and the capture that the current ready has
already promised still leave one entry free. No pop is counted ahead. At one
word per cycle two captures are in flight when the receiver decides the ready
for a third, so three entries keep the chain at one word per core cycle. While
the core logic is in reset, ready is low and no word is counted. On an idle
chain ready stays high, and a word still takes two cycles per port (section
6.2).

Ready is carried as four copies (``READY_COPIES``). Each comes from its own
register in the receiving stage and goes into its own register in the
sending port, which selects between the next word and the held word for a
slice of 33 bits, 31 for the last, of the output register, through one
select gate per bit (``ready_select``). The copies are kept apart in
synthesis and always equal, so the protocol and the latencies are those of
a single ready.

At a record boundary the merge chooses as follows. The own queue goes first
when it holds a record and either ``port_index`` upstream records have passed
since its last record or no upstream word is waiting. Otherwise an upstream
record goes. After reset the own queue has the first turn. With every port
busy each port therefore gets one eighth of the chain at port 7, about
0.78 / 8 = 0.098 words per core cycle once the readout limits the rate.

2.7  Event assembly
-------------------

The eight banks form a ring of 2,048 words. Word address a[10:0] selects bank
a[2:0] and row a[10:3]. At admission each event is given a contiguous region
of the ring, sized for 32 records of the largest size at its w (section 6.1).
Regions are allocated at the head and freed in event order after the event
has been read out. Each record is written at its region's base plus the
event's fill offset (the summed lengths of the event's records already
written), modulo 2,048. Reserved and written space therefore always agree,
whatever order the records arrive in.

The record writer finds the event slot from a per-link record count (modulo
16), because each link delivers its records in event order. The count
advances at the record header. A link's records arrive one after another and
never interleave, so this gives the same slot as advancing at the trailer.
The slot must equal the low four bits of the record's event number. A
mismatch sets ``ERRORS`` bit 0, and the record is still stored. The writer
takes the record's start from the slot's pointer (region base plus fill) at
the header and writes the pointer back at the trailer, in the cycle before a
following header can read it, so records of one event need no bypass. At the
trailer it also stores the index entry (start, length, status, frames) at
{slot, link}. The reader uses only start and length. Nothing reads the
status and frames fields of an entry, because every record carries both in
its own header. Because space is reserved at admission, the writer takes one
chain word per core cycle and never waits for ring space.

When all 32 records of the oldest event are present, the reader sends the
event header, the 32 records in link order (link = port x 4 + link within the
port), one zero pad word when needed to make the length even, and the event
trailer. It fetches index entries ahead of the word issue into a queue of 4
entries, reads in flight included, so it does not idle between records. The
fetch runs through the links of complete slots only. The queue depth must
stay below the entries of the other 15 slots (15 x 32 = 480). A deeper fetch
could come back to the slot whose trailer has just been issued, which still
shows complete until its release, and read an entry that the release then
clears. The region and the slot are released when the event trailer leaves
``event_packer``, after the last word has been read.

Writes have priority on a bank and on an index RAM. A read that meets a write
on the same bank, or an index fetch that meets an index write on the same
index RAM, waits one cycle.

2.8  Readout
------------

Words are paired into 256-bit entries, the first word in bits 127:0, and
written into ``readout_fifo`` (128 entries). ``readout_tx`` sends one entry
per ro_clk cycle. The event header always lands in bits 127:0 of the ``sop``
beat and the trailer in bits 255:128 of the ``eop`` beat, because events have
even length. Beats follow back to back while ``ro_ready`` is high, across
event boundaries too.

While the readout FIFO is full the reader waits. The ring then fills, later
tokens are dropped at admission, and the chain carries only the records of
events already admitted. Readout back-pressure thus reaches the ports
through admission.

2.9  Pipeline allowances
------------------------

The latency range of section 6.3 rests on the following allowances, which the
RTL must meet. Each is counted in the clock named.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Allowance
   * - End of the firing ttc_clk cycle to the token request toggle
     - exactly 1 ttc_clk cycle
   * - Request toggle to ``trig_valid`` seen by ``spy_capture``, not counting the admission
       delay D
     - 3 to 12 core cycles
   * - rx_clk edge sampling word 7 at the link pins to the complete frame seen by
       ``spy_capture``
     - 1 rx_clk + 3 core cycles to 2 rx_clk + 8 core cycles


==============================================================================
3  Formats
==============================================================================

3.1  Record
-----------

A record header word holds these fields. Bits not listed are zero.

==========  ====================================================================
Bits        Field
==========  ====================================================================
127:112     Event number
111:80      Orbit (of the token)
79:68       Bunch of the first frame of the window (of the token)
67:65       Port index
64:63       Link within the port
62:61       w - 1
60:58       Frames captured, 0 to 4
57:55       Status: bit 55 time-out, bit 56 lock, bit 57 rx reset (one at most)
54:0        Zero
==========  ====================================================================

The payload is a sequence of 16-bit fields, eight per word, field j of a word
in bits 16j+15:16j with j = 0 first. For each captured frame in order it holds
the occupancy mask and then the non-zero channels in ascending order. Fields
continue from one frame to the next without alignment, and the last payload
word is filled with zero fields. A record with no frames has no payload. As an
example, a frame whose channels 3 and 10 are non-zero gives the fields
0x0408, channel 3 and channel 10.

The trailer word holds the CRC-32 in bits 31:0 and the record length in
words, header and trailer included (2 to 11), in bits 35:32. Bits 127:36 are
zero. ``last`` is set on the trailer only.

3.2  Event
----------

The event header word holds these fields. Bits not listed are zero.

==========  ==========================================================
Bits        Field
==========  ==========================================================
127:112     Event number
111:80      Orbit
79:68       Bunch
67:66       w - 1
65:54       Event length in words, header to trailer, pad included
53:48       Number of records with a non-zero status, 0 to 32
47:0        Zero
==========  ==========================================================

The event trailer holds the CRC-32 in bits 31:0, the event length in bits
43:32 and the event number in bits 127:112, with all other bits zero. The pad
word, when present, is all zero and sits just before the trailer.

3.3  CRC-32
-----------

Both CRCs are the CRC-32 of Ethernet and zlib (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion). They run over the
bytes of the words in order, each 128-bit word taken little-endian (byte 0 is
bits 7:0, byte 15 is bits 127:120). The record CRC covers the header and the
payload. The event CRC covers the event header, the 32 records with their
trailers, and the pad word. In Python the record CRC is
``zlib.crc32(b"".join(w.to_bytes(16, "little") for w in words))``.


==============================================================================
4  Clocks, crossings and modes
==============================================================================

4.1  Clocks
-----------

Every clock has its own pin and its own active-low reset. All clocks are
asynchronous to one another in functional mode.

================  ==============================  ===============  ============  ================================
Clock             Top pin                         Frequency        Period (ns)   Reset pin
================  ==============================  ===============  ============  ================================
core_clk          ``core_clk`` (southwest)        1.000 GHz        1.000         ``core_rst_n``
rx_clk, per port  ``rx_clk_0`` to ``rx_clk_7``    320.64 MHz       3.11876       ``rx_rst_n_0`` to ``rx_rst_n_7``
ttc_clk           ``ttc_clk``                     40.08 MHz        24.9501       ``ttc_rst_n``
ro_clk            ``ro_clk``                      390.625 MHz      2.560         ``ro_rst_n``
apb_clk           ``apb_clk``                     100 MHz          10.000        ``apb_rst_n``
================  ==============================  ===============  ============  ================================

A bunch lasts 24.9501 ns. The admission delay counts it as 25 core cycles,
which is 0.2% long (section 6.3).

4.2  Crossings
--------------

Every crossing uses one of the schemes below. Crossing paths are constrained
with a maximum delay that ignores clock latency, and their hold checks are
false paths. No clock groups are declared.

==================  ===============  ====================================================================
From                To               Scheme
==================  ===============  ====================================================================
rx_clk              core_clk         ``link_cdc_fifo``: 8 x 132 bits in flip-flops, Gray pointers
ttc_clk             core_clk         Token (orbit 32, bunch 12) held stable, toggle request and acknowledge
ttc_clk             core_clk         ``TTC_DROPS``: 16-bit Gray count, each bit through ``sync_2ff``
core_clk            ttc_clk          Spy target held stable, toggle request and acknowledge
apb_clk             core_clk         Request and response held stable, toggle request and acknowledge
core_clk            ro_clk           ``readout_fifo``: four fakeregfile_128x64, Gray pointers
every domain        its partners     In-reset flag and acknowledge, ``sync_2ff``
reset pins          own domain       ``reset_sync``, two flip-flops
==================  ===============  ====================================================================

4.3  Modes
----------

There are two modes. Constraints are written for each level and mode
(``rod_port.func``, ``rod_port.shift``, ``rod_top.func``, ``rod_top.shift``),
with one flow constraint file per level in which ``scan_en`` and
``test_mode`` are left free.

=========  =====================================================================================
Mode       Conditions
=========  =====================================================================================
func       Clocks at the frequencies of section 4.1, ``scan_en`` = 0, ``test_mode`` = 0
shift      Every clock pin driven at 100 MHz in phase, ``scan_en`` = 1, ``test_mode`` = 1,
           reset synchronizers bypassed (each reset follows its pin)
=========  =====================================================================================


==============================================================================
5  Resets
==============================================================================

5.1  Mechanism
--------------

Each reset pin passes through a two-flip-flop ``reset_sync`` in its own
domain, and both assertion and release are synchronous, because no ASAP7 scan
flip-flop has an asynchronous reset. Every clock must therefore run while any
reset is asserted. The ``clock_gate`` wrapper opens with its domain's reset, so
registers behind a closed gate still take their reset values. Each port's
``core_rst_n`` is driven by a register of its own that copies the top's
synchronized core reset, so that the pin's path is short wherever the port
stands, and it is synchronized again in the port. In ``shift`` the copies are
bypassed like the synchronizers. ``rx_rst_n_p`` goes straight to port p.

A reset of one domain alone is a handshake at each of its crossings, carried
by ``reset_handshake`` on both sides.

1. The resetting side raises its in-reset flag and freezes its pointers,
   toggles and held data.
2. The partner sees the flag through ``sync_2ff``, stops using the crossing,
   clears its own side and raises its acknowledge.
3. The resetting side sees the acknowledge and clears its own side.
4. The flag drops once the reset is released and the acknowledge has been
   seen. The partner drops its acknowledge when it sees the flag drop.

The flag and acknowledge registers are not cleared by their own domain's
reset. No interface accepts a transfer while the logic behind it is in reset.
The chain's ``up_ready`` and each port's ``capture_ready`` are low, APB
accesses end with an error, and ``ro_valid`` is low.

5.2  A reset of one domain alone
--------------------------------

The table gives what a reset of each domain does when it is asserted alone.

==================  ================================================================================
Reset               Effect
==================  ================================================================================
``core_rst_n``      All core_clk logic of the top and the eight ports takes its reset values.
                    Registers return to their reset values and the spy target is unprogrammed.
                    The token queue, capture slots, own queues, chain and event builder are emptied,
                    so every event in progress is lost, and event numbers restart at 0.
                    Every link is out of lock until it relocks.
                    The rx sides flush their FIFOs. The ttc side disarms the spy, invalidates its
                    target copy and abandons a token in flight. The ro side flushes the readout FIFO
                    and drops ``ro_valid``, so an event cut this way ends without ``ro_eop``.
                    APB accesses end with an error (Arrowhead-ROD interface specification,
                    section 5.5).
``rx_rst_n_p``      Port p's link registers and FIFO are cleared and its four links go out of lock.
                    Windows of port p that are open close at once with the rx reset status and the
                    frames captured so far. Tokens admitted during the reset give port p records
                    with no frames and the rx reset status. Events still complete with 32 records.
                    No alignment error is counted. Other ports are unaffected.
``ttc_rst_n``       The bunch and orbit counters restart at 0, the spy disarms and the target copy
                    becomes invalid. ``TTC_DROPS`` keeps its value. A token in flight is either
                    delivered whole or lost, never altered. Tokens already in the queue are
                    admitted as usual. If the target was written since the last core reset, the
                    core sends it again after the reset. ``SPY_STATUS`` then reads 2 (re-send
                    pending) until the copy is acknowledged, and 1 after that.
``ro_rst_n``        ``readout_tx`` and the FIFO read side are cleared and ``ro_valid``, ``ro_sop``
                    and ``ro_eop`` are low. The core side flushes the FIFO and then discards words
                    up to the next event header. Every event with entries in the FIFO or in
                    ``readout_tx``, partly written to the FIFO, or started at the pins without
                    its ``eop`` beat, is lost, and ``ERRORS`` bit 1 records the loss
                    (Arrowhead-ROD interface specification, section 5.3). Events still in the
                    ring are sent whole after the reset, and the first beat is a ``sop`` beat.
``apb_rst_n``       The APB side of the bridge is cleared. An access in flight at the reset is
                    performed whole or not at all, never with a changed address or data.
                    Registers keep their values.
==================  ================================================================================

After a core reset or an rx reset a link needs four good frames to lock and
the next bunch-0 frame, up to one orbit (88.9 us) later, before its bunch
number is valid. Windows opened before then close at once with the lock
status and no frames. Link words sampled before the reset's release time
(section 5.3) has passed since its pin rose may be dropped. Later words are
all taken.

5.3  Minimum lengths
--------------------

A reset must be held long enough for its own synchronizer, the round trip of
the in-reset flag and the acknowledge with its slowest partner, and the
clearing of both sides. With P the period of the resetting domain and Pp
that of the slowest partner, the worst case is:

* 2P for the reset to pass ``reset_sync``, and P to set the in-reset flag,
* 2Pp for the partner to see the flag, and Pp to clear its side and raise the
  acknowledge,
* 2P to see the acknowledge, and P to clear the own side.

The flushes are synchronous clears of pointers, toggles and valid bits. Each
takes one cycle of its own clock, which the P and Pp terms already hold. The
total is 6P + 3Pp. The ports' core reset passes a register at the top and
a second ``reset_sync``, which add 3 ns to the core figure. The core's other partners are faster
(apb_clk 6 + 30 = 36 ns, ro_clk 6 + 7.7 = 13.7 ns, rx_clk 6 + 2 + 9.4 =
17.4 ns).

The release needs time as well. The flag drops at most 3P after the pin
rises, the partner drops its acknowledge 3Pp later, and the resetting side
sees that 2P later, 7P + 3Pp in all. A new pulse of the same reset must not
start before then, or it would find the acknowledge of the last pulse still
high. The table compares both figures with the specified minimum, which
serves as the least pulse length and the least gap between two pulses.

==================  ======  ================  ======  ====================  ====================  =======  =======
Reset               P (ns)  Slowest partner   Pp      Assertion 6P + 3Pp    Release 7P + 3Pp      Minimum  Margin
==================  ======  ================  ======  ====================  ====================  =======  =======
``core_rst_n``      1.000   ttc_clk           24.95   6 + 74.85 + 3 = 83.9  7 + 74.85 = 81.9      200 ns   116 ns
``rx_rst_n_p``      3.119   core_clk          1.000   18.71 + 3 = 21.7      21.83 + 3 = 24.8      50 ns    25 ns
``ttc_rst_n``       24.95   core_clk          1.000   149.70 + 3 = 152.7    174.65 + 3 = 177.7    200 ns   22 ns
``ro_rst_n``        2.560   core_clk          1.000   15.36 + 3 = 18.4      17.92 + 3 = 20.9      50 ns    29 ns
``apb_rst_n``       10.00   core_clk          1.000   60 + 3 = 63.0         70 + 3 = 73.0         100 ns   27 ns
==================  ======  ================  ======  ====================  ====================  =======  =======

The margin is taken against the larger of the two figures.

A shorter pulse still completes the handshake, because the flag stays up
until the acknowledge returns, but its outcome is not specified. A pulse
shorter than two cycles of its own clock may be missed.

5.4  Order rules
----------------

Resets may be asserted and released in any order and with any overlap, from
any state, provided that every clock runs and that

* each pulse lasts at least its minimum length, and
* two pulses of the same reset are at least that minimum length apart.

Under these rules each reset behaves as section 5.2 states, and resets that
overlap add their effects. After all resets together every register holds
its reset value, every control output is defined, and the first admitted
event is event 0.


==============================================================================
6  Sizes, latencies and rates
==============================================================================

6.1  Records, events and ring regions
-------------------------------------

A frame gives at most 17 fields (the mask and 16 channels), and a word holds 8
fields. The largest record at window w is therefore 2 + ceil(17w / 8) words,
and an event region holds 32 such records.

=====  ================  ===================  ==================  ==================
w      Largest record    Region (words)       Regions in ring     Largest event
=====  ================  ===================  ==================  ==================
1      2 + 3 = 5         32 x 5 = 160         12                  2 + 160 = 162
2      2 + 5 = 7         32 x 7 = 224         9                   2 + 224 = 226
3      2 + 7 = 9         32 x 9 = 288         7                   2 + 288 = 290
4      2 + 9 = 11        32 x 11 = 352        5                   2 + 352 = 354
=====  ================  ===================  ==================  ==================

Regions in ring is floor(2,048 / region). The event header and trailer are
made by the reader and need no ring space. The smallest record is 2 words (no
frames) and the smallest complete record is 3 words (w = 1, all channels
zero), so the shortest event is 2 + 32 x 2 = 66 words. Every event length is
even after the pad, and the 12-bit length fields hold up to 354 comfortably.

6.2  Idle-chain latency
-----------------------

On an idle chain a word presented at port 0's ``up_*`` pins reaches the
``chain_sink`` register 17 core cycles later, two registers per port and one
at the top. Every receiver's ready is then high, so the ready latency of
section 2.6 adds no cycle. An own record word of port p, from the cycle in
which the merge chooses it, takes

    1 + 2 x (7 - p) + 1 core cycles,

which is 16 for port 0 and 2 for port 7. The difference of 14 cycles can be
measured at the top pins as follows. Send events whose records are equal in
every port, and delay the four links of one port by the same amount (20
bunches, for example, which is inside the range of section 6.3) so that its
records are the last of the event by a wide margin and travel on an idle
chain into an idle builder, with ``ro_ready`` high. Measure from the rx_clk edge that samples word 7 of the delayed port's
last frame to the ``ro_sop`` beat of the event. The result with port 0
delayed exceeds the result with port 7 delayed by 14 core cycles. A single
measurement carries up to one core cycle of rx synchronization and one ro_clk
cycle of readout synchronization, so one pair of events gives 14 ns within
plus or minus 3.6 ns.

6.3  Link latency range
-----------------------

The link latency L_link of a link is the time from the ttc_clk edge that
samples ``ttc_bunch_marker`` high to the rx_clk edge that samples, at that
link's pins, word 0 of the same orbit's bunch-0 frame, in bunches of
24.9501 ns (T). Frame B then starts at L_link + B bunches after the marker.

The bunch counter shows B in the ttc_clk cycle that starts B + 1 cycles after
the marker edge, so the token request toggles at (B + 3)T and reaches
``spy_capture`` D + 3 to 12 ns later (section 2.9). Frame B is complete at
``spy_capture`` 7 rx_clk cycles (21.83 ns) after its word 0 plus the link
allowance of 6.12 to 14.24 ns. The captured frame is the triggered bunch when
both conditions below hold in the worst case.

* Frame B reaches ``spy_capture`` at least one cycle after the token, so that
  the slot is open:
  L_link x T + 21.83 + 6.12 >= 3T + 12 + 1 + D.
* Frame B + w - 1 reaches it no later than the time-out:
  (L_link + w - 1) x T + 21.83 + 14.24 <= 3T + 3 + D + ``CAPTURE_TIMEOUT``.

With D = 25 (``LINK_LATENCY`` - 4) ns these give

    L_min = 3 + (25 (``LINK_LATENCY`` - 4) - 14.95) / 24.9501

    L_max = 4 - w + (25 (``LINK_LATENCY`` - 4) + ``CAPTURE_TIMEOUT`` - 33.07) / 24.9501

and the table evaluates them at the default time-out of 1,000 core cycles.

================  ==========  ==========  ==========  ===============================
LINK_LATENCY      L_min       L_max, w=1  L_max, w=4  Range against LINK_LATENCY, w=4
================  ==========  ==========  ==========  ===============================
5                 3.40        42.76       39.76       -1.60 to +34.76
40                38.47       77.83       74.83       -1.53 to +34.83
100               98.59       137.95      134.95      -1.41 to +34.95
500               499.39      538.75      535.75      -0.61 to +35.75
803               803.00      842.35      839.35      +0.00 to +36.35
1023              1023.44     1062.79     1059.79     +0.44 to +36.79
================  ==========  ==========  ==========  ===============================

A frame that arrives before its token is missed. The slot then waits for a
bunch it will not see again within the time-out, and the record closes with
the time-out status and no frames. A window that is still open at the time-out
closes with the frames captured so far. Between the two limits the result
does not depend on the phases of the clocks.

Two margins follow. Counting a bunch as 25 ns loses 0.05 ns per bunch, so the
early margin of about 1.5 bunches shrinks as the programmed latency grows.
Above 803 bunches a link whose latency equals ``LINK_LATENCY`` is already too
early, and ``LINK_LATENCY`` must then be programmed a few bunches below the
real latency, so that the real latency falls inside the range. The late
margin is set by the time-out, and ``LINK_LATENCY`` should be the latency of
the earliest link, because a link that is late by up to 34 bunches is still
captured at w = 4.
The time-out must cover at least the window and the lead. With all links at
``LINK_LATENCY`` 40 that takes 56 (w = 1) to 131 (w = 4) core cycles, so
values near the minimum of 64 close windows early.

6.4  Throughput
---------------

The chain moves one word per core cycle. The readout moves one 256-bit beat
per ro_clk cycle, which is 2 / 2.560 = 0.78125 words per core cycle. The goal
is ``FIGURE readout_words_per_cycle`` >= 0.78, counting every 128-bit word
delivered on ``ro_data`` (pad words included) per core cycle, with
``ro_ready`` high, sparse data (0 to 2 non-zero channels per frame), w = 4,
``LINK_LATENCY`` 40 and a spacing of 4 or 5 bunches. The figure is measured
over a window in which ``ro_valid`` stays high.

The margin is small, 0.78125 - 0.78 = 0.00125 (0.16%). Three conditions
follow from it.

* Every beat must carry two words, so events are padded to an even length.
  Without the pad an event of about 111 words would end in a half beat and
  the rate would be 111 / 112 x 0.78125 = 0.774.
* The reader must never leave the FIFO empty. A reader that idled one cycle
  per record of about 3.4 words would give 3.4 / 4.4 = 0.77 words per cycle,
  so it fetches the next index entry while a record streams. A bank conflict
  costs the reader one cycle. Writes arrive at up to 0.78 words per cycle and
  meet the read bank one time in eight, which costs about 10%, and the reader
  still supplies about 0.9 words per cycle.
* The measurement must be long and the clocks exact. Over N core cycles the
  count is uncertain by about 2 / N, so the window must last at least 10,000
  core cycles. An ro_clk period 0.16% longer than 2.560 ns already gives less
  than 0.78.

The offered load exceeds the drain. With each frame holding 0 to 2 non-zero
channels with equal chance, a record of w = 4 holds 4 to 12 fields, and 50 of
the 81 equally likely combinations fit in one payload word. A record then
averages 2 + 1 x 0.617 + 2 x 0.383 = 3.38 words, and an event 2 + 32 x 3.38
= 110.3 words plus half a pad word on average. At the drain rate an event
takes 110.8 / 0.78125 = 142 core cycles, while tokens come every 100 or 125
cycles. The builder therefore stays full and the excess tokens are dropped at
admission. At a spacing of 6 bunches tokens come every 150 cycles, and the
offered load of 110.8 / 150 = 0.74 words per cycle sets the rate.

6.5  Ring occupancy and the admission delay
-------------------------------------------

At w = 4 the ring holds five regions (section 6.1). To keep the readout busy
each region must be freed and refilled within five event times, 5 x 142 =
710 core cycles. The table follows one region at ``LINK_LATENCY`` 40, once
admitted at the firing (without the delay) and once admitted D after its
arrival. Times are core cycles after the token reaches the ports.

=========================================================  ================  ================
Step                                                       Admitted at fire  Admitted after D
=========================================================  ================  ================
Frame B reaches the ports                                  947               47
Frame B + 3 reaches the ports                              1,022             122
Capture read, formatting and own queue                     +25               +25
32 records of about 3.4 words cross the chain              +108              +108
Event complete in the ring                                 1,155             255
Read out                                                   +142              +142
Region free                                                1,297             397
=========================================================  ================  ================

Admitted at the firing, five regions sustain at most 5 x 110.8 / 1,297 =
0.43 words per cycle. With the delay a region is busy for 397 cycles, so five
regions could carry 5 x 110.8 / 397 = 1.40 words per cycle, and the readout
(0.78125) is the limit. Put another way, a region freed now is taken by a
token at most 150 cycles later and is complete 255 cycles after that, while
the four events ahead of it take 4 x 142 = 568 cycles to read. The event is
ready 163 cycles before the reader needs it. These figures come from the
allowances of section 2.9 and not from a run. The sustained workload
(``test=workload``) measures the rate.

Capture slots are not the limit either. A slot is held from the token until
its frames have been read, about 122 + 25 = 147 cycles, so at one event per
100 cycles a port needs two of its four slots.


==============================================================================
7  Area estimates
==============================================================================

7.1  Port
---------

The port estimate takes 0.36 um2 per scan flip-flop (SDFHx1 is 1.35 x 0.27 =
0.3645 um2), about 0.09 um2 for each other cell, and about 10,000 flip-flops.
The flip-flops come mostly from the storage below.

=========================================  ==========================  ============
Storage                                    Bits                        Flip-flops
=========================================  ==========================  ============
``own_queue``                              4 records x 11 x 129        5,676
``link_cdc_fifo`` and ``link_input``       8 x 132 + 132               1,188
Frame assembly, four links                 4 x 256 + counters          about 1,100
Chain stages                               4 x 129                     516
Zero suppression, formatter, CRC           pipeline registers          about 1,000
Capture control and registers                                          about 500
Total                                                                  about 10,000
=========================================  ==========================  ============

The cell and macro areas below give the port outline.

=========================================  ===================  ============
Item                                       Arithmetic           Area (um2)
=========================================  ===================  ============
Scan flip-flops                            10,000 x 0.3645      3,645
Other cells                                14,000 x 0.09        1,260
Capture SRAM (33.25 x 46.80)               1 x 1,556            1,556
Total                                                           6,461
Outline at 54%                             6,461 / 0.54         11,965
Chosen outline, 72 x 166 um                                     11,952
=========================================  ===================  ============

Each own-queue record costs 11 x 129 = 1,419 flip-flops, about 517 um2 of
cells or 957 um2 of outline. The depth of 2 to 8 records therefore moves the
port between about 9,500 and 17,200 um2 of outline, and the first synthesis
sets it.

7.2  Top
--------

The band between the port rows holds the 14 top macros.

=======================  =====  ==================  ============
Macro                    Count  Size (um)           Area (um2)
=======================  =====  ==================  ============
fakeram_256x128          8      16.72 x 84.00       11,236
fakeram7_256x32          2      8.36 x 42.00        702
fakeregfile_128x64       4      8.36 x 33.60        1,124
Total                                               13,062
=======================  =====  ==================  ============

A band of 300 x 95 um (28,500 um2) at 52% holds 14,820 um2 of cells and
macros, which leaves 1,758 um2 for the top's 17,000 cells, about 0.10 um2 per
cell. The units suggest about 4,000 top flip-flops (the token queue alone has
16 x 60 = 960), which gives 4,000 x 0.3645 + 13,000 x 0.09 = 2,628 um2 and a
band of (13,062 + 2,628) / 0.52 / 300 = 101 um. The band is therefore
expected to grow from 95 um to about 101 um at the first synthesis.

On the final top of run rod_top_eco_9, ``make floorplan-final`` measures
the band's size and fill, which the Arrowhead-ROD integration notes give in
section 9. The band's height is set by the 84 um banks with rows above
and below them for the buses that cross the band, not by the cells.

7.3  Die
--------

The die is 4 x 72 um of ports plus three channels of 4 um, 300 um wide, and
2 x 166 + 95 = 427 um high, near 300 x 430 um. With a band of 101 um it would
be near 300 x 436 um.

Sections 7.1 to 7.3 are a first estimate. The outline is recomputed from the
first synthesis and fixed at RTL freeze, at a die of 341.712 x 458.460 um.
On the final top of run rod_top_eco_9, ``make floorplan-final`` measures
the channels between the ports and the end columns, which the Arrowhead-ROD
integration notes give in section 9.

7.4  Synthesis and placement results
------------------------------------

The port has been synthesized and placed at both queue depths (runs
rod_port_synth_1 and rod_port_synth_2, rod_port_place_1 and rod_port_place_2).
The delivered port of run rod_port_eco_8 is built at 2 records, with its
core_clk pins registered and the capture of overlapping windows. The table
compares the figures with the estimate.

=======================================  ==============  =============  =============  ==================
Figure                                   Estimate        4 records      2 records      rod_port_eco_8
=======================================  ==============  =============  =============  ==================
Cells after synthesis                    24,000          35,205         29,778         31,066
Flip-flops                               10,000          12,093         9,248          9,518 scan
                                                                                       (placed)
Cell and SRAM area (um2)                 6,461           7,381.5        6,215.6        6,382.1
Core outline (um)                        72 x 166        81.810 x       74.736 x       75.168 x 173.070
                                         (54%)           188.190 (54%)  171.990 (54%)  (55.6% placed)
Die (um)                                                                               77.328 x 175.230
SLVT share of cells                                                                    26.1% (routed)
=======================================  ==============  =============  =============  ==================

The own queue takes about 2,800 cells a record, twice its 1,419 flip-flops,
because every word also needs its share of the read multiplexer. At 2
records the port is still 29% above the planned cell count, so the floorplan
is sized from the netlist and not from the estimate. The pin registers and
the merge's input selection add 866 cells (run rod_port_place_5).

The top's first synthesis (run rod_top_synth_1), with the ports and the SRAMs
as black boxes, gives 22,916 cells of its own against the 17,000 planned, of
which 5,898 are flip-flops against the estimate of about 4,000. The event
builder (2,615) and ``trigger_control`` (1,663) hold most of them. The top of
run rod_top_eco_9 has 23,039 cells after synthesis, of which 6,062 are
flip-flops. The die of section 7.3 grows accordingly, to the outline given
there.


==============================================================================
8  Floorplan and clocking
==============================================================================

8.1  Placement
--------------

The outline is a rectangle. Ports 0 to 3 form the south row, west to east, in
orientation R0. Ports 4 to 7 form the north row, east to west, in R180, so
every port has its links on the outer edge of the die. The chain runs east
along the south row, climbs the east end of the band from port 3 to port 4,
and runs west along the north row to the band's west end. Channels between
ports are at most 12 um.

The port pins are placed by edge as follows, given for R0.

===============  ==========================================================================================
Edge             Pins
===============  ==========================================================================================
South (outer)    ``link_0`` to ``link_3``, ``rx_clk``, ``rx_rst_n``
West (inner)     ``up_data``, ``up_last``, ``up_valid``, ``up_ready``, ``scan_in``
East (inner)     ``down_data``, ``down_last``, ``down_valid``, ``down_ready``, ``scan_out``
North (inner)    ``core_clk`` at the centre, ``core_rst_n``, ``trig_*``, ``cfg_*``, ``capture_ready``,
                 ``port_index``, ``scan_en``, ``test_mode``
===============  ==========================================================================================

Inside a port the data flows from the outer edge to the inner edge. The link
registers and the FIFO sit at the outer edge, the capture SRAM at mid-height
against one side wall with its pins facing the logic, and the queue and the
merge at the inner end beside the chain pins. The south edge carries 134 link
pins on 72 um, one every 0.54 um.

In the band the chain enters from port 7 at the west end. The record writer
and the APB bridge lie on the west side, the eight banks in four facing pairs
across the middle with a logic channel inside each pair, and the reader, the
readout FIFO macros, ``readout_tx`` and ``ttc_timing`` on the east side. The
128-bit write and read buses span about 200 um of band and are pipelined.

The top pins follow the requirements. Each port's links, ``rx_clk_p`` and
``rx_rst_n_p`` are on the outer edge beside that port, the ``ro_*`` and
``ttc_*`` pins on the east edge, the ``apb_*`` and scan pins on the west edge,
and ``core_clk`` and ``core_rst_n`` at the southwest corner.

8.2  Clock plan
---------------

core_clk runs from the southwest corner on an M7 trunk to a balanced H-tree in
the band. The plan has the tree reach the eight port ``core_clk`` pins within
15 ps of one another and clock the top's own registers at the latency of the
ports' registers. The budgets below are at SS.

=======================================  ===========  ==========================
Quantity                                 Limit        Plan
=======================================  ===========  ==========================
Insertion, pin to any flop or SRAM       600 ps       300 (top) + 240 (port) = 540
Skew, overall                            100 ps       15 (port pins) + 60 = 75
Skew, within a port                      80 ps        60
=======================================  ===========  ==========================

The port's share was planned at 200 ps and is 240 ps. The port is 175 um
tall with its core_clk pin in the middle of the north edge, and the farthest
registers lie about 210 um of wire from it. On M5 at SS that haul alone
costs about 75 ps before the first branch, so four buffer stages and a gate
cannot reach the southern registers in 200 ps. With the port at 240 ps the
plan keeps 60 ps of margin below the limit. The measured flat figures are
given in the Arrowhead-ROD integration notes, section 2.1.

The port's core_clk tree is built by the flow's own script, not by the tree
builder, in five levels. Every clock gate is cloned to its registers, so
that the gate itself is the leaf.

=========  ==========================  ======  ========  ==============================
Level      Cell                        Count   Fanout    Delay at SS, latest path (ps)
=========  ==========================  ======  ========  ==============================
Root       BUFx24 SLVT at the pin      1       5         27
Trunk      BUFx24 SLVT                 5       3         81 (with about 130 um of wire)
Branch     BUFx16f SLVT                14      8         35
Tap        BUFx16f SLVT                67      10        36
Delay      BUFx4 SLVT                  440     1         33
Leaf       ICGx5 SLVT, or BUFx8 SLVT   697     20        24
=========  ==========================  ======  ========  ==============================

The counts are those of the clock tree stage of run rod_port_eco_8, where 609
of the leaves are clock gates (541 of them copies) and 88 are buffers. The
delays are those of the path to the latest register (``u_spy_capture``
``win_frame[240]``) at that stage, with placement parasitics and the derates.
The drive at the pin adds 6 ps. Each level groups the loads below it by
recursive bisection, at most the fanout within 20 um (leaves), 30 um (taps),
100 um (branches) and 200 um (trunk), and places its buffer at the group's
centre. Leaves of 20 registers keep the worst clock-pin slew at TT of the
routed port at 43.9 ps (run rod_port_eco_8), against the limit of 60 ps. Delay
cells (BUFx4 SLVT) then bring every leaf to the latest, top down, so that each
path takes as few as it can. The registers at the ``trig_*``, ``cfg_*``,
``up_*`` and ``down_*`` pins are clocked 30 ps (inputs) or 10 ps (outputs)
ahead of the rest, and the SRAM 35 ps ahead for its input hold. Their leaves
hang one level higher, on the branches. At the tree stage of run
rod_port_eco_8 the port's registers are clocked 169.6 to 224.8 ps after the
pin at SS (midpoint of early and late, mean 206.5 ps), 242.4 ps at the latest
with the derates, and 116.7 to 159.2 ps at FF.

Each rx_clk tree starts at its port's outer edge and stays inside the port.
The ttc_clk and ro_clk trees are built from the east edge and the apb_clk tree
from the west edge. SRAM clock pins are tapped early from the tree, because
the macros need about 50 ps of hold on their inputs at every corner.

8.3  Timing budgets
-------------------

Each side of a chain hop may use at most 15% of the period inside a port,
150 ps. The output side is counted from the clock pin of the ``down``
register to the port pin, and the input side from the port pin to the
``up`` register's data pin with its setup. Clock insertion is balanced at the
top and not counted. Of the 1,000 ps period, 30 ps is setup uncertainty and
2 x 150 ps is inside the two ports, which leaves 670 ps for the wire between
them. The longest hop, port 3 to port 4, crosses the band height of about
100 um. Hold fixes for the hops are placed at the top, because a fix inside
the port would be paid eight times. The same 150 ps budget applies to every
other core_clk pin of the port. ``trig_*``, ``cfg_req``, ``cfg_write``,
``cfg_addr``, ``cfg_wdata`` and ``port_index`` go straight into registers at
the pins with no logic before them (the slots and the register block act on
them a cycle later), and ``capture_ready``, ``cfg_ack``, ``cfg_err`` and
``cfg_rdata`` come straight from the QN pins of registers that store the
inverted value. The chain pins follow the same rule (section 2.6), with each
copy of ``down_ready`` taken into a register of its own. Before ready was
given a latency of one cycle, ``down_ready`` selected the output register
directly through one select gate per bit, and the third whole sign-off run of
the routed port read setup -213.1 ps at SS on 504 endpoints from
``down_ready[0]`` (run rod_port_signoff_3). The port has been laid out again
with this change, first in run rod_port_eco_2.

The top pins carry the budgets of the requirements. Every input is driven by
BUFx4_ASAP7_75t_R and every output is loaded with 4 fF.

===========  ===============================  =====================================
Interface    Budget                           Left inside for the path
===========  ===============================  =====================================
Links        input 0.15 to 1.40 ns            3.119 - 1.40 - 0.094 = 1.62 ns
Timing       input 1.0 to 12.0 ns             24.95 - 12.0 - 0.75 = 12.2 ns
Readout      output 1.28 ns, input 1.28 ns    2.560 - 1.28 - 0.077 = 1.20 ns
APB          input 5.5 ns, output 5.0 ns      10.0 - 5.5 - 0.30 = 4.2 ns (input)
Scan         2.5 ns in ``shift``              10.0 - 2.5 - 0.30 = 7.2 ns
===========  ===============================  =====================================

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps. Setup is
checked at SS, 0.63 V, 100 C, and hold at SS, TT and FF, in both modes.

8.4  Power plan
---------------

The port grid uses M1 rails and straps up to M6, with its supply pins on M6.
The top has an M8 and M9 mesh, each net every 12.5 um, and reaches the
ports' M6 pins through M7 straps and via stacks, with supply fed at points
on the M9 straps on a 50 um grid. Over the SRAMs every other M6 strap pair
is kept, so that an SRAM's current reaches M6 within 5.4 um of M5. Signals
route up to M6 in a port and up to M7 at the top. The 3% static IR-drop limit
per rail is shared between the levels, because their drops add.

=======  ========  =================================================================
Level    IR share  Macro power for the IR analysis
=======  ========  =================================================================
Port     1.0%      1 x 1.0 mW (fakeram7_64x256)
Top      2.0%      8 x 1.5 + 2 x 0.4 + 4 x 0.8 = 16.0 mW
=======  ========  =================================================================

The macro powers are estimates, as are all timing figures at the macro pins,
because the SRAM Liberty views are typical only. Those figures carry a 10%
derate. The top's 2.0% share holds only with real feed points at about
1 W/mm2.

The port's first grid had straps every 5.4 um on M5 and M6, which gave an
estimated drop of 2.36% against the 1.0% share. The port now has straps every
2.16 um on M5 and 4.32 um on M6, and its routed layout drops 0.175% on VDD
and 0.172% on VSS in sign-off, with the workload's activity (run
rod_port_eco_8). On the routed top of the frozen RTL
the SRAMs, fed only through the M5 straps, dropped 6.83% in sign-off; the
feed and mesh above were chosen there (run rod_top_grid_1). The routed
figures of both levels are given in the Arrowhead-ROD integration notes,
section 4.3.


==============================================================================
9  Scan
==============================================================================

Every flip-flop is a scan flip-flop, and every clock gate is an ICG whose test
enable is ``scan_en``. Chains are built per clock domain by the project's own
script, swapped in at the floorplan stage and stitched by location after
global placement. Every chain leaves a port through a lockup latch, and no
chain ends on the first stage of a synchronizer. The scan ports are present
in the RTL, with outputs tied low until stitching.

========================  ===========  =====================================  =================
Chain                     Clock        Path                                   Flip-flops (est.)
========================  ===========  =====================================  =================
Port chains 0 to 6        core_clk     ``scan_in`` on the upstream edge,      about 1,260 each
                                       ``scan_out`` on the downstream edge
Port chain 7              rx_clk       as above                               about 1,190
Top chains 0 to 6         core_clk     port chain k of ports 0 to 7,          about 10,100
                                       in chain order
Top chain 7               rx_clk_0..7  port chain 7 of ports 0 to 7,          about 9,500
                                       a lockup latch at every port exit
Top chain 8               core_clk     top logic                              about 3,500
Top chains 9, 10, 11      ro, ttc,     top logic of each domain               a few hundred
                          apb_clk
========================  ===========  =====================================  =================

The port's seven core chains share its roughly 8,800 core flip-flops, which
matches them to the rx chain's roughly 1,190. A load of the longest top chain
takes about 10,100 x 10 ns = 101 us at 100 MHz. The port of run
rod_port_eco_8 has seven core_clk chains of 1,187 (chains 0 to 3) or 1,186
(chains 4 to 6) scan flip-flops and an rx_clk chain of 1,212, so top chains
0 to 6 hold 9,496 or 9,488 and chain 7 holds 9,696. The top of run
rod_top_eco_9 has its own chains of 5,122 (core_clk), 562 (ro_clk), 284
(ttc_clk) and 94 (apb_clk) scan flip-flops. In ``shift`` every clock pin is
driven in phase from the corner while each rx_clk tree starts at its port's
edge, and the lockup latches absorb that difference.


==============================================================================
10  Verification
==============================================================================

10.1  Testbench
---------------

The reference model is written in Python and writes test vectors to
``tests/cases/``. The self-checking top-level testbench is written from this
specification and the interface specification, and has the runs below. The
faults that each run covers are in the design review table.

========================  ===========================================================================
Run                       Purpose
========================  ===========================================================================
``test=workload``         Sustained workload of section 6.4, prints ``FIGURE readout_words_per_cycle``
``test=latency``          Idle-chain latency, the 14-cycle difference of section 6.2
``test=reset_each``       Each reset alone in mid-traffic, then an access in the first cycle after it
``test=reset_min``        Resets at minimum length, alone and together, random start, each cycle of a
                          transfer between clocks
``test=backpressure``     Chain and readout back-pressure, spy firings and a window across the end of
                          an orbit
``test=link_loss``        Link loss and loss of lock in mid-window, records of 2 and 3 frames with
                          equal payloads, a time-out that closes one late link only
``test=early_port``       One port's links 200 cycles early, w = 4, full frames
``test=window_change``    Window change with tokens in flight, then a second ``rod_port`` alone at its
                          pins with overlapping windows of up to four slots (section 2.4)
``test=spacing``          Spacing limit, drop counts, APB error for spacing 3
``test=spy_reset``        ttc or core reset while armed
``test=apb``              APB accesses and error responses, ``LINK_LATENCY`` lowered with nine tokens
                          queued
``test=vectors``          Reference model vectors
========================  ===========================================================================

All twelve runs passed in one run of ``signoff run signoff/rod_top.toml
--only bench`` on the RTL of revision 9caa9b3, in 144 s on one thread, and
again, with the port's pins registered and the bench's later phases, in
``signoff run signoff/rod_port.toml --only bench`` at revision 8027226
(122 s on ten threads), with the same figures. They are these.
The same figures came from ``signoff run signoff/rod_top.toml --only
design,bench`` on 2 threads after each of the later RTL changes (spy firings
counted in crossings, the readout loss flag, the four ready copies and the
port reset registers), at revisions 41b3e1f, 410f4bf and 5627c00 with all
twelve runs passing. After the port reset registers (revision a73cb16) the
mutants check of section 10.4 ran its bench without mutants and passed.

========================================================  ==============  ============
Figure                                                    Goal            Result
========================================================  ==============  ============
``readout_words_per_cycle`` (``workload``)                0.78 or more    0.78125
Rate window of ``workload`` (core cycles)                 10,000 or more  12,736
Latency, port 0 less port 7 (``latency``, core cycles)    10.4 to 17.6    15.124
========================================================  ==============  ============

The bench of revision 6d6c78a drives the odd ports with the inverted rx_clk,
which changes the phases at which words reach the ports, and measures a
latency difference of 14.653 cycles. Its twelve runs and the mutants check
passed in ``signoff run ... --only design,bench,coverage,mutants`` on both
configurations.

The top-level bench holds ``sink_ready`` at 1 after reset, so it never
exercises the ready rule of ``chain_sink`` and applies back-pressure to a
hop only through the readout. A chain bench (``tb/chain_tb.sv``, run by
``tb/chain_run.sh`` on Icarus) therefore drives chains of 1, 2 and 8
``chain_merge`` instances into ``chain_sink`` directly, with a source with
gaps on port 0's ``up`` pins, own records on every merge, random
``sink_ready`` and resets in mid-traffic, the ports entering reset 3 cycles
after ``chain_sink`` as in ``rod_top``. It checks that every word arrives
once and in order, that records are never interleaved, that no receiver
holds more than three words, that a sender holds its word until it moves,
that the four ready copies are equal, that ready and valid are low in reset
and no word offered in reset arrives, the merge turns of section 2.6, one
word per cycle with every source busy, and idle latencies of 2N + 1 cycles
for N merges. Its eleven runs passed on the RTL of the one-cycle ready
latency (21.4 s on two jobs), with an idle latency of 17 cycles on 8 merges
and 1.0000 words per cycle. Twelve mutants of ``chain_merge`` and
``chain_sink``, built outside the repository, each failed at least one
run, among them a ready rule without the promised capture, a sender that
moves on the current ready and a sink with room for two words. The chain
bench is run in CI; it is not part of the sign-off bench and mutants.

10.2  Reset simulation
----------------------

``make reset-sim`` runs a four-state simulation of ``rod_top`` in Icarus, in
which every register and memory starts unknown. Every clock runs at its
period and every reset is held for its minimum length with the inputs idle.
It makes four runs: ``ro_ready`` at 0 and at 1, each with the project's clock
gate model and with a strict model that passes no edge while its enable is
unknown. After reset no control output may be unknown (``ro_valid``,
``ro_sop``, ``ro_eop``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``), and
three APB reads (``ID``, ``BUILDER_STATUS``, ``PORT_ID`` of port 7) must return
their reset values. It passed its four runs on the RTL of revision 9caa9b3
(16 s on one thread), and again on the RTL of revision a73cb16 with the
port reset registers, the ready copies and the readout loss flag (6.2 s on
two threads). It was seen to fail on three planted faults: a
``clock_gate`` without the reset in its enable (the fault R7, caught by the
strict model only), a ``readout_tx`` with ``ro_valid`` behind its own gate
and no reset (caught with ``ro_ready`` at 0 and the strict model), and a
``readout_tx`` without the reset of ``ro_sop`` and ``ro_eop`` (all four runs).

10.3  Protocol models
---------------------

The chain and event-assembly protocol is model-checked in Murphi, in three
models at the smallest size at which requests collide. ``make -C model
model`` runs them (rumur, 2 threads) and twelve fault variants, each of which
changes one constant of a model and must stop on its own error. The table
gives the result of one run of that target for ``chain.m`` and
``builder.m``, and of ``hop.m`` and its three variants alone. No model
stopped on an error, every cover point was reached, and each fault variant
stopped on its own error.

==========================  ==========  ===========  ========
Model                       States      Rules fired  Time (s)
==========================  ==========  ===========  ========
``model/murphi/chain.m``    3,204,144   7,822,224    54
``model/murphi/builder.m``  1,987,748   6,919,976    117
``model/murphi/hop.m``      800         6,400        0
==========================  ==========  ===========  ========

``chain.m`` treats records as messages. It checks that no word is written over
live data of an unread event, that every word lies in its own event's region,
that each event reads back its own records in link order, that events are
read and freed in event order, that no record is split by another, and that a
record's event and w match its slot. It also checks for deadlock and that
every admitted event is read out. Its size is 2 ports of 1 link, 3 event
slots, 2 capture slots per port, an own queue of 1 record, windows 1 and 2 and
a 12-word ring. One port running ahead of the other, regions wrapping past
the ring end, a window change with tokens in flight and full capture slots
with ring space left are all reached. It leaves out frame contents, the CRC,
time-outs and incomplete windows, resets, the timing of chain back-pressure
and the word-level readout, and its reader takes a whole event in one step.

``builder.m`` follows ``event_writer``, ``event_slots``, ``event_reader``,
``bank_array``, ``index_array``, the release in ``event_packer`` and the
admission status path of ``trigger_control`` cycle by cycle. It checks that
every word read is the word written at its address, that no index entry is
read before it is written or written over a live entry, that no region is
released before its last word is read, that no admission finds its slot busy
or the ring short, that records are read in link order, and that every
admitted event is read out. Its size is 2 links, 2 event slots, w = 1 with
records of 2 or 3 words, regions of 6 words in a 14-word ring of 2 banks, one
index RAM, an index queue of 1 entry and admissions 4 cycles apart, the least
spacing of section 2.3. The chain word, the due token and the readout stall
are free inputs in every cycle. It leaves out word contents, the CRC, the
status and frames fields, the readout FIFO, its flushes and resets. A record
reaches the writer without gaps, and the window change is covered by the
chain model only.

``hop.m`` follows one chain hop cycle by cycle: the sender's output register
and its sampled ready, the receiver's three entries with its ready rule, a
source that may offer a word and a receiver side that may take one in any
cycle, and a reset of both sides in any cycle. It checks that no word is
lost, repeated or reordered, that no receiver holds more words than entries,
that no word moves while the receiver had promised no room, and that sender
and receiver agree on a held word. Data is a sequence number modulo 8. Its
fault variants drop the promised capture from the ready rule, move the
sender on the current ready, and give the receiver two entries.

The models' findings are stated in this specification. The index queue depth
and the least admission spacing are in sections 2.7 and 2.3, and so are the
slot pointer written back at the trailer, the release when the trailer leaves
``event_packer``, the write priority on banks and index RAMs and the per-link
count at the header. Records that are never interleaved are in section 2.6.
Each fault variant that stands for a design fault has a bench run.

==============================================  =====================================
Fault variant                                   Bench run
==============================================  =====================================
Words written at one arrival-order pointer      ``test=early_port`` (fault R1)
Records sized by the current window             ``test=window_change`` (fault R6)
Merge switching inside a record                 ``test=backpressure``
Slot pointer written back a stage late          ``test=vectors``
Region released at the issue of its last word   ``test=workload``
Bank read winning over a write                  ``test=workload``
Index fetch winning over an index write         ``test=workload``
Admissions 3 cycles apart                       none, spy firings are 100 cycles apart
Index queue as deep as the other slots          none, 4 entries against 480
Hop ready rule without the promised capture     chain bench, ``tb/chain_run.sh``
Hop moving on the current ready                 chain bench, ``tb/chain_run.sh``
Hop receiver of two entries                     chain bench, ``tb/chain_run.sh``
==============================================  =====================================

10.4  Mutants and known weaknesses of the bench
-----------------------------------------------

The mutants check of both configurations (``signoff run signoff/rod_top.toml
--only mutants`` and the port's likewise) passes its bars. On the bench of
revision 6d6c78a the top's check caught 27 of 30 in the whole draw and 17 of
20 in control logic, and the port's 26 of 30 and 20 of 20 (sign-off runs
rod_top and rod_port at ee62ef0). Two phases were then added to the bench,
each written against one survivor of that draw. The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Phase
     - Mutant it catches
   * - ``link_loss``
     - Firings 0 to 3 take the four capture slots of every port in turn.
       Each window of ports 1 to 7 must close at a time-out of 100 cycles
       with at most three frames. In port 0, link 0 runs 20 bunches behind,
       and a time-out of 400 cycles must close its record with no frames
       and leave links 1 to 3 complete.
     - ``spy_capture.sv``: the load condition of a slot's expiry flag
       inverted, so that the slot never times out. The late link of port 0
       in every slot also catches a link's open flag that ignores its done
       bit, in any slot.
   * - ``early_port``
     - After the events, the links stream for 3 us with core_clk at 1.25
       times its period, which is still faster than the links write. Every
       port must then read ``LINK_STATUS`` 0xFF and no alignment error.
     - ``sync_2ff.sv``: bit 3 of a link FIFO's read-pointer synchronizer
       inverted, which can make the FIFO report full with three words
       unread

At the stated clocks the write side of a link FIFO finds two words unread
whenever it writes, so its full flag is never near. The slow phase lets the
reads lag by one more word in about half the rx_clk cycles. Every run
passes with no mutant on, and each phase fails with its mutant on: in
``link_loss`` the records of port 6 in slot 1 come out complete where a
time-out is due, and in ``early_port`` port 3 reads ``LINK_STATUS`` 0x0F and
ten alignment errors on every link. The table gives the checks on the bench
of revision 10eab51, with the second ``rod_port`` of ``test=window_change``
(``signoff run ... --only bench,coverage,mutants -j 4``).

======================================  ===========  ===========
Figure                                  ``rod_top``  ``rod_port``
======================================  ===========  ===========
Mutants caught, whole draw              28 of 30     26 of 30
Mutants caught, control logic           18 of 20     20 of 20
Lines covered                           100%         100%
Branches covered                        99.66%       99.61%
Twelve bench runs together (s)          30.1         24.7
Mutants check, 4 jobs (s)               950          512
======================================  ===========  ===========

The mutants below survive this bench. None is a fault of the design, and
no run at the pins can catch any of them, for the reasons the table gives.
A survivor that a run could reach would need a new phase instead.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Mutant and why no run catches it
   * - ``event_writer.sv``
     - Bit 1 of the frames field of an index entry inverted. The reader
       takes start and length alone (bits 14:0), and nothing reads the
       status and frames fields (design review, R17).
   * - ``ttc_timing.sv``
     - Bit 3 of the TTC drop count inverted before its Gray encoding, which
       inverts bits 3 and 2 of every code the ttc side sends. The core side
       counts changes of the synchronized code, not its value, and
       consecutive codes still differ in one bit. Only the first drop after
       a reset changes three bits at once, which counts as one change in a
       zero-delay run and matters only with real delays.
   * - ``event_reader.sv``
     - The case match of the header state stuck at 1 in the candidate
       logic. It changes the candidate only in the pad and trailer states,
       to the complete flag of the slot being read. That flag clears only
       when the trailer leaves ``event_packer``, after the reader has left
       both states, so no input reaches a cycle in which the two differ.
   * - ``spy_capture.sv``
     - The round-robin pointer of the capture SRAM's write arbiter never
       moving. One FIFO word carries all four links, so a port's pending
       frames arrive together, and with the same set of links each time the
       pointer gives the same order whether it moves or not. When the set
       changes, only the order of up to four writes changes. A slot is read
       only after all its writes, so the records are the same and leave at
       most three cycles earlier or later, which no specified latency
       resolves (section 6.2).
   * - ``port_registers.sv``
     - The reset value of one bit of the configuration read data. The data
       is valid only with ``cfg_ack`` (Arrowhead-ROD interface
       specification, section 6), and the top takes it only then.
   * - ``port_registers.sv``
     - Bit 15 of the incomplete-record counter stuck at 0. It needs 32,768
       incomplete records in one port, at least 8,192 events 100 core cycles
       apart, which is about 0.8 ms of simulation against the bench's 40 s.
   * - ``link_cdc_fifo.sv``
     - The extra blocked cycle after a reset left out. It gives multi-bit
       Gray pointer jumps time to settle and matters only with real delays.
       In a zero-delay run the FIFO takes one more word before the aligners
       lock, and no rx_clk cycle is specified for the first word taken after
       a reset.
   * - ``spy_capture.sv``
     - The bunch-valid term of a link's usable flag stuck at 1. The aligner
       presents a frame only while its link is locked with a valid bunch
       number, or with the bunch-0 frame that makes it valid, and the flag
       is set in the same cycle. A link loses its valid bunch number only
       together with its lock, so the term never decides.
   * - ``capture_ram.sv``
     - The write enable stuck at 1. The SRAM is enabled only to write or to
       read, so the stuck enable writes zeros over the entry in each read
       cycle. The SRAM model returns the old contents on a write, and every
       entry is written again before it is next read.

The scan shift simulation (``make scan-sim``) also checks that every
functional input changed during the shift. It samples the inputs at the
netlist's own input ports just before each new value is driven, so a bit
that is forced or tied off between the bench and the design counts as never
changed. ``make scan-sim-input-check`` runs the check on a case of two
short chains and sees it pass with the inputs toggling and fail when no
input changes. With input bit 5 of the case forced to 0 on its net
(``make scan-sim-held-input``) the check names that bit and fails, as the
target requires. On the final netlist of run rod_port_eco_8,
``make scan-sim`` passed every chain of the port (90 s). On that of run
rod_top_eco_9 it passed every chain at the lengths of section 9 (242 s), and
all of the top's 1,108 functional input bits, ``core_rst_n`` among them,
changed at the netlist's ports.

The bench has no run with orbit markers at another spacing than 3,564
bunches, so the firings after the first, counted in bunch crossings through
a short or a long orbit (interface specification, section 3.2), are checked
only by the reference model's self-test.
