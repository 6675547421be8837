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
f1c52b5: one round of 12 iterations, then, to finish within the session,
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
in the rounds, none left unread). The rounds gave the following figures,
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

See section 6 (filled in when the sign-off ends).
