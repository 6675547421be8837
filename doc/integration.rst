.. ===========================================================================
.. integration.rst  Notes for chip integration of the hard macro
.. ===========================================================================

==================================
swordfish-demod integration notes
==================================

1. Views
========

The block is delivered as a hard macro in two outlines of the same
design, revision 3: the specification's (die 1,802.40 x 1,296.54 um) and
the compact derivative (die 1,708.32 x 1,228.50 um), each with the views
given in the following table. ``make views`` writes the specification's
into ``build/views/`` and ``make views VARIANT=compact`` the compact's
into ``build/views_compact/``, each from its own final database. Both
have the same ports, pin sides and pin order, and a chip takes the one
that fits its room.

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
are written from the final constraints without ``set_driving_cell``,
because the writer counts a port's driver into every arc and the chip puts
its own driver in front of the pin again. The SPEF of each corner is
extracted as the sign-off extracts it, with the kit's cut resistances and
capacitance 12% up (slow) and 12% down (fast). ``make views
VIEWS_RUN=NAME`` names the run in the manifest. The views and figures
below come from run 18, release 1.4, unless a section says otherwise
(section 7 gives release 1.6's).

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
names, with ``constraints/func.sdc`` and the sign-off's libraries of the
same corner. The port budgets count from the mean clock arrival at the
block's registers, so each port delay is moved by the insertion delay that
the view carries (midway between its minimum and maximum clock tree paths),
derated as the constraints derate cell delays. The clock-to-output arcs of
the views are nominal, and the constraints' derates apply to them as to
any other cell. The routed block is timed in OpenROAD with the same
constraints on the final database and its SPEF. The worst setup and hold
slack at every port must agree within 0.1 ns at both corners, and a port
that is timed in only one of the two fails.

The tolerance covers what a view cannot hold exactly: table interpolation
at the port loads, and input and clock slews that differ from the
characterized ones. These stay within a few tens of picoseconds. An error of 0.1 ns is under half of the 0.23 ns setup
uncertainty and about 1.3% of the core period, so a larger one would take
a real share of the margin that a chip's timing gets from the view.

The check's results for the views of release 1.4 on run 18's database
are given in the following table. A difference is the view's slack minus
the block's, so a positive one is optimistic.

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
0.02 ns at the slow corner. ``s_axis_sample_tready`` is driven by a
flip-flop, so its one clock-to-output arc is exact for setup and hold.
The views of release 1.1 took the midpoint of the tree's two outlying
sinks as the insertion delay instead, and 21 ports missed the block by
more than 0.1 ns at the slow corner (run 10).

``make check-sdc`` reads each grade's functional SDC in OpenSTA on the
hand-off netlist and fails unless the SDC reads without error and carries
the figures given in the following table. ``make check-sdc-bad`` shows it
failing on a copy with the other grade's figures
(``tests/cases/sdc_bad``).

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
with clock latency ignored and no hold check (``constraints/func.sdc`` and
``constraints/shift.sdc``, Resets). The writer turns such a bound into a
setup arc from which the clock tree's latency has been subtracted, which
made ``rst_axil_n`` optimistic in the views of release 1.1. The views
therefore give each reset port a setup arc on its own clock whose value is
the delay from the pin to the registers that the reset reaches, plus their
setup or recovery time, late derated and with no credit for clock latency.
There are two arcs, conditional on ``test_mode``. With ``test_mode`` low
the reset reaches only the first stage of its synchronizer, and with
``test_mode`` high it reaches the registers' clears directly. The arcs of
run 18 are given in the following table, in ns for the release and the
assertion edge.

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
0.745 ns and 0.772 ns.

Each reset is synchronized inside the block on its own clock, for both
assertion and release. A reset must stay low for at least four cycles of
its own clock, and both may be asserted together. The decoder's stream
interfaces must be reset by ``rst_core_n`` as well, because the core reset
clears the count of soft symbols owed by the decoder.

3.1 Port budgets
----------------

The port budgets are given in the following table. Each counts from the
mean clock arrival at the block's registers, which the Liberty views carry
as their insertion delay, so the chip's paths to and from the block are
timed against the clock at the block's pins plus that delay.

==========================  ============  =============================
Interface                   Clock         Delay outside the block (ns)
==========================  ============  =============================
samples                     ``clk_core``  3.4 of 7.518
LLRs and soft symbols       ``clk_core``  3.0 of 7.518 (the decoder abuts)
AXI4-Lite                   ``clk_axil``  7.5 of 15.036
scan, in ``shift``          both          12.0 of 40
==========================  ============  =============================

3.2 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are held low. In ``shift``
mode both are high and both clocks run at 25 MHz in phase. There are eight
chains from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_axil``. ``test_mode`` selects the reset
ports in place of the synchronizers and disables the SRAM macros.

4. Power
========

The block's figures for the chip's power plan are given in the following
table (run 18). The static IR drop limit of the specification is 2% per
rail, and the chip's own drop to the straps comes on top of the block's.
The block's drop was computed with ideal supplies on every TopMetal1
strap, and it uses 0.101% of a 2% budget, which leaves about 1.90% to the
chip's grid down to the straps if the chip holds the sum to 2%.

======================================  ====================================
Figure                                  Value
======================================  ====================================
static IR drop, worst rail              0.101% (1.2 mV of 1.2 V), against
                                        the block's limit of 2%
power at the workload (typical)         106.1 mW, of which the clock
                                        network 15.9 mW and the SRAMs
                                        22.1 mW
leakage (typical)                       0.013 mW
======================================  ====================================

5. Decoder
==========

The decoder must return exactly one soft symbol for every LLR that it
accepts, in LLR order, and must hold ``s_axis_soft_tvalid`` low otherwise.
A soft symbol of 0 carries no information. For code-aided tracking the
round trip from an LLR leaving the block to its soft symbol arriving must
stay under about 240 symbols, because the delay line holds 512 symbols and
the detector takes about 270 of them. A longer round trip is handled
(entries are dropped and counted, and the loops fall back to tentative
decisions) but gives no code-aided errors.

6. What the views rest on
=========================

The SRAM macros are the kit's black boxes: their Liberty views (slow,
typical and fast, the fast one at -55 C, since no -40 C view exists) and
their LEF are taken as given, and DRC and LVS check only their pins,
spacing and shorts to their metal. The power figure is at the typical
corner with the workload's activity, and the macros' share of it rests on
their Liberty power tables. The Liberty views of the block are abstracts
written by OpenSTA's timing model writer, and how far they agree with
the routed block at its ports is the subject of the check in section 1.1.

7. Release
==========

Release 1.6 is revision 3 built from its RTL in two outlines (plan,
section 16), both by one ``make signoff NUM_CORES=7`` in a clean clone of
commit fbfaccc (run 28). Each outline's sign-off with ``--record`` gave
SIGNOFF PASS with 29 checks passed, and every own check passed on both.
The specification's views in ``build/views/`` and the compact's in
``build/views_compact/`` name that commit. The figures of both are given
in the following table.

=====================================  =====================  =====================
Figure (run 28)                        Specification          Compact
=====================================  =====================  =====================
die                                    1,802.40 x 1,296.54 um 1,708.32 x 1,228.50 um
setup, ``func`` and ``shift``          +0.485 and +1.966 ns   +0.513 and +2.087 ns
hold, ``func`` and ``shift``           +0.038 and +0.075 ns   +0.037 and +0.052 ns
clock network, rest of the block       15.94 and 90.40 mW     15.31 and 89.97 mW
insertion, skew (own)                  1.906 and 0.310 ns     1.879 and 0.297 ns
static IR drop                         0.110%                 0.131%
=====================================  =====================  =====================

Release 1.5 (commit 36d6c27, run 22) is revision 2 built with spare
cells, and revision 3 made on its final database in metal alone. Release
1.4 (commit e110b19, run 18) is revision 2 without spares. Release 1.3
(commit 45444ae, run 15) made revision 2 by ECO on release 1.2's routed
database. Release 1.2 (commit 155c2db, run 12) has no automatic
code-aided entry. Each is replaced by the next, and releases 1.0 and 1.1
(runs 9 and 10) were replaced by release 1.2. An earlier release is
rebuilt from its commit in a clone with no lock beside it, or with the
locked files of its own time, since the lock now holds revision 3's
testbench.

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
database. From release 1.4 on, revision 2 is built from ``rtl/`` by the
base flow, and ``make views`` writes its views as in section 1.

9. Spare cells
==============

Both outlines carry spare cells for the next change in metal alone (plan,
sections 15.1 and 16.6). Each group holds two NAND gates, a NOR gate, two
inverters, an ``a21oi``, an ``o21ai``, a multiplexer, an XOR gate, a
buffer, a delay cell, an antenna diode, a tie-high cell and its tie-low
cells, and most groups a scan flip-flop behind its own clock gate. The
tie-high cell drives the NAND gates' inputs and the tie-low cells every
other spare input, so every spare type, the tie-high included, is in the
netlist and can be used with no cell added. A spare is free while every
input sits on its group's tie nets and its output drives nothing.
``eco/spare_map.tcl`` lists every spare of a final database with its
group, kind, cell, place and state. The counts of run 27 are given in the
run's record.

The metal-only ECO stage of release 1.5 (``mk/metal_eco.mk``, scripts in
``eco/``) stays for the next change. A used flip-flop takes its gate's
enable from a spare inverter whose input stays tied low, or from its
group's tie-high net, its scan enable and the gate's test enable from
``scan_en``, and it joins the nearest scan chain of its own clock. The
stage's guards stop on a cell added, removed, moved or resized and on a
change to a layer other than Metal1 to Metal5 and Via1 to Via4, and their
bad case (``make eco-guard-bad``) runs on a copy of each outline's final
database in ``make signoff``. The stage itself has not run since release
1.5 (run 22).
