.. ===========================================================================
.. 2026-12-27-rc-calibration.rst  Global route's estimate fitted on run 28
.. ===========================================================================

=====================================================================
swordfish-demod, global route's estimate fitted on run 28, 2026-12-27
=====================================================================

1. Run
======

This measurement fits global route's layer values to release 1.6's routed
block and checks the clock power split's bad case on its sign-off folder.
No flow stage and no sign-off ran. ``RUN28`` stands for run 28's build
folder, and every figure is at the slow corner with ``func.sdc`` at
6.666 ns (run 28 was built at 7.518 ns, so only differences of slack are
compared across the two periods). The commands ran at two threads:

.. code-block:: text

   make rc-correlation RESULTS=$RUN28/flow/results/ihp-sg13g2/swordfish_demod/base RC_FIT=1
   make rc-correlation RESULTS=$RUN28/flow/results/ihp-sg13g2/swordfish_demod/base
   make clock-power clock-power-bad CLOCK_SIGNOFF=$RUN28/signoff/full

2. Cause
========

Run 28's routing gate read setup at -0.102 ns on global route's estimates,
and the extraction of the routed block gave +0.485 ns. The correlation
split global route's own estimate into lengths per layer and cuts, by
estimating once with each layer or cut at a unit value. Metal3 to Metal5
agreed with the routed wire, and Metal2 did not:

.. code-block:: text

   layer       estimate    routed
   Metal2       1401.2m    688.4m
   Metal3       1052.0m   1031.1m
   Metal4        301.8m    297.5m
   Metal5        322.7m    319.9m
   Via1          392191    211421

The estimate runs a stub from every pin to its gcell centre (7.2 um) on
Metal2 with a Via1 at the pin, so a net of three pins and 8 um of routed
wire (the median net under 5 fF) was estimated at 18 um. The layer values,
fitted per routed micron, were right for the wire and wrong for the stubs.

The correlation itself read the estimate from a guide file, which keeps
neither via layers nor pin positions. It gave -0.806 ns on the worst
endpoint, where the database's own guides, as the flow reads them, give
-0.954 ns (0.852 ns below run 28's -0.102 ns at 7.518 ns, which is the
period's difference). The correlation now estimates from the database.

3. Fix
======

``scripts/rc_correlation.py --fit`` fits each layer's capacitance and
resistance, and Via1's resistance, by least squares over every signal
net's extracted capacitance and summed resistance against the estimate's
own lengths and cuts. Via2 to Via4 stay at the extraction's 20 ohm,
because the placement estimate gives each pin their mean. A first fit that
moved them to 14.7 to 19.3 ohm read the placement estimate's summed
resistance 9% lower, and was replaced. The values in
``flow/scripts/set_rc.tcl`` are given in the following table.

=========  ==================  ==================  ===============
Layer      C (fF/um), before   C (fF/um), after    R after (ohm)
=========  ==================  ==================  ===============
Metal2     0.1787              0.1039              0.583 per um
Metal3     0.1708              0.1719              0.342 per um
Metal4     0.1453              0.1576              0.377 per um
Metal5     0.1765              0.1856              0.433 per um
Via1                                               12.9
Via2-4                                             20.0
=========  ==================  ==================  ===============

The figures before and after are given in the following table (extracted
over estimated, per signal net, and estimated less extracted slack).

==================================================  ==============  ==============
Figure                                              Before          After
==================================================  ==============  ==============
global route C, median and p90                      0.575, 0.952    0.807, 1.240
global route R, median and p90                      0.703, 0.967    0.902, 1.304
placement C, median and p90                         0.975, 1.349    0.975, 1.349
placement R, median                                 1.317           1.316
worst setup, global route (extraction -0.367 ns)    -0.954 ns       -0.670 ns
total negative setup, global route (extraction      -215.8 ns       -25.1 ns
-19.4 ns)
global route's lead on the 20 worst extracted       -0.151 ns       +0.085 ns
endpoints, median (min, max)                        (-0.681,        (-0.366,
                                                    +0.030)         +0.214)
global route's lead on its own 20 worst             -0.497 ns       -0.108 ns
endpoints, median
placement's lead on the 20 worst extracted          +0.094 ns       +0.094 ns
endpoints, median
==================================================  ==============  ==============

The worst endpoint on global route stays the derotator's
``u_w0_q.low_sum[16]``, now -0.670 ns against -0.320 ns extracted. By the
rule of plan section 12.2 the setup margin at the tree and at global route
would be 0.1 ns, against the 0.4 ns that the flow keeps.

4. Clock power split
====================

``make clock-power`` accounted for sign-off's 15.9362 mW with a difference
of 0.0000 mW. ``make clock-power-bad`` moved 0.0738 mW from
``clock_band19088`` to ``spare_0_gate_core`` and passed on this output:

.. code-block:: text

   CLOCK_POWER group_only count 0
   CLOCK_POWER walk_only count 0
   CLOCK_POWER signoff_report mw 15.9362
   CLOCK_POWER difference mw -0.0738
   FAIL the clock network does not account for sign-off's clock_power_mw

5. Not run
==========

The flow was not run with the new values. Global route's estimates on a
new placement, the repair that they lead to and the margin of 0.1 ns are
untried, so ``SETUP_SLACK_MARGIN`` stays at 0.4 ns. The fit rests on one
routed database of the specification's outline. ``make clock-power-bad``
is not among the own checks of ``make signoff``.
