.. ===========================================================================
.. 2026-12-26-run22-release-1.5.rst  Release 1.5, base and revision 3 in one build
.. ===========================================================================

================================================
swordfish-demod run 22, release 1.5, 2026-12-26
================================================

1. Run
======

Run 22 is one ``make -j2 signoff NUM_CORES=8`` in a clean clone of commit
36d6c27, with its build folder under /var/cache, started at 13:37:43 UTC
with nothing advanced or resumed, and ended with make's exit status 0 at
15:16:20 UTC (1 h 39 min). It built the base of release 1.5, signed it
off with every own check, synthesized revision 3, derived its plan,
applied it as a metal-only ECO on the base's final database, signed
revision 3 off and ran every own check on it. ``make signoff-release``
then ran ``signoff run --release`` on both.

Commit 36d6c27 differs from run 21's commit 32566c8 in the ECO routing
step (``eco/route.tcl``: held wires written with shape type ``COREWIRE``,
commit b85b260, and the metal-only changes of commit 08533c2), the bad
case of the ECO stage's guards (``make eco-guard-bad``, among revision
3's own checks) and documents. The stages ran at these times (stamps):

==========================================  ==================
Stage                                       Done (UTC)
==========================================  ==================
revision 3 synthesis                        13:38:42
base timing ECO (refused before routing)    14:05:40
base final database and GDS                 14:07:50
revision 3 plan                             14:08:29
revision 3 metal-only ECO                   14:24:44
revision 3 hand-off views                   14:27:39
base sign-off (SIGNOFF PASS, 29)            about 14:43
revision 3 sign-off (SIGNOFF PASS, 30)      before 15:08
own checks of both                          15:16:20
==========================================  ==================

2. Base
=======

The base is run 21's, bit for bit in its figures: the routing step that
changed is an input of the base's timing ECO stage, which ran again, and
its judge again refused the round before routing (clock power up
0.790 mW on placement estimates, no class failing), so the final
database is the routed one, filled, as in run 21. Sign-off's figures line
is the same as run 21's to the last digit (setup 0.076335 ns, hold
0.041033 ns, 106.26 mW, 90.355 mW for the rest of the block, 69,544
placed cells).

Sign-off gave SIGNOFF PASS with 29 checks passed, and ``--release``
SIGNOFF PASS with 30. Every own check of the base passed and every bad
case failed as it should (the same lines as run 21: 8 scan chains, 19
reset outputs, phase-step 15 cycles on the netlist, clock report
insertion 1.921 ns, skew 0.313 ns, 59 of 59 spare flip-flops through
their own gates, abstract and Liberty views, clock power split, placed
design with 77 groups).

3. Revision 3 ECO
=================

``make rev3-plan`` derived the same patch as on runs 19 to 21 (3
flip-flops, 14 gates, 57 nets, checked on 524,288 random vectors). The
ECO stage's record (``7_eco_record.log``) gives:

- Assignment: 22 spares (3 flip-flops and their 3 gates, 7 inverters,
  two of them for the gates' enables, 4 NOR, 2 NAND, 2 OR-AND-invert, 1
  AND-OR-invert); cells added, removed, moved and resized 0; 52 nets
  changed, 17 of them patch nets.
- Routing round 1: 52 nets, no antenna violation after jumpers, 2
  violations (one short between ``eco_net_13`` and the held
  ``timing_shifts[28]`` at a spare NAND gate's pin), 1 held net released.
  Round 2: 53 nets, 0 violations, 0 antenna violations. No clock net was
  released, no spare diode was used.
- Merge: 52 nets copied into the rewired database, 0 antenna violations.
- Layers (database): 53 nets rerouted, 52 with new pins; Metal1 52 nets,
  Via1 52, Metal2 53, Via2 50, Metal3 50, Via3 24, Metal4 24, Via4 3,
  Metal5 3; TopVia1, TopMetal1, TopVia2, TopMetal2 and Cont unchanged.
  The GDS comparison names Metal1 to Metal5 and Via1 to Via4 changed and
  every other layer unchanged.
- Timing on the ECO's own extraction: ``func`` setup +0.076 ns, hold
  +0.041 ns; ``shift`` +2.254 ns and +0.065 ns (the base's figures on the
  same extraction). Through the patch: setup +2.015 ns, from
  ``s_axil_araddr[6]`` to ``s_axil_rdata[12]``; hold +0.238 ns, from the
  new scan link ``spare_68_flop_axil/Q`` to ``s_axil_rdata[29]``'s SCD.
  No hold miss through the patch, so no second pass.

The spare map (integration notes, section 9.1) holds 1,409 spares, 22
used.

4. Revision 3 sign-off
======================

``signoff run signoff/swordfish_demod_rev3.toml -j 7 --record`` gave
SIGNOFF PASS with 30 checks passed (frozen 8 of 8, goals 10 of 10, DRC,
LVS, equivalence against the resynthesized patched RTL among them), and
``--release`` SIGNOFF PASS with 31 checks passed (15:16 to 15:38 UTC,
after the base's 30). Its figures are given in the following table,
against the base.

==========================================  ================  ================
Figure (sign-off's unless marked own)       Base              Revision 3
==========================================  ================  ================
setup, ``func``, slow corner                +0.076 ns         +0.076 ns
setup, ``shift``, slow corner               +2.818 ns         +2.818 ns
hold, ``func``, fast corner                 +0.041 ns         +0.041 ns
hold, ``shift``, fast corner                +0.077 ns         +0.078 ns
``power_mw``                                106.26 mW         106.29 mW
``clock_power_mw`` (goal 25.0)              15.91 mW          15.92 mW
rest of the block (goal 90.45)              90.35 mW          90.37 mW
static IR drop                              0.128%            0.128%
cells added, removed, moved, resized        --                0, 0, 0, 0
nets rerouted (goal at most 114)            --                53
coverage, lines / branches                  98.87 / 96.30%    98.88 / 96.32%
mutants, all / control                      28/30, 19/20      28/30, 19/20
==========================================  ================  ================

The worst paths of revision 3 are the base's (setup ``head[1]`` to a
delay bank's ``B_MEN``, hold ``survivor_word[8]`` into a traceback bank's
``A_DIN``); revision 3 adds 0.014 mW to the clock network (the three
used spare gates now pass their clocks) and 0.013 mW to the rest.

Every own check of revision 3 passed and every bad case failed as it
should. The good checks were also run again one by one on the same
build after make ended, to keep their lines apart from the base's
(``make -j2`` interleaves them): scan shift through the 8 chains of
revision 3's chain map (8 passed), reset four-state check (19 passed),
clock report (insertion 1.921 ns, skew 0.313 ns, balance 0.092 ns, slew
0.139 ns, 59 of 59 spare flip-flops through their own gates), abstract
view (0 failures) and Liberty views (0 of 178 ports beyond 0.1 ns at
either corner), clock power split (15.9200 mW, difference 0.0000 mW;
spares: gates 0.0624 mW, flip-flop clock pins 0.0014 mW, wire
0.0004 mW), and both phase-step cases on revision 3's netlist with its
slow SDF (15 cycles, every candidate's verdict as on RTL). The ECO
stage's guards stopped on their bad case (``make eco-guard-bad``: cells
moved 1 and resized 1, TopMetal1 changed; GDS rows TopMetal1 and TopVia1).

5. Pictures
===========

``runs/img/run22_rev3.png`` is revision 3's routed layout
(``scripts/layout_picture.tcl`` on its final database) and
``runs/img/run22_spares.png`` the spare groups over the base's placement
with the 22 used spares in red (``scripts/spare_picture.tcl`` with the
ECO's list of used spares).

6. Not run
==========

Nothing of ``make signoff`` was skipped. The clock power split's spare
component was not run on a bad input.
