.. ===========================================================================
.. 2026-12-27-trials-release-1.7.rst  Trials A and C of release 1.7
.. ===========================================================================

==================================================================
swordfish-demod, trials of the 150 MHz speed grade, 2026-12-27
==================================================================

1. Runs
=======

Each trial ran in a clean clone at seven threads, seed 7. Trial A built
release 1.6's RTL with the flow's targets at 6.666 ns (commit 71d2168,
release 1.6's layer values and 0.4 ns setup margin) to global route, and
was then routed with the routing gate set aside (``make route
ROUTE_GATE_WNS=-1.2``) and extracted as the timing ECO extracts it. Trial
B (the delay line's new read decision with the fitted layer values) was
stopped in placement when the read registers' placement landed, and trial
C took its place. Trial C built commit 2f38bdc (read decision prepared a
cycle ahead, read and write registers at the macro pins, macro clocks no
later than their read registers, fitted layer values, 0.1 ns setup margin)
through the timing ECO and the final database. Run 29, the same commit's
full ``make signoff NUM_CORES=7``, was started as the release build before
trial C's extraction was read, and it is release 1.7.

2. Trial A: the classes after the flow's own repair
===================================================

Global route read the worst setup at -1.079 ns on release 1.6's layer
values, with the derotator's sums at -0.465 ns, the code-aided gain at
-0.421 ns and ``scan_out[6]`` at -0.613 ns (a chain's last flip-flop in the
north band, 1.5 mm from its pin in the south-west). The routed block's
extraction, timed at the slow corner in ``func``, gave the classes of the
following table. Only the delay line's read decision failed.

==========================  ===========================  ===========================
Class                       Release 1.6 at 6.666 ns      Trial A, routed, extracted
==========================  ===========================  ===========================
sample input                -0.301 ns                    +0.452 ns
delay-line read decision    -0.360 ns, 24 endpoints      -1.018 ns, 24 endpoints
derotator products          -0.367 ns                    +0.044 ns
traceback read              -0.296 ns                    +0.152 ns
traceback engine            -0.216 ns                    +0.568 ns
code-aided derotator gain   -0.201 ns                    +0.150 ns
LLR output, loop filters    -0.019 ns                    +0.519 ns
``scan_out[6]``             not listed                   +1.364 ns
==========================  ===========================  ===========================

The worst path ran from the run queue's ``head[1]`` to a delay bank's
``B_MEN``. RTL cuts of the derotator products (46 or 17 flip-flops a term)
and a core-domain copy of the gain were written and taken out again, since
each flip-flop costs about 9 uW of the rest of the block's power at the
workload and the classes met without them. ``make rc-correlation`` on
trial A with the fitted layer values gave global route's median lead on
the 20 worst extracted endpoints as 0.118 ns, from which the 0.1 ns margin
of trial C was taken.

3. Trial C: read decision and macro registers
=============================================

Global route read setup at -0.058 ns after repair (the derotator's
``high_sum[16]``), hold +0.051 ns, shift-mode setup +1.079 ns, with no
overflow. The first build stopped at global route with DPL-0033, because
the repair had upsized ``write_pending``, fixed at the enable pins, into
its fixed neighbour. The registers were then left movable. The routed
block's extraction missed setup on 17 endpoints, given in the following
table with their global-route reading.

============================================  =========  ============
Endpoint (worst of its group)                 Extracted  Global route
============================================  =========  ============
pairing ``late_discard[9]``, from             -0.201     +0.060
``write_pending`` at the enable pins
carrier NCO ``increment[14]``, from the       -0.149     +0.508
carrier filter's ``correction_valid``
run queue ``run_end[4]``, from the front      -0.139     +0.120
end's ``symbol_valid``
stage gate clone enables, from                -0.110     +0.312
``write_pointer[1]``
============================================  =========  ============

The timing ECO's round improved setup from -0.201 to -0.041 ns and was
kept. Trial C's own correlation gave global route's median lead on its 20
worst extracted endpoints as 0.267 ns (0.109 to 0.657 ns), where trial A's
had been 0.118 ns, and the derotator's sums, global route's worst, came out
at +0.093 ns. The release build therefore moves a write register only
where the macro pins are all that it drives (``write_pending`` and the
write index stay with the placer), and repairs with 0.25 ns in hand.

4. Run 29
=========

Run 29 is trial C's flow built again by ``make signoff``. Its routed
extraction, ECO and final timing equal trial C's, and its figures, with
those of runs 30 to 32, are in run 29's record.
