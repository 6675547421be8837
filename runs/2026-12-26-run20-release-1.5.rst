.. ===========================================================================
.. 2026-12-26-run20-release-1.5.rst  Release 1.5, base with spares and revision 3
.. ===========================================================================

==================================================================
swordfish-demod run 20, release 1.5, 2026-12-26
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

Three faults showed in the run, and each was fixed in a later commit and
the part that it touched was run again in the same build folder (section
6): the phase-step run on the netlist failed on SDF errors of the spares,
revision 3's sign-off counted two cells added, and the placed-design
check, which ``make signoff`` did not yet run, read 130.1 um against its
limit of 130 um. The base's flow stages, its sign-off and every other own
check of the base are those of commit fbacc2b. Revision 3 was built again
at commit ab5764c, whose base-flow inputs equal fbacc2b's.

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

REV3_SECTIONS
