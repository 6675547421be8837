.. ===========================================================================
.. 2026-12-23-first-pass.rst  First pass from placement to global route
.. ===========================================================================

======================================
swordfish-demod first pass, 2026-12-23
======================================

1. Run
======

The run started from the placed database of the committed flow (61,491
cells, 60.2% utilization) and took the stock clock tree, the post-tree
repair and global routing with the antenna hook, at 8 threads and seed 7.
It stopped before detailed routing, because setup was still 0.39 ns short
at global route and two faults of the floorplan scripts were found on the
way. The scripted trunk, the power grid fix and the pin fix were each tried
on copies of the placed and floorplan databases in a scratch work area, and
have not yet been through a flow run.

.. image:: img/first_pass_placed.png

2. Clock tree
=============

2.1 Stock tree
--------------

The tree builder put the 114 clock gates and the 12 SRAM clock pins of
``clk_core`` on one tree and the 2,117 ungated registers on another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 126 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2117 sinks.

To balance the register tree against the gates and their own trees, it
put a chain of seven delay buffers ahead of it, and with
``CTS_BUF_DISTANCE = 100`` most upper levels carry one or two repeaters.
A register of the delay line thus sees 21 buf_16 stages after the port
(2.89 ns), and the latest sink is a delay-line SRAM at 3.05 ns.
``clk_axil`` got a tree of its own with no delay, so it arrives 1.47 ns
before ``clk_core``.

2.2 Scripted trunk
------------------

``flow/scripts/cts.tcl`` places the trunk before the tree builder runs. A
root buf_16 at the southwest corner drives a trunk buffer on the west edge
at the centre line of the logic band (y 525.7 um), which drives two branch
buffers. One branch serves the band from its centre through four column
buffers. The other runs to the mouth of the delay channel (x 638.0 um,
y 1,090.1 um) and serves the channel through three column buffers, and the
north-west block through two buffers, so that it has as many stages as the
channel. Each of 13 regions gets a tap at the centroid of its sinks. The
tree builder then serves the tap nets and the 125 gated nets only.
``clk_axil`` has its own root and trunk with two extra stages.

The tool refused the tap nets at first, because ``insert_buffer`` marks its
buffers as timing cells and the tree builder then takes them for its own:

.. code-block:: text

   [WARNING CTS-0105] Net "clock_tap_clk_core_band_south_024551" already has
   clock buffer clock_tap_clk_core_band_south_024552. Skipping...

The script marks its buffers as netlist cells, after which all tap nets
were built.

2.3 Figures
-----------

The clock report counts 4,683 ``clk_core`` sinks (4,671 registers and 12
SRAM clock pins) and 335 ``clk_axil`` registers. The count of 4,695 read
before the tree held each SRAM pin twice, because the SRAM views declare
their clocks as registers, and the report now keeps each pin once.

The slow-corner figures of both trees, before repair and with placement
parasitics, are given in the following table.

======================================  ==========  ==========  =============  =======
Figure                                  Limit (ns)  Stock (ns)  Trunk (ns)     Verdict
======================================  ==========  ==========  =============  =======
insertion delay, latest sink            2.7         3.052       2.687          pass
skew over all sinks                     0.6         1.808       1.429          fail
``clk_core`` skew alone                 none        0.356       1.161
``clk_axil`` mean less ``clk_core``     0.3         -1.474      -0.339         fail
======================================  ==========  ==========  =============  =======

The trunk brings the insertion delay within the limit and improves all
three judged figures, but the skew is still twice the limit. Its sinks fall
into the groups given in the following table.

==================================  =====  ===================  ==============
Sinks                               Count  Means by tap (ns)    Range (ns)
==================================  =====  ===================  ==============
``clk_core`` ungated registers      2,117  1.73 to 2.03         1.71 to 2.12
``clk_core`` gated registers        2,554  1.87 to 2.45         1.77 to 2.69
SRAM clock pins                        12  1.64                 1.53 to 1.78
``clk_axil`` registers                335  1.80                 1.26 to 1.89
==================================  =====  ===================  ==============

A gated register waits for the gate and for the tree behind it, which the
tree builder does not balance against its neighbours on the tap. A second
attempt gave the clock gates taps of their own, and changed nothing
(2.710, 1.440 and -0.345 ns), so it was dropped. The next fix delays the
ungated registers and the SRAM pins of each tap by the measured gap, and
adds stages to the ``clk_axil`` trunk, after the tree is built. The stock
tree stays in this run's database.

3. Repair and global routing
============================

After the tree, ``post_cts.tcl`` repaired setup at the slow corner and hold
at both corners (407 hold buffers). The slow-corner reading with placement
parasitics is given in the following table.

=========  ========  ========  ===========================================================
Check      WNS (ns)  TNS (ns)  Worst path
=========  ========  ========  ===========================================================
setup      -0.30     -0.54     ``u_delay_line.pair_age[4]`` to the code-aided derotator's
                               ``low_product_1[11]``
hold       0.05      0.00
=========  ========  ========  ===========================================================

The next four paths start at ``u_delay_line.u_pairing.code_aided_mode`` and
end in the carrier and timing loop filters (-0.07 to -0.05 ns).

Global routing with the at-size adjustments (0.65, 0.50, 0.15 and 0.15 on
Metal2 to Metal5) ended with no overflow, and the incremental passes after
each repair added none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          160530         87555           54.54%             0 /  0 /  0
   Metal3          279044        141743           50.80%             0 /  0 /  0
   Metal4          396003         45198           11.41%             0 /  0 /  0
   Metal5          484869         64110           13.22%             0 /  0 /  0

Setup read -1.037 ns on global-route parasitics. The flow's repair took 12
minutes, inserted 902 buffers and resized 878 cells, and ended at -0.392 ns
(TNS -28.5 ns over 269 endpoints) in the code-aided derotator, with
``[WARNING RSZ-0062] Unable to repair all setup violations``. Hold ended
at -0.011 ns (``RSZ-0064``). ``antennas.tcl`` then found 62 antenna
violations and cleared them with 23 jumpers and 68 diodes at a ratio margin
of 30%. Global routing took 15 minutes 39 seconds.

4. Power grid
=============

The Metal5 straps over the rows had been dropped because of PDN-0179. Two
trials on the floorplan database showed the cause:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 154.7600) - (1780.8000, 170.3200)
   on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (1059.8400, 11.1200) - (1075.2000, 155.2000)
   on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

pdngen takes the offset to the strap centre. A strap that overlaps a rail
blocks that rail's via stacks to TopMetal1, and the rail is left
unconnected. With the straps at the middle of a row they clear both rails
by 0.89 um, and only the row pieces in the 20 um gaps between macros
remained. Those pieces hold no TopMetal1 strap, and pdngen cannot add one
across the Metal5 straps there. The gaps carry wires only, so
``rows.tcl`` cuts every row piece under 40 um. With both changes pdngen
completes on the floorplan database (335 rows, 3,026 Metal5 shapes on
VDD). The static IR drop has not been measured.

5. Pins
=======

Global routing reported ``[WARNING GRT-0036] Pin clk_core is outside die
area`` for all 180 pins. ``place_pin`` centres a pin on its location, so
each 1 um pin stood half outside the die edge. ``pins.tcl`` now places the
pins with ``-force_to_die_boundary``, which puts them inside the edge.

6. Open items
=============

The following were not done or failed in this pass:

* Detailed routing, fill, the GDS, the hand-off views and sign-off were not
  run, and there is no picture of a routed layout.
* The clock tree misses the skew limit (1.429 ns against 0.6) and the
  balance limit (0.339 ns against 0.3). The scripted trunk has not been
  through the post-tree repair or global routing.
* ``check_power_grid`` fails on both the old and the new grid, on Metal1
  shapes inside each SRAM that the check does not find connected. The
  cause has not been found.
* The power grid, row and pin changes take effect from the next flow run,
  which starts from synthesis because the flow settings changed.
