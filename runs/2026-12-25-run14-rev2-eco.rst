.. ===========================================================================
.. 2026-12-25-run14-rev2-eco.rst  Revision 2 ECO, second attempt
.. ===========================================================================

======================================================
swordfish-demod run 14, revision 2 ECO, 2026-12-25
======================================================

1. Run
======

Run 14 repeats revision 2's ECO with the fixes that run 13's sign-off
called for (run 13's record, section 7), on a copy of run 13's base
build, whose final database is release 1.2's to the byte. It is
``make rev2-eco NUM_CORES=7`` in a clean checkout of commit 2e26285 for
the plan and the ECO's first step. The first routing round stopped when
antenna diodes found no free site (DPL-0036), so the routing ran again
from the repaired database by the recipe's commands at commits 9262adc and
f1c52b5: one round of 12 iterations, then, to finish sooner,
two of 6 and a last one of 10, followed by the merge, the report and GDS
steps and the judge. The sign-off ran at commit 52b8f2b. It is therefore
not one ``make`` run either.

2. ECO
======

The plan was run 13's (55 cells, 255 nets). The first step wrote the same
lines as in run 13, with six copies of base gates whose signals had no net
with room for a new load, and one signal driven by a register, which
cannot be copied and kept its driver's net:

.. code-block:: text

   clone eco_clone_1 of _175339_ for _087310_
   fanout_full carrier_frequency\[1\] register
   clone eco_clone_2 of _175348_ for _087318_
   clone eco_clone_3 of _175738_ for _087695_
   clone eco_clone_4 of _175385_ for _087355_
   clone eco_clone_5 of _174249_ for _086240_
   clone eco_clone_6 of _175303_ for _087274_
   gates_removed 46
   repair_cells 0
   cells_moved 0
   filler_removed 96

3. Routing
==========

The held wires now carry the router's patches (108,261 to 109,737 of them
in the rounds, none left unread). Correction, found after this run: the
routing step read each patch's layer from the path code as a layer
number, while the code carries the layer's database id, so every patch
went onto the cut layer above its metal and the router did not see it as
metal. Run 15's routing step reads it by id and stops on a patch that
reads as on any other than a routing layer. The rounds gave the following figures,
the router's violation count after each iteration among them.

=====  ===========  ====================================  ==========
Round  Nets routed  Router violations by iteration        Released
=====  ===========  ====================================  ==========
1      264          391, 168, 146, 34, 23 ... 20           181
2      445          584, 270, 213, 49, 30, 28, 28          167
3      612          664, 291, 253, 43, 16, 16, 13          107
4      719          739, 285, 279, 12, 6 ... 5; after      (last)
                    the antenna diodes 30, then 10
=====  ===========  ====================================  ==========

Releasing every held net within 2 um of a violation brought the router
to 5 violations in the last round, but it took the routed nets from 264
to 719, past the goal of 510. The antenna diodes placed after detailed
routing raised the count from 5 to 30, and the incremental route brought
it back to 10; one antenna violation remained.

4. Timing
=========

The judge on the ECO's own extraction read setup +0.156 ns (``func``) and
+2.010 ns (``shift``), hold +0.044 ns in both modes, and no slew,
capacitance or fanout violation: the copies cleared the six fanout pins of
run 13.

5. Sign-off
===========

``signoff run signoff/swordfish_demod_rev2.toml -j 8`` gave SIGNOFF FAIL,
25 passed, with the figures given in the following table beside run 13's
and release 1.2's.

===============================  ===============  ===============  ===============
Item                             Release 1.2      Run 13           Run 14
===============================  ===============  ===============  ===============
setup, ``func``, slow            +0.160 ns        +0.163 ns        +0.156 ns
setup, ``shift``, slow           +2.010 ns        +2.009 ns        +2.010 ns
hold, fast, both modes           +0.050 ns        +0.051 ns        +0.050 ns
clock insertion, skew (own)      2.287, 0.386 ns  2.287, 0.384 ns  2.287, 0.385 ns
power (clock tree)               132.57 (43.04)   132.59 (43.05)   132.60 (43.05)
IR drop                          0.143%           0.143%           0.143%
placed cells                     68,715           68,726           68,733
cells added, removed, moved      --               55, 46, 0        61, 46, 0
nets rerouted                    --               422              724
fanout pins over 8               0                6                0
routing faults                   0                47 + 6 shorts    5
DRC (kit's deck)                 0                44               6 (M2.b)
LVS                              pass             5 shorts         pass
antennas                         pass             pass             1 net, 225.5
frozen                           --               fail (filler)    pass
equivalence                      pass             pass             pass
===============================  ===============  ===============  ===============

Every check other than the following passed: bench (16 of 16), coverage,
mutants (28 of 30, 19 of 20), gate simulation, RTL, equivalence, the
timing groups, crossings, placement, grid, power, IR drop, electrical,
LVS, frozen and the figure record.

* ``antenna``: ``eco_net_23`` (the new cone into read data bit 1) on
  Metal4, ratio 225.53 at ``u_register_bank.s_axil_rdata[1]$_DFF_PN0_/D``
  against 200. Both the diode before detailed routing and the one after
  found no free site beside the register (DPL-0036), since the rows there
  are filled.
* ``routing`` and ``drc``: 5 Metal2 spacing faults and 6 M2.b markers, at
  the same places, between changed nets and held base wires (for example
  ``_026278_`` and the ``clk_axil`` leaf ``clknet_leaf_0_..._018807`` at
  264.785, 992.178 um).
* ``goals``: 724 nets rerouted against 510.
* ``lvs`` and ``electrical`` failed only on pending rows that no longer
  had a failure under them; the rows were removed.

The own checks on run 14's netlist gave scan shift 8 of 8 and the reset
check 19 of 19, and the clock report insertion 2.287 ns, skew 0.385 ns and
``clk_axil`` balance 0.048 ns. The phase-step runs on the netlist, the
abstract and Liberty checks were run on run 13's netlist and views (phase
step 15 cycles in both cases, every verdict as on RTL), not on run 14's.

``signoff run signoff/swordfish_demod_rev2.toml --release`` at commit
c216927 on the same database gave SIGNOFF FAIL, 27 passed, with routing,
antenna, DRC and the rerouted-net goal failed.

6. Next
=======

* Leave a free site beside the sink of each long new net when the new
  cells take their filler runs, so that a diode can be placed.
* Release fewer held nets: those whose wire lies within 2 um of a
  violation and on its layer, instead of on any layer, and give the router
  more iterations before a release (the last round reached 5 violations
  after 5 of 10 iterations).
* Run the ECO as one ``make signoff`` from a clean checkout.
