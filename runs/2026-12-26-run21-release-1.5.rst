.. ===========================================================================
.. 2026-12-26-run21-release-1.5.rst  Release 1.5, base with spares and revision 3
.. ===========================================================================

================================================
swordfish-demod run 21, release 1.5, 2026-12-26
================================================

1. Run
======

Run 21 is one ``make -j2 signoff NUM_CORES=8`` in a clean clone of commit
32566c8, with its build folder under /var/cache, started at 11:32 UTC with
nothing advanced or resumed. It built the base of release 1.5 with the
spare groups kept off the soft blockages (the fix of run 20's floorplan
fault), signed it off with every own check, synthesized revision 3,
derived its plan and started its metal-only ECO, which stopped in its
first routing round (section 4). ``signoff run --release`` ran on the
base afterwards.

2. Base
=======

The base's flow figures are given in the following table, against run
20 and release 1.4 (run 18).

==========================================  ================  ================  ================
Figure                                      Release 1.4       Run 20            Run 21
==========================================  ================  ================  ================
spare groups, with pairs, cells, area       none              81, 53, 1,482,    77, 50, 1,409,
                                                              17,910 um2        17,032 um2
global-route gate, setup / hold             +0.145 / n. r.    +0.189 / +0.082   +0.216 / +0.069
clock balancing cells (two passes)          not read          80 + 34           82 + 25
timing ECO round                            stopped           refused, +0.681   refused, +0.790
                                                              mW                mW
placed cells                                68,184            69,633            69,544
cell area (um2)                             964,898           982,835           982,008
==========================================  ================  ================  ================

Sign-off gave SIGNOFF PASS with 29 checks passed. Its figures are given
in the following table.

==========================================  ================  ================  ================
Figure (sign-off's unless marked own)       Release 1.4       Run 20            Run 21
==========================================  ================  ================  ================
setup, ``func``, slow corner                +0.099 ns         +0.125 ns         +0.076 ns
setup, ``shift``, slow corner               +2.313 ns         +2.829 ns         +2.818 ns
hold, ``func``, fast corner                 +0.058 ns         +0.067 ns         +0.041 ns
hold, ``shift``, fast corner                +0.067 ns         +0.080 ns         +0.077 ns
``power_mw``                                106.14 mW         106.44 mW         106.26 mW
``clock_power_mw`` (goal 25.0)              15.88 mW          16.07 mW          15.91 mW
rest of the block (goal 90.45)              90.26 mW          90.37 mW          90.35 mW
static IR drop                              0.101%            0.101%            0.128%
coverage, lines / branches                  98.87 / 96.30%    98.87 / 96.30%    98.87 / 96.30%
mutants, all / control                      28/30, 19/20      28/30, 19/20      28/30, 19/20
==========================================  ================  ================  ================

The worst paths are::

  setup +0.076 ns  u_delay_line.u_run_queue.head[1] -> u_delay_line.g_bank[0].u_low.u_macro/B_MEN
  hold  +0.041 ns  u_detector.u_best_state.survivor_word[8] -> u_detector.u_traceback.g_bank[1].u_bank.u_macro/A_DIN[8]

Setup and hold in ``func`` went the wrong way against release 1.4, by
0.023 and 0.017 ns, and both are draws of the placement that the spares
perturb. The setup path is release 1.4's own, from the run queue's head
register in the band to a delay bank's read enable, whose clock arrives
through the channel's lighter tree. Run 20, with the groups in other
places, had +0.125 ns on another path, and run 19 +0.174 ns on this one.
The hold path runs into a traceback bank's data input at the fast
corner, where the flow repairs hold with a margin of 0.05 ns on estimates,
and run 19 read +0.038 ns on the same path. ``shift`` kept its margins.
The rest of the block rose by 0.09 mW, within the 0.115 mW that the spare
gates draw with no clock leaving them, and the clock network stayed
within 0.03 mW of release 1.4.

``signoff run --release`` on the same build gave SIGNOFF PASS with 30
checks passed. Every own check of the base passed and every bad case
failed as it should: the scan shift through the 8 chains, the reset
four-state check (19 outputs), both phase-step runs on the netlist with
its slow SDF (15 cycles, every verdict as on RTL, 983 cells that drive
nothing left out of the SDF), the clock report (insertion 1.921 ns, skew
0.313 ns, balance 0.090 ns, slew 0.139 ns, 59 of 59 spare flip-flops
through their own gates), the abstract and Liberty views (0 of 178 ports
beyond 0.1 ns at either corner), the clock power split (15.9058 mW,
difference 0.0000 mW) and the placed-design check (77 groups, 50 with
pairs, 1,409 cells, 17,032 um2, 1.8% of the standard-cell area at
placement; every combinational kind within 131.2 um of every site
outside the keep-outs, a spare flip-flop within 174.1 um).

3. Revision 3 plan
==================

``make rev3-plan`` on run 21's final netlist derived the same patch as on
runs 19 and 20: 3 flip-flops and 14 gates, 57 nets whose pins change,
checked on 524,288 random vectors.

4. Revision 3 ECO
=================

The assignment took 22 spares with no cell added, removed, moved or
resized (3 flip-flops and their gates, 7 inverters, two of them for the
gates' enables, 4 NOR, 2 NAND, 2 OR-AND-invert, 1 AND-OR-invert) and
changed 52 nets. The first routing round left 6 violations, and one of
them lay against a held clock net, ``clock_clk_axil_l3_1535_out``, which
the routing step of commit 32566c8 refuses to release, so the stage
stopped::

  ECO route: drc_violations 6 released 5
  Error: route.tcl, 615 ECO route: clock net clock_clk_axil_l3_1535_out would be released

Run 19's second ECO attempt had met the same fault and its fix (commit
4cf7737: release the other nets beside a held clock net, and fail only
in the last round) had been taken out of the routing step before run 21,
so that the base flow's inputs stayed run 20's. It is back in commit
08533c2.

The ECO stage was run again on run 21's base at commit 08533c2 (``make
rev3-eco REV3_BASE_STAGE= REV3_PLAN_STAGE=`` in the same build folder).
The first round released five held nets beside the violations and kept
the clock net, and the rounds then gave 52, 57 and 58 routed nets, the
last with one violation left, a spacing against the held
``clock_clk_axil_l3_1535_out``. Round 3 released no net, so the rounds
after it repeat its route, as they did on run 19's base, and the stage
was still in them when the release was made. This is the fault of run 19's second attempt (its record, section 4): a tapped
base net is routed again whole, so every base pin of it needs a new
access beside the held clock wires. Revision 3 has no signed-off
database on run 21's base. A step that keeps a tapped net's base wire and routes
only the new branch from it is the next change to try.

4.1 Cause found, and the ECO stage again on run 21's base
---------------------------------------------------------

The violation of the first attempt was read against the base's wires:
the base's route of ``control_enable`` reaches the pin A1 of ``_168432_``
with Metal2 at x = 255.74 um, and the held clock net's Metal2 jog ends at
x = 255.46 um, 0.28 um away. The violation's box ran from 255.56 to
255.74 um. The detailed router reads a special wire of shape type
``NONE`` as a path extended by half its width at both ends (OpenROAD's
router source, its reading of special nets), so every held wire stood
0.1 um beyond its metal at each end. Commit b85b260 writes the held
wires with shape type ``COREWIRE``, which the router reads as their
boxes.

Two routing rounds run by hand on the first attempt's rewired database
(13:29 to 13:35 UTC, eight threads) gave the counts below. The ECO stage
was then run again whole on run 21's base at that routing step (``make
rev3-eco views-rev3 REV3_BASE_STAGE= REV3_PLAN_STAGE=`` in the same build
folder, 13:35 to 13:52 UTC, four threads). The figures were:

- Assignment as before: 22 spares, 52 nets changed, no cell added,
  removed, moved or resized.
- Round 1: 52 nets routed, 2 violations, both one short at a spare
  NAND gate's pin against the held ``timing_shifts[28]``, which was
  released. Round 2: 53 nets, 0 violations, 0 antenna violations.
- Layers: 53 nets rerouted, in Metal1 to Metal5 and Via1 to Via4 (GDS
  and database); TopVia1, TopMetal1 and the base layers unchanged.
- Timing on the ECO's own extraction: ``func`` setup +0.076 ns and hold
  +0.041 ns, ``shift`` +2.254 and +0.065 ns (the base's own figures on
  the same extraction). Through the patch: setup +2.015 ns
  (``s_axil_araddr[6]`` to ``s_axil_rdata[12]``), hold +0.238 ns (the new
  scan link from ``spare_68_flop_axil``).

``signoff run signoff/swordfish_demod_rev3.toml -j 7`` on that result
(14:00 to 14:25 UTC) passed 30 checks, DRC, LVS, frozen and goals among
them. It failed ``record`` alone, because the clone's runs/signoff.csv
at commit 08533c2 had no row for revision 3 and the run had no
``--record``. The release build at the fixed commit is run 22.

5. Not run
==========

Revision 3's sign-off and own checks on run 21's base are not part of
this record. Revision 3 is
signed off on run 20's base (run 20's record, section 6), with the ECO
scripts of run 21's commit, and ``--release`` passed there (31 checks).
