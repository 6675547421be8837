.. ===========================================================================
.. 2026-12-23-run2-first-gds.rst  Second pass, first routed GDS
.. ===========================================================================

=============================================
swordfish-demod run 2, first GDS, 2026-12-23
=============================================

1. Run
======

Run 2 took the RTL after the two placement fixes (the mode register inside
the recovery unit and the split Farrow products) from synthesis to a
routed, filled GDS with the scripted clock trunk, the mid-row Metal5
straps and the pin fix of the first pass, at 11 threads and seed 7. It ran
from 19:46 to 20:21 (detailed routing 14 minutes). Sign-off then ran in
three parts, each with its own output folder: timing and layout, decks,
and the logic and gate-level checks.

.. image:: img/run2_routed.png

2. Results
==========

The figures are given in the following table. Timing and clock figures are
sign-off's own, on its extracted parasitics.

=====================================  ==================  ==================
Figure                                 Limit               Run 2
=====================================  ==================  ==================
core                                                       1,781.28 x 1,273.86 um
cell area (no fill)                                        963,930 um2
detailed-route markers                 0                   0
global-route overflow                  0                   0
setup slack, ``func``, slow            at least 0          -0.803 ns (98 endpoints)
hold slack, fast                       at least 0          -0.079 ns (5 endpoints)
clock insertion (own report)           2.7 ns              2.780 ns
clock skew, all sinks (own report)     0.6 ns              1.774 ns
``clk_axil`` balance (own report)      0.3 ns              0.173 ns
port skew, ``clk_core``                0.5 ns              0.594 ns
port skew, ``clk_axil``                0.5 ns              0.648 ns
LVS                                    clean               pass
equivalence, RTL, gate simulation      pass                pass
scan shift, 8 chains (own)             all                 8 passed
reset four-state check (own)           all                 19 passed
=====================================  ==================  ==================

3. Causes found
===============

**Rebuffer chains.** The worst path after the tree ran from
``u_delay_line.pair_age[3]`` into the code-aided derotator through 30
``rebuffer*`` buffers in a row, which the setup repair had strung on a side
path:

.. code-block:: text

   1    0.00    0.04    0.10    7.19 ^ rebuffer22161/X (sg13g2_buf_1)
   1    0.00    0.04    0.10    7.29 ^ rebuffer22160/X (sg13g2_buf_1)
   1    0.01    0.06    0.12    7.41 ^ rebuffer22159/X (sg13g2_buf_1)
                                -1.08   slack (VIOLATED)

A trial on the clock-tree database removed all 261 ``rebuffer*`` cells and
repaired setup once more. The worst slack went from -1.08 to -0.67 ns after
the removal and to -0.31 ns after the repair (TNS from -13.6 to -4.2 ns).
``post_cts.tcl`` now does this after the flow's own repair.

**Bracketed buffer names.** Sign-off's extraction lost 32 nets and its power
analysis stopped, both on the scan port buffers that the stitching script
had named ``scan_in[0]_buffer``:

.. code-block:: text

   fail slow_1p08V_125C: 32 of 64596 loaded nets have no or partial parasitics
   (unrouted or open?): net22751, net22854, net22872, scan_in[0]_buffer_out, ...
   error run: the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)

The script now names them ``scan_in_0_buffer``. Power and IR drop were
therefore not judged in this run. The flow's own estimate read 1.78% on
``VDD`` and 2.42% on ``VSS``.

**Clock skew.** The trunk meets the insertion limit within 80 ps, but the
gated registers sit up to five buffer levels behind their gate, which the
tree builder does not balance against the ungated registers of the same
tap. Two tap buffers of the delay channel drive 16 sinks, over the fanout
limit of 8. This is not fixed yet.

4. Not run or failed
====================

* DRC had not finished when this record was written.
* Power and IR drop were not judged (see above).
* Electrical limits fail on the two channel taps (fanout 16), on 22 slow
  pins and on the SRAM ``A_DIN[16]`` and ``B_DOUT[17]`` nets of delay bank 0.
* The structure check failed on the constant AXI4-Lite response ports and
  the unread byte-address bits, which are now listed with their reasons.
