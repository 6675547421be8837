.. ===========================================================================
.. 2026-12-26-run18-release-1.4.rst  Release 1.4: revision 2 from RTL
.. ===========================================================================

=======================================================================
swordfish-demod run 18, release 1.4 (clock power recovered), 2026-12-26
=======================================================================

1. Run
======

Run 18 is one ``make signoff NUM_CORES=8`` in a clean clone of commit
e110b19 in a folder of its own (/work/rel18, beside the project's
checkout, so that the lock is compared), with an empty build folder,
started at 02:41 UTC. Nothing was advanced or resumed. It built revision 2
from rtl/ to GDS and the hand-off views, ran the sign-off command with
``--record``, and then every own check and its bad case. An earlier start
of the same commit in a folder under /var/cache was stopped after one
minute, in synthesis, because the lock's relative path did not exist
there. It wrote to the same log file, which holds one stray line
``rc=2`` amid the route stage's output that no step of run 18 prints.

The stages took the times in the following table (wall clock, 8
threads).

==========================================  ===================
Stage                                       End (UTC)
==========================================  ===================
synthesis                                   02:42
floorplan and placement                     02:46
clock tree                                  02:47
global route, repair and gate               02:52
detailed route, antenna repair, split hook  03:06
timing ECO (stopped, see 4), fill, final    03:11
hand-off views                              03:14
sign-off (``--record``)                     03:38
own checks and bad cases                    03:55
==========================================  ===================

``signoff run signoff/swordfish_demod.toml --release`` on run 18's build,
in the same clone, gave SIGNOFF PASS with 30 passed.

2. Clock tree and global route
==============================

The tree step and the balancing pass gave::

  Clock: 127 clock gates in 580 groups, 127 driving their registers, 453 through a leaf buffer
  Clock: cells below the taps: sg13g2_slgcp_1 580 sg13g2_buf_4 876 sg13g2_buf_8 199 sg13g2_buf_16 27
  Clock balance: 5632 sinks from 1.410 to 1.995 ns, target 1.995 ns, quantum 0.100 ns
  Clock balance: 118 cells inserted
  Clock balance: 5632 sinks from 1.806 to 1.995 ns, target 1.995 ns, quantum 0.100 ns
  Clock balance: 57 cells inserted

The clock-tree stage repeated run 17's last trial to the cell. Global
routing ended with no overflow. The antenna repair at global route gave
one net 9 loads, and the new fanout step split it::

  Fanout after antenna repair: 1 nets above 8 loads
  Fanout after split 1: 0 nets above 8 loads
  GRT gate: setup WNS 0.145 ns, gate 0 ns; shift-mode setup WNS 1.720 ns

Detailed routing ended with no violation after 13:42, and the hook after
its antenna repair found no net above the limit.

3. Sign-off
===========

The sign-off command gave::

  SIGNOFF PASS swordfish_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.4 is compared with release 1.3 (run 15) in the following table.
Power is at the workload, typical corner, and the clock network's
components come from ``make clock-power``, which accounted for sign-off's
``clock_power_mw`` with no difference in both runs.

===========================================  =================  =================
Figure                                       Release 1.3        Release 1.4
===========================================  =================  =================
total power                                  132.59 mW          106.14 mW
clock network (goal at most 25.0 mW)         43.04 mW           15.88 mW
rest of the block (goal at most 90.45 mW)    89.55 mW           90.26 mW
sequential                                   40.77 mW           40.58 mW
combinational                                26.71 mW           27.62 mW
macros                                       22.06 mW           22.06 mW
clock: register and SRAM clock pins          2.68 mW            2.68 mW
clock: wire                                  3.53 mW            3.22 mW
clock: clock gates                           1.58 mW (385)      2.36 mW (580)
clock: delay cells                           0.44 mW (193)      0.34 mW (175)
clock: dummy loads                           1.14 mW (371)      none
clock cells, ``buf_16`` / ``buf_8`` /        1,946 / 17 /       48 / 199 /
``buf_4`` / gates / delay / dummy            0 / 385 / 193 /    876 / 580 / 175 /
                                             371                0
setup, ``func``, slow corner                 +0.157 ns          +0.099 ns
setup, ``shift``, slow corner                +2.010 ns          +2.313 ns
hold, ``func`` / ``shift``, fast corner      +0.050 / +0.050    +0.058 / +0.067
clock-gate enables, worst setup              +0.720 ns (1.2)    +0.804 ns
insertion, skew, ``clk_axil`` balance (own)  2.287, 0.385,      1.903, 0.287,
                                             0.056 ns           0.097 ns
worst clock-pin slew, slow corner (own)      0.103 ns           0.135 ns
static IR drop                               0.143%             0.101%
placed cells, cell area                      68,733;            68,184;
                                             1,021,003 um2      964,898 um2
===========================================  =================  =================

The worst setup paths are::

  release 1.3  +0.157 ns  u_delay_line.u_run_queue.head[1] -> u_delay_line.u_pairing.code_aided_mode
  release 1.4  +0.099 ns  u_delay_line.u_run_queue.head[1] -> u_delay_line.g_bank[0].u_low.u_macro/B_MEN
  release 1.4  hold +0.058 ns  u_delay_line.write_data[34] -> u_delay_line.g_bank[0].u_high.u_macro/A_DIN[2]

Three figures went the wrong way. Setup fell by 0.058 ns: the launching
register is clocked at 1.75 ns at the end of the band's four levels of
eight loads each, while the delay bank's ``B_CLK`` arrives at 1.64 ns
through the channel's lighter tree, and the 5% derate widens the gap on
both sides. The balancing pass holds every sink within its quantum on
placement parasitics, and the routed wires moved the two apart by another
few tens of picoseconds. The rest of the block rose by 0.71 mW, almost all
in combinational logic: the folded RTL's new synthesis has 533 more logic
cells, and the integrators' prefix trees that it keeps (plan, section
14.6) are wider than the ripple chains that area mapping had made of them.
The clock gates draw 0.78 mW more, because the 127 gates now stand in 580
places so that each drives one leaf group. The worst clock-pin slew rose
from 0.103 to 0.135 ns, within the 0.15 ns target, since the leaves are
``buf_4`` cells with up to eight loads instead of ``buf_16`` cells.

The project's clock report gave the arrivals per tap region shown below
(slow corner, extracted; shortened to the clk_core taps). A positive gap
is a gated sink later than every ungated one of its tap.

================  ==============  ==============  ========
Tap region        ungated (ns)    gated (ns)      gap (ns)
================  ==============  ==============  ========
band_north_0      1.616 - 1.741   1.649 - 1.727   -0.014
band_north_2      1.652 - 1.785   1.658 - 1.770   -0.016
band_south_0      1.666           1.616 - 1.768   +0.102
band_south_3      1.629 - 1.761   1.661 - 1.793   +0.032
channel_2         1.688 - 1.808   1.683 - 1.697   -0.112
north_west_0      1.796 - 1.892   1.801 - 1.903   +0.011
================  ==============  ==============  ========

4. The timing ECO
=================

The repair session of the timing ECO added 364 balancing cells (the
routed arrivals spanned 1.666 to 1.950 ns), 5 hold buffers and one
electrical repair buffer, and its first routing round stopped::

  ECO route: routed_nets 852
  [INFO DPL-0034] Detailed placement failed on the following 2 instances: ANTENNA_27 ANTENNA_28
  [ERROR DPL-0036] Detailed placement failed.
  ECO round discarded: ECO stopped with a tool error

The antenna repair of the routing step places its diodes with its own
legalizer in a database that the fill step has already filled, with every
other cell locked, and found no free site within its window for two of
them. As the stage provides for a tool error, the routed database was
filled without the round, so run 18's final database is its routed
database. The round had no failing class to clear (fanout, slew,
capacitance, setup and hold all passed on the routed extraction: setup
+0.099 ns, hold +0.058 ns), and its 364 delay cells would have raised the
clock network's power by more than the 0.2 mW bar, so the judge would have
refused it.

The routing step was fixed after this run (commit ce1ef59, plan section
14.5): it takes the filler out of a window around the sink pins of every
net that violates the antenna rule before the repair. The whole round
then ran on a copy of run 18's build: three routing rounds (852, 889 and
892 nets; 40, 3 and 0 violations), four diodes 4.4 to 12.1 um from their
pins, no other instance moved. It raised setup to +0.404 ns and the clock
network to 16.20 mW from 15.42 mW (default activity), and the judge
refused it::

  ECO judge: restore, clock power up 0.785 mW (15.419 to 16.204 mW) with no class cleared

A build with the fix is expected to refuse the round in the same way and
to write run 18's final database again; that was not run. The merged
database of the trial was not signed off.

5. Own checks
=============

Every own check passed and every bad case failed as it should: scan shift
through 8 chains, the reset four-state check (19 outputs), the phase-step
runs on the netlist with slow SDF (15 cycles in both cases, every
candidate's verdict as on RTL), the clock report, the abstract and both
Liberty views, and the clock power split.

Not run here: CI on the release commit itself. It passed on commits
b980a05 and d0518b9 (8.8 min each at 4 threads, clean clone, empty HOME),
which differ from e110b19 in texts, comments of two flow hooks and the ECO
record's log name.
