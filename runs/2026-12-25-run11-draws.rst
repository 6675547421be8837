.. ===========================================================================
.. 2026-12-25-run11-draws.rst  Modes in the flow, draws to global route
.. ===========================================================================

==========================================================
swordfish-demod run 11, draws to global route, 2026-12-25
==========================================================

1. Runs
=======

Run 11 is a set of clean clones, each taken through global route with
``make grt`` and seed 7, to judge the flow's timing modes and the RTL
changes of release 1.2 at the routing gate. A clean rebuild of release
1.1 (commit 4b1d8a9) had stopped at the gate in two checkouts of two, at
-0.255 and -0.202 ns, and the synthesized netlist differed from run to
run, so each build was a different placement (a draw). The clones are
given in the following table.

=====  ========  =======  =====================================================
Draw   Commit    Threads  Content
=====  ========  =======  =====================================================
A B D  2566579   4        release 1.1 RTL, flow timing the modes
E F G  d664350   4        A's flow, late count's incrementer split
S      2e9f95d   4        A's flow and RTL with the prefix adder change
J1     af276e7   8        late count selected by the run compare, prefix adder
J      274c705   8        final RTL, with the symbol count's prefix tree
K1-K3  5e25ad8   4        final RTL with release 1.1's prefix adder (scratch)
=====  ========  =======  =====================================================

Draws A, B and D, and E, F and G, each came from three clean syntheses of
one commit, whose netlists all differed (``sha256sum`` of
``1_2_yosys.v``). A fourth synthesis of 7cff43f had equalled one of the
first three and is not counted. Draw J1 was stopped after the clock tree.

2. Modes in the flow
====================

The flow read the functional constraints with ``scan_en`` and
``test_mode`` free, so repair, the gate and the ECO judge timed paths from
them at the functional period. No mode has those paths: ``func`` holds
both pins at 0 and ``shift`` at 1 with a 40 ns period. Timing repair, the
gate and the judge now hold them at 0, and hold of ``shift`` is repaired
once more with both at 1. Electrical repair still sees them free. A first
attempt held them for every step, and the resizer then left ``scan_en``
unbuffered on 6,037 pins, where the antenna check stalled for over 15
minutes. The gate also reads ``shift`` at 40 ns in a session of its own.

On draw A's global-routed database, the same estimates read as follows.

================================  ===========  =========================================
Reading                           Setup (ns)   Worst path
================================  ===========  =========================================
test pins free (the old reading)  -5.210       from ``test_mode`` (TNS -2,951 ns)
``func`` case analysis (gate)     +0.297       ``ki_shift[1]`` to ``correction[31]``
                                               in the carrier filter
``shift`` at 40 ns                +1.318       ``rst_core_n`` to ``pair_soft[1]``
================================  ===========  =========================================

On run 10's routed database, whose worst path is a functional one, both
readings of the ECO judge give +0.243 ns, from ``symbol_valid`` to the
carrier NCO's ``increment[21]``, against +0.263 ns at the sign-off after
the ECO. The gate's figure read again in a session of its own on
run 10's global-routed database is +0.089 ns, equal to the flow's.

The three draws of the release 1.1 RTL with the new flow gave the
following figures, against the two clean rebuilds of release 1.1.

====================================  ============  ==========  ==========  ==========
Figure (ns)                           1.1 rebuilds  A           B           D
====================================  ============  ==========  ==========  ==========
clock tree, after repair              -0.143        +0.31       +0.39       +0.40
                                      -0.139
global-route gate, ``func`` setup     -0.255        +0.297      +0.070      +0.091
                                      -0.202
global route, ``func`` hold (fast)    not read      +0.054      +0.065      +0.068
global route, ``shift`` hold (fast)   not read      +0.083      +0.068      +0.071
global route, ``shift`` setup         not read      +1.318      +1.669      +2.034
====================================  ============  ==========  ==========  ==========

Every draw passed the gate with no overflow. The worst functional
endpoint of B and D was the pairing's late count:

.. code-block:: text

   A  u_recovery.u_carrier_filter.ki_shift[1] -> u_recovery.u_carrier_filter.correction[31]   +0.297
   B  u_delay_line.u_run_queue.head[1]       -> u_delay_line.u_pairing.late_discard[10]      +0.070
   D  u_delay_line.u_run_queue.head[1]       -> u_delay_line.u_pairing.late_discard[9]       +0.091

3. The pairing's late count
===========================

B's path ran through 26 cells with nets of 0.01 to 0.08 pF, so it is
logic, not placement: the run compare on the queue's head slot (a 4-to-1
select of ten bits and a ten-bit compare), the arrival decision, and an
incrementer whose direction the decision chose, 2.3 ns after the decision.
Draw S, the prefix adder change alone, missed the gate on the same path by
0.152 ns, with every other endpoint at +0.27 ns or better.

Commit d664350 formed the increment and the decrement ahead of the
decision. Its three draws missed the gate (E -0.025, F -0.245, G -0.217
ns), again on ``late_discard``: area mapping had folded the decision back
into the selects, and the path still had 35 cells. Commit af276e7 forms
the count's next value for both outcomes of the run compare from the
early signals, keeps both bit by bit, and keeps the compare, which then
only selects.

Draw J1 (af276e7) moved the pairing off the top of the list, but the
clock tree stage read -1.72 ns: the status block's symbol count, two
16-bit increments with the upper one stepping on the lower one's
all-ones, had been mapped as a ripple chain of 32 NAND and inverter
stages. Area mapping takes the block's longest cone as its target, and
with the pairing's cone shorter the count's cone was no longer on it.
Commit 274c705 steps the count through a kept 32-bit prefix tree. Both
increments were shown equal over every 32-bit count by a SAT miter (run
by hand; it fails when the carry into the upper half is left out).

Draw J, the final RTL, gave the following figures, equal in both clean
checkouts of run 12.

=====================================  ==========
Figure (ns)                            Draw J
=====================================  ==========
clock tree, after repair               +0.41
global-route gate, ``func`` setup      +0.258
global route, ``func`` hold (fast)     +0.055
global route, ``shift`` hold (fast)    +0.058
global route, ``shift`` setup          +1.506
=====================================  ==========

The final RTL's synthesis repeats, so its draws are equal. To see how
its margin holds against placement, three more draws (K1 to K3) took the
final RTL with release 1.1's prefix adder, whose synthesis still varies,
from a scratch commit (5e25ad8, not on main). Their three netlists
differed, and they gave the following figures.

=====================================  ==========  ==========  ==========
Figure (ns)                            K1          K2          K3
=====================================  ==========  ==========  ==========
clock tree, after repair               +0.40       +0.40       +0.40
global-route gate, ``func`` setup      +0.107      +0.234      -0.012
global route, ``func`` hold (fast)     +0.054      +0.051      +0.051
global route, ``shift`` hold (fast)    +0.054      +0.074      +0.071
=====================================  ==========  ==========  ==========

.. code-block:: text

   K1  u_delay_line.u_run_queue.head[1]  -> u_delay_line.u_pairing.zero_count[2]            +0.107
   K2  s_axis_sample_tvalid              -> u_front_end.u_sample_input.extended[101]        +0.234
   K3  u_delay_line.u_run_queue.count[1] -> u_delay_line.u_pairing.zero_count[1]            -0.012

``late_discard`` no longer binds in any draw, but the same run compare
still reaches the pairing's other registers (``zero_count`` through the
read enable, and ``code_aided_mode``, run 12's worst at +0.160 ns), and K3
missed the gate there by 0.012 ns. All three had no overflow. The three
draws of one RTL with different instance orders do not yet all pass the
gate, so the pairing's run compare is the next stage to shorten.

4. Repeat
=========

The prefix adder change (design review, section 3, change 2) makes
synthesis repeat. Draw J (a clean checkout in a folder of its own, 8 threads) and the
release build of run 12 (another folder, 8 threads) wrote the same
``1_2_yosys.v``, and every database from synthesis through the clock
tree had the same ``sha256sum``.

.. code-block:: text

   9776ec7e70c038ba  1_2_yosys.v          same
   8d94dc0a34eb6032  1_synth.odb          same
   5dc3f527a62ddb6e  2_1_floorplan.odb    same
   1b91d84ee6d7cee0  2_4_floorplan_pdn.odb, 3_1, 3_2   same
   331aecc6bfa735f0  3_3_place_gp.odb     same
   e4779a11fe28fde9  3_4_place_resized.odb  same
   5c5ac8f718831324  3_5_place_dp.odb     same
   660fc6b1d8ba2ef7  4_1_cts.odb          same
   6d3365f055d5c4a7  5_1_grt.odb          differs (fb77a9929158f690)
   7645b5df6e96cead  5_1_grt.sdc          same

The two global-routed databases differed in 417 bytes of 61,411,152. The
DEF written from each, every global-route guide in database order, every
pin's preferred access point, the SDC and the gate figures were equal.
The global-route step was then run again in draw J's folder from its own
clock-tree database, at 8 threads, and it wrote the release build's sum
(6d3365f055d5c4a7) and the same gate figures. A third clean checkout of
7c41352 in another folder, taken through global route for the release
(run 12), wrote fb77a9929158f690
again. Over five runs of the step from one clock-tree database, three
wrote one database and two the other, with equal gate figures in all five
and equal sums at every earlier stage. Everything that the later stages
read from it (routes, placement, access points) was equal where it was
compared. The differing bytes were not traced to an object. Equal sums
through the clock tree hold for every checkout, but the global-route step
does not repeat byte for byte.

5. Open
=======

Draw K3 missed the gate by 0.012 ns on the pairing's ``zero_count``; the
run compare into the read enable and the mode's fallback cause was not
restructured. The draws were taken through global route only. The release build's
later stages are in run 12's record. The global-route step wrote one of
two databases, 417 bytes apart, in five runs from one input, and the cause
was not found.
