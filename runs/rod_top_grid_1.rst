.. ============================================================================
.. rod_top_grid_1.rst : static drop of the top grid, SRAM feed and mesh
.. ============================================================================

rod_top power grid 1: feeding the SRAMs
=======================================

Whole sign-off run rod_top_5 (layout of 4e52c0b) measured a static drop of
6.83% on VDD and 7.46% on VSS against the top's 2.0% share. The worst points
were the four readout FIFO SRAMs (fakeram_256x128, 16.7 by 84 um, 4.7 mW
each at the workload) and the two index register files beside them. Over an
SRAM the grid had only the 0.12 um M5 straps: the M6 straps stopped at the
SRAM's edges to leave M6 to the buses that cross the band, so each SRAM drew
its current from its M4 pins along up to 42 um of M5.

The grid was rebuilt on the routed layout of 4e52c0b with each variant and
estimated with OpenROAD's own analysis (VDD only): the SRAM and port powers
of the workload (4.69 mW per fakeram_256x128, 4.33 mW per fakeram7_256x32,
3.22 mW per fakeregfile_128x64, 9.09 mW per port), 9 mW spread evenly over
the top's standard cells, supply fed over the M9 straps, M8 and M9 given
M7's sheet resistance. On the unchanged grid this estimate gives 5.97%,
against sign-off's 6.83%.

============================================  =========  ======
Grid variant                                  VDD drop   of 0.7 V
============================================  =========  ======
As built (no M6 over the SRAMs)               41.8 mV    5.97%
M6 pairs over the SRAMs every 10.8 um         16.1 mV    2.30%
M6 pairs over the SRAMs every 5.4 um          12.2 mV    1.74%
10.8 um, M7 straps 0.544 um                   12.3 mV    1.75%
10.8 um, M8/M9 mesh at 12.5 um per net        10.8 mV    1.54%
10.8 um, M7 0.544 um, mesh at 12.5 um         9.2 mV     1.32%
5.4 um, M7 0.544 um, mesh at 12.5 um          5.6 mV     0.80%
============================================  =========  ======

The grid now keeps every other M6 strap pair over the SRAMs (10.8 um), has
0.544 um M7 straps and runs the M8/M9 mesh at 12.5 um per net (commit
c4a8078). Over an SRAM that takes about 7% of M6 from the crossing buses,
and the M7 straps take about 12% of M7. M8 and M9 carry no signals. Extra M5
straps over the SRAMs alone, in the SRAM grid, were left floating by pdngen
and are not used. After the change the worst points are the index register
files (8.4 um wide, one M5 pair across them).

Not checked here: VSS, the routed layout of the new grid, and the
workload's own cell powers. The sign-off run on the new layout (rod_top_6,
runs/rod_top_eco_2.rst) found VDD at 1.43% and VSS at 5.79%: the windows
left in the M6 blockage, 0.1 um around each kept pair, made pdngen keep the
VDD strap and drop the VSS one. The estimate then gives VSS 4.71% with
those windows and, with windows of 0.3 um (commit db4c186), VDD 1.32% and
VSS 1.22%.
