.. ===========================================================================
.. 2026-12-25-run15-release-1.3.rst  Release 1.3: base and revision 2 ECO
.. ===========================================================================

====================================================================
swordfish-demod run 15, release 1.3 (revision 2 ECO), 2026-12-25
====================================================================

1. Run
======

Run 15 is one ``make -j2 signoff NUM_CORES=8`` in a clean clone of commit
e7ec8ba in a folder of its own, with an empty build folder, started at
18:26 UTC. Nothing was advanced or resumed. It built release 1.2 from its
RTL, signed it off, applied revision 2's ECO to its final database,
signed revision 2 off, and ran every own check and its bad case on both.
At 19:17, while the base's timing ECO step routed, the clone was moved
forward to commit 92393b2, which changes only the pending list (revision
2's rows removed, since a trial had left nothing failing under them), the
plan's text and run 14's record; no stage of the build reads any of them,
and the sign-offs ran at 92393b2.

Two earlier starts did not finish and are not runs: one of commit ec86028
was stopped during the base's timing ECO step when the trial below showed the
held wires' patches on the wrong layers (fixed in c658713), and one of
c658713 stopped in synthesis, where under ``make -j2`` the flow linked the
netlist while Yosys still wrote it (STA-1398; the flow now runs one job at
a time, commit e7ec8ba).

2. The routing step's fixes
===========================

Run 14 left 5 routing faults, 6 M2.b markers, one antenna ratio of 225.5
and 724 rerouted nets against the goal of 510. Three changes to
``eco/route.tcl`` and ``eco/merge.tcl`` followed, each tried on run 14's
repaired database (``7_3_eco_repair.odb``) before this run:

* A held net is released for the next round only when a violation of the
  router names it (and, for a violation that names no held net, the held
  nets with a wire on its layer within 0.5 um), instead of every held net
  within 2 um on any layer. The first trial routed 264, 283 and 288 nets in
  three rounds (20, 5 and 0 violations), against 264, 445, 612 and 719 in
  run 14; its third round ran twice, since the first stopped on a diode
  that the repair after detailed routing leaves FIRM (ODB-0360), which
  the step now sets PLACED before moving it.
* The antenna repair's legalizer put a diode 84 rows from its pin, since
  the held nets' special wires on Metal1 read as blockages over every
  cell and the rows are filled. Each new diode now takes the nearest run of
  filler beside its net's sink, with no held Metal1 wire within 0.2 um;
  the filler is taken out, and the merge step takes the same filler out
  of the repaired database before it fills the gaps again.
* The first trial's sign-off found 2 Metal2 spacing faults where the
  router had reported none: each lay between a routed via and a patch of a
  held net. A wire's path code carries its layer's database id, and the
  step had read it as the layer's number, so every one of the 109,737
  patches went onto the cut layer above its metal. The step now reads the
  id and stops on a patch that reads as on any other than a routing layer.
  The second trial, with all three changes, passed every sign-off check
  except the pending rows that no longer had a failure under them.

3. Release 1.2 (the base)
=========================

The base build wrote the same synthesized netlist, floorplan,
``5_2_route.odb`` (sha256 4b341a9e3902295c...), ``6_final.odb``
(b58371c9b9646da8...) and ``6_final.v`` as runs 12 and 13.
``signoff run signoff/swordfish_demod.toml -j 7 --record`` gave SIGNOFF
PASS, 29 passed, with setup +0.159625 ns (``func``) and +2.009826 ns
(``shift``) at the slow corner, hold +0.050175 ns at the fast corner,
132.57 mW and IR drop 0.143%, as in run 12.

4. ECO
======

The plan (``make rev2-plan``) derived what runs 13 and 14 derived: 2
scan flip-flops and 53 gates to add, 5 pins to reconnect and 21 compare
points new or changed, 12 of them by a leaf substitution. The ECO's first
step (``eco/eco.tcl``) wrote the following lines, the same as run 14's:

.. code-block:: text

   cells_added 55
   clock_leaf code_aided_request$_DFF_PN0_ clknet_5_24__leaf_clock_tap_clk_core_channel_018802_regs clk_core ungated sinks 5
   clock_leaf u_register_bank.control_auto_code_aided$_DFFE_PN0P_ clknet_2_3__leaf_clock_tap_clk_axil_north_west_118806_regs clk_axil ungated sinks 6
   clone eco_clone_1 of _175339_ for _087310_
   fanout_full carrier_frequency\[1\] register
   clone eco_clone_2 of _175348_ for _087318_
   clone eco_clone_3 of _175738_ for _087695_
   clone eco_clone_4 of _175385_ for _087355_
   clone eco_clone_5 of _174249_ for _086240_
   clone eco_clone_6 of _175303_ for _087274_
   rewire u_register_bank.s_axil_rdata[0]$_DFF_PN0_/D eco_net_4
   rewire u_register_bank.s_axil_rdata[1]$_DFF_PN0_/D eco_net_23
   rewire u_register_bank.s_axil_rdata[3]$_DFF_PN0_/D eco_net_37
   rewire _211325_/B code_aided_request
   rewire _211182_/B code_aided_request
   gates_removed 46
   scan code_aided_request$_DFF_PN0_ chain 6 after u_recovery.u_code_aided_derotator.upper_half_2\[11\]$_DFF_PN0_ before u_recovery.u_carrier_nco.u_table.sine_negative$_DFF_PN0_ 8.1 um
   scan u_register_bank.control_auto_code_aided$_DFFE_PN0P_ chain 7 after u_register_bank.aw_index\[2\]$_DFFE_PN0P_ before u_register_bank.w_data\[14\]$_DFF_PN0_ 6.2 um
   repair_cells 0
   cells_moved 0
   filler_removed 96

The routing step held every other net with its wires and 109,667 to
109,737 patches (none unread, all on routing layers) and ended in its
third round:

=====  ===========  ======================================  ========
Round  Nets routed  Router violations by iteration          Released
=====  ===========  ======================================  ========
1      264          376, 157, 134, 39, 28, 28, 21 ... 20    19
2      283          388, 197, 162, 9, 5 ... 5               5
3      288          373, 149, 129, 11, 0; after the          --
                    diodes 4, then 0
=====  ===========  ======================================  ========

Each round's global route found one antenna violation (the read data bit
3's new net), whose diode went one row below
``u_register_bank.s_axil_rdata[3]$_DFF_PN0_`` (the legalizer had put it
at 339.84, 948.78 um, 84 rows away). After the third round's detailed
route one net was left over the ratio; two diodes went beside
``code_aided_request$_DFF_PN0_``, the router cleared the 4 violations that
they brought, and no antenna violation was left. The merge step copied
288 routed nets and 3 diodes into the repaired database, took out the 4
filler cells under the diodes and filled the gaps. The ECO's own judge on
its extraction read setup +0.157 ns (``func``) and +2.010 ns (``shift``),
hold +0.049 ns, and no slew, capacitance or fanout violation.

The clock leaves' other sinks moved by at most 3 ps, read with
``eco/leaf_report.tcl`` on each database's own extraction at the slow
corner (release 1.2's extracted after the run with the ECO's extraction
script):

===================================================================  ===========  ===========
Sink                                                                 Base (ns)    Rev. 2 (ns)
===================================================================  ===========  ===========
``clk_core`` leaf: ``phase_1[23]``, ``upper_half_2[9..11]``          2.076-2.077  2.078-2.079
``clk_core`` leaf: ``code_aided_request`` (new)                      --           2.079
``clk_axil`` leaf: ``w_held``, ``s_axil_wready``, ``s_axil_bvalid``  2.097-2.098  2.099-2.100
``clk_axil`` leaf: ``request_status_clear[0..1]``                    2.097        2.100
``clk_axil`` leaf: ``control_auto_code_aided`` (new)                 --           2.099
===================================================================  ===========  ===========

5. Revision 2's sign-off
========================

``signoff run signoff/swordfish_demod_rev2.toml -j 7 --record`` gave
SIGNOFF PASS, 30 passed (not applicable: rebuilt, levels, faults, record),
with the figures given in the following table beside release 1.2's from
the same run and run 14's.

===========================  ==================================  ===================  =================
Item                         Release 1.2 (run 15)                Revision 2 (run 15)  Run 14
===========================  ==================================  ===================  =================
setup, ``func``, slow        +0.160 ns                           +0.157 ns            +0.156 ns
setup, ``shift``, slow       +2.010 ns                           +2.010 ns            +2.010 ns
hold, ``func``, fast         +0.050 ns                           +0.050 ns            +0.050 ns
hold, ``shift``, fast        +0.050 ns                           +0.050 ns            +0.050 ns
worst setup path             ``head[1]`` to ``code_aided_mode``  the same             the same
clock insertion, skew (own)  2.287, 0.386 ns                     2.287, 0.385 ns      2.287, 0.385 ns
power (clock tree)           132.57 (43.04) mW                   132.59 (43.04) mW    132.60 (43.05) mW
IR drop                      0.143%                              0.143%               0.143%
placed cells                 68,715                              68,733               68,733
cell area                    1,020,778 um2                       1,021,003 um2        1,021,003 um2
wire length                  2,442,044 um                        2,448,939 um         --
cells added, removed         --                                  61, 46               61, 46
cells resized, moved         --                                  0, 0                 0, 0
nets rerouted                --                                  328 (goal 510)       724
routing faults, DRC          0, 0                                0, 0                 5, 6 (M2.b)
antennas                     pass                                pass                 225.5 on 1 net
LVS, equivalence, frozen     pass, pass, --                      pass, pass, pass     pass, pass, pass
===========================  ==================================  ===================  =================

The worst setup path of both is the base's: the run queue's ``head[1]``
into the pairing's ``code_aided_mode`` (+0.1596 ns in release 1.2, +0.1570
ns in revision 2, whose request flip-flop now drives one input of that
path's last gates). The worst hold endpoint is
``u_recovery.u_code_aided_derotator.data_delay[226]`` from
``u_delay_line.pair_zd_i[10]`` at +0.0503 ns. The 61 added cells are the
plan's 55 and 6 copies of address decode gates whose signals had no load
to spare; the 46 removed are the plan's 41 dead gates and the buffers and
diodes of the base on their nets; sign-off counted the 3 new diodes in
neither. The frozen check passed with 46 placement and 2 clock-tree
exceptions, the ones that ``eco/frozen_table.py`` wrote into the
configuration from run 13's lists.

6. Own checks
=============

``make signoff`` ran every own check and its bad case on both databases
after their sign-offs, and ended with status 0 at 20:38 UTC (2 h 12 min
in all).

=========================================  ======================  ======================
Check                                      Release 1.2             Revision 2
=========================================  ======================  ======================
scan shift, 8 chains                       8 passed                8 passed (chains 6
                                                                   and 7: 753 and 336
                                                                   cells)
reset four-state check                     19 passed               19 passed
netlist phase-step, slow SDF               15 cycles in both       15 cycles in both
                                           cases, every verdict    cases, every verdict
                                           as on RTL               as on RTL
clock insertion, skew, ``clk_axil``        2.287, 0.386,           2.287, 0.385,
balance                                    0.063 ns                0.056 ns
abstract (LEF) check                       0 failures              0 failures
Liberty check, slow and fast               0 of 178 ports off      0 of 178 ports off
=========================================  ======================  ======================

Each bad case failed as it should on both (a broken scan chain 3, three
outputs unknown after reset, a phase-step stream of 16 cycles, a late
register that took insertion to 4.190 ns and skew to 2.011 ns, a pin on
the wrong edge and an obstruction on TopMetal2 in the LEF, a late output
in the Liberty view).

7. Release verdicts
===================

At commit c1bcca6 (run 15's recorded figures committed), in the same
clone and build: ``signoff run signoff/swordfish_demod_rev2.toml
--release -j 6`` gave SIGNOFF PASS, 31 passed (not applicable: rebuilt,
levels, faults), and ``signoff run signoff/swordfish_demod.toml
--release -j 4`` gave SIGNOFF PASS, 30 passed (not applicable: frozen,
rebuilt, levels, faults).
