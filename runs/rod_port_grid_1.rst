.. ============================================================================
.. rod_port_grid_1.rst : static drop of the port grid, strap pitch
.. ============================================================================

rod_port power grid 1: strap pitch for the 1.0% share
=====================================================

The port's share of the 3% static drop limit is 1.0% per rail. The first
grid, with the stock strap pitch of 5.4 um on M5 and M6, was estimated on the
placed port of placement 2 (29,522 cells) with OpenROAD's own analysis: slow
corner, 0.63 V, 10% activity on the inputs propagated through the logic,
placement parasitics, supply fed over the M6 strap pins.

.. code-block:: text

   Total power      : 4.34e-02 W
   Worstcase IR drop: 1.49e-02 V
   Percentage drop  : 2.36 %

The average drop was 0.9 mV. The worst points lie on the M1 rails at
(25, 93) um, among the CRC gates of ``record_formatter``, halfway between two
M5 straps: the rails carry the current 2.7 um to the nearest via stack. The
grid was rebuilt on the same placement with closer straps:

===========================  =========  ============
M5 / M6 pitch (um)           VDD drop   of 0.63 V
===========================  =========  ============
5.4 / 5.4 (stock)            14.9 mV    2.36%
2.7 / 5.4                    6.7 mV     1.06%
2.16 / 4.32                  5.1 mV     0.80%
===========================  =========  ============

The grid now uses 2.16 um on M5 and 4.32 um on M6, which takes 14% of M5 and
16% of M6 from signal routing. The estimate is pessimistic against sign-off,
which takes power at the typical corner from the bench's workload; the SRAM's
power here is its Liberty's, not the 1.0 mW that sign-off adds.

A full placement with this grid, of the port RTL as it was being edited for
the pin registers (in a scratch copy, 44.4 mW by the same estimate), gave a
worst drop of 6.5 mV (1.03%) on VDD and 7.2 mV (1.14%) on VSS. The worst
points are again a few CRC gates of ``record_formatter``; 99% of the cells'
VSS pins lie within 2.7 mV (0.43%). Sign-off's analysis with the workload's
activity decides; closer M5 straps (1.08 um) are the next step if it fails.
Not checked: drop after routing.

A fresh clone at the grid change (runs.csv, rod_port_place_4) placed the
committed RTL with the new straps in 442 s: 55.0% utilization, the floorplan
check clean, func core_clk setup -202.8 ps (the pin paths of placement 2,
register paths unchanged), and ``make early-port`` gave SIGNOFF PARTIAL with
the port budgets now in ``signoff/rod_port.toml``.
