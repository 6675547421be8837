.. ===========================================================================
.. 2026-12-28-trials-release-1.11.rst  Power recovery trials of release 1.11
.. ===========================================================================

==================================================================
swordfish-demod, trials of release 1.11, 2026-12-28
==================================================================

1. Runs
=======

Release 1.10 (run 44) missed the project's power goal for the rest of the
block by 0.2 mW at both grades (104.20 mW against 104.0 mW at 150 MHz,
92.39 mW against 92.2 mW at 133 MHz). Release 1.11 adds power recovery to
the timing ECO (``flow/scripts/power_recovery.tcl``, plan section 12); its
RTL and every stage up to routing are release 1.10's. The flow is
deterministic at a fixed thread count: the routed database of the release
build (run 48) is byte for byte run 44's (same MD5), so the trials on a
copy of run 44's flow folder, with ``make eco`` then ``make final``, show
what the release build's ECO does. Each ran with ``NUM_CORES=7`` on this
machine (15 cores, 48 GiB).

==========  =========  ==============================================  ===============================  ==========================================
Run         Commit     Change                                          Stage reached                    Result
==========  =========  ==============================================  ===============================  ==========================================
run 45      3dddab3    power recovery, bars 0.6 and 0.3 ns             timing ECO, on run 44's routed   2,526 cells stepped down, 5,640 nets
                                                                       database                         routed again; setup -0.235 ns, round
                                                                                                        refused
run 46      3dddab3    none (clean ``make signoff``)                   detailed routing, stopped        stopped when run 45's judge refused
run 47      6498cd7    only cells with nets up to 0.05 pF and input    final, on run 44's routed        1,566 cells, 3,838 nets; setup +0.008 ns,
                       drivers with 0.6 ns of slack step down          database                         round kept; power at sign-off below
run 48      6498cd7    none (clean ``make signoff``)                   sign-off                         release 1.11 (its own record)
==========  =========  ==============================================  ===============================  ==========================================

Run 45 started at 03:53 UTC and its judge read at 04:40; run 46 started
at 03:53:22 and was stopped at 04:43. Run 47 started at 04:52 and kept its
round at 05:33; run 48 started at 04:52:31. An earlier trial with bars of
1.0 and 0.5 ns and uncommitted scripts was stopped in its ECO routing when
the bars were changed to 0.6 and 0.3 ns.

2. Sessions on run 44's final database
======================================

Before any flow run, the step-down was tried in sessions of its own on
run 44's final database with sign-off's slow and fast extractions and the
functional constraints (test pins held), and its power was read with
sign-off's typical extraction and its workload activity, summed over the
instances as sign-off's power check does (before: 123.107 mW, sign-off's
own figure). The forms and their readings are given in the following
table.

================================================  ==========  ============  ============  =============
Form                                              Cells       Setup (ns)    Hold (ns)     Power change
================================================  ==========  ============  ============  =============
bars 1.0 / 0.5 ns, data slack alone               2,544       +0.003        +0.049 ->     -2.814 mW
                                                                            +0.044
the same, the reset cone left out                 2,284       +0.003        +0.044        -2.736 mW
the same, clock network and hold nets left out    1,445       +0.003        +0.049        -0.446 mW
bars 0.6 / 0.3 ns                                 2,504       +0.003        +0.049        -0.735 mW
bars 0.6 / 0.3 ns, nets up to 0.05 pF, input      1,557       +0.003        +0.049        -0.400 mW
drivers with 0.6 ns
================================================  ==========  ============  ============  =============

The first forms took 775 clock buffers, which carry data slack because
they feed clock gates, whose enable is checked against the clock; one of
them slowed the capture clock of ``_231239_`` (a register of the sample
input) by 0.037 ns, and its hold path from ``s_axis_sample_tdata[12]``
fell from +0.082 to +0.044 ns. That power change is mostly the clock
network's, which the rest of the block's goal does not count. The forms
from the third on leave every cell with a clock pin out. A path-based
give-back stopped OpenSTA on an assertion (``Path::prevArc``) when paths
were found after ``replace_cell``, so the script reads slacks at pins.

3. Detours in the ECO's routing (run 45)
========================================

A stepped-down cell's pins move, so the round routes its nets again with
every other wire held. Of the 5,291 changed nets that both extractions
hold, 22 grew by more than 20 fF; the five largest are given below (slow
extraction, pF).

==============  ==========  ==========
Net             Run 44      Run 45
==============  ==========  ==========
``net22376``    0.0759      0.2079
``net21815``    0.0824      0.2000
``net21453``    0.0765      0.1874
``net1472``     0.1041      0.1768
``net22387``    0.1616      0.2285
==============  ==========  ==========

``net21453`` is the output of ``wire21454``, a ``buf_2`` made ``buf_1``.
On run 44's ECO result the path through it, ``tail_end[6]`` of the
delay line's run queue to ``u_pairing.code_aided_mode``, read +0.808 ns;
in run 45 it read -0.235 ns (TNS -0.497 ns), the buffer driving 0.190 pF
at a 1.2 ns slew. The judge refused the round::

   ECO judge: restore, setup worse (-0.183 to -0.235), clock power up 0.713 mW (18.346 to 19.059 mW) with no class cleared or improved

Commit 6498cd7 steps down only cells whose nets are all at most 0.05 pF
and whose input drivers have 0.6 ns of slack as well, since the nets into
a cell are routed again too and may be shared with critical paths.

4. Run 47
=========

The round balanced the clock with 282 cells, added 42 setup and 2 hold
buffers, and resized 1,604 cells, of which 1,566 were stepped down for
power::

   Power recovery: 1566 cells stepped down of 7957 with a smaller size (1145 on the clock network, 117 in the reset cone and 78 on nets of hold paths within 0.15 ns left out, 601 with a net above 0.050 pF, 1569 candidates with 0.60 ns of slack, 0 refused for load, 3 for slew, 0 given back in 0 rounds)
   ECO changes: 1932 cells new, resized or moved, 3838 nets to route of 71641
   ECO judge: keep, setup cleared (-0.183 to 0.008)

Two routing rounds ended with no violation (5,032 nets routed). After
``make final``, sign-off's power check alone (``signoff run --only
power``, which is no sign-off) read the rest of the block at 103.83 mW
(150 MHz, goal 104.0) and 92.06 mW (133 MHz, goal 92.2), against run 44's
104.20 and 92.39 mW.

5. Not done
===========

- The bars (0.6 and 0.3 ns, 0.05 pF) were chosen from the readings above,
  not swept. Cells on longer nets, 601 of them, keep their size; a
  routing step that holds a changed net's former path could let them step
  down too.
- OpenROAD's own power recovery was not tried again in the flow, since
  it stopped with a segmentation fault twice on run 44's final database.
