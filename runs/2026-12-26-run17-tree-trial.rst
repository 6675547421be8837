.. ===========================================================================
.. 2026-12-26-run17-tree-trial.rst  Release 1.4 tree, trial build to sign-off
.. ===========================================================================

==================================================================
swordfish-demod run 17, trial of release 1.4's clock tree, 2026-12-26
==================================================================

1. Run
======

Run 17 built the folded RTL (revision 2 from rtl/) with the new clock tree
below the taps (plan, section 11) in the working tree's build folder at 6
threads, and judged each change of the tree at the clock tree and global
route stages before routing. The last tree (commit ce6e022 with the
integrator prefix trees kept, db8294e) was routed at 8 threads and taken
to sign-off at commit 3ba1d8c in a worktree of its own, with the timing
ECO of release 1.3 (every wire routed again). It is a trial, not a
release: one step of it was mended by hand (section 5), so its figures
only guide run 18.

2. The tree at the clock tree stage
===================================

The tree's first form had three levels below every tap and sized every
level by its load alone. Its sinks spread over 0.7 ns before balancing,
and the balancing pass put 333 delay cells in. Two causes were read from
the arrivals by path type per tap region: regions with four levels ran
a stage behind those with three, and a ``buf_4`` above the leaves ran
about 0.1 ns behind a clock gate that drives one leaf buffer from the
same level. Four levels everywhere and at least a ``buf_8`` above the
leaves followed. A third trial took the balancing cells' delays as
measured alone (``buf_1`` 0.12 ns against the Liberty figure of 0.17 ns
that leans long); it overshot the target by up to 0.12 ns, because a
``buf_1`` also slows the cell that it drives, and was dropped.

The trials gave the figures in the following table (slow corner,
placement parasitics; clock group by OpenSTA at the typical corner with
release 1.3's workload activity where the names match).

=======================================  ==============  ===============  ==============
Figure                                   three levels    four levels,     Liberty delays
                                                         ``buf_8`` above  (kept)
=======================================  ==============  ===============  ==============
gate groups, driving / through a leaf    172 / 456       172 / 456        127 / 453
``buf_4``, ``buf_8``, ``buf_16`` below   988, 92, 20     883, 202, 28     876, 199, 27
sinks before balancing (ns)              1.373 - 2.078   1.474 - 1.992    1.410 - 1.995
delay cells added                        333             121              175
sinks after balancing (ns)               1.847 - 2.088   1.797 - 1.992    1.806 - 1.995
worst clock-pin slew (ns)                0.130           0.130            0.131
clock network (mW)                       15.7            16.1             14.72
=======================================  ==============  ===============  ==============

The last column is the tree that run 18 builds (its synthesis differs,
section 3). Its clock report at the clock tree stage read insertion
2.144 ns, skew 0.241 ns, ``clk_axil`` balance 0.037 ns and worst slew
0.131 ns, and the latest gated sink of each tap came within -0.111 to
+0.095 ns of the latest ungated one. ``scripts/clock_power.tcl`` on the
same database put the clock network at 14.72 mW (5,638 of 9,388
clock-network pins annotated, since the gate clones' names are new).

3. The global-route gate and the integrator adders
==================================================

The first two trees stopped at the global-route gate with -0.038 and
-0.025 ns. Every one of the 20 worst endpoints was a bit of the carrier
filter's ``frequency`` register, behind a ripple chain of 28 ``nand2`` and
``nand3`` cells (6.36 ns of data path); in release 1.2 those endpoints
had +1.02 ns at sign-off. Area mapping had folded the 33-bit prefix adder
of the integrator into a ripple chain on this synthesis. The launch and
capture clocks looked 0.25 ns apart in the path report, but that was the
5% derate on each side; their nominal arrivals were 0.064 ns apart.
``flow/scripts/synth_keep.tcl`` now keeps the combining nodes of both
loop filters' integrator adders, as the RTL's ``KEEP_TREE`` parameter does
for the NCO adders, and the RTL is unchanged. The gate then read +0.185 ns
(with the measured balancing delays) and +0.145 ns (with the kept ones),
with the carrier filter gone from the 40 worst endpoints::

  GRT gate: setup WNS 0.145 ns, gate 0 ns; shift-mode setup WNS 1.720 ns
  GRT gate: hold WNS 0.070 ns

Global routing ended with no overflow (Metal2 57%, Metal3 54%, Metal4
and Metal5 11% used), and detailed routing took 857 s with no violation.

4. Sign-off of the trial
========================

The sign-off command gave SIGNOFF FAIL with 28 passed. The one failure was
the goals check, on the pending row of the clock power goal, under which
nothing failed any more (the row is gone since commit e110b19). Its
figures are given in the following table, beside release 1.3's.

=================================  ==============  ================
Figure (sign-off)                  Release 1.3     Run 17
=================================  ==============  ================
clock network power                43.04 mW        16.69 mW
rest of the block                  89.55 mW        90.26 mW
total power at the workload        132.59 mW       106.95 mW
setup, ``func``, slow corner       +0.157 ns       +0.015 ns
hold, fast corner                  +0.050 ns       +0.041 ns
static IR drop                     0.143%          0.102%
placed cells, cell area            68,733;         68,555;
                                   1,021,003 um2   967,667 um2
DRC, LVS, antennas, routing        pass            pass
=================================  ==============  ================

The project's own checks passed, and each bad case failed as it should.
The clock report read insertion 1.900 ns, skew 0.214 ns, balance
0.040 ns and worst clock-pin slew 0.134 ns. ``make clock-power`` split
sign-off's 16.6909 mW with no difference. The phase-step runs on the
netlist gave 15 cycles with every verdict as on RTL.

5. What failed, and what followed
=================================

The first ECO judge on the routed database stopped: "7498 loaded drivers
without parasitics in 5_2_eco" (STA-1652, pin clock_gated_189:10 not
found). Every net of the new tree had its driver's name, so the SPEF
reader took the net's nodes for the instance's pins. Commit a96380a names
each such net after its driver with ``_out``. For the trial only, a
script renamed the 1,102 nets in the routed database so that the stages
after routing could run; run 18 builds the names in the tree step.

The route stage's antenna repair gave one net 9 loads, and release 1.3's
timing ECO, kept to clear it, routed every net again. It also put in 366
balancing cells (its arrivals on the routed wires spanned 1.670 to
1.947 ns) and took setup from +0.094 to +0.015 ns. Run 18 carries the
fanout split after both antenna repairs and the ECO that routes only the
nets it changes and is judged on clock power (plan, section 12.3).

The rest of the block came out 0.19 mW under its goal of 90.45 mW, a
narrow margin. Not run here: ``--release``, and CI on this tree.
