.. ===========================================================================
.. 2026-12-28-run49-release-1.11.rst  Release 1.11, the signed-off build
.. ===========================================================================

==================================================================
swordfish-demod, run 49, release 1.11, 2026-12-28
==================================================================

1. Run
======

Run 49 is one ``make signoff NUM_CORES=7`` in a clean clone of commit
c2ada40, started at 08:51:21 UTC with nothing advanced or resumed; it
ended with status 0 at 10:59:48 (2 h 08 min). Its RTL and flow files are
run 48's (commit 6498cd7); since then only the pending list, the
X-injection's time limit (3,600 s a netlist run, commit ba69a34),
records and documents changed. The build repeats run 48 at seven
threads: ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb`` and
``6_final.v`` have the same MD5 sums as run 48's, and the ``--record``
run wrote runs/signoff.csv with the same content as run 48's.

=====================================  ==============================================
Configuration                          ``--record``
=====================================  ==============================================
``swordfish_demod`` (133 MHz)          **SIGNOFF PASS**, 28 passed
``swordfish_demod_150`` (150 MHz)      **SIGNOFF PASS**, 28 passed
=====================================  ==============================================

The lock, frozen, rebuilt, levels, faults and record checks had nothing
to judge in the clone (no lock beside it; ``--record`` writes the
figures and compares none). Every own script passed and every bad case
failed as required, so ``make signoff`` ended with status 0. **This is
the sign-off of the block**: one clean ``make signoff`` in which both
grades give SIGNOFF PASS and every own script passes. Commit d531445
removes the X-injection's row, the last one, from signoff/pending.

The ECO's round is run 48's::

   Power recovery: 1566 cells stepped down of 7957 with a smaller size (1145 on the clock network, 117 in the reset cone and 78 on nets of hold paths within 0.15 ns left out, 601 with a net above 0.050 pF, 1569 candidates with 0.60 ns of slack, 0 refused for load, 3 for slew, 0 given back in 0 rounds)

``make signoff-release`` ran in the same clone from commit d531445
(section 5).

2. Figures
==========

The figures of both grades are given in the following table, against
release 1.10 (run 44). Timing, power, IR and area are sign-off's own, and
lines marked "own" come from the project's scripts. Every figure equals
run 48's.

=============================================  =======================  =======================  =========================
Figure                                         150 MHz (run 49)         133 MHz (run 49)         Release 1.10 (run 44)
=============================================  =======================  =======================  =========================
setup, slow corner, ``func``                   +0.008 ns                +0.860 ns                +0.003 / +0.855 ns
setup, slow corner, ``shift``                  +0.521 ns                +0.521 ns                +0.455 ns
hold, fast corner, ``func`` and ``shift``      +0.048 and +0.070 ns     +0.048 and +0.070 ns     +0.049 and +0.068 ns
clock network power (goal)                     18.93 mW (28.2)          16.78 mW (25.0)          18.91 / 16.77 mW
rest of the block (goal)                       103.83 mW (104.0)        92.06 mW (92.2)          104.20 / 92.39 mW
power, workload                                122.76 mW                108.85 mW                123.11 / 109.16 mW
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

3. Own checks
=============

``make check-output-drivers`` passed (58 output bits on 13 ports: 46 from
flip-flops, 12 constant), and its bad case failed as required on
``m_axis_llr_tvalid``. The Liberty check passed at both grades and
corners, 0 of 178 ports beyond 0.100 ns, and its bad case failed as
required. ``make clear-arc-timing`` found no live miss in any of the
four views; the worst live port was ``m_axis_llr_tvalid`` at +0.450 ns
(150 MHz slow). Its bad case (3 ns) failed as required. The scan flush
(8 chains), the reset four-state check, the clock report (every macro
clocked ahead of its read registers, -0.300 to -0.136 ns), the abstract,
the placed design, the floorplan, the area growth, the SDC and the clock
power split passed, and their bad cases failed as required.

4. Netlist runs
===============

The netlist runs ran beside both grades' sign-offs, with nothing else on
the machine. ``make
netlist-xinject`` (the final netlist with the slow-corner SDF at
6.666 ns, 1,088 registers without reset and the six SRAMs' 1,536 words
set to X after each data-path reset) passed all three runs::

   PASS restart  every output in every cycle as the model, 6 injections, netlist run 1661 s
   PASS reset_core  every output in every cycle as the model, 22 injections, netlist run 1194 s
   PASS reset_axil  every output in every cycle as the model, 6 injections, netlist run 896 s

The phase-step runs gave 15 cycles at both grades (both the decision-
directed and the code-aided step, every candidate's verdict as on RTL,
969 to 1,117 s), and the grade cases passed. The bad cases of the phase
step, the grade cases, the X-injection (registers) and the SRAM
injection (failing in cycle 4,017 after the injection in cycle 4,000)
failed as required.

5. Release bars
===============

``make signoff-release NUM_CORES=7`` ran in the build's clone after it
was brought to commit d531445 (the pending list alone differs), from
11:04:56 to 11:23:08 UTC. Both grades gave **SIGNOFF PASS, 29 passed**;
lock, frozen, rebuilt, levels and faults had nothing to judge, and the
``record`` check compared the run's figures with runs/signoff.csv (18 of
18 items within their bounds)::

   SIGNOFF PASS swordfish_demod_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS swordfish_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff lock`` in the project's checkout at commit d531445 gave LOCK
PASS (0 of 16 locked files missing or changed, 0 pending rows off the
locked list).

6. Shift setup
==============

Shift setup fell from release 1.9's +1.139 ns (run 40) to +0.455 ns in
release 1.10 (run 44) and is +0.521 ns here. It was traced on the placed
databases (``flow/scripts/report_timing.tcl`` with ``MODE=shift``, one
thread) of run 48 and of commit 2c4991a, whose flow and RTL are run 40's,
placed again for the purpose (``make place NUM_CORES=4``, 08:55 to 09:20
UTC; run 40 used seven threads, so this placement need not be run 40's
to the byte):

- The worst shift path is the reset port ``rst_core_n`` through the test
  mode's selection into the core reset's buffer tree, timed against the
  6.6 ns bound of the shift mode.
- With release 1.9's RTL the worst endpoint after placement was in the
  traceback (``u_detector.u_traceback.u_engine1.step2[3]``, +1.01 ns);
  the sample input's window registers (40 of them) met by +1.89 ns.
- With release 1.10's RTL there are 48 window registers on the core
  reset, and they are the worst endpoints after placement
  (``u_front_end.u_sample_input.window_i[21]``, +0.31 ns; the traceback
  register above +0.95 ns). Both placements reach a window register
  through four ``buf_1`` stages of fanout 4 to 8 at the end. The
  difference lies ahead of them: with release 1.9's RTL the tree's root
  inverter drives the selection's gate's branch to the window registers
  within 2.5 ns (root at 1.83 ns, register at 4.36 ns), while with
  release 1.10's RTL the root inverter sits 0.55 ns of wire away from the
  selection's gate and the branch crosses about 1 ns more of wire
  buffers (``wire21495`` to ``wire21498``) before its leaves (gate at
  1.53 ns, register at 5.95 ns). The placement's buffering built a tree
  whose root lies away from the west edge, where the window registers
  are (x 19 to 184 um in both placements).
- At global route the shift setup was +0.498 ns, and the ECO stage left
  it at +0.521 ns; neither the power recovery (which leaves out the reset
  cone) nor the setup repair of the ``func`` mode changed this path.

So the fall comes from the shape of the core reset's buffer tree that
placement built for release 1.10's netlist, with its root away from the
sample input's window registers; which netlist change moved the root was
not found. The shift mode still meets with +0.521 ns, and no change was
made for it.

7. Not done
===========

- The 150 MHz margin is +0.008 ns, on the derotator's products fed by the
  carrier NCO's fanout trees; the rest of the block's power is 0.17 mW
  (150 MHz) and 0.14 mW (133 MHz) under its goals.
- Clock-gate latches are not X-injected; the SRAM injection runs with the
  slow-corner SDF only.
- The k-induction of the queue's equivalent mutant, the spare cells'
  reach beyond about 100 um, the metal-only ECO stage and the E2 ECO
  were not run.
