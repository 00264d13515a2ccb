.. ============================================================================
.. rod_port_place_1.rst : first placement of the port, four queue records
.. ============================================================================

rod_port placement 1: interface paths over their budget
=======================================================

``make place-port`` ran the port from the first synthesis (35,205 cells,
OWN_QUEUE_RECORDS = 4) through global and detailed placement on 6 threads.
The floorplan stage sized the core at 54% of 8,304.6 um2 of cells and SRAM,
81.810 x 188.190 um, and the SRAM went against the east wall at mid-height in
R0. Placement took 494 s, every other stage under 30 s.

First attempt: scan outputs with two drivers
--------------------------------------------

On the first placed database the floorplan check reported

.. code-block:: text

   FLOORPLAN CHECK FAILED: chain 0: scan_out[0] has 2 drivers
   ...
   FLOORPLAN CHECK FAILED: chain 7: scan_out[7] has 2 drivers

and the early sign-off run found that the false path to ``scan_out`` in
``func`` matched no path. Synthesis drives each tied-low output through a
BUFx2 from one TIELO cell, and the stitch had removed only tie cells, so the
lockup latch and the buffer both drove the pin. The stitch now removes the
tie and every buffer behind it, and the check counts the drivers of each
``scan_out`` net. After the fix the early run passed its exceptions.

Timing
------

Placed timing, with ideal clocks, placement parasitics, scan flops, clock
gates, 5% OCV and the locked uncertainties:

.. code-block:: text

   Placed timing, mode func, stage placed: setup at slow, hold at fast, ideal clocks
   clock      check      wns_ps       tns_ps  failing
   core_clk   setup      -207.8     -89424.9      594
   core_clk   hold         -9.2      -3143.7      432
   rx_clk     setup       826.6          0.0        0
   rx_clk     hold         14.7          0.0        0

In ``shift`` both clocks meet setup with 1,996 ps or more; hold is judged only
after the clock tree.

Every failing setup path starts at a core_clk input pin, with 850 ps outside
the port and 120 ps left inside it after uncertainty:

=======================================================  ========  =========
Start and end points                                     Worst ps  Endpoints
=======================================================  ========  =========
``port_index[2]`` to ``u_own_queue/reserved[0]`` and     -217      about 80
the queue's read state, through the merge's grant
``trig_valid`` to ``u_spy_capture/slot_timer[*]``,       -182      206
``count_flat``, ``link_status``, ``link_started``, slot
state and the header gates' ENA
``up_valid`` to ``u_chain_merge/up_ready``,              -58       6
``up_count``, ``up_write_pointer``, entry gates' ENA
``cfg_req`` to ``u_port_registers/request_*``            -42       40
``u_chain_merge/down_valid``, ``down_last``,             -25       11
``down_data`` to their pins
=======================================================  ========  =========

No register-to-register path fails: with ``port_index`` taken out, the
worst internal slack is positive and the whole miss is at the pins.

Diagnosis and fix
-----------------

The specification registers every core_clk pin of the port at the pin, and
these inputs feed logic before their first register (up to four gates after
``up_valid``, a comparator and the queue's grant after ``port_index``, the
slot allocator after ``trig_valid``), while the outputs pass through gates
after theirs. The constraints stay at the budget; the RTL is to register
these pins. Placement does not mend a miss of 200 ps at a pin.

Not checked here: hold (ideal clocks), routing congestion beyond the
placer's own estimate, and IR drop.
