.. ============================================================================
.. rod_port_signoff_3.rst : third whole sign-off run of the routed port
.. ============================================================================

rod_port sign-off 3: shift constraints without the crossing hold
=================================================================

The layout is that of run rod_port_eco_1 (revision 5e36cc7), unchanged.
The shift mode's constraints now leave the hold of the ``rx_clk`` and
``core_clk`` crossings untimed, as the functional mode does: in shift
every register takes its scan input, so the link FIFO's words and
pointers end on data pins that the scan multiplexers do not select, and
each chain stays on one clock. The second run had timed them in phase,
across the two trees' latencies, and found 132 misses (-67.6 ps at SS).

``signoff run signoff/rod_port.toml -j 5 --record --out
build/signoff/rod_port_3`` took 42 minutes and ends ``SIGNOFF OPEN``:
26 checks pass and only ``slack`` is open.

.. code-block:: text

   setup/func/SS        -0.2131 ns  down_ready[0] to u_chain_merge/down_data_n[32]/D; 504 of 18988 endpoints miss, by 56.66 ns in all
   output_setup/func/SS -0.03054 ns u_chain_merge/down_data_n[2]/QN to down_data[2]; 52 of 169 endpoints miss
   setup/func/TT        -0.11098 ns 504 endpoints miss
   setup/func/FF        -0.056734 ns 149 endpoints miss
   hold/func/FF         -0.002956 ns scan link in u_own_queue; 2 of 18972 endpoints miss
   hold/shift/FF        -0.002956 ns the same scan link; 3 of 18974 endpoints miss

Shift hold at SS, the second run's -67.6 ps, now passes. The layout was
repaired in shift mode under the earlier constraints, which asked more
(hold cells on the crossing words that are no longer needed); a rebuild
from this revision repairs less there. The remaining setup miss is the
pin registers' place in the port's clock tree and the ``down_ready``
fan-out to the hold registers, both left to the next pass of the port's
tree.
