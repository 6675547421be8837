.. ===========================================================================
.. 2026-12-27-run37-release-1.8.rst  Release 1.8, counts and reset paths
.. ===========================================================================

==================================================================
swordfish-demod, run 37, release 1.8, 2026-12-27
==================================================================

1. Run
======

Run 37 is one ``make signoff NUM_CORES=7`` in a clean clone of commit
0836074, started at 15:37:15 UTC with nothing advanced or resumed. It
built the layout for 6.666 ns, signed it off for both grades with
``--record`` side by side at four threads each, ran the netlist
simulations beside them and then every other own check. The two ``signoff
run --release`` commands of ``make signoff-release`` were started by hand
in the same clone as soon as each grade's ``--record`` run had finished
(16:59 and 17:03 UTC), beside the own checks.

=====================================  ==============================  ==============================
Configuration                          ``--record``                    ``--release``
=====================================  ==============================  ==============================
``swordfish_demod`` (133 MHz)          SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
``swordfish_demod_150`` (150 MHz)      SIGNOFF OPEN, 28 passed,        SIGNOFF FAIL, 29 passed,   
                                       open: slack                     failed: slack
=====================================  ==============================  ==============================

The speed grade's miss is setup at the slow corner in ``func``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.26518 ns (at least 0),
   u_recovery.u_carrier_nco.phase[26]$_DFF_PN0_/Q to
   u_recovery.u_carrier_nco.u_table.sine_magnitude[2]$_DFF_PN0_/D;
   10 of 12268 endpoints miss, by 0.7129 ns in all

The routed ``phase[26]`` register (``sg13g2_sdfrbpq_1``) drives 278 fF at
a 1.74 ns slew. Global route had read the block at +0.027 ns and the
routed extraction at -0.265 ns. The timing ECO's round took it to
-0.085 ns, with the delay line's read decision (``llr_dropped_index[3]``
to a delay bank's ``B_MEN``) worst, and was discarded, because clock power
rose 0.594 mW (18.193 to 18.787 mW) with no class cleared. The item is on
the pending list. It is worse than release 1.7's -0.041 ns.

2. Figures
==========

The figures of both grades against release 1.7 (run 29) are given in the
following table. Timing, power, IR and area are sign-off's own, and lines
marked "own" come from the project's scripts.

=============================================  =======================  =======================  =========================
Figure                                         150 MHz (run 37)         133 MHz (run 37)         Release 1.7 (run 29)
=============================================  =======================  =======================  =========================
setup, slow corner, ``func``                   -0.265 ns                +0.587 ns                -0.041 / +0.811 ns
setup, slow corner, ``shift``                  +1.129 ns                +1.129 ns                +0.925 ns
hold, fast corner, ``func`` and ``shift``      +0.056 and +0.073 ns     +0.056 and +0.073 ns     +0.053 and +0.059 ns
clock network power (goal)                     18.50 mW (28.2)          16.40 mW (25.0)          18.78 / 16.65 mW
rest of the block (goal)                       103.44 mW (104.0)        91.72 mW (92.2)          103.41 / 91.69 mW
power, workload                                121.94 mW                108.12 mW                122.19 / 108.34 mW
static IR drop                                 0.137%                   0.122%                   0.152 / 0.135%
insertion, skew, balance (own)                 1.902, 0.513, 0.065 ns   same layout              1.889, 0.481, 0.023 ns
worst clock-pin slew (own)                     0.136 ns                 same layout              0.130 ns
placed cells, cell area                        72,054; 1,007,943 um2    same layout              71,517; 1,000,574 um2
utilization, final                             66.4%                    same layout              66.1%
throughput                                     150.02 Msym/s            133.01 Msym/s            150.02 / 133.01 Msym/s
carrier loop, RTL and netlist (own)            15 cycles                15 cycles                15 cycles
coverage, lines and branches                   99.12% and 96.61%        same RTL                 99.09% and 96.67%
mutants, all and control                       28 of 30, 19 of 20       same RTL                 28 of 30, 19 of 20
=============================================  =======================  =======================  =========================

Global route used 58.82% of Metal2, 55.53% of Metal3, 13.68% of Metal4
and 13.56% of Metal5, with no overflow. The three 24-bit counts, their two
zero-test registers, their clock gates and the enable register's two
copies add 7,369 um2 of cells against run 29, and the rest of the block
draws 0.03 mW more at both grades. Every macro is clocked ahead of its
read registers (offsets -0.363 to -0.146 ns, own clock report).

3. Reset paths through clear pins
=================================

``make clear-arc-timing`` on the sign-off's own views gave the worst live
endpoints of the following table (ns; setup, then hold).

==========================================  ================  ================  ================  ================
Source, pass, class                         150 slow          150 fast          133 slow          133 fast
==========================================  ================  ================  ================  ================
core, through the enable copies, ports      +0.832 / +1.919   +2.208 / +0.693   +1.684 / +1.919   +3.060 / +0.693
core, copies cleared, ports                 -0.387 / +2.935   +1.976 / +1.087   +0.465 / +2.935   +2.828 / +1.087
core, copies cleared, AXI4-Lite registers   +0.935 / +2.188   +4.342 / +0.814   +1.787 / +2.188   +5.194 / +0.814
AXI4-Lite, core registers                   +0.107 / +1.702   +4.052 / +0.655   +0.959 / +1.702   +4.904 / +0.655
AXI4-Lite, ports                            +3.138 / +1.758   +4.623 / +0.671   +4.842 / +1.758   +6.327 / +0.671
AXI4-Lite, clock gates                      +2.617 / +2.558   +4.939 / +0.968   +3.469 / +2.558   +5.791 / +0.968
data path, any live endpoint                none              none              none              none
live misses                                 7                 0                 0                 0
==========================================  ================  ================  ================  ================

The data path's reset reaches no live endpoint in any view: every value
that a core or AXI4-Lite register or a port takes from it passes a gate
held by the asserted copies. Release 1.7's RTL had 66 live misses at
placement (trials record).

At 150 MHz and the slow corner the core reset's paths to seven decoder
interface ports miss: the port registers' own clears (``m_axis_llr_tdata``
from its register, -0.387 ns worst, and ``s_axis_soft_tready``, -0.363
ns) reach the ports after the 3.0 ns output budget. They met on run 35's
layout (+0.402 ns). The integration notes (section 3) require the
decoder's stream interfaces to be reset by ``rst_core_n``, which reaches
the decoder two clock edges before the block's synchronizer asserts, so
the decoder is in reset when these ports change; the check still counts
them as misses. ``make clear-arc-timing-bad`` (2 ns more setup uncertainty
from ``clk_axil`` to ``clk_core``) failed as required, on the AXI4-Lite reset's path to ``lock_lost`` (-1.663 ns).

4. Netlist runs
===============

``make netlist-xinject`` ran ``restart``, ``reset_core`` and
``reset_axil`` on the final netlist with the slow-corner SDF at 6.666 ns,
with all 1,088 registers without reset set to X after each data-path
reset (6, 22 and 6 injections). All three passed, every output in every
cycle as the model (1,347, 883 and 729 s). ``make netlist-xinject-bad``
failed as required in cycle 1,507, at the injection that also reached the
LLR output register. The phase-step runs at both grades and the grade
cases passed on the same netlist, and their bad cases failed as before.

5. Not done
===========

- The 150 MHz grade's setup (-0.265 ns on 10 endpoints) is worse than
  release 1.7's (-0.041 ns). No further build was made after run 37.
- The clear-pin check misses at 150 MHz on seven decoder-interface ports
  at a core reset (section 3).
- The speed grade's sign-off from the head with the new pending row's
  text was not run; the release build's sign-off listed the item under
  release 1.7's row text, which the verdict takes by its key.
