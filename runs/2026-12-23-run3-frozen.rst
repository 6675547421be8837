.. ===========================================================================
.. 2026-12-23-run3-frozen.rst  Frozen RTL to GDS and sign-off
.. ===========================================================================

===============================================
swordfish-demod run 3, frozen RTL, 2026-12-23
===============================================

1. Run
======

Run 3 took the frozen RTL (commit 9d1de5e, with the acquiring register
defaults) from synthesis to a routed, filled GDS and the hand-off views at
10 threads and seed 7, from 20:50 to 21:31. It carried the two fixes found
in run 2: the scan port buffers are named without brackets, and the
rebuffer chains are removed after the post-tree repair, which is then run
again. Sign-off ran in three parts with their own output folders.

.. image:: img/run3_routed.png

2. Results
==========

The figures are given in the following table, next to run 2's. Timing,
power and IR figures are sign-off's own, on its extracted parasitics.

=====================================  ===============  ==============  ==============
Figure                                 Limit            Run 2           Run 3
=====================================  ===============  ==============  ==============
placed cells                                            64,685          64,707
cell area (no fill), um2                                963,930         960,763
setup slack, ``func``, slow            at least 0       -0.803 ns       -1.522 ns
setup endpoints missed                 0                98              120
hold slack, fast                       at least 0       -0.079 ns       -0.007 ns
clock insertion, own report            2.7 ns           2.780 ns        2.381 ns
clock skew, all sinks, own report      0.6 ns           1.774 ns        1.364 ns
``clk_axil`` balance, own report       0.3 ns           0.173 ns        0.128 ns
port skew, ``clk_core``                0.5 ns           0.594 ns        pass
port skew, ``clk_axil``                0.5 ns           0.648 ns        0.634 ns
parasitics on every loaded net         all              32 missing      pass
power, workload                                         not judged      122.96 mW
static IR drop                         2%               not judged      0.197%
routing, antennas, grid, macros        pass             pass            pass
LVS                                    pass             pass            pass
DRC                                    pass             pass            pass
equivalence, RTL, gate simulation      pass             pass            pass
structure, crossings, size             pass             structure fail  pass
scan shift, own (8 chains)             all              8 passed        8 passed
reset four-state check, own            all              19 passed       19 passed
=====================================  ===============  ==============  ==============

3. Reading
==========

The renamed buffers brought back every net's parasitics, so power (122.96
mW, of which 36.8 mW in the clock tree and 22.1 mW in the macros) and the
static IR drop (0.197%, fed over the TopMetal1 straps) were judged and
pass. The insertion delay now meets its limit.

Setup got worse. The worst path stays inside the delay-line pairing:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.5221 ns (at least 0),
   u_delay_line.u_pairing.write_pointer[0]$_DFFE_PN0P_/Q to
   u_delay_line.u_pairing.read_pointer[9]$_DFFE_PN0P_/D; 120 of 11152 endpoints miss

Both ends sit behind clock gates whose subtrees the tree builder does not
balance against each other, and the skew between such groups reaches
1.1 ns inside ``clk_core``. Removing the rebuffer chains helped after the
tree (-1.08 to -0.67 ns), but the global-route repair built new ones and
ended at -0.944 ns. The cause to remove next is the gated-clock imbalance,
not the logic depth.

4. Not run or open
==================

* DRC (the kit's main rules, 24 minutes) and LVS (12 minutes) pass on this
  GDS. The extra rules, which sign-off leaves out below a release for a
  block of over 10,000 cells, were not run.
* ``make signoff`` as one run from a clean checkout has not been run; the
  sign-off ran in parts (timing and layout, decks, logic and gate
  simulation, and the bench group at 9d1de5e).
* The items that fail stand in signoff/pending with these figures.
