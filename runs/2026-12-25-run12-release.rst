.. ===========================================================================
.. 2026-12-25-run12-release.rst  Release 1.2 build, modes, one ECO round
.. ===========================================================================

======================================================
swordfish-demod run 12, ``make signoff``, 2026-12-25
======================================================

1. Run
======

Run 12 is ``make signoff NUM_CORES=8 VIEWS_RUN="run 12"`` in a clean
checkout of commit 7c41352, with the default global-route gate of 0 ns,
started at 05:52 and ended at 07:43, not advanced or resumed. It holds the RTL changes of
the design review, section 3, the flow that times the sign-off's modes,
and the ECO in one judged round (plan, section 12).

A first build of the same RTL from commit 274c705 reached the ECO, whose
shift-mode hold repair stopped on a variable that the fill step does not
carry (``HOLD_SLACK_MARGIN``). The flow discarded the round as it should
and went on with the routed database, which had one fanout violation.
That build was stopped, and commit 7c41352 gives the repair its margin.
Run 12 then started clean in another folder. The first build was carried
on from its ECO stage at 7c41352 as a check only, and its final database
came out equal to run 12's (the same ``sha256sum`` of ``6_final.odb``,
``6_final.v`` and the Liberty and LEF views), with the same sign-off
figures. The SPEF files differ only in their ``*DATE`` line, and KLayout's
layout compare finds the two GDS layouts equal.

.. image:: img/run12_release.png

2. Stages
=========

The stages gave the following setup and hold figures, in ns, at the slow
corner for setup and the fast corner for hold, with ``scan_en`` and
``test_mode`` held at 0 (``func``) unless the row says ``shift``.

===============================================  ==========  ==========
Stage                                            Setup       Hold
===============================================  ==========  ==========
clock tree, after repair (placement estimates)   +0.41       not read
global route, gate (estimates)                   +0.258      +0.055
global route, ``shift`` (40 ns)                  +1.506      +0.058
routed database, own extraction (ECO judge)      +0.355      +0.026
after the ECO, own extraction (ECO judge)        +0.160      +0.042
after the ECO, ``shift``                         +2.010      +0.042
sign-off                                         +0.160      +0.050
===============================================  ==========  ==========

The routed database had one fanout violation, so the ECO round was
judged on it: it cleared the fanout class and opened none, and was kept.

.. code-block:: text

   ECO judge: func, 5_2_route.odb on 5_2_eco: setup WNS 0.355 ns, TNS 0.000 ns, hold WNS 0.026 ns (0 endpoints), slew 0, capacitance 0, fanout 1
   ECO judge: func, 5_3_eco_before.odb on 5_3_eco: setup WNS 0.160 ns, TNS 0.000 ns, hold WNS 0.042 ns (0 endpoints), slew 0, capacitance 0, fanout 0
   ECO judge: keep, fanout cleared (1 to 0)

The worst ``func`` setup path of each reading is given below.

.. code-block:: text

   gate         +0.258  u_front_end.u_matched_filter_c0.z_i[4] -> u_recovery.u_derotator.u_w0_i.low_sum[17]
   route judge  +0.355  u_delay_line.u_run_queue.head[1] -> u_delay_line.u_pairing.code_aided_mode
   ECO judge    +0.160  u_delay_line.u_run_queue.head[1] -> u_delay_line.u_pairing.code_aided_mode
   sign-off     +0.160  u_delay_line.u_run_queue.head[1] -> u_delay_line.u_pairing.code_aided_mode (0.15962)

On the final database, with the ECO judge's extraction, run 10's worst
stage (``symbol_valid`` to the carrier NCO's ``increment``) had +0.988
ns, and the sample input's stage from ``s_axis_sample_tvalid`` (worst
in one clean rebuild of release 1.1) +0.594 ns.

The ECO reroutes every signal net along the kept guides, and the pairing's
mode register lost 0.195 ns in it, on a path that the design review's
change 1 did not shorten (the run compare into the mode's fallback
cause). The gate and the ECO judge read the sign-off's modes: on this
database the judge's setup figure after the ECO differs from the
sign-off's by 0.0004 ns, against the 0.45 to 0.55 ns by which the
global-route estimates led the extraction in plan, section 12.2. The gate
read 0.097 ns less than the routed database's extraction, so it leaned
pessimistic here.

3. Sign-off
===========

The sign-off step of ``make signoff`` (``signoff run
signoff/swordfish_demod.toml -j 8 --record``) gave SIGNOFF PASS, 29
passed, with frozen, rebuilt, levels, faults and record not applicable.
Its main figures are given in the following table.

=====================================  ================================
Figure                                 Value
=====================================  ================================
setup, ``func``, slow                  +0.15962 ns
hold, ``func``, fast                   +0.050198 ns
hold, ``shift``, fast                  +0.050175 ns
setup, ``shift``, slow                 +2.6833 ns
power at the workload                  132.57 mW (clock tree 43.04 mW,
                                       SRAMs 22.06 mW)
static IR drop                         0.143% (1.711 mV)
placed cells, cell area                68,715, 1,020,778 um2 (67.0%)
synthesized cells                      119,913
coverage, lines and branches           98.86% and 96.29%
mutants, all and control               28 of 30 and 19 of 20
DRC, LVS, routing, antennas            pass
add-compare-select recursion (own      +1.233 ns slow, +4.906 ns fast
script on the sign-off's timing)
=====================================  ================================

.. code-block:: text

   PASS setup/func/slow_1p08V_125C: 0.15962 ns (at least 0), u_delay_line.u_run_queue.head[1]$_DFFE_PN0P_/Q to u_delay_line.u_pairing.code_aided_mode$_DFF_PN0_/D
   PASS hold/func/fast_1p32V_m40C: 0.050198 ns (at least 0), u_delay_line.pair_zd_i[10]$_DFF_PN0_/Q to u_recovery.u_code_aided_derotator.data_delay[226]$_DFF_PN0_/D
   SIGNOFF PASS swordfish_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/swordfish_demod.toml --release -j 8`` at commit
155c2db, which adds this record and the figure record to 7c41352, on the
same build gave SIGNOFF PASS, 30 passed, the record check included.

The mutant check drew 30 mutants and 20 in control logic, and the design
bench alone caught 28 and 19. The survivors are
``dropped_run_queue.sv:71``, ``matched_filter_c0.sv:168`` and
``best_state.sv:106``, each with its argument in the test plan, section
4.

4. Own checks
=============

Every own check of ``make signoff`` passed, and every bad case failed as
it should.

==================================  ==========================================
Check                               Result
==================================  ==========================================
scan shift, 8 chains                8 passed
reset four-state check              19 passed
netlist phase-step, slow SDF        15 cycles in both cases, every verdict as
                                    on RTL
clock report                        insertion 2.287 ns, skew 0.386 ns,
                                    ``clk_axil`` balance 0.063 ns
abstract                            pass
Liberty views, slow                 0 of 178 ports beyond 0.1 ns; worst
                                    ``rst_axil_n`` 0.043 ns pessimistic,
                                    other ports within 0.027 ns
Liberty views, fast                 0 of 178 ports beyond 0.1 ns; worst
                                    ``rst_axil_n`` 0.018 ns pessimistic,
                                    other ports within 0.011 ns
==================================  ==========================================

5. Open
=======

The pairing's mode register (``code_aided_mode``) is the worst setup
endpoint, at +0.160 ns, after the ECO's reroute took 0.195 ns from it.
Its path through the run compare was not restructured. The global-route
step is not shown to repeat byte for byte (run 11's record, section 4).
A third clean checkout of 7c41352 was taken through global route only,
for the repeat (run 11's record, section 4).
