.. ===========================================================================
.. README.rst  Implementation runs of swordfish_demod
.. ===========================================================================

====================
swordfish-demod runs
====================

1. Runs
=======

Every run uses seed 7, and 8 threads unless its record says otherwise. Timing is the flow's own reading at
the slow corner at the last stage reached (sign-off's, where sign-off ran), with the hold figure from its
repair at both corners. Cell area excludes the macros (500,108 um2) and
fill. Run 3 and later use the frozen outline, a core of 1,782.24 x
1,273.86 um (2,270,345 um2); the placement and the first pass had a core
of 1,770.72 x 1,266.30 um (2,242,263 um2).

The runs are given in the following table.

==========  =====================  ==============  ========  ========  =========  ========  =======  ===========
Date        Record                 Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area
                                                                                                     (um2)
==========  =====================  ==============  ========  ========  =========  ========  =======  ===========
2026-12-23  none                   placement       -0.35     -4.96     not read   not read  not run  850,770
2026-12-23  first pass             global route    -0.392    -28.5     -0.011     0         not run  956,887
2026-12-23  run 2, first GDS       GDS, sign-off   -0.803    -41.6     -0.079     0         0        963,930
2026-12-23  run 3, frozen RTL      GDS, sign-off   -1.522    -88.6     -0.007     0         0        960,763
2026-12-24  run 4, clock balance   GDS, sign-off   -0.832    -43.2     -0.022     0         0        966,415
2026-12-24  run 5, make signoff    GDS, sign-off   -1.514    -89.2     0.048      0         0        982,362
2026-12-24  run 6, best database   GDS, sign-off   -0.180    -1.37     0.061      0         0        974,126
2026-12-24  run 7, two ECO rounds  GDS, sign-off   -0.638    -2.78     0.063      0         0        987,587
2026-12-24  run 8, trials to GRT   global route    -0.507    -45.6     0.05       0         not run  not read
2026-12-24  run 9, release 1.0     GDS, sign-off   -0.366    -1.01     0.037      0         0        1,021,837
2026-12-25  run 10, release 1.1    GDS, sign-off   +0.263    0         0.044      0         0        1,032,279
2026-12-25  run 11, draws to GRT   global route    +0.258    0         0.055      0         not run  not read
2026-12-25  run 12, release 1.2    GDS, sign-off   +0.160    0         0.050      0         0        1,020,778
2026-12-25  run 13, rev. 2 ECO     GDS, sign-off   +0.163    0         0.051      0         44       1,020,957
2026-12-25  run 14, rev. 2 ECO     GDS, sign-off   +0.156    0         0.050      0         6        1,021,003
2026-12-25  run 15, release 1.3    GDS, sign-off   +0.157    0         0.050      0         0        1,021,003
2026-12-26  run 16, clock power    measurement     not run   not run   not run    not run   not run  1,021,003
2026-12-26  run 17, tree trial     GDS, sign-off   +0.015    0         0.041      0         0        967,667
2026-12-26  run 18, release 1.4    GDS, sign-off   +0.099    0         0.058      0         0        964,898
2026-12-26  run 19, spares trial    GDS, sign-off   +0.174    0         0.038      0         0        985,980
2026-12-26  run 19, revision 3     ECO routing     not run   not run   not run    0         1        not read
2026-12-26  run 20, release 1.5    GDS, sign-off   +0.125    0         0.067      0         0        982,835
2026-12-26  run 20, revision 3     GDS, sign-off   +0.125    0         0.067      0         0        982,835
2026-12-26  run 21, release 1.5    GDS, sign-off   +0.076    0         0.041      0         0        982,008
2026-12-26  run 21, revision 3     ECO routing     not run   not run   not run    0         1        not read
2026-12-26  run 22, release 1.5    GDS, sign-off   +0.076    0         0.041      0         0        982,008
2026-12-26  run 22, revision 3     GDS, sign-off   +0.076    0         0.041      0         0        982,008
2026-12-26  run 23, spec. outline  GDS, sign-off   +0.485    0         0.038      0         0        984,920
2026-12-26  run 23, compact        GDS, sign-off   +0.274    0         0.054      0         0        976,970
2026-12-26  run 24, compact        global route    -0.675    not read  0.056      0         not run  not read
2026-12-26  run 25, compact        global route    -0.779    not read  0.054      0         not run  not read
2026-12-26  run 26, compact G      global route    +0.309    0         0.058      0         not run  not read
2026-12-26  run 27, spec. outline  GDS, sign-off   +0.485    0         0.038      0         0        984,922
2026-12-26  run 27, compact        GDS, sign-off   +0.513    0         0.037      0         0        978,372
2026-12-26  run 28, release 1.6    GDS, sign-off   +0.485    0         0.038      0         0        984,922
2026-12-26  run 28, compact        GDS, sign-off   +0.513    0         0.037      0         0        978,372
2026-12-27  RC calibration         measurement     not run   not run   not run    not run   not run  984,922
2026-12-27  trial A, 150 MHz       route, extr.    -1.018    -11.29    not read   0         not run  not read
2026-12-27  trial C, 150 MHz       timing ECO      -0.041    -0.041    0.053      0         not run  not read
2026-12-27  run 29, release 1.7    GDS, sign-off   -0.041    -0.041    0.053      0         0        1,000,574
2026-12-27  run 29, 133 MHz        GDS, sign-off   +0.811    0         0.053      0         0        1,000,574
2026-12-27  run 30, 150 MHz        global route    -0.276    not read  0.055      0         not run  not read
2026-12-27  run 31, 150 MHz        route, extr.    -0.047    -0.108    0.038      0         not run  not read
2026-12-27  run 32, 150 MHz        route, extr.    -0.047    -0.108    0.038      0         not run  not read
2026-12-27  trial G, 150 MHz       global route    -0.509    not read  not read   0         not run  not read
2026-12-27  run 33, 150 MHz        global route    -0.509    not read  not read   0         not run  not read
2026-12-27  run 34, 150 MHz        global route    -0.393    not read  not read   0         not run  not read
2026-12-27  run 35, 150 MHz        GDS, sign-off   -0.114    -1.07     0.045      0         0        1,000,885
2026-12-27  run 36, 150 MHz        timing ECO      -0.147    -0.147    not read   0         not run  not read
2026-12-27  run 37, release 1.8    GDS, sign-off   -0.265    -0.713    0.056      0         0        1,007,943
2026-12-27  run 37, 133 MHz        GDS, sign-off   +0.587    0         0.056      0         0        1,007,943
2026-12-27  run 38, 150 MHz        global route    +0.027    not read  0.068      0         not run  not read
2026-12-27  run 39, 150 MHz        route, extr.    -0.142    -0.663    0.057      0         not run  not read
2026-12-27  run 40, release 1.9    GDS, sign-off   +0.008    0         0.065      0         0        1,010,447
2026-12-27  run 40, 133 MHz        GDS, sign-off   +0.860    0         0.065      0         0        1,010,447
2026-12-27  run 41, 150 MHz        global route    -0.266    not read  0.066      0         not run  not read
2026-12-27  run 42, 150 MHz        global route    not read  not read  not read   not read  not run  not read
2026-12-27  run 43, 150 MHz        route, extr.    -0.183    -0.715    0.045      0         0        not read
2026-12-27  run 44, release 1.10   GDS, sign-off   +0.003    0         0.049      0         0        1,014,233
2026-12-27  run 44, 133 MHz        GDS, sign-off   +0.855    0         0.049      0         0        1,014,233
2026-12-28  run 45, 150 MHz        timing ECO      -0.235    -0.497    0.044      0         0        not read
2026-12-28  run 46, 150 MHz        detailed route  not read  not read  not read   0         not run  not read
2026-12-28  run 47, 150 MHz        GDS             +0.008    0         0.048      0         not run  not read
2026-12-28  run 48, release 1.11   GDS, sign-off   +0.008    0         0.048      0         0        1,009,284
2026-12-28  run 48, 133 MHz        GDS, sign-off   +0.860    0         0.048      0         0        1,009,284
2026-12-28  run 49, release 1.11   GDS, sign-off   +0.008    0         0.048      0         0        1,009,284
2026-12-28  run 49, 133 MHz        GDS, sign-off   +0.860    0         0.048      0         0        1,009,284
==========  =====================  ==============  ========  ========  =========  ========  =======  ===========

Run 8's figures are trial D's (8 threads) at global route after repair, on the fitted
layer values (hold from the clock tree stage); no detailed routing ran,
since the gate for it was not met. The placement figures were read with
ideal clocks. The first pass ran the
stock clock tree, which misses the insertion, skew and balance limits, so
its timing will change once the scripted trunk is in the flow.

Run 49 is release 1.11, one ``make signoff NUM_CORES=7`` in a clean
clone of commit c2ada40, which ended with status 0: both grades gave
SIGNOFF PASS (28 passed) and every own script passed; ``make
signoff-release`` from commit d531445 gave SIGNOFF PASS (29 passed) at
both grades. It is the release's sign-off. Its databases up to the final
one are byte for byte run 48's.

Run 48 was release 1.11's first build, one ``make signoff NUM_CORES=7`` in a clean clone
of commit 6498cd7: release 1.10's RTL and layout up to routing, with power
recovery in the timing ECO. Both grades passed every check of the layout,
the rest of the block's power goal among them, and both sign-offs failed
only on release 1.10's pending rows of that goal, which nothing failed
under any more; the X-injection's ``restart`` run ran out of its time
limit. It was not signed off; run 49 is. Runs 45 and 47 are the ECO stage and the
final steps run again on a copy of run 44's flow folder (its routed
database is byte for byte run 48's), and run 46 is a clean build of
commit 3dddab3 stopped in detailed routing when run 45's judge refused
its round (trials record of release 1.11).

Run 44 is release 1.10, one ``make signoff NUM_CORES=7`` in a clean clone
of commit 3239dda: ``s_axis_sample_tready`` from a register of its own,
setup passes with buffering at global route and in the timing ECO, and
nets without parasitics routed again before the ECO. Both grades' sign-offs
failed on the rest of the block's power goal alone (first row 150 MHz,
second 133 MHz), and it is not signed off. Runs 41 to 43 are its stopped
builds (trials record of release 1.10): run 42 was stopped during global
route, since it shared run 41's database up to the routing gate, and run
43, resumed from its ECO stage with run 44's flow, reached the same
figures as run 44.

Run 40 is release 1.9, one ``make signoff NUM_CORES=7`` in a clean clone
of commit d47bff9: release 1.8's RTL with reset bounds in repair and the
timing ECO's round kept at 0.2 ns of setup margin, signed off at 150 MHz
(first row: SIGNOFF PASS, 29 passed, from commit 2c4991a on the build's
database) and at 133 MHz (second row: SIGNOFF PASS, 29 passed). Runs 38
and 39 are its stopped builds (trials record of release 1.9); run 38's
two copies read the same figures at global route.

Run 37 is release 1.8, one ``make signoff NUM_CORES=7`` in a clean clone
of commit 0836074: the one layout built for 6.666 ns and signed off at
150 MHz (first row: every check but setup, which misses by 0.265 ns on 10
endpoints) and at 133 MHz (second row: SIGNOFF PASS, 29 passed; 30 with
``--release``). Trial G and runs 33 to 36 read the new RTL before it, as
its trials record gives (trial F stopped at placement and has no row).

Run 29 is release 1.7, one ``make signoff NUM_CORES=7`` in a clean clone
of commit 2f38bdc: the one layout built for 6.666 ns and signed off at
150 MHz (first row: every check but setup, which misses by 0.041 ns on one
endpoint) and at 133 MHz (second row: SIGNOFF PASS, 29 passed; 30 with
``--release``). Trials A and C, and runs 30 to 32, which tried to close the
150 MHz grade's last endpoint, are in the record of release 1.7's trials
and in run 29's record. Their timing is at 6.666 ns on the timing ECO's
extraction or on global route's fitted estimate.

Run 28 is release 1.6, one ``make signoff NUM_CORES=7`` in a clean clone
of commit fbfaccc: both outlines built side by side and signed off
(SIGNOFF PASS, 29 passed each; 30 each with ``--release``), every own check passing on
both. Its first row is the specification's outline, its second the
compact. Run 27 is the same build at 51a1931 with the same figures, in
which the compact's spare check bad case failed in its harness (run 28's
record, section 1).

Runs 23 to 26 ran at 7 threads, both outlines side by side where both
ran. Run 23 is the first trial of release 1.6, one ``make signoff
NUM_CORES=7`` in a clean clone of commit 9abf626: both outlines stopped at
the routing gate (-0.102 and -0.015 ns at global route) and were then
routed at 6 threads with the gate set aside, and both signed off
(SIGNOFF PASS, 29 passed each). Its first row is the specification's
outline, its second the compact. Runs 24 to 26 took the compact to global
route after run 23's changes (their record), and run 26's row is its
trial G, whose setting release 1.6 keeps.

Run 22 is release 1.5, one ``make -j2 signoff NUM_CORES=8`` in a clean
clone of commit 36d6c27: the base (run 21's, figure for figure) signed
off (SIGNOFF PASS, 29 passed; 30 with ``--release``), revision 3 made on
its final database in metal alone (22 spares, no cell added, removed,
moved or resized, 53 nets rerouted) and signed off (SIGNOFF PASS, 30
passed; 31 with ``--release``), every own check passing on both, in
1 h 39 min. Its first row is the base's, its second revision 3's.

Run 21 was the first build of release 1.5's base, one ``make -j2 signoff NUM_CORES=8`` in a
clean clone of commit 32566c8: 77 spare groups kept off the floorplan's
keep-outs, SIGNOFF PASS (29 passed; 30 with ``--release``) and every own
check passing. Its revision 3 ECO stopped in routing on a violation
beside a held clock net, and again at commit 08533c2 with one violation
left (its record, section 4). Its section 4.1 gives the cause (held
wires read 0.1 um beyond their metal) and the ECO stage and sign-off run
again on its base with the fix.

Run 20 is the first release build, one ``make -j2 signoff NUM_CORES=8``
in a clean clone of commit fbacc2b: the base with 81 spare groups, some
in the floorplan's keep-outs, signed off (SIGNOFF PASS, 29 passed; 30
with ``--release``), and revision 3 made on it in metal alone and signed
off after a rebuild of its stages at ab5764c (SIGNOFF PASS, 30 passed; 31
with ``--release``; the run's record, section 6).

Run 19's first row is the trial base with the first form of the spares
(its record). Its second row is revision 3's metal-only ECO on a copy of run 19's final
database, the first base with spare cells. Its routing stopped on one
Metal2 spacing violation against a held clock net, which the stage may not
release, so no revision 3 database was written (the run's record).

Run 18 is release 1.4, one ``make signoff NUM_CORES=8`` in a clean clone
of commit e110b19: SIGNOFF PASS (29 passed; 30 with ``--release``), every
own check passing, the clock network at 15.88 mW against release 1.3's
43.04 mW. Its timing ECO stopped at the antenna repair's legalizer, so its
final database is the routed one, filled.

Run 17 tried release 1.4's clock tree on the folded RTL: three forms of
the tree judged at the clock tree and global route stages, the integrator
prefix trees kept in synthesis, and the last form taken to sign-off with
release 1.3's timing ECO and one step mended by hand (its record, section
5). Its sign-off failed only on a pending row with nothing left under it.

Run 16 is a measurement, not a build: the clock power script and the
clock report read run 15's revision 2 database, extraction and sign-off
power, so its cell area is run 15's and no stage was timed, routed or
checked. It split the clock network's 43.04 mW by component (plan,
section 14.2).

Run 15 is release 1.3, one ``make -j2 signoff NUM_CORES=8`` in a clean
clone (commit e7ec8ba, moved to 92393b2 before its sign-offs, a change of
the pending list and texts only): it rebuilt release 1.2 to the byte and
signed it off (SIGNOFF PASS, 29 passed), applied revision 2's ECO (61
cells added, 46 removed, none moved, 328 nets rerouted) and signed it off
(SIGNOFF PASS, 30 passed), and every own check passed on both. The row
gives revision 2's figures.

Runs 13 and 14 are revision 2's functional ECO on release 1.2's final
database, rebuilt clean in run 13 (to the byte the same as run 12's), with
the ECO's steps run by hand while its routing step was mended. Both gave
SIGNOFF FAIL: run 13 on routing faults at the router's patches, fanout and
its frozen table, run 14 on 6 DRC markers, one antenna ratio and the
rerouted-net goal (724 against 510).

Run 12 is release 1.2, one ``make signoff NUM_CORES=8`` in a clean
checkout of 7c41352 with the default gate: SIGNOFF PASS, and every own
check passed, the Liberty views' agreement with the block among them.

Run 11 is a set of clean clones taken through global route to judge the
flow's timing modes and the RTL changes of release 1.2; its figures are
draw J's (commit 274c705, 8 threads), the final RTL, whose synthesis and
databases through the clock tree equal those of run 12 byte for byte.

Run 10 is release 1.1 (databases from ``make views`` in a clean clone of
f79716a, with the ECO stage rerun at ce98ecd; sign-off at 46dbb37). Its
sign-off gave SIGNOFF PASS, the first of these runs to meet every item of
the sign-off command; the project's Liberty check still fails (run 10's
record, section 6).

Run 9 is release 1.0 (commit c467aad; databases from one ``make signoff``
in a clean clone of 1dbabdd with ``ROUTE_GATE_WNS=-0.7``, sign-off at
9cf0a46). Its verdicts were SIGNOFF OPEN with setup open, and SIGNOFF FAIL
for ``--release``. Run 6 (commit 43fa116) missed setup by less, -0.180 ns,
but also missed a macro pin's load limit. Run 9a, a test of the flow's
later stages on 1674ce6 with nets renamed by hand in its routed database,
is described in run 9's record and is not a run of this table.
