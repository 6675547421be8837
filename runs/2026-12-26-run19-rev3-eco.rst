.. ===========================================================================
.. 2026-12-26-run19-rev3-eco.rst  Revision 3 metal-only ECO on run 19's base
.. ===========================================================================

==================================================================
swordfish-demod run 19, revision 3 as a metal-only ECO, 2026-12-26
==================================================================

1. Run
======

Revision 3 was applied by ``make rev3-eco REV3_BASE_STAGE= REV3_PLAN_STAGE=``
to a copy of run 19's final database, the first base built with spare
cells (81 groups, 1,563 spare and tie cells). The copy was put into the
checkout's base results, so the base stages were not run by this
checkout, and the plan came from ``make rev3-plan REV3_BASE_DONE=`` on run
19's final netlist. OpenROAD ran on 4 threads. The stage was developed on
two stand-ins first: release 1.4's final database with two of its gates
renamed as spares, and run 19's routed database ahead of its own timing
ECO and fill.

2. Plan
=======

The plan has three flip-flops and 14 gates on 17 patch nets, tapping 14
base nets, and moves the data inputs of two read-data registers
(``s_axil_rdata[0]`` and ``s_axil_rdata[12]``) to patch nets. Its own
count is 57 changed nets, so the ``nets_rerouted`` goal is 114.

3. Assignment
=============

Flip-flops were assigned first and the gates then by the worst setup
slack at the sources of their base nets. The spares used are given in the
following table.

==========  ====  ===========================================
Kind        Used  Use
==========  ====  ===========================================
flop_axil   1     ``request_lock_lost_clear``
flop_core   2     ``lock_lost``, ``lock_lost_seen``
gate_axil   1     clock gate of the ``clk_axil`` flip-flop
gate_core   2     clock gates of the ``clk_core`` flip-flops
tiehi       2     the three gates' enables
nand2       2     patch gates
nor2        4     patch gates
inv         5     patch gates
o21ai       2     patch gates
a21oi       1     patch gate
buf         0
delay       0
diode       0
==========  ====  ===========================================

Every tapped net had room under the fanout limit of 8, so no spare
buffer was needed. The ``clk_axil`` flip-flop went into chain 7 after
``_225641_``, and both ``clk_core`` flip-flops into chain 6. No hold miss
was found on the placement estimates, so no delay cell was used. No cell
was added, removed, moved or resized. The step changed 53 nets, one of
which (a tie net whose loads all went to the patch) was left with one pin.

4. Routing
==========

The first attempt stopped in round 1. The new tie-high net of one clock
gate's enable shorted on Metal2 to a clock leaf (``clock_clk_core_l1_1447_out``)
that runs over the tie cell's pin, a tapped net came too close to another
clock buffer's output, and the rule that never releases a clock net
stopped the stage on the second:

.. code-block:: text

   violation type: Short
     srcs: net:eco_high_22 net:clock_clk_core_l1_1447_out
   violation type: Metal Spacing
     srcs: net:_081501_ net:clock_gated_816_out
   Error: route.tcl, 615 ECO route: clock net clock_gated_816_out would be released

Two changes followed (commit 4cf7737). The assignment adds 200 um to the
cost of a spare with a clock wire on Metal1 or Metal2 over one of its
pins, and a violation against a held clock net released the other held
nets beside it and failed only in the last round. The second attempt gave
the rounds in the following table. The first change stays. The second, in
the routing step, was taken out again after run 20, whose revision 3
routed without a clock conflict, because the routing step is also an
input of the base flow's timing ECO and release 1.5's base was built
without it.

=====  ===========  ==========  ========  ======================================
Round  Nets routed  Violations  Released  Held clock net in a violation
=====  ===========  ==========  ========  ======================================
1      53           9           8         ``clock_gated_816_out``
2      61           2           1         ``clock_gated_816_out``
3      62           1           0         ``clock_gated_816_out``
4      62           1           0         ``clock_gated_816_out``
5      62           1           0         ``clock_gated_816_out``
6      62           1           0         ``clock_gated_816_out`` (25 iterations)
=====  ===========  ==========  ========  ======================================

No antenna violation came up, so no jumper or spare diode was used. The
nine released neighbours are five tie nets of the used groups, two
configuration bits (``limits_config[28]`` and its neighbour) and two data
nets. The violation left is a Metal2 spacing of 0.035 um at the base pin
``_167965_/A2`` (``sg13g2_a22oi_1``) of the tapped net ``_081501_``, beside
the output of the clock buffer ``clock_gated_816``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_081501_ net:clock_gated_816_out
     bbox = (353.8600, 992.5250) - (354.0400, 992.5600) on Layer Metal2
   Error: route.tcl, 626 ECO route: violations with held clock nets remain: clock_gated_816_out

The net is tapped for the patch gate ``eco_13`` 150 um away, and the
routing step routes a changed net whole, so every base pin of the net
needs a new access beside the held clock wires. Rounds 3 to 6 repeated
the same route, because nothing was released. The stage therefore stopped
after its sixth round, and revision 3's merge, timing, report and GDS did
not run on this base. A further round of 25 iterations that kept the
base's preferred access points on the routed nets' base pins ended with
the same violation, and that change was not kept.

5. Timing
=========

The base was timed on its own extraction as sign-off extracts it. Its
figures are given in the following table, with OpenSTA's default activity
for the power.

=====  =============  ===========  =====================================
Mode   Setup WNS      Hold WNS     Slew, capacitance and fanout misses
=====  =============  ===========  =====================================
func   +0.174 ns      +0.038 ns    0
shift  +2.239 ns      +0.064 ns    0
=====  =============  ===========  =====================================

The clock network reads 16.196 mW of 324.921 mW at the typical corner.
Revision 3 itself was not timed, because its routing stopped. The only
timing of a patch on spares so far comes from the trial on run 19's routed
database with a hand-made plan of the same shape (three flip-flops, six
gates, on the same registers). On its own extraction the worst path
through the patch was a reset recovery check in both modes (+3.43 ns in
``func``), and the worst hold was the new scan link from the
``clk_axil`` spare flip-flop into its successor's scan input (+0.190 ns
in ``shift``):

.. code-block:: text

   ECO paths: func setup through the patch, slack 3.430 ns, u_core_reset.stage2_n$_DFF_P_/Q to spare_46_flop_core/RESET_B
   ECO paths: shift hold through the patch, slack 0.190 ns, spare_55_flop_axil/Q to _225583_/SCD

6. Layers
=========

On the trial the patch changed 48 nets (42 of its own and 6 released
neighbours) and the layers in the following table. No cell was added,
removed, moved or resized, and the grid's TopVia1 and TopMetal1 were not
touched.

============================  ===========================
Layer                         Nets with changed shapes
============================  ===========================
Metal1, Via1                  46
Metal2                        48
Via2, Metal3                  45
Via3, Metal4                  21
Via4, Metal5                  7
TopVia1, TopMetal1 and above  0
============================  ===========================

The stand-in on release 1.4 (two gates, six nets) went through the whole
stage, report and GDS included, and its GDS comparison changed Metal1 to
Metal4 and Via1 to Via3 only, in agreement with the databases.

7. Open items
=============

The following items are open.

- Revision 3 has no routed database on run 19's base. The fix that is
  next to try keeps a tapped net's base wire and routes only the new
  branch from it, so that the base pins keep their access. Another patch
  gate or tap for ``eco_13`` would move the conflict, not remove it.
- The timing of both modes, the clock power, the changed layers in the
  GDS and ``signoff run signoff/swordfish_demod_rev3.toml --only frozen``
  wait for that database. The spare map (``spare_map.csv`` in revision 3's
  results, 1,563 rows) was written from the assigned database by hand,
  since the stage writes it only at its end.
- The spare diode path of the antenna repair has not run, since no
  antenna violation came up on the stand-ins.
- The hold check before routing uses placement estimates for the new
  nets, and its return pass after routing has not been triggered.
