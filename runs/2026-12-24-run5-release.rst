.. ===========================================================================
.. 2026-12-24-run5-release.rst  make signoff from a clean checkout
.. ===========================================================================

===================================================
swordfish-demod run 5, ``make signoff``, 2026-12-24
===================================================

1. Run
======

Run 5 is one ``make signoff NUM_CORES=8`` in a clean clone of commit
202a5ae, with build/ empty, from 01:27 to 03:00. It rebuilt the frozen RTL
through every flow stage (synth, floorplan, place, cts, grt, route, eco,
final, views), ran the whole sign-off with ``--record`` and then the own
checks and their bad cases. It is the first run with the clock gate clones
split by extent, the balancing chains placed at the clock pins, and the
timing ECO stage, which in this commit routes every signal net again after
its repair.

.. image:: img/run5_release.png

2. Results
==========

Timing, power and IR figures are sign-off's own, on its extracted
parasitics. The clock figures marked own come from ``make clock-report`` on
the flow's SPEF.

=====================================  ===============  ==============  ==============
Figure                                 Limit            Run 4           Run 5
=====================================  ===============  ==============  ==============
placed cells                                            64,361          64,932
cell area (no fill), um2                                966,415         982,362
setup slack, ``func``, slow            at least 0       -0.832 ns       -1.514 ns
setup endpoints missed, TNS            0                138, -43.2 ns   100, -89.2 ns
hold slack, fast                       at least 0       -0.022 ns       0.048 ns
clock insertion, own                   2.7 ns           2.379 ns        2.293 ns
clock skew, all sinks, own             0.6 ns           0.483 ns        0.287 ns
``clk_axil`` balance, own              0.3 ns           0.065 ns        0.017 ns
clock slew, typical                    150 ps           235 ps, 14      57 ps, pass
slew over the limit, slow              0                9 pins          12 pins
capacitance over 300 fF, slow          0                7 pins          6 pins
power, workload                                         125.31 mW       129.69 mW
clock tree power                                        39.33 mW        43.53 mW
static IR drop                         2%               0.151%          0.153%
antenna, routing (0 markers)           pass             pass            pass
DRC (main rules), LVS                  pass             pass            pass
equivalence, RTL, gate simulation      pass             pass            pass
bench, coverage (lines, branches)      pass, 90%        not run         98.995%, 95.933%
mutants, all and control               85%, 70%         not run         29/30, 19/20
scan shift, own (8 chains)             all              8 passed        8 passed
reset four-state check, own            all              19 passed       19 passed
=====================================  ===============  ==============  ==============

The sign-off verdict was SIGNOFF FAIL: 26 checks passed, slack and
electrical were open (on the pending list), clocks failed on two stale
pending rows, and frozen, rebuilt, levels, faults and record had nothing to
judge. Every own check passed, and each bad case failed as it must (scan
shift 7 passed and 1 failed, reset check 16 passed and 3 failed, clock
report insertion 4.136 ns and skew 1.969 ns). ``make signoff`` therefore
ended with exit status 2 at 03:00.

3. Reading
==========

Clock slew, hold and the antenna check now pass. Setup is worse than the
ECO trial on run 4 (-0.358 ns). 91 of the 100 failing endpoints start at
one register, ``u_llr_output.llr_dropped``, whose output net runs from the
LLR output into the delay line and round the lower delay row:

.. code-block:: text

   3  311.9937    1.9602    1.6368    3.8156 ^ u_llr_output.llr_dropped$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   2   13.5430    0.3806    0.6504    4.4660 v _188172_/Y (sg13g2_inv_1)
                                     -1.5143   slack (VIOLATED)

Before the ECO the same net was already 309 fF, but its repair works on
the extracted values only by sizing, and a register output can't be sized
past ``sg13g2_sdfrbpq_2``. The rebuffer move, which would put a buffer on
that net, is left out of every repair because of the buffer chains it
strings on side paths. The likely reason for the step back from the run 4
trial is the ECO's full reroute, which lays new routes that its repair did
not judge, where the incremental reroute of the trial kept them; this was
not measured apart. The delay-bank ``A_DIN`` slews and two
capacitance misses have the same cause.

Next: buffer the few nets that leave the delay channel (one buffer at the
channel mouth for each, by script in the ECO, judged on extracted values),
return to the incremental reroute with a workaround for GRT-0703, and
split the 32 x 5 multiply of the code-aided derotator's low product, whose
carry chain holds the last path of the run 4 trial.

4. Not run or open
==================

* The DRC extra rules were not run.
* The items that fail stand in signoff/pending with these figures. Two
  rows of the list that the run read (clock slew at typical, in both
  modes) had nothing left under them, which made the clocks check fail.
