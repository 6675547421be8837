.. ===========================================================================
.. 2026-12-24-run7-release.rst  Prefix adder and two ECO rounds, make signoff
.. ===========================================================================

=====================================================
swordfish-demod run 7, ``make signoff``, 2026-12-24
=====================================================

1. Run
======

Run 7 is ``make signoff NUM_CORES=8`` in a clean clone. It started at
05:39 from commit a2f954b (the carrier NCO's phase sum on a carry-save
stage and a Kogge-Stone tree, and a second ECO round) and stopped twice in
the ECO's repair with GRT-0703. It was resumed in the same clone at
be5ca7a, whose flow inputs up to ``route`` have the same content, so
synthesis to routing stood and the stages from ``eco`` on were rebuilt.
The sign-off ended at 08:23; the own checks ran after it.

.. image:: img/run7_release.png

2. GRT-0703
===========

The message is ``No segment was found in the routing that connects to the
pin position``. It is raised where the global router merges the routes of
a removed buffer's two nets at the buffer's pins and finds no route
segment ending there, which a route loaded from the guides need not have.
It stopped the repair once with pin swaps on and once with them off, each
time in the setup repair with the router following the changes. The ECO
now repairs without the unbuffer move and with ``-skip_buffer_removal``,
and both rounds of run 7 went through.

3. Results
==========

Run 7 is worse than run 6, which stays the best routed database and the
base of release 1.0. The figures are given in the following table.

=====================================  ===============  ==============  ==============
Figure                                 Limit            Run 6           Run 7
=====================================  ===============  ==============  ==============
setup slack, ``func``, slow            at least 0       -0.180 ns, 12   -0.638 ns, 8
TNS                                                     -1.367 ns       -2.775 ns
hold slack, fast                       at least 0       0.061 ns        0.063 ns
electrical                             Liberty limits   1 pin 0.58 fF   2 clock buffers
                                                        over            with fanout 16
clock insertion, skew, own             2.7, 0.6 ns      2.198, 0.299    2.270, 0.337
static IR drop                         2%               0.149%          0.135%
power, workload                                         127.62 mW       129.08 mW
DRC, LVS, routing, antennas            pass             pass            pass
netlist phase-step, own (slow SDF)     at most 16       14, 14          14, 14
abstract check, own                    pass             pass            pass
Liberty check, own (ports over)        0                3 slow, 2 fast  2 slow, 2 fast
=====================================  ===============  ==============  ==============

The verdict was SIGNOFF FAIL: slack open on its pending row, electrical
failed on two clock buffers (``clkbuf_1_0_0`` and ``clkbuf_1_1_0`` of the
channel tap, fanout 16 against 8) and on the two capacitance rows of run 6
that had nothing left under them. The ECO's figures were:

=================================  ==============
Point                              Slack
=================================  ==============
first round, before (extracted)    -0.67 ns
first round, after (estimate)      -0.13 ns
second round, before (extracted)   -0.50 ns
second round, after (estimate)     -0.12 ns
sign-off                           -0.638 ns
=================================  ==============

Each round's estimate leaned 0.4 to 0.5 ns hopeful, because its reroute
moved the critical nets, and the second round's clock rebalancing (86
delay cells) left the two clock buffers at fanout 16. The worst path now
runs from ``u_carrier_filter.code_aided_2`` to the loop filter's
``correction[31]``. The carrier NCO's phase no longer appears among the
failing endpoints.

Own checks: scan shift 8 of 8, reset check 19 of 19, netlist phase-step
14 cycles on both cases with every verdict as on RTL, clock report pass,
abstract check pass; every bad case failed as it must. The Liberty check
failed on ``s_axis_sample_tready`` hold (0.678 ns optimistic at slow,
0.276 ns at fast) and ``rst_core_n`` (pessimistic). The views of this run
name commit be5ca7a and run 7 in their manifest.

4. Next
=======

* Take the clock rebalancing out of the second ECO round, or hold its
  chains to the fanout limit.
* Repair in the ECO with a setup margin near the measured optimism of its
  estimate (0.4 ns), or route only the changed nets once DRT-1231 is
  understood.
* The loop-filter and timing-NCO recurrences (5.3 to 6.1 ns of logic) take
  the same carry tree as the carrier NCO.
