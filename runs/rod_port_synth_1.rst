.. ============================================================================
.. rod_port_synth_1.rst : first full synthesis of the port partition
.. ============================================================================

rod_port synthesis 1: cell count at OWN_QUEUE_RECORDS = 4
=========================================================

The first synthesis of the whole port RTL (``make synth-port``, ORFS Yosys at
the slow corner, hierarchical, plain adders, ABC delay script, LVT RVT SLVT)
took 2 min 50 s on 6 threads. Yosys's statistics end with these lines.

.. code-block:: text

   35205 7.38E+03 cells
   12093 3.53E+03   DFFHQNx1_ASAP7_75t_L
      97   25.457   ICGx1_ASAP7_75t_R
       1 1.52E+03   fakeram7_64x256
   Chip area for top module '\rod_port': 7381.487000

Every flop mapped to DFFHQNx1 (DFFHQx4 barred), and the 97 clock gates that
the RTL instantiates are kept. The units split as follows.

=====================  ======  =========
Unit                   Cells   Flops
=====================  ======  =========
own_queue (4 records)  11,208  5,845
record_formatter        5,362    590
spy_capture             3,896    762
link_cdc_fifo           3,490  1,205
zero_suppress           3,302    753
frame_aligner (x4)      4,740  2,060
chain_merge             1,606    528
port_registers          1,041    186
link_input                264    132
=====================  ======  =========

SLVT cells are 8,948 of 35,205 (25.4%), under the 32% limit, with 13,377 LVT
and 12,879 RVT cells.

Diagnosis
---------

The port is 11,200 cells over the planned 24,000. The own-record queue takes
about 2,800 cells per record (11 words of 129 flip-flops and their read
multiplexer), and is the one sizing parameter. At its least accepted depth of
2 the port is still near 29,700 cells (see the second synthesis record), so
2 is the depth nearest to 24,000.

Not checked here: timing, which is judged after placement.
