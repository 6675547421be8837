.. ===========================================================================
.. 2026-12-26-run19-spares-trial.rst  Release 1.5 spares, trial build to sign-off
.. ===========================================================================

=================================================================
swordfish-demod run 19, trial of release 1.5's spares, 2026-12-26
=================================================================

1. Run
======

Run 19 built release 1.4's RTL with the first form of the spare groups
(commit 58c1565: a 200 um triangular grid, gaps over 115 um filled, a
flip-flop and gate pair in every group) in the working tree's build
folder at 8 threads. Synthesis and floorplan were taken from run 18's
build, since their inputs were unchanged. The tree stage stopped once and
the timing ECO's judge once (section 3), and each was mended in the
scripts and the stage run again (commits d02be7b and e25df85). The
routed and filled database was then signed off at commit e25df85 without
``--record``. It is a trial, not a release: its figures guide run 20 and
gave the revision 3 plan and layout steps a base to work on.

2. Figures
==========

The flow and sign-off figures are given in the following table, against
release 1.4 (run 18).

==========================================  ======================  ======================
Figure                                      Run 18 (release 1.4)    Run 19 (trial)
==========================================  ======================  ======================
spare groups / cells / area                 none                    81 / 1,563 / 20,653 um2
global-route gate, setup / hold             +0.145 / not read       +0.189 / +0.070 ns
clock gates in groups (with spares)         580                     679
sign-off setup, ``func`` slow               +0.099 ns               +0.174 ns
sign-off hold, fast                         +0.058 ns               +0.038 ns
``power_mw`` / ``clock_power_mw``           106.14 / 15.88 mW       106.72 / 16.30 mW
rest of the block (goal 90.45 mW)           90.26 mW                90.42 mW
spare gates in the rest of the block        none                    0.170 mW (89 gates)
cell area                                   964,898 um2             985,980 um2
sign-off verdict                            PASS (29)               FAIL (27; grid, ir, record)
==========================================  ======================  ======================

The worst setup path ran from the run queue's head to a delay bank's
``B_MEN`` as in run 18, and the worst hold path into a traceback bank's
``A_DIN[8]``. The timing ECO put in 106 balancing cells, 1 hold buffer
and 14 resized cells. The round routed in three rounds (309 to 323 nets,
0 violations) and was refused by its judge: clock network 16.196 mW
before and 16.426 mW after (+0.230 mW, OpenSTA's default activity), no
class cleared. The routed database was filled without it.

3. Faults found and fixed
=========================

The tree stage stopped in the balancing pass (a Tcl list past its
limit). The spare flip-flops behind their held-off gates have no clock
arrival, which the timer gives as ``-inf``, and the pass asked for a delay
chain of that length. Sinks without an arrival are now left out.

The timing ECO's judge stopped on nine loaded drivers without
parasitics. The route stage's fanout split had split two nets, and its
new nets took the names ``fanout_split19304`` and ``fanout_split19305``,
which were also the names of the other split's buffers, so the SPEF reader
took the nets' nodes for the buffers' pins. The new net is now named
``fanout_split_net``. Run 18 had split no net there.

Sign-off failed on ``grid`` and ``ir``: 2,770 supply pins of the 1,385
combinational spares and ties were on no net, because ``global_connect``
passes over cells with ``dont_touch`` (ODB-0383) and the spares were held
before the placement hook connected the supplies. The spares are now
connected before they are held. ``record`` failed on cell area alone
(985,980 against 964,898 um2 recorded, a band of 2%), which the spares
explain. LVS passed, since it reads no supply pin of a cell without
shapes on it.

4. Findings that changed the spares
===================================

The placed-design check measured every site's distance to a spare of
each kind. A group's cells spread up to about 50 um round its point once
legalized, so the worst kinds lay 125 to 136 um from a site, against 115
um at the group points. The groups are now centred on the sample points
of the standard-cell area and their cells packed in rows of 16 um, which
keeps every kind within 128 um with the same number of groups (81).

Each spare gate drew 1.99 uW at the workload with its enable held low,
and sign-off filed the 89 gates' 0.170 mW with the rest of the block,
since no clock leaves a gate whose enable is tied low. The rest of the
block read 90.42 mW against its goal of 90.45 mW. The flip-flop pairs now
stand only in the register bank's groups and in the fewest others that
bring every site within 170 um of one (53 groups with 62 gates on the
same placement), about 0.12 mW.

5. Not run
==========

The own checks of ``make signoff`` were not run as one target. The clock
report, the clock power split and the placed-design check ran on the
run's databases while their spare lines were written, with the figures
given in the plan (section 15.1). No ``--release`` run was made.
