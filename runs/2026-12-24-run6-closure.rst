.. ===========================================================================
.. 2026-12-24-run6-closure.rst  Delay rows opened, new RTL, make signoff
.. ===========================================================================

=====================================================
swordfish-demod run 6, closure, ``make signoff``
=====================================================

1. Run
======

Run 6 is one ``make signoff NUM_CORES=8`` in a clean clone of commit
43fa116, with build/ empty, from 03:46 to 05:27 on 2026-12-24. It is the
first run of the closure netlist and floorplan:

* RTL: the filters centred on an ``r1`` entry and ``MF0_SPAN`` 3, the
  code-aided derotator's low product over three stages, the
  ``llr_dropped`` copies (commit d213cd2).
* Floorplan: the delay rows stand 60 um from the east edge, and a 60 um
  passage splits both rows (specification, section 9.2).
* Every repair of the flow holds 60% of the slew limit and 80% of the
  capacitance limit.
* The ECO routes globally only the nets that it changed and routes the
  block in detail along the kept routes.

.. image:: img/run6_closure.png

The views of this commit were written with the old views recipe (one
SPEF, no manifest, nominal check arcs); the later commits that change it
touch no flow stage before ``views``.

2. Results
==========

Timing, power and IR figures are sign-off's own, on its extracted
parasitics. The clock figures marked own come from ``make clock-report``
on the flow's SPEF.

=====================================  ===============  ==============  ==============
Figure                                 Limit            Run 5           Run 6
=====================================  ===============  ==============  ==============
synthesized cells, buffers aside                        53,174          52,721
placed cells                                            64,932          64,281
cell area (no fill), um2                                982,362         974,126
setup slack, ``func``, slow            at least 0       -1.514 ns       -0.180 ns
setup endpoints missed, TNS            0                100, -89.2 ns   12, -1.367 ns
setup slack, ``func``, fast            at least 0       2.557 ns        2.567 ns
setup slack, ``shift``, slow           at least 0       3.060 ns        3.296 ns
hold slack, fast                       at least 0       0.048 ns        0.061 ns
hold slack, slow                       at least 0       0.199 ns        0.176 ns
clock insertion, own                   2.7 ns           2.293 ns        2.198 ns
clock skew, all sinks, own             0.6 ns           0.287 ns        0.299 ns
``clk_axil`` balance, own              0.3 ns           0.017 ns        0.026 ns
slew over the limit, slow              0                12 pins         0
capacitance over the limit, slow       0                6 pins          1 pin (64.58
                                                                        of 64 fF)
power, workload                                         129.69 mW       127.62 mW
clock tree power                                        43.53 mW        41.87 mW
static IR drop                         2%               0.153%          0.149%
antenna, routing (0 markers)           pass             pass            pass
DRC (main and extra rules), LVS        pass             pass            pass
equivalence, RTL, gate simulation      pass             pass            pass
bench, coverage (lines, branches)      pass, 90%        99.0%, 95.9%    99.0%, 96.0%
mutants, all and control               85%, 70%         29/30, 19/20    28/30, 19/20
scan shift, own (8 chains)             all              8 passed        8 passed
reset four-state check, own            all              19 passed       19 passed
=====================================  ===============  ==============  ==============

The sign-off verdict was SIGNOFF OPEN: 27 checks passed, slack and
electrical were open with their items on the pending list, and frozen,
rebuilt, levels, faults and record had nothing to judge. Every own check
passed and each bad case failed as it must (scan shift 7 of 8, reset check
16 of 19, clock report insertion 4.074 ns and skew 1.974 ns). ``make
signoff`` ended with exit status 0.

3. Burn-down by class
=====================

3.1 Setup at the slow corner
----------------------------

Cause in run 5: 91 of 100 endpoints started at ``llr_dropped``, whose
312 fF net ran from the east edge into the delay channel and round the
second delay row, and the ECO's full global reroute undid part of its own
repair. Fixes: the ``llr_dropped`` copies, the opened delay rows, the
margins from placement on, and the incremental ECO. The flow read the
following figures on the way.

==========================  ==============  ==============
Stage                       Run 5           Run 6
==========================  ==============  ==============
after the clock tree        -0.01 ns        -0.05 ns
global route, after repair  -0.731 ns, 178  -0.466 ns, 121
ECO, before (extracted)     not kept        -0.21 ns
ECO, after (its estimate)   not kept        +0.10 ns
sign-off                    -1.514 ns, 100  -0.180 ns, 12
==========================  ==============  ==============

The 12 endpoints left are the carrier NCO's phase (two bits) and the
pairing's ``zero_count`` and ``late_discard``:

.. code-block:: text

   u_recovery.u_carrier_nco.phase[31]$_DFF_PN0_/D            -0.18
   u_delay_line.u_pairing.zero_count[6]$_DFFE_PN0P_/D        -0.17
   ...
   u_delay_line.u_pairing.late_discard[9]$_DFFE_PN0P_/D      -0.03

The worst path runs from ``u_front_end.symbol_valid`` through the 32-bit,
three-operand phase sum of the carrier NCO (about 30 gate levels, 6.3 ns of
logic). The pairing paths run from the run queue's count through the
pairing's decisions with four long nets (75 to 104 fF). The ECO's own
figure (+0.10 ns) leaned hopeful by 0.28 ns, because the nets that it
changed were timed on placement estimates and the reroute moved others. An
extraction of the filled result read -0.17 ns at the worst endpoint, within
10 ps of the sign-off, so the ECO gains a second round on that extraction
(next commit).

The worst add-compare-select recursion path, from the sign-off's own
layout, parasitics and constraints (``scripts/recursion_paths.tcl``), is
given in the following table. No exception touches it.

==========  ===================================================================  ========
Corner      Path                                                                 Slack
==========  ===================================================================  ========
slow        ``g_state[0].metric0[1]`` to ``g_state[0].metric0[3]``                +1.201 ns
fast        ``g_state[0].metric0[1]`` to ``g_state[0].metric0[3]``                +4.860 ns
==========  ===================================================================  ========

The design's path exceptions are the same in both modes: ``set_max_delay
7.5 -ignore_clock_latency`` and ``set_false_path -hold`` from the two reset
ports, which each feed their own synchronizer, and the case analysis of
``scan_en`` and ``test_mode``. No multicycle or false path lies inside a
clock.

3.2 Slew, capacitance and fanout at the slow corner
---------------------------------------------------

Run 5 had 12 delay-bank ``A_DIN`` pins over the macros' 0.595 ns slew limit
and 6 nets over 300 fF, all on nets that detoured round the second row.
Run 6 has no slew miss and one capacitance miss:

.. code-block:: text

   capacitance/func/slow_1p08V_125C | 1 pins over; worst
   u_detector.u_traceback.g_bank[0].u_bank.u_macro/B_DOUT[18] 64.58 fF (at most 64)

The traceback bank's read-data pin drives its net 0.58 fF over the macro's
own limit. The second ECO round's ``repair_design`` found one capacitance
miss on its extraction and repaired it.

The nets that leave the delay rows were compared at global route with
their placement estimate, by wire capacitance per net
(``estimate_parasitics -placement`` against ``-global_routing``, nets of at
least 40 um whose pins lie on both sides of the rows' boundary or on a
delay macro). The result is given in the following table.

==============================  ==============  ==============
Figure                          Run 5           Run 6
==============================  ==============  ==============
nets                            313             352
capacitance, global route /     1.31            1.13
placement, all together
nets above 1.5 times            90              63
==============================  ==============  ==============

The goal of every net within 1.5 times is not met. The worst nets (up to
5.6 times) run from a register in the channel to one placed just below the
wide macro of the second row, such as the code-aided derotator's
``data_delay`` pipeline and its hold buffers: their half-perimeter is
100 to 200 um, and their route goes out through the passage or the east
opening. The placer does not see the macro as a wall, so it pulls such
cells against it from below.

3.3 Hold
--------

Hold passes at both corners in both modes (fast ``func`` 0.061 ns, fast
``shift`` 0.067 ns, slow ``func`` 0.176 ns), with the repair's margin of
0.05 ns at both corners and the ECO's hold repair on the extraction (6 hold
buffers).

3.4 Routing, antennas, DRC and LVS
----------------------------------

Routing passes with 0 markers and no overflow, and the antenna check
passes. The sign-off's drc ran 862 KLayout rules, the kit's main rules and
its extra rules (the maximal deck in six parts, latch-up rules included),
with no marker. Run 5's sign-off ran the same extra rules with no marker,
so the record of run 5 was wrong to say that they were not run. LVS
passes. The SRAM macros are the kit's black boxes, and density was not
checked.

4. Not run or open
==================

* Setup at the slow corner (-0.180 ns, 12 endpoints) and the traceback
  macro's ``B_DOUT[18]`` load stand in signoff/pending.
* The Liberty views of this run were written without derated check arcs
  and were not checked; the view checks run from the next commit on.
* A third surviving mutant appeared: ``u_matched_filter_c0.z`` never reset
  (``rtl/matched_filter_c0.sv``), besides the two of the tests' section 6.
  It was not examined in this run.
* ``make netlist-phase-step`` was not part of this commit's ``make
  signoff``. On this run's netlist it gave 14 cycles on both phase-step
  cases with the slow-corner SDF, every candidate's verdict equal to the
  RTL's.
