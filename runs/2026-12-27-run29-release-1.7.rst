.. ===========================================================================
.. 2026-12-27-run29-release-1.7.rst  Release 1.7, the 150 MHz speed grade
.. ===========================================================================

==================================================================
swordfish-demod, run 29, release 1.7, 2026-12-27
==================================================================

1. Run
======

Run 29 is one ``make signoff NUM_CORES=7`` in a clean clone of commit
2f38bdc, started at 03:45:26 UTC with nothing advanced or resumed, and
ended at 05:44:51 UTC (make exit status 2, from the speed grade's
sign-off). It built the layout for 6.666 ns, signed it off for both
grades with ``--record`` side by side at four threads each, ran the
netlist simulations beside them and then every other own check. ``make
signoff-release`` followed in the same clone (to 06:07:40).

=====================================  ==============================  ==============================
Configuration                          ``--record``                    ``--release``
=====================================  ==============================  ==============================
``swordfish_demod`` (133 MHz)          SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
``swordfish_demod_150`` (150 MHz)      SIGNOFF FAIL, 28 passed,        SIGNOFF FAIL, 29 passed,
                                       slack failed                    slack failed
=====================================  ==============================  ==============================

The speed grade's one miss is setup at the slow corner in ``func``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.041114 ns (at least 0),
   u_delay_line.write_pending$_DFF_PN0_/Q to u_delay_line.u_pairing.late_discard[9]$_DFFE_PN0P_/D;
   1 of 12192 endpoints miss, by 0.04111 ns in all

With that row on the pending list, the speed grade's sign-off of the same
database, run from the head with ``-D work=`` pointing at run 29's flow
folder, gives SIGNOFF OPEN (29 passed, open: slack; 06:12 to 06:49 UTC at
eight threads). Every own check passed and every bad case failed for the
reason it was made for.

2. Figures
==========

The figures of both grades against release 1.6's specification's outline
(run 28) are given in the following table. Timing, power, IR and area are
sign-off's own, and lines marked "own" come from the project's scripts.

=============================================  =======================  =======================  =======================
Figure                                         150 MHz (run 29)         133 MHz (run 29)         Release 1.6 (run 28)
=============================================  =======================  =======================  =======================
setup, slow corner, ``func``                   -0.041 ns                +0.811 ns                +0.485 ns
setup, slow corner, ``shift``                  +0.925 ns                +0.925 ns                +1.966 ns
hold, fast corner, ``func`` and ``shift``      +0.053 and +0.059 ns     +0.053 and +0.059 ns     +0.038 and +0.075 ns
clock network power (goal)                     18.78 mW (28.2)          16.65 mW (25.0)          15.94 mW (25.0)
rest of the block (goal)                       103.41 mW (104.0)        91.69 mW (92.2)          90.405 mW (90.45)
power, workload                                122.19 mW                108.34 mW                106.34 mW
static IR drop                                 0.152%                   0.135%                   0.110%
insertion, skew, balance (own)                 1.889, 0.481, 0.023 ns   same layout              1.906, 0.310, 0.052 ns
worst clock-pin slew (own)                     0.130 ns                 same layout              0.135 ns
placed cells, cell area                        71,517; 1,000,574 um2    same layout              69,719; 984,922 um2
utilization, final                             66.1%                    same layout              65.4%
throughput                                     150.02 Msym/s            133.01 Msym/s            133.01 Msym/s
carrier loop, RTL and netlist (own)            15 cycles                15 cycles                15 cycles
coverage, lines and branches                   99.09% and 96.67%        same RTL                 98.88% and 96.32%
mutants, all and control                       28 of 30, 19 of 20       same RTL                 28 of 30, 19 of 20
=============================================  =======================  =======================  =======================

The ``shift`` setup fell by 1.04 ns because both reset ports are now
bounded at 6.6 ns in place of 7.5 ns. The skew rose by 0.17 ns, because
the macros are now clocked ahead of their read registers (section 3).
The rest of the block draws 1.29 mW more at 133 MHz than release 1.6,
from 15,652 um2 more cells (the repair at 6.666 ns and the long-net
buffers) and 211,000 um of more wire.

Global route used 58.38% of Metal2, 55.00% of Metal3, 13.09% of Metal4 and
13.21% of Metal5, with no overflow (release 1.6: 57.59, 53.79, 10.64 and
9.66%). The 77 spare groups (1,367 cells, 16,966 um2) reach every row site
within 128.7 um for each combinational kind and 172.6 um for a flip-flop
pair.

3. Macro clocks against their read registers
============================================

``make clock-report`` on the final database and its SPEF, slow corner,
gives the lines of the following table. Every macro is clocked ahead of
all its read registers.

===============================  ============  =================  =====================  =========
Macro                            Clock (ns)    Read registers     Offset (ns)            Farthest
===============================  ============  =================  =====================  =========
delay bank 0, high               1.607         16, 1.705-1.829    -0.222 to -0.098       22.0 um
delay bank 0, low                1.568         32, 1.724-1.853    -0.285 to -0.156       32.7 um
delay bank 1, high               1.607         16, 1.786-1.842    -0.236 to -0.180       20.2 um
delay bank 1, low                1.567         32, 1.751-1.843    -0.276 to -0.184       33.6 um
traceback bank 0                 1.498         58, 1.711-1.824    -0.326 to -0.214       36.5 um
traceback bank 1                 1.408-1.536   57, 1.711-1.798    -0.390 to -0.175       36.5 um
===============================  ============  =================  =====================  =========

The traceback read, -0.296 ns in release 1.6's layout at 6.666 ns, passes.

4. Classes, estimates and area
==============================

The class table of release 1.6 at 6.666 ns against trial A, after the
flow's own repair, is in the trials record and the specification (17.4).
Of the classes only the delay line's read decision needed the RTL. Run
29's one miss is in that class, on the register ``write_pending``, which
the flow placed at the delay banks' enable pins and whose net back to the
pairing carries 285 fF across the channel.

Trial C, the same commit's flow, gives the calibration's effect on this
layout (``make rc-correlation`` on its routed database and the timing ECO's
extraction). The extracted capacitance over global route's estimate has a
median of 0.813 per signal net (p90 1.254), where release 1.6's layer
values gave 0.575 on run 28. Global route read setup at -0.058 ns after
repair against -0.201 ns on the extraction, and its worst endpoints (the
derotator's sums) were pessimistic, while the extraction's worst
(``late_discard``, the carrier NCO's ``increment``, the run queue's
``run_end``) had been read at +0.06 to +0.51 ns. The fitted estimate leads
the extraction by a median of 0.267 ns on the 20 worst extracted
endpoints, where trial A's correlation had given 0.118 ns. With release
1.6's layer values (trial A) global route read -1.079 ns against -1.018 ns
extracted.

``make area-growth`` splits the growth from run 29's synthesis (774,067
um2) to its final database (1,000,574 um2) by class in the following
table. The rows add up to the growth exactly.

===========================================  ======  ===========
Class (run 29)                               Cells   Area (um2)
===========================================  ======  ===========
scan flip-flops                              5,644   81,924
clock tree                                   1,888   37,596
spares                                       1,367   16,966
long-net and SRAM buffers                    8,000   75,087
setup repair (upsizing)                      195     816
hold buffers                                 107     1,747
ties                                         2,415   17,498
port buffers                                 170     1,265
antenna diodes                               22      120
logic removed at the floorplan               -903    -6,512
total                                        13,062  226,508
===========================================  ======  ===========

Against release 1.6 (run 28, +210,430 um2), the long-net and SRAM buffers
grew by 13,934 um2 and the clock tree by 2,749 um2. The read-data buffers
of release 1.6 (3,063 um2) are gone, since each read register stands at
its pin.

5. Attempts after run 29
========================

Three builds tried to close the speed grade's last endpoint and came out
no better. Each was a clean clone and ``make signoff NUM_CORES=7``.

======  ========  ==========================================  ===================================
Run     Commit    Change                                      Result
======  ========  ==========================================  ===================================
30      5adbc41   write registers moved only where the macro  stopped at the routing gate: -0.276
                  pins are all that they drive; setup margin  ns at global route on the run
                  0.25 ns from trial C's correlation          queue's ``run_end[2]``
31      7ad5495   as run 30, with setup repair's rebuffer     -0.202 ns at global route, stopped
                  move                                        at the gate of -0.2 ns; routed by
                                                              hand past the gate: -0.047 ns,
                                                              6 slew and 2 capacitance misses;
                                                              the timing ECO's round reached
                                                              -0.069 ns and was discarded
32      ec10561   as run 31, routing gate -0.3 ns             routed extraction as run 31's
                                                              (-0.047 ns, TNS -0.108 ns); stopped
                                                              in the ECO when run 31's round had
                                                              shown its outcome
======  ========  ==========================================  ===================================

Run 31's global route read the derotator's ``high_sum[5]`` and
``scan_out[6]`` at -0.20 to -0.21 ns, which the extraction puts well above
zero, and its rebuffered run queue paths at -0.047 ns on the extraction.
The head's flow is run 29's again, and the speed grade's setup stays on
the pending list with run 29's figure.

6. Own checks and what was not run
==================================

Every own check passed on run 29, and every bad case failed for the
reason it was made for: scan shift through 8 chains, the reset four-state
check, the phase-step runs on the netlist with slow SDF at 6.666 and 7.518
ns (15 cycles, every candidate's verdict as on RTL, 699 to 800 s a run),
the four pairing and gain cases on the netlist at 6.666 ns (427 to 1,116 s
a run), the clock report with its macro lines, the clock power split of
each grade (18.7829 and 16.6543 mW, each equal to its sign-off's), the placed-design and
floorplan checks, the abstract, the Liberty views at both periods, the
hand-off SDC of each grade, the area growth and the metal-only ECO's
guards.

The speed grade's sign-off with the pending row (SIGNOFF OPEN) ran from
the head on run 29's database, because the release clone's commit has no
row. The metal-only ECO stage itself did not run. The k-induction of the
run queue's equivalent mutant was not run on the changed queue.
