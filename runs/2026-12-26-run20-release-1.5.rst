.. ===========================================================================
.. 2026-12-26-run20-release-1.5.rst  First release build of 1.5, base and revision 3
.. ===========================================================================

==================================================================
swordfish-demod run 20, first release build of 1.5, 2026-12-26
==================================================================

1. Run
======

Run 20 is one ``make -j2 signoff NUM_CORES=8`` in a clean clone of commit
fbacc2b, with its build folder under /var/cache, started at 09:41 UTC
with nothing advanced or resumed. It built the base of release 1.5 (release
1.4's RTL with the spare groups of the plan, section 15.1), signed it off,
synthesized revision 3 from its patched copy, derived the ECO plan from
the base's final netlist, applied the metal-only ECO to the base's final
database and signed revision 3 off.

Four faults showed in and after the run, and each was fixed in a later
commit (section 5). Run 21, one ``make -j2 signoff`` of the fixed commit
in a clean clone, is the release (its record). Run 20's figures stand for
the first form of the groups' places and for revision 3 on that base.

2. Base
=======

The base's flow figures are given in the following table, against
release 1.4 (run 18).

===========================================  ==================  ==================
Figure                                       Release 1.4         Release 1.5 base
===========================================  ==================  ==================
spare groups, cells, area                    none                81, 1,482,
                                                                 17,910 um2
global-route gate, setup / hold              +0.145 / not read   +0.189 / +0.082 ns
clock balancing cells (two passes)           not read            80 + 34
timing ECO round                             stopped (DPL-0036)  refused before
                                                                 routing, +0.681 mW
placed cells, cell area                      68,184;             69,633;
                                             964,898 um2         982,835 um2
===========================================  ==================  ==================

The timing ECO's repair put in 321 balancing cells, 7 hold buffers and 10
resized cells, and its early verdict refused the round on placement
estimates in 147 s (clock network 16.056 to 16.737 mW, default activity,
no class failing), so the routed database was filled without it.

Sign-off gave SIGNOFF PASS with 29 checks passed, and ``--release`` on the
same build SIGNOFF PASS with 30. Its figures are given in the following
table.

===========================================  ==================  ==================
Figure (sign-off's unless marked own)        Release 1.4         Release 1.5 base
===========================================  ==================  ==================
setup, ``func``, slow corner                 +0.099 ns           +0.125 ns
setup, ``shift``, slow corner                +2.313 ns           +2.829 ns
hold, ``func``, fast corner                  +0.058 ns           +0.067 ns
hold, ``shift``, fast corner                 +0.067 ns           +0.080 ns
``power_mw``                                 106.14 mW           106.44 mW
``clock_power_mw`` (goal 25.0)               15.88 mW            16.07 mW
rest of the block (goal 90.45)               90.26 mW            90.37 mW
spare gates, in the rest of the block        none                0.115 mW
static IR drop                               0.101%              0.101%
clock insertion, skew, balance (own)         1.903, 0.287,       1.948, 0.349,
                                             0.097 ns            0.099 ns
worst clock-pin slew (own)                   0.135 ns            0.130 ns
clock cells                                  1,878               1,908
===========================================  ==================  ==================

The worst paths are::

  setup +0.125 ns  u_delay_line.u_run_queue.head[0] -> u_delay_line.u_pairing.delay_drop_event
  hold  +0.067 ns  u_delay_line.write_data[34] -> u_delay_line.g_bank[1].u_high.u_macro/A_DIN[2]

Setup and hold improved in both modes. Two figures went the wrong way.
The rest of the block rose by 0.11 mW, of which the 62 spare gates draw
0.115 mW: with their enables tied low no clock leaves them, so sign-off
files their clock-pin power outside the clock network. The clock network
rose by 0.19 mW, 0.056 mW of it in the leaves that reach the spare gates'
clock pins, the rest in the new placement's wires (3.30 against 3.22 mW).
The skew of 0.349 ns counts the spare flip-flops, which the clock report
times with the gates' enables at 1 and the balancing leaves out, since the
timer sees no clock at them. The clock power split accounted for sign-off's
figure to 0.0000 mW: 877 ``buf_4``, 212 ``buf_8``, 48 ``buf_16``, 657
gates (595 functional, 62 spare), 114 delay cells.

The placed-design check gave every kind's count and mix as placed, and
the largest distance from a row site to a spare of each kind: 116.1 um
(tie) to 130.1 um (tie-high) for the combinational kinds, and 179.0 um to
a spare flip-flop's gate.

3. Revision 3 plan
==================

``make rev3-plan`` on the base's final netlist derived the patch of the
plan, section 15.4: 3 flip-flops and 14 gates (5 inverters, 4 NOR, 2
NAND, 2 OR-AND-invert, 1 AND-OR-invert), 17 patch nets, 14 tapped base
nets, 57 nets whose pins change, checked on 524,288 random vectors.
``_081501_`` (the ``STATUS`` read decode) goes from 7 to 8 loads, and
every other tapped net stays at 5 or below.

4. Revision 3
=============

``make rev3-eco`` put the patch onto 22 spares (3 flip-flops with their
gates, 5 inverters, 4 NOR, 2 NAND, 2 OR-AND-invert, 1 AND-OR-invert and 2
tie-high cells for the gates' enables) with no cell added, removed, moved
or resized, and stitched the flip-flops into chains 7 (``clk_axil``), 5
and 6. Routing took three rounds (50, 56 and 57 nets, 7, 2 and 0
violations, 7 neighbours released: 4 tie nets of used groups and 3 data
nets), with no antenna violation. Both modes met on the ECO's own
extraction, with the design's worst setup and hold unchanged (+0.125 and
+0.067 ns) and the paths through the patch at +2.010 ns of setup
(``s_axil_araddr[6]`` to ``s_axil_rdata[12]``) and +0.233 ns of hold (the
new scan link into chain 7). The changed layers were Metal1 to Metal5 and
Via1 to Via4 in the database and in the GDS, and TopVia1 and TopMetal1
were untouched.

Revision 3's sign-off passed 29 checks, ``frozen`` among them (base
layers, ports, pins, pin order, outline and clock tree unchanged, TopVia1
and TopMetal1 unchanged, 57 nets rerouted against the goal of 114), and
failed ``goals`` on one item::

  fail cells_added: 2 (at most 0)

The ``[frozen]`` check's own layout listings of start and final had the
same 156,792 instances, names, cells and places, and the ECO's own
comparison counted no cell added. The two cells were the spare tie-high
cells that drove the gates' enables: in the base they have no connection
at all, and the start netlist lists them as ``sg13g2_tiehi
spare_58_tiehi0 ();``, which the comparison's count of cells does not
take for a cell. The ECO now makes the constant from a free spare
inverter whose input stays on its group's tie-low net (commit e8d32dc),
which is connected in the base.

5. Faults and fixes
===================

The faults and their fixes are given in the following table.

===================================  ==========================================  ===========
Fault                                Fix                                         Commit
===================================  ==========================================  ===========
phase-step run on the netlist: 746   cells that drive nothing stay out of the    88eeb58
SDF errors (Icarus finds no path to  SDF copy; both cases then passed on run
a free spare's open output)          20's base netlist, with verdicts as on RTL
placed-design check not run by       ``check-placed`` joins the own checks;      88eeb58
``make signoff``; on run 20's        limit 135 um from the groups' reach of
placement the tie-high kind read     115 um and about 20 um of spread
130.1 um against its limit of 130
revision 3's ``cells_added`` 2       constant from a spare inverter              e8d32dc
floorplan check (CI, commit          spares keep off the soft blockages, and     32566c8
88eeb58): 48 spare cells in the      the reach check leaves their sites out
clock root corner and 26 in the
east opening
===================================  ==========================================  ===========

The base's sign-off does not read the project's keep-outs, so it passed
with the spares in them. The routing step's clock-conflict release of run
19's second ECO attempt was taken out again (commit ab5764c), so that the
base flow's inputs stayed those of run 20.

6. Revision 3 rebuilt on run 20's base
======================================

Revision 3's stages were run again in run 20's build folder at commit
ab5764c (``make signoff-rev3 REV3_BASE_STAGE= REV3_PLAN_STAGE=``, which
takes the base and the plan as built), with the base's stage inputs
unchanged. The ECO took the same 22 spares, with two inverters in place
of the tie-high cells, routed 50, 56 and 58 nets in three rounds (7, 2
and 0 violations), and met both modes (setup through the patch +1.947 ns,
hold +0.233 ns). Sign-off gave SIGNOFF PASS with 30 checks passed, and
its figures are given in the following table.

===========================================  ==================
Figure                                       Revision 3
===========================================  ==================
``cells_added``, ``_removed``, ``_moved``,    0, 0, 0, 0
``_resized`` (goal 0)
``nets_rerouted`` (goal at most 114)         58
``[frozen]`` keeps and layers                8 of 8 unchanged
setup ``func`` / ``shift``, slow corner      +0.125 / +2.829 ns
hold ``func`` / ``shift``, fast corner       +0.067 / +0.080 ns
``clock_power_mw`` / rest of the block       16.08 / 90.38 mW
coverage, lines / branches                   98.88% / 96.32%
mutants, all / control                       28 of 30 / 19 of 20
===========================================  ==================

Every own check passed on revision 3's netlist, database and views, and
every bad case failed as it should (make's exit status 0 at 12:27 UTC):
the scan shift through revision 3's 8 chains (chains 5, 6 and 7 each one
cell longer), the reset four-state check (19 outputs), both phase-step
runs on the netlist with its slow SDF (15 cycles, every verdict as on
RTL), the clock report (insertion 1.946 ns, skew 0.347 ns, balance
0.102 ns, slew 0.130 ns, 62 of 62 spare flip-flops through their gates),
the abstract and Liberty views (0 of 178 ports beyond 0.1 ns at either
corner), and the clock power split (16.0842 mW, difference 0.0000 mW).

7. Not run
==========

Revision 3's own checks of the first build were stopped in the phase-step
run, since its sign-off had already failed and the fixes were known. No
``--release`` run was made for revision 3 of the first build.
