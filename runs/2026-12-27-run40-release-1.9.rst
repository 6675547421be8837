.. ===========================================================================
.. 2026-12-27-run40-release-1.9.rst  Release 1.9, reset bounds and ECO margin
.. ===========================================================================

==================================================================
swordfish-demod, run 40, release 1.9, 2026-12-27
==================================================================

1. Run
======

Run 40 is one ``make signoff NUM_CORES=7`` in a clean clone of commit
d47bff9, started at 18:26:40 UTC with nothing advanced or resumed, beside
run 39 (trials record). It has release 1.8's RTL. The flow bounds the
reset assertion paths to the ports during repair, its ECO judge keeps a
round that improves a failing class for up to 1.0 mW of clock power, and
the ECO repairs setup with 0.2 ns in hand (plan, section 12).

The build's own 150 MHz sign-off failed on one item only: setup met, so
the pending row of release 1.8 matched nothing ("remove the row"). The
row was taken out (commit 2c4991a), and the speed grade was signed off
again from that commit in a clean clone, on run 40's flow folder
(``-D work=``), at four threads. Between d47bff9 and 2c4991a only the
pending list, the X-injection's own-check files and documents differ. The
133 MHz grade's ``--release`` ran in the build's own clone as soon as its
``--record`` had ended. The build's ``make signoff`` ended with status 2,
because the 150 MHz sign-off inside it failed on that row and the Liberty
check of the hand-off view failed (section 5).

=====================================  ==============================  ==============================
Configuration                          ``--record``                    ``--release``
=====================================  ==============================  ==============================
``swordfish_demod`` (133 MHz)          SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
                                       (d47bff9, in the build)         (d47bff9, 20:05 to 20:23 UTC)
``swordfish_demod_150`` (150 MHz)      SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
                                       (2c4991a, 19:44 to 20:18 UTC)   (2c4991a, 20:21 to 20:38 UTC)
=====================================  ==============================  ==============================

The routed extraction read -0.142 ns at 150 MHz, worst the traceback
engine's ``step2[4]`` to ``reliability[18]``. The timing ECO's round
balanced the clock with 263 cells, added a hold buffer, resized 68 cells
and routed 927 nets again, and its own extraction read +0.008 ns::

   ECO judge: clock power 18.194 mW before the round, 18.866 mW after (+0.672 mW)
   ECO judge: keep, setup cleared (-0.142 to 0.008)

Sign-off read +0.0075 ns on the final database.

2. Figures
==========

The figures of both grades against release 1.8 (run 37) are given in the
following table. Timing, power, IR and area are sign-off's own, and lines
marked "own" come from the project's scripts.

=============================================  =======================  =======================  =========================
Figure                                         150 MHz (run 40)         133 MHz (run 40)         Release 1.8 (run 37)
=============================================  =======================  =======================  =========================
setup, slow corner, ``func``                   +0.008 ns                +0.860 ns                -0.265 / +0.587 ns
setup, slow corner, ``shift``                  +1.139 ns                +1.139 ns                +1.129 ns
hold, fast corner, ``func`` and ``shift``      +0.065 and +0.065 ns     +0.065 and +0.065 ns     +0.056 and +0.073 ns
clock network power (goal)                     19.18 mW (28.2)          17.00 mW (25.0)          18.50 / 16.40 mW
rest of the block (goal)                       103.38 mW (104.0)        91.67 mW (92.2)          103.44 / 91.72 mW
power, workload                                122.56 mW                108.67 mW                121.94 / 108.12 mW
static IR drop                                 0.135%                   0.119%                   0.137 / 0.122%
insertion, skew, balance (own)                 1.901, 0.527, 0.045 ns   same layout              1.902, 0.513, 0.065 ns
worst clock-pin slew (own)                     0.135 ns                 same layout              0.136 ns
placed cells, cell area                        72,326; 1,010,447 um2    same layout              72,054; 1,007,943 um2
utilization, final                             66.5%                    same layout              66.4%
throughput                                     150.02 Msym/s            133.01 Msym/s            150.02 / 133.01 Msym/s
carrier loop, RTL and netlist (own)            15 cycles                15 cycles                15 cycles
coverage, lines and branches                   99.12% and 96.61%        same RTL                 99.12% and 96.61%
mutants, all and control                       28 of 30, 19 of 20       same RTL                 28 of 30, 19 of 20
=============================================  =======================  =======================  =========================

Global route used 58.82% of Metal2, 55.53% of Metal3, 13.68% of Metal4
and 13.56% of Metal5 before repair, with no overflow, as in run 37, since
the placement is the same. The kept ECO round costs 0.68 mW of clock power
at 150 MHz and 0.60 mW at 133 MHz. Every macro is clocked ahead of its
read registers (offsets -0.441 to -0.094 ns, own clock report).

3. Reset paths through clear pins
=================================

Repair at global route and in the ECO set 46 bounds (2.727 ns from the
core reset's synchronizer to the clear of ``m_axis_llr_tdata[5]``).
``make clear-arc-timing`` on the sign-off's own views gave the worst live
endpoints of the following table (ns; setup, then hold).

==========================================  ================  ================  ================  ================
Source, pass, class                         150 slow          150 fast          133 slow          133 fast
==========================================  ================  ================  ================  ================
core, through the enable copies, ports      +1.032 / +1.739   +2.267 / +0.639   +1.884 / +1.739   +3.119 / +0.639
core, copies cleared, ports                 +0.713 / +2.317   +2.310 / +0.947   +1.565 / +2.317   +3.162 / +0.947
core, copies cleared, AXI4-Lite registers   +1.203 / +2.046   +4.434 / +0.772   +2.055 / +2.046   +5.286 / +0.772
AXI4-Lite, core registers                   +0.036 / +1.732   +4.024 / +0.668   +0.888 / +1.732   +4.876 / +0.668
AXI4-Lite, ports                            +3.131 / +1.751   +4.624 / +0.667   +4.835 / +1.751   +6.328 / +0.667
AXI4-Lite, clock gates                      +2.554 / +2.589   +4.914 / +0.983   +3.406 / +2.589   +5.766 / +0.983
data path, any live endpoint                none              none              none              none
live misses                                 0                 0                 0                 0
==========================================  ================  ================  ================  ================

The core reset's paths to the LLR and soft-symbol ports, -0.387 ns in run
37, meet by +0.713 ns at 150 MHz and the slow corner (worst
``m_axis_llr_tvalid``). The AXI4-Lite reset's path to ``lock_lost`` is
the thinnest live endpoint (+0.036 ns, +0.107 ns in run 37); no bound
covers register endpoints. ``make clear-arc-timing-bad`` failed as
required (-1.734 ns on ``lock_lost``).

4. Netlist runs
===============

``make netlist-xinject`` of the build (registers alone, as at d47bff9)
passed ``restart``, ``reset_core`` and ``reset_axil`` on the final
netlist with the slow-corner SDF at 6.666 ns (1,186, 840 and 874 s), and
its bad case failed in cycle 1,507 as required. From commit 567590f,
which sets the SRAM contents to X as well, ``make netlist-xinject`` ran
again on a copy of run 40's flow folder (20:05 UTC, two jobs): the three
runs passed with all 1,088 registers and the six SRAMs (1,536 words) set
to X at each of 6, 22 and 6 injections (1,273, 828 and 873 s). ``make
netlist-xinject-sram-bad`` then failed as required in cycle 4,017, after
the SRAMs were set to X in cycle 4,000. The phase-step
runs at both grades (15 cycles) and the grade cases passed on the same
netlist, and their bad cases failed as before.

5. Own checks
=============

Every own check passed and every bad case failed as required, except the
Liberty check of the hand-off view at the slow corner, at both grades
(``make check-liberty`` and ``check-liberty-133``)::

   s_axis_sample_tready  output  2.120  2.098  +0.022   0.718  0.616  +0.102  FAIL
   FAIL Liberty check at the slow corner, 1 of 178 ports beyond 0.100 ns or timed on one side only

The view's hold figure at ``s_axis_sample_tready`` is 0.102 ns more
optimistic than the block's, against a tolerance of 0.100 ns; run 37 read
+0.089 ns at the same port. The port is the AND of the sample input's
ready register and ``sample_enable_q``, which release 1.8 added. The view
holds one arc for each output, and at this port that arc follows the
enable register's path, while the block's earliest path starts at the
ready register: at 6.666 ns on the sign-off's slow view the two paths
reach the port at 2.454 and 2.331 ns (hold slack 0.763 and 0.640 ns). A
receiver's hold check against the view is therefore about 0.1 ns
optimistic at this port. The view was not changed.

6. Not done
===========

- The hand-off Liberty view misses its own check by 0.002 ns at one port
  (section 5).
- The code-aided derotator's sum still crosses the lower delay row; the
  ECO's repair stopped on it at -0.026 ns of its estimate (trials record).
- The 150 MHz grade's sign-off ran from commit 2c4991a on run 40's
  database, not inside the build's own ``make signoff``.
