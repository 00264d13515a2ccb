.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

###############################
Arrowhead-ROD design review
###############################

Before design work began the plan was checked against the Arrowhead-ROD
requirements by working concrete cases through it, at limits, errors, resets
and mode changes, and by recomputing its budgets. Nine faults were shown,
each with a failing case. The plan was fixed as the table states, and the
Arrowhead-ROD specification describes the fixed design.

==============================================================================
1  Faults and their fixes
==============================================================================

The table gives, for each fault, the failing case, its severity, the fix and
the test or run that covers it. Bench runs are runs of the top-level
testbench, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - w = 4, full frames, one port's links 100 to 200 cycles ahead of the
       rest. Space reserved by count but written in arrival order lets the
       write pointer wrap onto an unread record of the oldest event.
     - High
     - Each admitted event owns a contiguous worst-case region, allocated
       and freed in event order. Records go to region base plus the event's
       fill offset.
     - ``test=early_port`` and ``model/murphi/chain.m``
   * - R2
     - A reset of one side clears its toggle or Gray pointer on the same edge
       that raises its in-reset flag. The partner sees the change first and
       performs a corrupted APB write, or reads 11 stale FIFO entries.
     - High
     - One-sided reset is a handshake. The resetting side freezes its
       crossing state until the partner acknowledges, then clears it. The
       minimum reset lengths cover the round trip.
     - ``test=reset_each``, ``test=reset_min``
   * - R3
     - Spacing 1, count 12. The token handshake takes three ttc_clk cycles,
       so only 3 of the 12 firings cross, and no counter shows the loss.
     - Medium
     - Spacing of at least 4, with an APB error below that. A firing that
       finds the crossing busy is counted in ``TTC_DROPS``.
     - ``test=spacing``
   * - R4
     - w = 4, two frames captured, then an rx reset or a marker error drops
       the lock. The time-out covered only links with no frame, so the slot
       never closes and the port runs out of slots.
     - High
     - The time-out covers the whole window. An incomplete window closes at
       once at the time-out, on loss of lock and on the rx in-reset flag, as
       a flagged record.
     - ``test=link_loss``, ``test=reset_each``
   * - R5
     - After an even number of target writes the toggle is back at 0. A ttc
       reset alone clears the copy and its toggle history, so no reload
       happens and the spy arms for orbit 0, bunch 0.
     - High
     - The target is copied by an acknowledged transfer. After a reset of
       either side the copy is invalid and the spy disarmed until the target
       has been sent again.
     - ``test=spy_reset``
   * - R6
     - w = 1 with 12 events reserved, then w = 4 is written while four events
       are still capturing. They grow to 352 words each, and 8 x 160 +
       4 x 352 = 2,688 words exceed the 2,048-word ring.
     - High
     - Each admitted token carries its w to the ports, which latch it per
       capture slot, and its ring region is sized from the same value.
     - ``test=window_change`` and ``model/murphi/chain.m``
   * - R7
     - A register behind a clock gate that closes before the synchronized
       reset arrives (``ro_valid`` with ``ro_ready`` low, from all ones)
       keeps its value through reset.
     - Medium
     - The ``clock_gate`` wrapper opens the gate while its domain's reset is
       asserted.
     - Four-state reset simulation in Icarus (``make reset-sim``), and
       gate-level simulation from all ones (sign-off gatesim), in which
       ``test=window_change`` holds ``ro_ready`` low through the first
       reset and checks the readout outputs at 0 before it ends
   * - R8
     - w = 4, two channels per frame, 130-word events. Worst-case regions
       held from the firing through the link latency allow five events in
       914 cycles, 5 x 130 / 914 = 0.71 words per cycle.
     - Medium
     - Tokens wait in a queue and are admitted at the programmed link latency
       less four bunches, so slots and regions are held only from shortly
       before the frames arrive. The reader prefetches the next index entry.
     - ``test=workload`` and ``model/murphi/builder.m``
   * - R9
     - The plan accepted 0.75 words per cycle against a stated 0.78. A reader
       idling one cycle per 3-word record gives 0.75, and odd events ending
       in a half beat cap even a perfect reader at 0.773.
     - Medium
     - The goal is 0.78 words per core cycle, every word counted. Events are
       padded to an even length so that every beat is full.
     - ``test=workload`` (``FIGURE readout_words_per_cycle``)

The arithmetic behind the fixes of R2, R8 and R9 is in the Arrowhead-ROD
specification, sections 5.3, 6.4 and 6.5.

Two risks were noted without a fault. The hold slack of a chain hop at FF is
small when a port's input and output chain registers sit at different tree
latencies, so hop hold fixes are placed at the top. The top's 2.0% IR-drop
share holds only with real feed points at about 1 W/mm2.

==============================================================================
2  Second reading of the plan
==============================================================================

A second reading worked three more cases through the plan and the RTL built
from it. One of them was a fault and has been fixed. In the other two the
design already behaves as the plan requires, and the table gives the reason.
A fourth case (R13) came from the port's sign-off after the RTL freeze. It
changed the chain hop of the plan and was reviewed in the same way. A fifth
(R14) came from the top's sign-off, and a sixth (R15) from the port's.
Both are fixed in the port's layout, and the table gives the sign-off
figures that cover them. A seventh (R16) came from flat timing of the whole
design; its fix is in the port timing model, which the top's sessions read.
An eighth (R17) came from a survivor of the mutants check and is a finding
without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing or checked case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R10
     - Orbit markers 3,556 bunches apart, target bunch 3550, spacing 5. The
       firing after bunch 3555 was computed as bunch 3560 of the same orbit,
       which ends first, so the spy stayed armed and never fired again. With
       3,564-bunch orbits a run and a window across the orbit end were
       already right (3560 is followed by bunch 1 of the next orbit, and a
       window from 3562 at w = 4 holds 3562, 3563, 0 and 1).
     - Medium
     - Firings after the first are counted in bunch crossings, so a run keeps
       its spacing at any orbit length. The link bunch counters wrap at 3563
       like the TTC counter, so a token names the same frame on the links.
     - Bench orbit-end phase: a run at w = 4 and spacing 5 fires at bunches
       3557 and 3562 of one orbit and must go on at bunches 3 and 8 of the
       next, and every record of the window from bunch 3562 (bunches 3562,
       3563, 0 and 1) must be complete. Short and long orbits: the reference
       model's self-test (``spy_firings``), no bench run
   * - R11
     - ``LINK_LATENCY`` lowered with eight or more tokens queued, so that all
       fall due at once while each port has four capture slots.
     - None
     - Decisions are held 8 cycles apart. ``capture_ready`` falls 2 cycles
       after ``trig_valid``, through the token register at the port pins and
       its own register, and the top reads it through two registers, so a
       decision sees the last admission 5 cycles after it and the builder
       status 4 cycles after it. Three cycles are spare, and the top adds no
       register on either path.
     - Bench latency-drop phase: lowers ``LINK_LATENCY`` from 40 to 10 with
       nine tokens queued at w = 4, so that they fall due together. The first
       four must become events, taking every capture slot, and the next five
       must be dropped at admission, with every event whole and the counters
       in balance
   * - R12
     - A window that captured frames whose channels are all zero must be told
       apart from a window that captured no frame.
     - None
     - The header's frames-captured field (bits 60:58) is set from the
       capture count of the link, and it lies in the header word that the
       record CRC covers. The reference model sets it from the frames it is
       given.
     - Bench frames-captured phase: one link stops after two frames of one
       channel each, another after the same two frames and an all-zero
       third. Both payloads are the same word, so only the frames field,
       which the record CRC covers, tells the records apart
   * - R13
     - Each side of a chain hop may use 150 ps inside a port, and sign-off
       charges 30 ps of uncertainty and 5% OCV on about 300 ps of clock
       latency on each side. ``down_ready`` reached about 130 select gates
       at the output register through the port buffer, and the port's third
       whole sign-off run read setup -213.1 ps at SS on 504 endpoints from
       ``down_ready[0]``. No clock offset fixes it, since the same registers
       launch ``down_data``.
     - High
     - Ready has a latency of one cycle: a word moves when valid is 1 and
       the receiver's ready was 1 in the cycle before. The sender samples
       each ``down_ready`` copy into a register at the pins, and the
       receivers (the ``up`` stage and ``chain_sink``) hold three entries
       and raise ready only with room for the word already promised. The
       idle-chain latency stays 17 cycles and the rate one word per cycle.
     - Chain bench (``tb/chain_run.sh``), its twelve mutants and the model
       ``hop.m`` with its three fault variants (section 10.3 of the
       specification); the top-level bench's twelve runs. In the port's
       next layout (run rod_port_eco_2) no ``down_ready`` path was left
       among its setup misses, and the port of run rod_port_eco_8 meets
       setup in sign-off
   * - R14
     - In shift every input's minimum delay is 0 against the mean register
       arrival of its clock. At the top the only rx_clk sinks that the views
       show are the ports' rx_clk pins, while the port clocks its link input
       registers about 166 ps after that pin, so the views ask about 82 ps
       of hold at each link pin. The top's sign-off run rod_top_6 read
       -105.0 ps at SS on 1,163 link endpoints.
     - High
     - A hold false path on the links is not allowed, since sign-off
       keeps the hold check of every clocked port. The port's clock tree
       now clocks its 132 link input registers from seven leaf buffers of
       their own on the rx_clk pin's net, and repairs hold at the link pins
       against links that change 15 ps before that pin. In the routed
       port of run rod_port_eco_8 the views' hold arcs at the link pins
       are -217.1 to -104.0 ps at SS, -139.4 to -62.8 ps at TT and -95.8 to
       -39.0 ps at FF, against about -25 ps that the top's shift budget
       needs. The top's sign-off of run rod_top_eco_9, on that port, reads
       hold in shift of +8.2, +8.3 and +6.2 ps at SS, TT and FF.
     - The top's sign-off (``slack``, shift mode)
   * - R15
     - Sign-off counts each core_clk input of the port from its budget
       reference with a minimum delay of 0, and gives the reference its
       early arrival for hold and the pin register its late one: 5% OCV on
       about 300 ps of clock latency each, with no common path to credit.
       In sign-off run rod_port_post_s9, ``trig_bunch[6]`` read hold -17.1
       ps at SS, -17.6 ps at TT and -16.9 ps at FF with 28.2 ps of setup at
       SS, and a delay cell there costs about 1.5 times at SS what it gives
       at FF, so the hold delay that FF needs leaves no setup at SS. Most
       of that run's 134 to 174 hold misses per corner were at input pin
       registers.
     - High
     - Closed on the port of run rod_port_eco_8 (below). A minimum above 0 at the inputs, paid for on the sender's side
       (every core_clk output met hold by 27.9 ps or more at FF in that
       run), is barred by sign-off, which holds a port's minimum input
       delay to at most 0. The plan then gave the port 200 ps of clock
       insertion at SS, against about 300 ps in that layout (five root
       delay buffers, about 105 ps at SS, balanced the register tree against
       the gated branches): at 200 ps each side's OCV is 5 ps smaller at SS,
       which widens the window by about 10 ps at SS and 6 ps at FF. The
       port's clock tree was therefore built again to that budget.

       No cell on the input path closes it at that latency. In
       sign-off run rod_port at 332f093, ``cfg_wdata[0]`` read hold -11.4 ps
       at SS and TT and -10.1 ps at FF, with 18.8 ps of setup at SS, behind
       a BUFx4f SLVT port buffer (18.5, 14.2 and 11.5 ps at SS, TT and FF
       into 1 fF at a 16 ps input slew, from the kit's Liberty). With 1 ps
       of hold and 2 ps of setup to spare, closing it takes at least 12.4 ps
       more at TT and 11.1 ps more at FF for no more than 16.8 ps more at SS.
       The kit's buffers and delay cells scale from SS by 0.67 to 0.79 at TT
       and 0.48 to 0.66 at FF, the faster flavours the higher. The nearest,
       a BUFx6f SLVT in series, gives 16.8, 13.1 and 10.7 ps; no other
       buffer or delay cell in the port buffer's place or in series with it
       comes as close. Clock skew on the pin registers scales the same way.

       The port's core_clk tree is now built by the flow's own script
       (first in run rod_port_cts_4): every clock gate cloned to its
       registers as a leaf, taps, branches and a trunk gathered by
       bisection, and delay cells from the top down. At the tree stage of
       run rod_port_eco_8 the registers sit 169.6 to 224.8 ps after the pin
       at SS (mean 206.5 ps, 242.4 ps at the latest with the derates),
       against about 290 ps before. The plan's 200 ps is missed: from the
       pin in the middle of the north edge the root and trunk take about
       115 ps to reach the southern branches on M5, and the plan now gives
       the port 240 ps. On the routed port of run rod_port_eco_8 sign-off
       reads the registers at 216.6 ps after the pin on average at SS, and
       hold at +5.9, +4.1 and +3.4 ps at SS, TT and FF in both modes, with
       setup +1.7 ps (SIGNOFF PASS at 5e5ee0e).
     - The port's sign-off (``slack``, both modes)
   * - R16
     - The port's Liberty views hold one arc per pin and corner, and
       ``write_timing_model`` takes it from the late path. The early and
       late paths of one arc differ even without derates, since the early
       path reads the smaller end of each Liberty pin's capacitance range
       (6.50 against 7.07 fF on the net of the port's root clock buffer).
       In the session that writes the slow
       view, ``down_data[112]`` reads 347.6 ps early and 366.3 ps late at
       a 4 fF load, and the view's arc is the late one. The top times hold
       at the port outputs on that arc, 5% too late at SS. Flat timing of
       the layouts of runs rod_port_eco_6 and rod_top_eco_6 read core_clk
       hold -8.4 ps at SS from port 7's ``down_data_n`` registers into the
       top's ``u_chain_sink``, where the top on the views reads +7.2 ps.
     - Medium
     - The port timing model now holds two views per corner, both written
       from the final layout and its extracted parasitics, without a
       driving cell on the clocks and without derates. The late view keeps
       the late clock-to-output path of each arc. The early view takes its
       clock-to-output arcs from a second session in which every kit pin
       capacitance range is held at its lower bound, so that the path is
       the early one, and keeps the late view's setup, hold and clock tree
       arcs. The top's sessions read the early view for min and the late
       view for max analysis, which replaces the former 0.90 early derate.
       On the layouts of runs rod_port_eco_6 and rod_top_eco_7 the setup
       side of ``make check-views`` missed by up to 32.2 ps, since the
       views' scalar input constraints were written at the 15 ps slew of
       the SDC's driving cell. Setup arcs are now written at 80 ps, the
       ``max_transition`` that the views put on their inputs, and hold arcs
       at 5 ps. On the layouts of runs rod_port_eco_8 and rod_top_eco_9,
       ``make check-views`` reads the early arrivals at the port outputs
       within -6.4 to -1.7 ps of flat timing at SS (-6.0 to -0.9 ps at
       FF) and the input hold slacks within -9.9 to +2.7 ps at SS. The late
       arrivals read -6.7 to -2.2 ps at SS, beyond the check's 5 ps on 57
       output pins, so the check fails. Sign-off reads the late view
       alone, so its hold at the port outputs reads the launch up to
       24.2 ps after the flat early arrival at SS, and flat timing covers
       those paths.
     - Flat timing (``make measure``)
   * - R17
     - The record writer stores each index entry as start and length (bits
       14:0), status (bits 17:15) and frames (bits 20:18). The reader takes
       bits 14:0 alone. The event header counts incomplete records from the
       slot counters of ``event_slots``, and each record carries its own
       status and frames in its header in the bank, so nothing reads bits
       20:15 of an entry. The mutants check drew bit 1 of the frames field
       inverted in the writer, and no run could catch it.
     - None
     - None. The fields fill bits of the 32-bit index macro that would
       otherwise be unused, so they cost no macro area, only the six
       flip-flops of ``b_frames`` and ``c_frames`` (the status also sets
       the slot's incomplete count). The design is left as it is, and the
       specification states that the fields are not read.
     - No test can observe the fields. The survivor stays listed in the
       specification, section 10.4
   * - R18
     - ``rod_port`` alone, tokens 10 cycles apart for bunch b with w = 4,
       b + 1 with w = 2 and b with w = 1. Each frame went to the oldest slot
       that wanted it, with one pending write per link, so the younger slots
       took no frame and closed at the time-out. A younger window that had
       started skipped the frames an older one took (bunches 20, 24 and 25
       for a window of 20 to 22).
     - High
     - Every slot whose window wants a frame takes it and counts it. The
       frame is written once, in the region of the youngest slot that takes
       it, and each slot records where its frames lie (specification,
       section 2.4).
     - ``test=window_change``

==============================================================================
3  Status of the cover
==============================================================================

Every test and run named in the table exists. The bench runs are those of the
top-level testbench, the two Murphi models run with ``make -C model model``,
and the reset simulation runs with ``make reset-sim``. The table gives the
runs that have been seen to pass.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Where it was seen to pass
     - Faults covered
   * - All twelve bench runs
     - One run of ``signoff run signoff/rod_top.toml --only bench`` and
       one of ``signoff/rod_port.toml`` on revision 10eab51.
       ``test=workload`` gave 0.78125 words per core cycle
     - R1 to R6, R8, R9, R18
   * - ``model/murphi/chain.m`` and ``model/murphi/builder.m``
     - One run of ``make -C model model``, no error, every cover point
       reached (figures in the Arrowhead-ROD specification, section 10.3)
     - R1, R6, R8
   * - Four-state reset simulation, four runs
     - ``make reset-sim`` on revision 9caa9b3
     - R7

The models and the reset simulation were also seen to fail on planted
faults. The model target's
fault variants for R1 (words written at one arrival-order pointer) and R6
(records sized by the current window) each stopped on their own error. The
reset simulation failed on a ``clock_gate`` without the reset in its enable,
which is the fault R7, with the strict clock gate model that passes no edge
while its enable is unknown, and on two other planted faults of
``readout_tx``. The project's own clock gate model passes an unknown edge as
a rising one, so it does not show R7.

The reset simulation passed again (4 runs, 6.7 s) on the RTL of revision
10eab51, which registers the port's core_clk pins. That change adds one
register on the token path, so ``capture_ready`` falls two core cycles after the
``trig_valid`` that takes the last free slot, inside the 5 cycles on which the
admission spacing relies, and leaves the idle-chain latency at 17 cycles
(Arrowhead-ROD specification, sections 2.3 and 2.6).

The mutants check (``signoff run signoff/rod_top.toml --only mutants``) passes
its bars. The mutants that survived it are missing tests, not faults of the
plan, and stay listed in the Arrowhead-ROD specification, section 10.4, until
a run catches them.

After the fix of R10 and the RTL changes that followed the placed timing
(four ready copies on each chain hop and a core reset register for each
port), all twelve bench runs passed at each step, and the mutants check of
both configurations and the reset simulation passed on revision a73cb16.
The orbit-end, latency-drop and frames-captured phases were not yet in the
bench of that revision. With them in the bench, all twelve runs passed on
revision ab1e907 (``signoff run signoff/rod_top.toml --only design,bench``,
2 threads, 103 s). Each phase was seen to fail on a faulty copy of the RTL:
the orbit-end phase on a ``ttc_timing`` that advances the bunch without the
wrap, the latency-drop phase on a ``trigger_control`` with decisions 3 cycles
apart, and the frames-captured phase on a formatter that reports 2 frames
for an incomplete record of 3.

The two risks of the placed design have been worked through in layout. The
hold at the hop pins (-9.9 ps with ideal clocks in run rod_port_place_5) was
met at the top on the port's views (+7.2 ps at SS in run rod_top_eco_6),
though flat timing read -8.4 ps there (R16), and by +13.2 ps once the top's
repair sessions allowed for it (run rod_top_eco_7). Flat timing of the
layouts of runs rod_port_eco_8 and rod_top_eco_9 reads worst slacks of
+27.6 ps for setup at SS and +3.4 ps for hold over every mode and corner.
The top's static IR drop in run rod_top_eco_9 is 1.425% on VDD and 1.428%
on VSS, against 2%.

The gate-level simulation from all ones is the sign-off gatesim check, which
runs every bench run from three random starts and from all ones on the
synthesized and the final netlists. It passed in sign-off runs rod_top and
rod_port at ee62ef0, but every run of that bench held ``ro_ready`` high
through reset. The run ``test=window_change`` now holds it low through the
first reset, which is the case of R7, and checks ``ro_valid``, ``ro_sop``
and ``ro_eop`` at 0 before the resets end. The table gives the checks on
this bench, each from a whole sign-off run.

==============  =========================================  ====================
Level           Netlists                                   Result
==============  =========================================  ====================
``rod_top``     synthesized, final of run rod_top_eco_9    24 of 24 passed
``rod_port``    synthesized, final of run rod_port_eco_8   24 of 24 passed
==============  =========================================  ====================

The bench was also built on the RTL with a ``clock_gate`` that leaves the
reset out of its enable. Started from all ones, ``test=window_change`` and
``test=workload`` both fail at that check with ``ro_sop`` and ``ro_eop`` at
1, and both pass from zeros.

The design is not signed off, because the flat core_clk insertion and skew
miss their targets of the requirements and the port views fail the
project's ``make check-views``. The checks that decide sign-off are given
with their figures in the Arrowhead-ROD integration notes, section 9.
