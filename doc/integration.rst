.. ===========================================================================
.. integration.rst  Notes for chip integration of the hard macro
.. ===========================================================================

==================================
swordfish-demod integration notes
==================================

1. Views
========

The block is delivered as one hard macro, revision 3, in the
specification's outline (die 1,802.40 x 1,296.54 um). The layout is built
for a core clock of 6.666 ns and is signed off at two grades on the
same database: 150 MHz (6.666 ns) and 133 MHz (7.518 ns) (section 7).
``make views`` writes
the views given in the following table into ``build/views/`` from the
final database. Both grades take the same layout, abstract, netlist,
parasitics and Liberty pair, and only the functional SDC differs.

==========================  ==========================================================
View                        File
==========================  ==========================================================
layout                      ``swordfish_demod.gds``
abstract                    ``swordfish_demod.lef``
timing, slow corner         ``swordfish_demod_slow.lib`` (1.08 V, 125 C)
timing, fast corner         ``swordfish_demod_fast.lib`` (1.32 V, -40 C)
netlist                     ``swordfish_demod.v``
parasitics                  ``swordfish_demod_slow.spef``, ``swordfish_demod_fast.spef``
constraints, ``func``       ``swordfish_demod_func_150.sdc`` (150 MHz) and
                            ``swordfish_demod_func_133.sdc`` (133 MHz), each written
                            from the final database with ``constraints/func.sdc``
                            at the grade's core period and the test pins held low
constraints, ``shift``      ``swordfish_demod_shift.sdc`` (``constraints/shift.sdc``)
manifest                    ``MANIFEST``: the commit and run that made the views and
                            the SHA-256 sum of each
==========================  ==========================================================

Each Liberty view is written from two timing models of its own corner,
each in a session with only that corner loaded, so the fast view holds the
fast clock-to-output delays. OpenSTA's timing model writer ignores the
constraints' 5% derate. The chip's own derate reaches the view's delay
arcs, but no derate reaches a setup or hold arc, so the views take their
check arcs from a second model written from libraries whose late delays
are 5% up and early delays 5% down (``flow/scripts/timing_model.tcl``,
``scripts/liberty_merge.py``). Their delay arcs stay nominal. Both models
are written from the flow's final constraints at 6.666 ns without
``set_driving_cell``, because the writer counts a port's driver into every
arc and the chip puts its own driver in front of the pin again. The arcs
are delays and check times, which do not depend on the clock period, so
one Liberty pair serves both grades. The SPEF of each corner is extracted
as the sign-off extracts it, with the kit's cut resistances and
capacitance 12% up (slow) and 12% down (fast). ``make views
VIEWS_RUN=NAME`` names the run in the manifest. The detailed figures of
sections 1 to 3 come from run 18 (release 1.4) unless a section says
otherwise, and section 7 gives those of the present release.

The writer gives a clock pin the earliest and the latest latency of all the
clock's sinks as its minimum and maximum clock tree paths. The port budgets
count instead from the clock arrival at a reference register, the one
nearest the mean arrival of the clock's registers, so both clock tree paths
of the views carry that register's latency, midway between its early and
late arrival under the block's constraints. A chip that balances its tree
to the view's insertion delay then clocks its own registers where the
budgets assume. The spread of the block's tree is given in section 3.

1.1 Abstract and timing model checks
------------------------------------

``make check-abstract`` reads the LEF view into OpenROAD as a chip's
database would, beside the block's routed database, and fails unless the
view meets every rule given in the following table.

==================  ==========================================================
Item                Rule
==================  ==========================================================
``SIZE``            equal to the die of the routed database, origin at 0 0,
                    ``CLASS BLOCK``
signal pins         one pin for every port, each on the edge and region of
                    the specification, section 9.3, on Metal3 on the west and
                    east edges and on Metal2 on the north edge
supply pins         ``VDD`` with ``USE POWER`` and ``VSS`` with ``USE
                    GROUND``, every shape a vertical TopMetal1 strap over the
                    full core height
TopMetal2           no obstruction and no pin shape
==================  ==========================================================

``make check-liberty`` times each Liberty view in OpenSTA, instantiated
once in a generated top-level netlist whose ports carry the block's pin
names, with ``constraints/func.sdc`` at 6.666 ns and the libraries of the
150 MHz sign-off at the same corner. ``make check-liberty-133`` does the
same at 7.518 ns with the libraries of the 133 MHz sign-off, and each
fails unless it reports the period that it was given. The port budgets
count from the mean clock arrival at the block's registers, so each port
delay is moved by the insertion delay that the view carries (midway
between its minimum and maximum clock tree paths), derated as the
constraints derate cell delays. The clock-to-output arcs of the views are
nominal, and the constraints' derates apply to them as to any other cell.
The routed block is timed in OpenROAD with the same constraints on the
final database and its SPEF. The worst setup and hold slack at every port
must agree within 0.1 ns at both corners, and a port that is timed in only
one of the two fails.

The tolerance covers what a view cannot hold exactly: table interpolation
at the port loads, and input and clock slews that differ from the
characterized ones. These stay within a few tens of picoseconds. An error
of 0.1 ns is under half of the 0.23 ns setup uncertainty and 1.5% of the
6.666 ns period, so a larger one would take a real share of the margin
that a chip's timing gets from the view. On release 1.6's views the check
found 0 of 178 ports beyond 0.1 ns at both corners and at both periods.

The check's detailed results for the views of release 1.4 on run 18's
database, at 7.518 ns, are given in the following table. A difference is
the view's slack minus the block's, so a positive one is optimistic.

==============================  ========================  ========================
Figure                          Slow corner               Fast corner
==============================  ========================  ========================
ports beyond 0.1 ns             0 of 178                  0 of 178
``clk_core`` insertion, view    1.637 ns                  0.745 ns
``clk_core`` reference, block   1.637 ns                  0.745 ns
``clk_axil`` insertion, view    1.728 ns                  0.772 ns
``clk_axil`` reference, block   1.729 ns                  0.772 ns
``rst_core_n``                  -0.006 ns                 -0.003 ns
``rst_axil_n``                  -0.039 ns                 -0.017 ns
largest, other ports            +0.022 ns                 +0.007 ns
==============================  ========================  ========================

The largest difference at the other ports is the setup slack of
``m_axis_llr_tvalid`` at both corners. What remains comes from the edge at
the pins. The models are written without drivers, so their arcs assume an
ideal edge, whereas the constraints' ``sg13g2_buf_8`` gives ``clk_core``
an edge of about 0.035 ns, which slows the tree's root buffer by about
0.02 ns at the slow corner. ``s_axis_sample_tready``, like every other
output, comes from a register of its own. In run 49 the check found 0 of
178 ports beyond 0.1 ns at both corners and at both periods, as in run
44; at
``s_axis_sample_tready`` the view's hold slack read 0.019 ns below the
block's at the slow corner and 0.006 ns below at the fast corner. The views of release 1.1 took the midpoint of the tree's two outlying
sinks as the insertion delay instead, and 21 ports missed the block by
more than 0.1 ns at the slow corner (run 10).

``make check-sdc`` reads each grade's functional SDC in OpenSTA on the
hand-off netlist and fails unless the SDC reads without error and carries
the figures given in the following table. ``make check-sdc-bad`` shows it
failing on a copy of the 150 MHz SDC with the other grade's clock periods,
a reset bound of 7.5 ns and ``test_mode`` left free
(``tests/cases/sdc_bad``), on each of those five lines.

==========================  ==================  ==================
Item                        150 MHz             133 MHz
==========================  ==================  ==================
``clk_core`` period         6.666 ns            7.518 ns
``clk_axil`` period         13.332 ns           15.036 ns
reset ports                 6.6 ns, without     6.6 ns, without
                            clock latency       clock latency
``scan_en``, ``test_mode``  held at 0           held at 0
==========================  ==================  ==================

1.2 Reset ports
---------------

Each reset port is bounded only by a maximum delay of 6.6 ns from the pin,
with clock latency ignored and no hold check, in ``func`` and ``shift`` at
both grades (``constraints/func.sdc`` and ``constraints/shift.sdc``,
Resets). In ``func`` the bound covers the wire to the first stage of the
synchronizer, and in ``shift`` the reset tree to the registers' clears,
which took 5.22 ns in release 1.6. The bound is the speed grade's longest
``set_max_delay``, which the specification's 7.5 ns limit also accepts, so
one ``shift.sdc`` serves both grades.

The timing model writer turns such a bound into a setup arc from which the
clock tree's latency has been subtracted, which made ``rst_axil_n``
optimistic in the views of release 1.1. The views therefore give each
reset port a setup arc on its own clock whose value is the delay from the
pin to the registers that the reset reaches, plus their setup or recovery
time, late derated and with no credit for clock latency. There are two
arcs, conditional on ``test_mode``. With ``test_mode`` low the reset
reaches only the first stage of its synchronizer, and with ``test_mode``
high it reaches the registers' clears directly. The arcs of run 18 are
given in the following table, in ns for the release and the assertion
edge. Every arc lies within the 6.6 ns bound.

==============  =============  ================  ================
Port            ``test_mode``  Slow corner       Fast corner
==============  =============  ================  ================
``rst_core_n``  0              1.163, 1.048      0.479, 0.428
``rst_core_n``  1              5.018, 3.942      2.088, 1.653
``rst_axil_n``  0              1.150, 1.070      0.468, 0.432
``rst_axil_n``  1              2.685, 1.070      1.108, 0.432
==============  =============  ================  ================

A chip times a reset port as the block does, with a maximum delay from the
reset's source through the pin under ``-ignore_clock_latency``,
``set_false_path -hold`` from the same source, and case analysis on
``test_mode`` for the mode. The arc then adds the path inside the block to
the chip's own, so the chip's bound covers the whole path to the register.
The pessimism that remains is given in the following table.

==============================  ================  ==================================
Item                            Figure            Reason
==============================  ================  ==================================
driver delay                    up to 0.039 ns    the arcs are measured with the
                                slow, 0.017 ns    constraints' ``sg13g2_buf_4`` at
                                fast              the pin, and the chip adds its own
                                                  driver again
``test_mode`` left free         up to 3.854 ns    both arcs apply, and the larger
                                slow              one of test mode binds
timed against the clock         about the clock   a chip that times the port
without                         latency at the    without ``-ignore_clock_latency``
``-ignore_clock_latency``       synchronizer      gets no credit for the block's
                                (1.6 to 1.7 ns    clock latency at the synchronizer
                                slow, 0.7 ns
                                fast)
==============================  ================  ==================================

The arcs assume the edge of an ``sg13g2_buf_4`` at the pin, the port driver
of the constraints. A weaker driver slows the first buffer behind the pin,
and the chip must then leave that difference as margin.

2. Abstract
===========

The block's outline and pins are given in the following table.

=======================  ===========================================================
Item                     Value
=======================  ===========================================================
die                      1,802.40 x 1,296.54 um, origin at 0 0
core                     1,782.24 x 1,273.86 um, 10.08 um in from the west and east
                         edges and 11.34 um from the south and north edges
west edge, Metal3        ``clk_core``, ``clk_axil``, ``rst_core_n``, ``rst_axil_n``
                         at the southwest corner; samples at mid-height; scan
                         ports between them
east edge, Metal3        LLR output and soft-symbol input, between the south
                         macro strip and the delay rows
north edge, Metal2       AXI4-Lite, west of the delay rows
supply pins              ``VDD`` and ``VSS``, vertical TopMetal1 straps 2.2 um wide
                         on a 75.6 um pitch over the full core height
obstructions             Metal1 to TopMetal1 over the block
free for the chip        TopMetal2 over the whole block
=======================  ===========================================================

The chip's TopMetal2 grid must run across the TopMetal1 straps and drop
vias onto them along their length. Signals of the chip may cross the block
on TopMetal2 only. The macros' BIST ports are tied off inside the block.

3. Clocks and resets
====================

Both clocks and both resets enter at the southwest corner, where the
chip's clock generator sits. ``clk_axil`` must be ``clk_core`` divided by
two with rising edges aligned, because every path between the domains is
timed as synchronous. The block's own tree balances ``clk_axil`` to
``clk_core`` inside the block, so the two must arrive at the block's pins
with the same latency. The insertion delay and skew of the block's tree,
for balancing with the sibling channel, are given in the following table
(run 18, slow corner, on the final database and its extraction).

=====================================  ================
Figure (own clock report, all sinks)   Slow corner
=====================================  ================
``clk_core`` insertion, min to max     1.616 to 1.903
                                       ns
``clk_axil`` insertion, min to max     1.751 to 1.895
                                       ns
``clk_core`` mean insertion            1.718 ns
``clk_axil`` mean insertion            1.815 ns
skew over all 5,632 sinks              0.287 ns
limit (specification)                  2.7 ns, 0.6 ns
=====================================  ================

The Liberty views carry the latency of the reference register that the
port budgets count from (section 1), at the slow corner 1.637 ns for
``clk_core`` and 1.728 ns for ``clk_axil``, and at the fast corner
0.745 ns and 0.772 ns (run 18). Section 7 gives the insertion delay and
skew of the present release.

From release 1.7 every SRAM macro is clocked no later than the registers
that its read data loads, because at 6.666 ns a read register has only
0.2 to 0.6 ns left after the macro's clock-to-output. Each read register
is placed at its macro's read-data pins. Each macro's clock pins hang one
level above its read registers in the tree (the traceback banks two), and
a delay chain after the tree brings a delay bank to within 0.05 ns before
its earliest read register and a traceback bank to about 0.3 ns before
the tree's balancing target. The block's own clock report prints every macro's offset
against its read registers and fails on a macro clocked after any of them.

Nothing of this shows at the block's boundary. The clock ports, their
place at the southwest corner, the relation of ``clk_axil`` to
``clk_core``, the limits of 2.7 ns insertion and 0.6 ns skew and the clock
latency that the Liberty views carry are as in earlier releases, so a chip
balances its tree to the view's insertion delay as before. The macros'
clock pins count among the sinks of the skew figure, so the traceback
banks' lead is inside the 0.6 ns.

Each reset is synchronized inside the block on its own clock, for both
assertion and release. A reset must stay low for at least four cycles of
its own clock, and both may be asserted together. The decoder's stream
interfaces must be reset by ``rst_core_n`` as well, because the core reset
clears the count of soft symbols owed by the decoder.

3.1 Port budgets
----------------

Each port budget counts from the mean clock arrival at the block's
registers, which the Liberty views carry as their insertion delay, so the
chip's paths to and from the block are timed against the clock at the
block's pins plus that delay. The delays outside the block are the
neighbours' own times, so they stay the same at both grades, and the
block keeps the rest of the period. The decoder's streams have the
smaller budget because the decoder abuts the block. The budgets against
the period of each grade are given in the following table, in ns.

==========================  ============  ==================  ==================
Interface                   Clock         150 MHz             133 MHz
==========================  ============  ==================  ==================
samples                     ``clk_core``  3.4 of 6.666        3.4 of 7.518
LLRs and soft symbols       ``clk_core``  3.0 of 6.666        3.0 of 7.518
AXI4-Lite                   ``clk_axil``  7.5 of 13.332       7.5 of 15.036
scan, in ``shift``          both          12.0 of 40          12.0 of 40
==========================  ============  ==================  ==================

A chip that runs the block at 133 MHz times it with
``swordfish_demod_func_133.sdc`` and the budgets of that column, and a
chip at 150 MHz with ``swordfish_demod_func_150.sdc``. Paths between the
two clocks are timed at the core period in both grades.

3.2 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are held low. In ``shift``
mode both are high and both clocks run at 25 MHz in phase. There are eight
chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_axil``. ``test_mode`` selects the reset
ports in place of the synchronizers and disables the SRAM macros.

4. Power
========

The block's power scales with the clock, so each grade has its own power
goals, which are the project's own and serve the chip's power plan. They
are given in the following table, at the typical corner with the
workload's activity at the grade's period. The
figures of the present release are given in section 7.

======================================  ==============  ==============
Goal                                    150 MHz         133 MHz
======================================  ==============  ==============
clock network, at most                  28.2 mW         25.0 mW
rest of the block, at most              104.0 mW        92.2 mW
======================================  ==============  ==============

The static IR drop limit of the specification is 2% per rail, and the
chip's own drop to the straps comes on top of the block's. The block's
drop is computed with ideal supplies on every TopMetal1 strap. In release
1.6 it was 0.110% at 133 MHz, which left about 1.89% to the chip's grid
down to the straps if the chip holds the sum to 2%. Leakage is negligible
at the typical corner (0.013 mW in release 1.4).

5. Decoder
==========

The decoder must return exactly one soft symbol for every LLR that it
accepts, in LLR order, and must hold ``s_axis_soft_tvalid`` low otherwise.
A soft symbol of 0 carries no information. For code-aided tracking the
round trip from an LLR leaving the block to its soft symbol arriving must
stay under about 240 symbols, because the delay line holds 512 symbols and
the detector takes about 270 of them. A longer round trip is handled
(entries are dropped and counted, and the loops fall back to tentative
decisions) but gives no code-aided errors. Every soft symbol keeps its
place while the decoder holds up to 16,777,215 LLRs, and ``OWED`` reads
the count saturated at 2047 (plan, section 7.5).

6. What the views rest on
=========================

The SRAM macros are the kit's black boxes: their Liberty views (slow,
typical and fast, the fast one at -55 C, since no -40 C view exists) and
their LEF are taken as given, and DRC and LVS check only their pins,
spacing and shorts to their metal. The power figures are at the typical
corner with the workload's activity, and the macros' share of it rests on
their Liberty power tables. The Liberty views of the block are abstracts
written by OpenSTA's timing model writer, and how far they agree with
the routed block at its ports is the subject of the check in section 1.1.

7. Release
==========

Release 1.11 is the 150 MHz speed grade of revision 3 in the
specification's outline (plan, section 17), and **it is signed off at
both grades**. Its function, register map, ``IDENT``, every port latency
and its RTL are those of release 1.10. Every output,
``s_axis_sample_tready`` included, comes from a register of its own
(interface, section 1), so each Liberty view holds the port's one
clock-to-output path. Its timing ECO steps combinational cells with
setup slack to spare and short nets down one size (plan, section 12). It
is run 49, one ``make signoff`` in a clean clone of commit c2ada40, which
builds the layout once, signs it off with ``--record`` as
``swordfish_demod_150`` at 6.666 ns and as ``swordfish_demod`` at
7.518 ns, and runs every own check, those that depend on the period at
both grades. Both grades gave SIGNOFF PASS, every own script passed, and
``make`` ended with status 0; the project's power goal for the rest of
the block is met (103.83 mW against 104.0 mW at 150 MHz, 92.06 mW against
92.2 mW at 133 MHz). ``make signoff-release`` in the build's clone, from commit d531445
(the pending list emptied), gave SIGNOFF PASS with 29 passed at both
grades, the ``record`` check among them. The manifest of the views in
``build/views/`` names the build's commit. The figures of each grade are
given in the following table, beside those of release 1.10.

====================================  ===============  ===============  ========================
Figure                                150 MHz          133 MHz          Release 1.10 (run 44)
====================================  ===============  ===============  ========================
sign-off, ``--record``                PASS, 28 passed  PASS, 28 passed  FAIL, 27 passed /
                                                                        FAIL, 27 passed
                                                                        (goals)
sign-off, ``--release``               PASS, 29 passed  PASS, 29 passed  not run        
setup, ``func``                       +0.008 ns        +0.860 ns        +0.003 / +0.855 ns
setup, ``shift``                      +0.521 ns        +0.521 ns        +0.455 ns
hold, ``func`` and ``shift``          +0.048, +0.070   +0.048, +0.070   +0.049, +0.068
clock network power                   18.93 mW         16.78 mW         18.91 / 16.77 mW
rest of the block (goal)              103.83 mW (104)  92.06 mW (92.2)  104.20 / 92.39 mW
static IR drop                        0.146%           0.130%           0.146 / 0.130%
throughput                            150.02 Msym/s    133.01 Msym/s    150.02 / 133.01 Msym/s
carrier loop, final netlist (own)     15 cycles        15 cycles        15 cycles
reset clears, live misses (own)       0, worst         0, worst         1 / 1 in the build
                                      +0.450 ns        +1.302 ns        (-1.678 / -0.826 ns);
                                                                        0 / 0 two-pass
X-injection, netlist (own)            3 of 3 runs      same netlist     timed out in the build,
                                      pass                              pass after it
Liberty ports beyond 0.1 ns (own)     0 of 178         0 of 178         0 of 178
====================================  ===============  ===============  ========================

The row of reset clears gives the live misses of ``make clear-arc-timing``
at the slow corner, worst live endpoint in brackets or below (both at
``m_axis_llr_tvalid`` in run 49; +0.690 ns at both fast corners). Run
44's build ran the check in one pass for the AXI4-Lite reset and found one
live endpoint, the register of ``s_axis_sample_tready``, reached from the
``LIMITS`` register's clear, which the cleared ``CONTROL.ENABLE`` masks;
the two-pass check of commit 8ffd9cd, which times that reset through
``CONTROL.ENABLE`` and then with it held, found none on the same views
and ran in run 49's build.

The figures of the layout, which both grades share, are given in the
following table.

=========================================  =========================  ===============================
Figure                                     Release 1.11 (run 49)      Release 1.10 (run 44)
=========================================  =========================  ===============================
placed cells, cell area                    72,552, 1,009,284 um2      72,539, 1,014,233 um2
insertion and skew, all sinks (own)        1.900 and 0.383 ns         1.916 and 0.410 ns
macros against their read registers (own)  all earlier, -0.300 to     all earlier, -0.308 to
                                           -0.136 ns                  -0.136 ns
=========================================  =========================  ===============================

Release 1.10 (commit 3239dda, run 44) is the same RTL, outline and
grades without the ECO's power recovery; both sign-offs of its build
missed the rest of the block's power goal by 0.2 mW, and it is not signed
off.
Release 1.9 (run 40, built from commit d47bff9, which the history no
longer holds; commit 2c4991a has its RTL and flow files) is the same
outline and grades with ``s_axis_sample_tready`` through a gate; its build's ``make signoff``
ended with status 2, and it is not signed off either.
Release 1.8 (commit 0836074, run 37) is the same outline, grades and RTL,
built without the reset bounds and with the ECO's round discarded.
Release 1.7 (commit 2f38bdc, run 29) is the same outline and grades with
11-bit pairing counts and without the gates.
Release 1.6 (commit fbfaccc, run 28) built revision 3 from its RTL in two
outlines, the specification's and a compact derivative (die 1,708.32 x
1,228.50 um) for a chip with less room for the channel. The compact
derivative stays at release 1.6. It is rebuilt with ``git checkout
fbfaccc`` and ``make signoff NUM_CORES=7`` in a clone with no lock beside
it, or with the lock of its time, and that build writes its views into
``build/views_compact/``.

Release 1.5 (commit 36d6c27, run 22) is revision 2 built with spare
cells, and revision 3 made on its final database in metal alone. Release
1.4 (commit e110b19, run 18) is revision 2 without spares. Release 1.3
(commit 45444ae, run 15) made revision 2 by ECO on release 1.2's routed
database. Release 1.2 (commit 155c2db, run 12) has no automatic
code-aided entry. Each is replaced by the next, and releases 1.0 and 1.1
(runs 9 and 10) were replaced by release 1.2. An earlier release is
rebuilt from its commit in a clone with no lock beside it, or with the
locked files of its own time, since the lock now holds the speed grade's
limits and revision 3's testbench.

8. Revision 2
=============

Revision 2 is the block with automatic code-aided entry, first made as a
functional ECO on release 1.2's final database (plan, section 13). Its
ports, pin shapes and order, outline, abstract and power grid are those
of release 1.2, and the LEF view of release 1.4 (run 18) is byte for
byte that of releases 1.2 and 1.3 (run 15), so a chip floorplanned with
release 1.2's LEF takes it without change. Software tells the revisions
apart by ``IDENT``.

The register map differs from release 1.2's in the two rows given in the
following table. Every other register, and every port's function, is the
same.

======  ===========  ====  ===========  ==================================================
Offset  Register     Bits  Reset        Revision 2
======  ===========  ====  ===========  ==================================================
0x00    ``CONTROL``  3     0            ``AUTO_CODE_AIDED`` (RW, ``wstrb[0]``): enter
                                        code-aided mode once ``CARRIER_LOCK`` and
                                        ``TIMING_LOCK`` are both set, and fall back, with
                                        ``FALLBACK`` set, when either clears
0x48    ``IDENT``    31:0  0x5346_0002  revision 2 (release 1.2 reads 0x5346_0001)
======  ===========  ====  ===========  ==================================================

The code-aided request is registered in the core domain, so it follows
``CONTROL`` and the lock bits one core cycle late (interface description,
section 6). A driver that sets ``CODE_AIDED`` keeps working as with
release 1.2.

In release 1.3 the views of revision 2 were written from the ECO's final
database, and releases 1.4 and 1.5 built revision 2 from ``rtl/`` with the
base flow. From release 1.6 on the block is revision 3 (``IDENT``
0x5346_0003), which adds ``STATUS.LOCK_LOST`` (interface description,
section 6.3) and keeps revision 2's ports and pins. ``make views`` writes
its views as in section 1.

9. Spare cells
==============

The block carries spare cells for the next change in metal alone (plan,
sections 15.1 and 16.6), on the same grid and with the same groups as in
release 1.6. Each group holds two NAND gates, a NOR gate, two
inverters, an ``a21oi``, an ``o21ai``, a multiplexer, an XOR gate, a
buffer, a delay cell, an antenna diode, a tie-high cell and its tie-low
cells, and most groups a scan flip-flop behind its own clock gate. The
tie-high cell drives the NAND gates' inputs and the tie-low cells every
other spare input, so every spare type, the tie-high included, is in the
netlist and can be used with no cell added. A spare is free while every
input sits on its group's tie nets and its output drives nothing.
``eco/spare_map.tcl`` lists every spare of a final database with its
group, kind, cell, place and state. The counts of each build are given in
its run record (release 1.6, run 28: 77 groups, 1,367 cells).

The metal-only ECO stage of release 1.5 (``mk/metal_eco.mk``, scripts in
``eco/``) stays for the next change. A used flip-flop takes its gate's
enable from a spare inverter whose input stays tied low, or from its
group's tie-high net, its scan enable and the gate's test enable from
``scan_en``, and it joins the nearest scan chain of its own clock. The
stage's guards stop on a cell added, removed, moved or resized and on a
change to a layer other than Metal1 to Metal5 and Via1 to Via4, and their
bad case (``make eco-guard-bad``) runs on a copy of the final database in
``make signoff``. The stage itself has not run since release
1.5 (run 22).
