.. ===========================================================================
.. 2026-12-28-run48-release-1.11.rst  Release 1.11, power recovery in the timing ECO
.. ===========================================================================

==================================================================
swordfish-demod, run 48, release 1.11, 2026-12-28
==================================================================

1. Run
======

Run 48 is one ``make signoff NUM_CORES=7`` in a clean clone of commit
6498cd7, started at 04:52:31 UTC with nothing advanced or resumed; it
ended with status 2 at 07:11:32 (2 h 19 min). The RTL is release 1.10's.
The timing ECO now recovers power: combinational cells with 0.6 ns of
setup slack, short nets and input drivers with slack step down one size
(plan, section 12; trials record of release 1.11). Up to routing the
build is byte for byte run 44's (same MD5 of ``5_2_route.odb``).

=====================================  ==============================================
Configuration                          ``--record``
=====================================  ==============================================
``swordfish_demod`` (133 MHz)          SIGNOFF FAIL, 27 passed; failed: goals
``swordfish_demod_150`` (150 MHz)      SIGNOFF FAIL, 27 passed; failed: goals
=====================================  ==============================================

Every item of the goals passed, the rest of the block's power among them,
and both sign-offs failed on the pending rows of release 1.10 that named
that goal::

   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/other_power_mw: nothing fails under the pending row swordfish_demod_150:goals:other_power_mw: remove the row

Every other check of the sign-off passed at both grades; the lock,
frozen, rebuilt, levels, faults and record checks had nothing to judge in
the clone (no lock beside it). Every own script passed and every bad case
failed as required, except ``make netlist-xinject`` (section 4). The
block is therefore **not signed off**: the requirements ask for one clean
``make signoff`` in which both grades give SIGNOFF PASS and every own
script passes. Commit ba69a34 removes the two rows and gives the
X-injection's netlist runs 3,600 s.

The ECO's round balanced the clock with 282 cells, added 42 setup and 2
hold buffers, and stepped down 1,566 cells for power; 5,032 nets were
routed again in one round with no violation::

   Power recovery: 1566 cells stepped down of 7957 with a smaller size (1145 on the clock network, 117 in the reset cone and 78 on nets of hold paths within 0.15 ns left out, 601 with a net above 0.050 pF, 1569 candidates with 0.60 ns of slack, 0 refused for load, 3 for slew, 0 given back in 0 rounds)
   ECO judge: keep, setup cleared (-0.183 to 0.008)

2. Figures
==========

The figures of both grades against release 1.10 (run 44) are given in
the following table. Timing, power, IR and area are sign-off's own, and
lines marked "own" come from the project's scripts.

=============================================  =======================  =======================  =========================
Figure                                         150 MHz (run 48)         133 MHz (run 48)         Release 1.10 (run 44)
=============================================  =======================  =======================  =========================
setup, slow corner, ``func``                   +0.008 ns                +0.860 ns                +0.003 / +0.855 ns
setup, slow corner, ``shift``                  +0.521 ns                +0.521 ns                +0.455 ns
hold, fast corner, ``func`` and ``shift``      +0.048 and +0.070 ns     +0.048 and +0.070 ns     +0.049 and +0.068 ns
clock network power (goal)                     18.93 mW (28.2)          16.78 mW (25.0)          18.91 / 16.77 mW
rest of the block (goal)                       103.83 mW (104.0)        92.06 mW (92.2)          104.20 / 92.39 mW
power, workload                                122.76 mW                108.85 mW                123.11 / 109.16 mW
combinational, sequential (sign-off)           32.72, 46.24 mW          29.01, 41.00 mW          33.08, 46.24 / 29.33, 41.00 mW
static IR drop                                 0.146%                   0.130%                   0.146 / 0.130%
insertion, skew, balance (own)                 1.900, 0.383, 0.008 ns   same layout              1.916, 0.410, 0.016 ns
worst clock-pin slew (own)                     0.134 ns                 same layout              0.140 ns
placed cells, cell area                        72,552; 1,009,284 um2    same layout              72,539; 1,014,233 um2
utilization, final                             66.5%                    same layout              66.7%
throughput                                     150.02 Msym/s            133.01 Msym/s            150.02 / 133.01 Msym/s
carrier loop, RTL and netlist (own)            15 cycles                15 cycles                15 cycles
coverage, lines and branches                   99.12% and 96.64%        same RTL                 99.12% and 96.64%
mutants, all and control                       28 of 30, 19 of 20       same RTL                 28 of 30, 19 of 20
=============================================  =======================  =======================  =========================

Global route is run 44's: 59.20% of Metal2, 55.72% of Metal3, 13.89% of
Metal4 and 13.82% of Metal5 before repair, no overflow, and -0.056 ns at
the routing gate. Every macro is clocked ahead of its read registers
(offsets -0.300 to -0.136 ns, own clock report). Against run 44, cell
area fell by 4,949 um2 and combinational power by 0.36 mW at 150 MHz.

3. Own checks
=============

``make check-output-drivers`` passed (58 of 58 output bits), and its bad
case failed as required on ``m_axis_llr_tvalid``. The Liberty check
passed at both grades and corners, 0 of 178 ports beyond 0.100 ns, and
its bad case failed as required. ``make clear-arc-timing`` (commit
8ffd9cd's two-pass check) found no live miss in any of the four views;
the worst live endpoints were +0.450 ns at 150 MHz slow and +1.302 ns at
133 MHz slow (``m_axis_llr_tvalid``), +0.690 ns at both fast corners
(``u_status.seen[0]``). Its bad case (3 ns) failed as required. The scan
flush, the reset four-state check, the clock report, the abstract, the
placed design, the floorplan, the area growth, the SDC and the clock
power split passed, and their bad cases failed as required.

4. Netlist runs
===============

``make netlist-xinject`` of the build (the final netlist with the
slow-corner SDF at 6.666 ns, 1,088 registers without reset and the six
SRAMs' 1,536 words set to X after each data-path reset) failed on one
run of three::

   FAIL restart  netlist run timed out after 1800 s; netlist and RTL differ
   PASS reset_core  every output in every cycle as the model, 22 injections, netlist run 1588 s
   PASS reset_axil  every output in every cycle as the model, 6 injections, netlist run 1343 s

It ran beside both grades' sign-offs, with nothing else on the machine.
``restart`` took 1,594 s in run 44's rerun. The phase-step runs at both
grades (15 cycles), the grade cases and every bad case of the netlist
runs passed or failed as required. Run again from commit ba69a34 in the
build's clone (``make netlist-xinject``, 3,600 s a run, 07:13 to 08:05
UTC, beside the two sign-offs of section 5 and a CI run), all three runs
passed::

   PASS restart  every output in every cycle as the model, 6 injections, netlist run 1964 s
   PASS reset_core  every output in every cycle as the model, 22 injections, netlist run 1413 s
   PASS reset_axil  every output in every cycle as the model, 6 injections, netlist run 1388 s

``restart`` took 1,964 s, more than the former limit. The X-injection's
own row stays in signoff/pending, since it passed outside a clean ``make
signoff``.

5. Sign-off of run 48's database from commit ba69a34
====================================================

Both grades were signed off again from commit ba69a34 (the pending rows
of the goal removed) in a clean clone, on run 48's flow folder (``-D
work=``), four threads each, 07:12 to 08:00 UTC, beside the X-injection's
rerun and a CI run. The goals passed at both grades (5 of 5 items), and
both gave SIGNOFF FAIL, 28 passed, on one item of ``record``::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 9538, recorded as 9536 (within 0.02)

At that commit runs/signoff.csv still held run 44's figures; the build's
``--record`` figures of run 48 are committed in a273380. That sign-off is
not the clean ``make signoff`` that the requirements ask for, and was not
run again from a273380.

6. Not done
===========

- One clean ``make signoff`` of commit ba69a34 or later, which the
  sign-off of the block needs; the layout would be run 48's, since only
  the pending list and the X-injection's time limit differ.
- ``make signoff-release`` was not run.
- The 150 MHz margin is +0.008 ns, on the derotator's products fed by the
  carrier NCO's fanout trees; the rest of the block's power is 0.17 mW
  (150 MHz) and 0.14 mW (133 MHz) under its goals.
- Shift setup (+0.521 ns) follows the reset port's paths in test mode;
  its fall from release 1.9's +1.139 ns was not traced.
