.. ===========================================================================
.. 2026-12-25-run13-rev2-eco.rst  Revision 2 ECO, first sign-off
.. ===========================================================================

======================================================
swordfish-demod run 13, revision 2 ECO, 2026-12-25
======================================================

1. Run
======

Run 13 is the first functional ECO of revision 2 (plan, section 13) on a
clean rebuild of release 1.2, with its sign-off. It has three parts.

* The base: ``make final NUM_CORES=8`` in a clean checkout of commit
  341d64f, whose stage inputs are those of release 1.2 (7c41352), from
  11:03 to 12:22 (1 h 19 min, sharing the machine with other jobs).
* The ECO: ``make rev2-plan`` and the ECO's first step (``eco/eco.tcl``)
  through ``make rev2-eco`` at commit 1422a70. The routing rounds, the
  merge, the report and GDS steps and the judge then ran with the
  recipe's own commands by hand, because the routing step was changed
  twice while it ran: rounds 1 to 3 at commit 1846eef and rounds 4 to 6 at
  commit bf7d0f0. It was therefore not one ``make`` run.
* The sign-off: ``make signoff-rev2 NUM_CORES=8 VIEWS_RUN="run 13"`` at
  commit 77c70e7, on the configuration ``signoff/swordfish_demod_rev2.toml``.

2. The base repeats to its final database
=========================================

The clean rebuild wrote the same files as run 12 (release 1.2) from the
netlist to the final database, which the following table gives by the
first 16 digits of each file's SHA-256 sum. The GDS files differ in their
bytes. They were not compared as layouts.

===================  ==================  ==================
File                 Run 12              Run 13
===================  ==================  ==================
``1_2_yosys.v``      9776ec7e70c038ba    9776ec7e70c038ba
``4_cts.odb``        660fc6b1d8ba2ef7    660fc6b1d8ba2ef7
``5_1_grt.odb``      6d3365f055d5c4a7    6d3365f055d5c4a7
``5_2_route.odb``    4b341a9e3902295c    4b341a9e3902295c
``5_3_fillcell.odb`` 20f6e66ece5123fb    20f6e66ece5123fb
``6_final.odb``      b58371c9b9646da8    b58371c9b9646da8
``6_final.v``        edb0b90e45b23209    edb0b90e45b23209
===================  ==================  ==================

Together with the two checkouts of release 1.2's own record (one of each
form of ``5_1_grt.odb``, both with routed database 4b341a9e3902295c),
three clean checkouts in three folders wrote the same routed and final
database.

3. Plan and ECO
===============

The patched RTL's synthesis (``make rev2-synth``, in the patched copy)
came out the same in two folders. ``eco/derive.py`` found 21 compare
points new or changed and planned 55 cells (2 scan flip-flops, 53 gates),
5 pins to move and 255 nets whose pins change (plan, section 13.4). A
first plan, taken on run 12's database as a trial, copied three shared
pairing gates; the copies put a ``nand2_1`` and an ``inv_1`` on the
pairing's worst path, and the judge read -0.568 ns there. The plan now
moves the two pins that read ``CODE_AIDED`` in place, which a simulation
of every compare point confirms.

The ECO's first step wrote the following lines (``eco.log``).

.. code-block:: text

   filler_removed 88
   cells_added 55
   clock_leaf code_aided_request$_DFF_PN0_ clknet_5_24__leaf_clock_tap_clk_core_channel_018802_regs clk_core ungated sinks 5
   clock_leaf u_register_bank.control_auto_code_aided$_DFFE_PN0P_ clknet_2_3__leaf_clock_tap_clk_axil_north_west_118806_regs clk_axil ungated sinks 6
   rewire u_register_bank.s_axil_rdata[0]$_DFF_PN0_/D eco_net_4
   rewire u_register_bank.s_axil_rdata[1]$_DFF_PN0_/D eco_net_23
   rewire u_register_bank.s_axil_rdata[3]$_DFF_PN0_/D eco_net_37
   rewire _211182_/B code_aided_request
   rewire _211325_/B code_aided_request
   gates_removed 46
   scan code_aided_request$_DFF_PN0_ chain 6 after u_recovery.u_code_aided_derotator.upper_half_2\[11\]$_DFF_PN0_ before u_recovery.u_carrier_nco.u_table.sine_negative$_DFF_PN0_ 8.1 um
   scan u_register_bank.control_auto_code_aided$_DFFE_PN0P_ chain 7 after u_register_bank.aw_index\[2\]$_DFFE_PN0P_ before u_register_bank.w_data\[14\]$_DFF_PN0_ 6.2 um
   repair_cells 0
   cells_moved 0

The 46 removed cells are the 41 gates that the plan derives and the
buffers and antenna diodes of the base on their nets. The repair before
routing found no setup violation on the new cells (placement estimates,
0.4 ns margin) and added no cell; the hold misses it reported are on base
paths under placement estimates, which it may not change.

The clock leaves' other sinks moved by at most 5 ps, read on each
database's own extraction at the slow corner (``eco/leaf_report.tcl``).

=================================================================  ==========  ==========
Sink                                                               Base (ns)   Rev. 2 (ns)
=================================================================  ==========  ==========
``clk_core`` leaf: ``upper_half_2[9..11]``, ``phase_1[23]``         2.076-2.077 2.081-2.082
``clk_core`` leaf: ``code_aided_request`` (new)                    --          2.082
``clk_axil`` leaf: ``w_held``, ``s_axil_wready``, ``s_axil_bvalid``,  2.097-2.098 2.100
``request_status_clear[0..1]``
``clk_axil`` leaf: ``control_auto_code_aided`` (new)                --          2.099
=================================================================  ==========  ==========

4. Routing
==========

The router, started in a session of its own, routes every regular net
again: a first trial on run 12's database routed all 2.45 m of the
block's wire for 189 changed nets and began with 1,784 violations. The
routing step therefore holds every other net as a special net with its
wires copied as special wires. Detailed routing stopped with signal 11 in
``dbITerm::setAccessPoint`` until the pins' preferred access points were
taken off first, and the router removed the held nets' own wires from its
database, so the routed nets are merged into the repaired database
(``eco/merge.tcl``). The rounds gave the following figures.

=====  ===========  ===================  ====================
Round  Nets routed  Router violations    Held nets released
=====  ===========  ===================  ====================
1      250          38                   14
2      264          22                   6
3      270          10                   0
4      270          5                    65
5      335          6                    53
6      388          12                   (last round)
=====  ===========  ===================  ====================

Rounds 1 to 3 released only the held nets named in a violation, and
placed antenna diodes after detailed routing, which took round 3 from 5
to 15 violations. Rounds 4 to 6 released every held net within 2 um of a
violation. 70 nets whose wires lay over a new cell's pin were routed
again from the first round.

5. Timing
=========

The ECO's judge on its own extraction (``eco_extract.tcl``) read the
following, against release 1.2's sign-off figures.

=======================  ===============  ===============
Reading                  Release 1.2      Run 13
=======================  ===============  ===============
setup, ``func``          +0.160 ns        +0.163 ns
setup, ``shift``         +2.010 ns        +2.009 ns
hold, both modes         +0.050 ns        +0.047 ns
fanout violations        0                6
=======================  ===============  ===============

The worst ``func`` path is release 1.2's, from
``u_delay_line.u_run_queue.head[1]`` to
``u_delay_line.u_pairing.code_aided_mode``. The new read data cones meet
setup with 2.281 ns to spare (``s_axil_araddr[7]`` to
``s_axil_rdata[3]``).

6. Sign-off
===========

The sign-off of revision 2 gave SIGNOFF FAIL. It passed lock, design,
bench (16 of 16), coverage, mutants, gate simulation, RTL and equivalence
(6 of 6: the ECO's netlist against the resynthesized patched RTL), every
timing group (slack 39 of 39), crossings, placement, grid, IR drop, power
and antennas. It failed on the following items.

* ``electrical``: 6 fanout pins over 8, the base gates ``_175385_``,
  ``_175738_``, ``_174228_``, ``_174249_``, ``_174278_`` and
  ``_175303_`` (address decodes of the read data), to which several new
  gates connect. Every net of those signals already had 8 loads, and the
  script then took the driver's own net.
* ``frozen``: the table excepted the 88 removed filler cells by name, and
  the check counts no filler cell, so it failed on 88 names that match no
  change. The placement (46 removed gates) and the clock tree (2 new
  sinks) held within the table's exceptions. With the table regenerated
  without filler (commit 5c3a4e7), ``--only frozen`` on run 13's database
  passed every frozen item.
* ``routing`` (43 Metal2 and 4 Metal4 spacing faults, 6 Metal3 shorts) and
  ``lvs`` (5 shorts, the same ones): the held wires were built from the
  path iterator's shapes, which leave out the router's patch rectangles,
  so the router routed through them. The short of ``isi_config[0]`` with
  ``_067383_`` lies on ``_067383_``'s Metal3 patch at 412.23 to 412.80,
  916.76 to 916.96 um.

* ``drc``: 44 faults of the kit's deck, M2.b (40) and M4.b (4), Metal2
  and Metal4 spacing at the same places.

The sign-off's ECO figures were 55 cells added, 46 removed, 0 resized, 0
moved and 422 nets rerouted, so the goals (at most 0, 110 and 510) held.
It read setup +0.163 ns (``func``, slow) and +2.009 ns (``shift``), hold
+0.051 ns (fast), power 132.59 mW (clock tree 43.05 mW), IR drop 0.143%,
68,726 placed cells, 133.01 Msym/s and a carrier loop of 15 cycles, with
coverage 98.87% and 96.30% and mutants 28 of 30 and 19 of 20. The own
checks on revision 2's netlist gave scan shift 8 of 8 (chains 6 and 7 one
cell longer) and the four-state reset check 19 of 19.

7. Fixes that followed
======================

* A full signal gets a copy of its driving gate for the new loads
  (``eco/eco.tcl``, commit 2e26285).
* The frozen table leaves filler out (commit 5c3a4e7).
* The held wires carry the router's patches, read from the wire's codes
  (109,737 patches on the held nets, commit f1c52b5).
* Antenna diodes go in on the global routes, ahead of detailed routing,
  and one that finds no free site is taken out again (commits bf7d0f0,
  9262adc).

Run 14 repeats the ECO with these fixes on a copy of run 13's base.
