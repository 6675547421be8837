.. ===========================================================================
.. 2026-12-26-run16-clock-power.rst  Clock power of release 1.3 by component
.. ===========================================================================

=================================================================
swordfish-demod run 16, clock power of release 1.3, 2026-12-26
=================================================================

1. Run
======

Run 16 measures release 1.3's clock network, before release 1.4 changes
the tree (plan, section 14.2). Its input is run 15's revision 2: the final
database and extraction of the flow, and the sign-off folder with the
per-instance power at the workload. No flow stage and no sign-off ran. The
clock power script, its estimate and the clock report ran at commit
961f982, with ``RUN15`` standing for run 15's build folder:

.. code-block:: text

   make clock-power CLOCK_SIGNOFF=$RUN15/signoff/rev2
   make clock-power-estimate CLOCK_SIGNOFF=$RUN15/signoff/rev2 \
     CLOCK_ESTIMATE_DB=$RUN15/flow/results/ihp-sg13g2/swordfish_demod/rev2/6_final.odb \
     CLOCK_ESTIMATE_SPEF=$RUN15/signoff/rev2/parasitics/typ_1p20V_25C.spef
   DB=$RUN15/flow/results/ihp-sg13g2/swordfish_demod/rev2/6_final.odb \
     SPEF=$RUN15/flow/results/ihp-sg13g2/swordfish_demod/rev2/6_final.spef \
     openroad -exit scripts/clock_report.tcl
   make clock-slew-bad CLOCK_RESULTS=$RUN15/flow/results/ihp-sg13g2/swordfish_demod/rev2

``make clock-power-estimate`` ran twice more, once without
``CLOCK_ESTIMATE_SPEF`` (placement parasitics) and once on release 1.2's
``4_cts.odb`` from run 15's base build. Each script took under 40 s, and
the same commands in a second checkout gave the same figures.

2. Clock network by component
=============================

``scripts/clock_power.tcl`` walks both clocks from their ports and charges
each clock cell with its internal and leakage power and the switching
power of its clock input. Each clock net's switching power is divided over
its wire and pins by capacitance. The component table of the log is
given below, with the buffers of levels 1 to 11 left out.

.. code-block:: text

   component                        count  internal_mW switching_mW   total_mW   share
   Register clock pins               5620       0.0000       2.6693     2.6693    6.2%
   SRAM clock pins                     12       0.0000       0.0087     0.0087    0.0%
   Other pins on clock nets             2       0.0000       0.0004     0.0004    0.0%
   Clock wire (nets)                 2497       0.0000       3.5262     3.5262    8.2%
   buf_16 at level 12                 393       5.0437       0.8691     5.9128   13.7%
   buf_16 at level 13                 954      13.1816       2.2744    15.4560   35.9%
   buf_16 at level 14                 323       6.0075       1.0371     7.0446   16.4%
   Clock gates                        385       1.2322       0.3491     1.5813    3.7%
   Delay cells                        193       0.3662       0.0770     0.4431    1.0%
   Dummy loads                        371       0.8124       0.3252     1.1376    2.6%
   Clock network                     2868                              43.0427

   By place in the tree (cells, with the wire and pins that they drive)
   Trunk and tap buffers               44                               0.9858    2.3%
   Below the taps, ungated           1086                              21.1985   49.3%
   Clock gates and beneath           1738                              20.8584   48.5%

Apart from the delay cells, every buffer that drives a load is an
``sg13g2_buf_16``: 1,919 of them at levels 1 to 14, which draw 33.68 mW,
78% of the network. Levels 12 to 14
alone hold 1,670 of them and 28.41 mW. The register pins, the wire, the
gates and the delay cells together draw 8.2 mW. The dummy loads are 321
inverters, 27 ``sg13g2_buf_16``, 17 ``sg13g2_buf_8`` and 6
``sg13g2_buf_1``, every cell with no sink beneath it. The inverters came
from the tree builder, and the buffers drive no net.

3. Clock cells by size and the gates
====================================

The clock cells by size are given in the following table, beside release
1.2's tree at the clock tree stage (the estimate of section 4). The only
difference is the 71 ``sg13g2_buf_1`` that the timing repair on the routed
database added for balancing.

========================  ==============  ==============  ==============  ================
Cell                      Release 1.2,    Release 1.3,    Release 1.3,    Release 1.3,
                          tree (count)    final (count)   own (mW)        with input (mW)
========================  ==============  ==============  ==============  ================
``sg13g2_buf_16``         1,946           1,946           29.23           34.27
``sg13g2_slgcp_1``        385             385             1.23            1.58
``sg13g2_buf_1``          87              158             0.24            0.30
``sg13g2_buf_8``          17              17              0.16            0.19
``sg13g2_dlygate4sd2_1``  25              25              0.09            0.10
``sg13g2_dlygate4sd1_1``  10              10              0.03            0.04
``sg13g2_buf_2``          6               6               0.02            0.02
``sg13g2_inv_1``          263             263             0.07            0.18
``sg13g2_inv_2``          24              24              0.02            0.04
``sg13g2_inv_4``          32              32              0.04            0.11
``sg13g2_inv_8``          2               2               0.01            0.01
clock cells               2,797           2,868           31.14           36.84
========================  ==============  ==============  ==============  ================

The 385 gates clock 3,185 of the 5,632 sinks. The tree builder built a
tree for every gate's net, so 366 gates drive 3 to 6 cells (1,154
``sg13g2_buf_16``, 186 inverters and 13 ``sg13g2_buf_1`` in all), and 19
drive their sinks directly. Each gate's figure below holds the gate and
the cells, wire and sink pins beneath it. The ten largest are given in
the following table.

================================================================  ============  =====  =====  ======
Gate                                                              Tap region    Sinks  Cells  mW
================================================================  ============  =====  =====  ======
``u_recovery.u_carrier_filter.u_stage_3_gate.u_cell_clone_3``     band_north_1  16     5      0.1332
``u_detector.u_best_state.u_survivor_gate.u_cell``                band_south_2  15     6      0.1328
``u_recovery.u_carrier_filter.u_integrator_gate.u_cell_clone_1``  north_west_0  16     5      0.1320
``u_front_end.u_timing_nco.u_frac_gate.u_cell_clone_2``           band_north_0  16     5      0.1317
``u_recovery.u_carrier_filter.u_stage_3_gate.u_cell``             band_north_1  16     5      0.1313
``u_recovery.u_carrier_filter.u_stage_3_gate.u_cell_clone_1``     band_north_1  16     5      0.1313
``u_recovery.u_carrier_filter.u_integrator_gate.u_cell``          north_west_0  16     5      0.1313
``u_recovery.u_timing_filter.u_integrator_gate.u_cell``           band_north_0  16     5      0.1313
``u_recovery.u_timing_filter.u_integrator_gate.u_cell_clone_1``   band_north_0  16     5      0.1308
``u_front_end.u_farrow.u_level_gate.u_cell``                      band_south_1  15     6      0.1308
================================================================  ============  =====  =====  ======

Each of the ten drives five ``sg13g2_buf_16``, and the survivor and
Farrow gates one inverter as well. The gates divide by how often they
open. 167 gates draw 0.08 mW or more each, 14.89 mW in all, while 146,
the register bank's among them, draw under 0.01 mW each, 0.50 mW in all.
The median gate draws 0.078 mW.

4. Reconciliation and estimates
===============================

The walk and sign-off's clock group (every instance whose output carries
a clock) hold the same cells, and the totals agree to the fourth decimal:

.. code-block:: text

   Sign-off's clock group: 2868 instances with an output on a clock, 43.0427 mW
     in the group, not in the walk: 0
     in the walk, not in the group: 0
     sign-off's clock_power_mw 43.0427, clock network 43.0427, difference 0.0000 mW

The estimate, OpenSTA's power at the typical corner with sign-off's
activity file, agrees with sign-off when it reads the same extraction. It
is the way to read a flow database before sign-off, and its figures are
given in the following table.

=============================================  =====  ==========  ===================
Database and parasitics                        Cells  Power (mW)  Against sign-off
=============================================  =====  ==========  ===================
release 1.3 final, sign-off's extraction       2,868  43.0426     0.0000 mW
release 1.3 final, placement parasitics        2,868  43.4850     +0.4423 mW (+1.0%)
release 1.2 tree (``4_cts.odb``), placement    2,797  43.3325     +0.2898 mW
=============================================  =====  ==========  ===================

Every one of the 10,999 pins of the final clock network had an activity
from the file (10,853 of the tree at the clock tree stage). On placement
parasitics the final database's clock wire reads 3.96 mW against 3.53 mW
extracted, which is nearly all of that estimate's excess.

5. Clock report
===============

The clock report on the final database and its extraction gave the
following lines:

.. code-block:: text

   clock        sinks    min_ns   mean_ns    max_ns   skew_ns
   clk_core      5296     1.901     2.140     2.287     0.385
   clk_axil       336     2.037     2.084     2.138     0.101
   all           5632     1.901               2.287     0.385
   clk_axil mean less clk_core mean: -0.056 ns
   PASS insertion 2.287 ns (limit 2.7)
   PASS skew      0.385 ns (limit 0.6)
   PASS balance   0.056 ns (limit 0.3)
   PASS slew      0.103 ns (limit 0.15) at u_delay_line.g_bank[0].u_low.u_macro/A_CLK

The worst slew at a flip-flop's clock pin is 0.090 ns (at
``u_front_end.u_farrow.interpolant_valid``), read with a local copy of the
report that also prints the worst register pin. That copy is not in the
project. The arrivals per tap region of ``clk_core`` are given in the
following table, where the gap is the latest gated sink less the latest
ungated one.

============  =======  ===========  =====  ===========  ==========
Tap region    Ungated  Latest (ns)  Gated  Latest (ns)  Gap (ns)
============  =======  ===========  =====  ===========  ==========
band_south_0  10       2.151        516    2.240        +0.089
band_south_1  30       2.128        701    2.287        +0.159
band_south_2  226      2.106        374    2.251        +0.145
band_south_3  88       2.160        593    2.241        +0.080
band_north_0  194      2.088        210    2.242        +0.154
band_north_1  331      2.146        133    2.264        +0.118
band_north_2  464      2.236        77     2.124        -0.112
band_north_3  309      2.136        80     2.234        +0.098
north_west_0  171      2.102        96     2.199        +0.097
north_west_1  206      2.120        10     2.175        +0.055
channel_0     118      2.156        35     2.194        +0.038
channel_1     166      2.130        19     2.184        +0.054
channel_2     108      2.082        31     2.099        +0.017
============  =======  ===========  =====  ===========  ==========

In most regions the gated sinks come last, by up to 0.159 ns. The three
``clk_axil`` regions have gaps of 0.031 to 0.061 ns. The earliest sink
(1.901 ns) is ungated, in ``channel_1``.

``make clock-slew-bad`` passed: the copy with the leaf buffer
``clkbuf_leaf_0_clock_tap_clk_core_north_west_118805_regs`` (8 register
pins) weakened to ``sg13g2_buf_1`` failed on the slew line alone, with
``FAIL slew 0.231 ns (limit 0.15)`` at
``u_recovery.u_timing_filter.integral_high[12]``, while insertion, skew and
balance passed as on the final database.

6. What it leads to
===================

The clock power sits in the buffers, not in the pins or the wire: a tree
of ``sg13g2_buf_16`` that the tree builder put below every tap and under
every gate, with no list of buffers to choose from. Release 1.4 builds
that part of the tree itself from ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` levels, puts each gate in the place of a leaf buffer, and
has no dummy loads (plan, sections 11 and 14.3). The plan's estimate from
these figures is about 16 mW for the network, against the goal of 25.0 mW.
The balancing stays, since the gated sinks otherwise arrive a gate delay
late (design review, section 5, C1), and the 193 delay cells of release
1.3 draw only 0.44 mW. Before and after the change, the network compares
as given in the following table, whose release 1.4 column is an estimate.

==========================  =====================  ======================
Item                        Release 1.3 (run 16)   Release 1.4 (estimate)
==========================  =====================  ======================
buffers below the taps      about 1,880, 33.0 mW   1,113, 6.1 mW
clock gates                 385, 1.58 mW           628, 2.6 mW
delay cells                 193, 0.44 mW           121 at the tree, 0.28 mW
dummy loads                 371, 1.14 mW           none
clock network               43.04 mW               about 16 mW
==========================  =====================  ======================

7. Not run or open
==================

* No flow stage and no sign-off ran. Every figure is of run 15's
  databases, so timing, routing and DRC are run 15's.
* The estimates for release 1.4 rest on trial counts at the clock tree
  stage and on release 1.3's mean power per cell, scaled by the Liberty's
  internal energy. They stand until the release's own run.
* The per-instance power is sign-off's at the typical corner only. The
  clock network at the slow and fast corners was not measured.
* The log does not split the buffers by part. The figure of about 1,880
  buffers below the taps is the 1,919 ``sg13g2_buf_16`` that drive loads
  less the 44 cells of the trunk part, a few of which may be delay
  cells.
