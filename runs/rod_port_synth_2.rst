.. ============================================================================
.. rod_port_synth_2.rst : port synthesis with two queue records
.. ============================================================================

rod_port synthesis 2: OWN_QUEUE_RECORDS = 2
===========================================

After the first synthesis (35,205 cells at four records) the queue depth was
set to 2 in ``rod_port.sv``, the least depth accepted and the one nearest
24,000 cells. ``make place-port`` synthesized the port again with the same
settings. Yosys's statistics end with these lines.

.. code-block:: text

   29778 6.22E+03 cells
   Chip area for top module '\rod_port': 6215.582720

The figures before and after:

======================  ===========  ===========
Figure                  4 records    2 records
======================  ===========  ===========
Cells                   35,205       29,778
own_queue cells         11,208       5,672
Flip-flops              12,093       9,248
Clock gates (ICGx1)     97           76
Area incl. SRAM (um2)   7,381.5      6,215.6
SLVT cells              25.4%        27.0%
======================  ===========  ===========

The queue gave up 5,536 cells (2,768 a record). The other units grew by 109
cells between the two runs, from RTL edits to ``record_formatter`` and
``zero_suppress`` in the meantime. SLVT stays under the 32% limit.

The port remains 5,800 cells (24%) over the planned 24,000, with the queue at
its least depth, so the floorplan is sized from this netlist and not from the
plan. The largest units after the queue are ``record_formatter`` (5,500
cells, most of them the CRC-32), ``spy_capture`` (3,896), ``link_cdc_fifo``
(3,490) and ``zero_suppress`` (3,315).
