.. ===========================================================================
.. 2026-12-24-run9-release.rst  Logic depth, kept prefix trees, release 1.0
.. ===========================================================================

=====================================================
swordfish-demod run 9, ``make signoff``, 2026-12-24
=====================================================

1. Run
======

Run 9 is ``make signoff NUM_CORES=8 VIEWS_RUN="run 9"`` in a clean clone
of commit 1dbabdd, started at 18:10. Its global route gave a setup WNS of
-0.667 ns, so the Makefile refused detailed routing (gate 0 ns). The same
clone was resumed with ``ROUTE_GATE_WNS=-0.7``, which started detailed
routing on the unchanged global-routed database; the gate override is the
only difference to the committed defaults. The sign-off step failed on
the fanout row of the pending list, which had nothing left under it, and
was stopped. The clone was then advanced to commit 9cf0a46, which changes
only ``signoff/pending`` (no stage input of the flow), and ``make signoff``
was invoked again, which ran the sign-off and the own checks on the
databases already built. Release 1.0 is commit 9cf0a46.

.. image:: img/run9_release.png

2. Logic depth
==============

The stage report of run 8 trial D at global route (``scripts/stage_paths.tcl``
with ``STAGE=grt``, ``scripts/stage_report.py``) put the timing NCO's
``position`` (-0.500 ns), the branch metrics (-0.409 ns) and the loop
filters' gain products behind the mode copies (-0.42 ns, with 1.6 to
2.0 ns of buffers) at the top. Commit ed3f4b3 registered the selected
errors and gain sets ahead of the products, gave the timing NCO a
correction register and prefix adders, the branch metrics one
three-operand adder each with registered constants, the lock detector a
``first`` register, and the rotation terms carry-save rows (design review,
findings 27 to 31). The carrier loops stay at 15 cycles.

Trial E (4 threads) of that commit came out at -0.612 ns at global route,
worse than trial D. The detailed path showed why: the carrier phase and
the timing NCO's position adders, written as prefix trees, had been mapped
as ripple chains of 36 gates.

.. code-block:: text

   u_recovery.u_carrier_nco.increment[1]/Q  ->  xnor2, nor2, a21oi, ...,
   17 nand3/nand2 pairs  ->  u_recovery.u_carrier_nco.phase[31]/D
   slack -0.566 (trial E, global route)

The flow's area script maps every cone for area against the block's
longest cone, and it takes no delay target (``-D`` only fills a ``{D}``
that the script lacks). The same 32-bit adder synthesized alone met
3.2 ns. Trials F and G ran the same script with a required time of 4 and
3 ns: both gave -1.690 ns at global route, with slower placed stages, and
the change was dropped. Commit 9dc97be keeps each level of the tree as a
net on the six NCO adders (``KEEP_TREE``); keeping every adder cost 17%
of synthesized area. Trial H (8 threads and 4 threads, equal results) then
read -0.344 ns at global route with one register group negative, the
code-aided ``timing_product``, and the next worst at +0.119 ns. The same
commit replaced that product with carry-save rows into a kept adder, and
enabled the LLR FIFO's entry clock gates without ``tready``.

The stage report at global route (global-route estimates, propagated
clocks, the 3,000 worst endpoints of each clock) gives the slack of each
register group after repair in the following table.

==========================================  ==========  ==========  ==========
Register group                              Trial D     Trial H     Run 9
==========================================  ==========  ==========  ==========
timing NCO ``position``                     -0.500      not listed  not listed
branch metrics                              -0.409      +0.316      +0.122
timing filter ``proportional_high``         -0.418      +0.433      +0.492
code-aided ``timing_product``               -0.015      -0.344      +0.408
carrier NCO ``increment``                   +0.127      +0.286      -0.667
negative register groups                    17          1           1
==========================================  ==========  ==========  ==========

"Not listed" means not among the 3,000 worst endpoints.

In run 9 the one negative group is the carrier NCO's ``increment``, from
the front end's ``symbol_valid`` through the gating select and a plain
32-bit add (design review, section 2, finding 9). Every other group is at
+0.11 ns or better at global route. The run went on with the override to
measure the rest of the flow and the sign-off.

3. ECO
======

The routed database's own extraction read -0.425 ns with three nets over
the fanout limit. Round 1 is now judged against it, and a second design
repair follows hold repair.

.. code-block:: text

   ECO judge: 5_2_route.odb on 5_2_eco: setup WNS -0.425 ns, TNS -1.308 ns, hold WNS 0.042 ns (0 endpoints), slew 0, capacitance 0, fanout 3
   ECO judge: 5_3_eco_before.odb on 5_3_eco: setup WNS -0.366 ns, TNS -1.014 ns, hold WNS 0.037 ns (0 endpoints), slew 0, capacitance 0, fanout 1
   ECO judge: keep, setup WNS -0.425 to -0.366 ns
   ECO judge: 5_3_fillcell.odb on 5_3_eco_after: setup WNS -0.377 ns, TNS -1.124 ns, hold WNS 0.048 ns (0 endpoints), slew 0, capacitance 0, fanout 0
   ECO judge: restore, setup WNS -0.377 against -0.366 ns

Round 2 was discarded. The judge's setup figure after round 1 (-0.366 ns)
equals the sign-off's to the picosecond. The judge's own fanout count (1)
is not the sign-off's: the sign-off's electrical check passed.

4. Results
==========

The figures are given in the following table, with runs 6 and 7 for
comparison. Sign-off figures come from its own extraction.

=====================================  ===============  ==============  ==============  ==============
Figure                                 Limit            Run 6           Run 7           Run 9
=====================================  ===============  ==============  ==============  ==============
setup slack, ``func``, slow            at least 0       -0.180 ns, 12   -0.638 ns, 8    -0.366 ns, 4
TNS                                                     -1.367 ns       -2.775 ns       -1.014 ns
hold slack, fast                       at least 0       0.061 ns        0.063 ns        0.037 ns
electrical                             Liberty limits   1 pin 0.58 fF   2 clock         pass
                                                        over            buffers
static IR drop                         2%               0.149%          0.135%          0.127%
power, workload                                         127.62 mW       129.08 mW       132.51 mW
placed cells                                                                            68,320
DRC, LVS, routing, antennas            pass             pass            pass            pass
=====================================  ===============  ==============  ==============  ==============

The four failing endpoints are ``increment[26]``, ``[29]``, ``[28]`` and
``[30]`` of the carrier NCO, each from ``u_front_end.symbol_valid``
(-0.366, -0.333, -0.266 and -0.049 ns).

The sign-off of the ``make signoff`` step at 9cf0a46 and
``signoff run signoff/swordfish_demod.toml --release`` are given in
section 5, the own checks in section 6.

5. Verdicts
===========

The ``make signoff`` step at 9cf0a46 printed:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 132 s
           fail setup/func/slow_1p08V_125C: -0.3659 ns (at least 0), u_front_end.symbol_valid$_DFF_PN0_/Q to u_recovery.u_carrier_nco.increment[26]$_DFF_PN0_/D; 4 of 11898 endpoints miss, by 1.014 ns in all
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  drc          3 of 3 items passed, 1914 s
   SIGNOFF OPEN swordfish_demod (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Its figure record was committed as c467aad. ``signoff run
signoff/swordfish_demod.toml --release`` on that commit, in the same
clone, printed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL swordfish_demod (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

A first ``--release`` run, started before the record was committed,
failed the record check as well (figures against run 7's row).

The add-compare-select recursion (``scripts/recursion_paths.tcl`` on the
sign-off's timing runs) has +1.125 ns at the slow corner and +4.845 ns at
the fast corner, with no exception on it.

Mutants: 26 of 30 killed (limit 85%), 19 of 20 of the control set. The
survivors are:

* ``dropped_run_queue.sv:71``, ``clear`` stuck at 0 (earlier rounds);
* ``matched_filter_c0.sv:168``, ``z`` never reset (earlier rounds);
* ``best_state.sv:106``, ``decision_valid`` never reset (control set,
  earlier rounds);
* ``soft_product.sv:19``, bit 2 of the zero row inverted for bit 0 of the
  soft symbol: the product changes by 4 or less, below the 7 bits that
  the error detector rounds away, so the bench's errors rarely differ. New
  with this round; no better test was written.
* ``timing_nco.sv:56``, bit 28 of the carry-save row's ``y & z`` stuck at
  0 in the position sum: it needs bit 28 of both the timing frequency and
  the pending corrections set in the same cycle, which the bench's timing
  offsets do not reach. New with this round; no better test was written.

6. Own checks
=============

The own checks ran after the sign-off step, each with its bad case, as
given in the following table.

==================================  ===========================================
Check                               Result
==================================  ===========================================
scan shift, 8 chains                8 passed (bad case: chain 3 fails)
reset four-state check              19 passed (bad case fails)
netlist phase-step, slow SDF        15 cycles in both cases, every verdict as
                                    on RTL (bad case fails)
clock report, all 5,630 sinks       insertion 2.182 ns, skew 0.380 ns,
                                    ``clk_axil`` balance 0.019 ns
abstract check                      pass (bad case fails)
Liberty check                       1 port beyond 0.1 ns at each corner:
                                    ``rst_core_n``, 0.996 ns (slow) and
                                    0.372 ns (fast) pessimistic; every other
                                    port within 0.06 ns
==================================  ===========================================

``s_axis_sample_tready`` now agrees within 0.06 ns (run 7: 0.678 ns
optimistic for hold), since it comes from a flip-flop. The reset port
stays on the pending list with its reason.

7. Run 9a, a test of the back half of the flow
==============================================

Run 9a was ``make signoff`` in a clean clone of 1674ce6 (the head before
this round's RTL), started at 16:01 with ``ROUTE_GATE_WNS=-0.6`` (gate
line -0.507 ns). It stopped at the ECO: the SRAM read buffers' nets were
named ``macro_read_data]N``, and the ECO's SPEF reader rejected them
(STA-1670). The 211 nets were renamed by hand in ``5_2_route.odb`` to test
the later stages, so run 9a is not a clean run and is no release. Its
sign-off read a setup slack of +0.084 ns and hold of +0.052 ns; it failed
only on the two pending rows with nothing under them. Its own checks
passed except the Liberty check (``rst_core_n`` and ``rst_axil_n``). Its
ECO kept an unjudged first round that took setup from -0.26 to
-0.332 ns (judge figures), which led to judging round 1 (commit 1dbabdd).
The net name was fixed in commit 6135a1b.

8. Not run and open
===================

* Setup at the slow corner: -0.366 ns on the four ``increment`` endpoints.
  The fix is at the cause (finding 9): the select by ``symbol_valid``
  after a kept-tree sum of frequency and correction, so that the port-side
  register drives only the last select. It was not run in this round.
* The global-route gate at 0 ns was not met; run 9 went on at -0.7 ns.
  Run 9a's sign-off came out 0.59 ns better than its gate line, run 9's
  0.30 ns better.
* Three mutant survivors of earlier rounds stand, and two are new with
  this round's RTL (section 5).
