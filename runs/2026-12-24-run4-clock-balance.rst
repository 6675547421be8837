.. ===========================================================================
.. 2026-12-24-run4-clock-balance.rst  Clock gate clones, balancing, first ECO
.. ===========================================================================

=====================================================
swordfish-demod run 4, clock balancing, 2026-12-24
=====================================================

1. Run
======

Run 4 took the frozen RTL from synthesis to GDS at 8 threads (11 for
detailed routing) and seed 7, from 22:27 to 23:36 on 2026-12-23, with
three changes to the clock tree stage (commit 62edb94). Clock gates with
more than 16 sinks were cloned for each group of nearby sinks before the
tree was built. A latency balancing pass put delay cells ahead of the
subtrees that arrived early. Timing repair ran without its rebuffer move.
Sign-off ran in three parts with their own output folders.

.. image:: img/run4_routed.png

2. Cause and fix
================

After the tree of run 3, the sink arrivals spread from 1.21 to 2.62 ns at
the slow corner (placement parasitics). The gated registers came last,
because each large gate sat at a leaf of its tap's tree with two to four
more levels behind it. Balancing alone brought the spread to 0.29 ns but
made setup worse (-0.69 to -0.89 ns before repair), because the gates
were then clocked a full nanosecond before the registers that launch
their enables:

.. code-block:: text

   Endpoint: u_delay_line.u_stage1_gate.u_cell (rising clock gating-check end-point)
       1.110   clock_channel21683/X
       1.804   clock_balance_1721712/X (sg13g2_dlygate4sd3_1)
       2.485   u_delay_line.u_run_queue.head[1]$_DFFE_PN0P_/CLK   (launch)
       9.033   u_delay_line.u_stage1_gate.u_cell/CLK              (capture, 1.515 in the cycle)
      -0.891   slack (VIOLATED)

Cloning put every gate at a leaf. The stock repair then reached 0.00 ns
after the tree, but a chain of 60 ``rebuffer`` cells on a side path cost
1.13 ns once placed. Without the rebuffer move the same database came to
-0.12 ns, with 0 rebuffer cells, and held it through hold repair and
legalization.

3. Results
==========

Timing, power and IR figures are sign-off's own, on its extracted
parasitics. The clock figures marked own come from
``scripts/clock_report.tcl`` on the flow's SPEF.

=====================================  ===============  ==============  ==============
Figure                                 Limit            Run 3           Run 4
=====================================  ===============  ==============  ==============
placed cells                                            64,707          64,361
cell area (no fill), um2                                960,763         966,415
setup slack, ``func``, slow            at least 0       -1.522 ns       -0.832 ns
setup endpoints missed, TNS            0                120, -88.6 ns   138, -43.2 ns
hold slack, fast                       at least 0       -0.007 ns       -0.022 ns
clock insertion, own                   2.7 ns           2.381 ns        2.379 ns
clock skew, all sinks, own             0.6 ns           1.364 ns        0.483 ns
``clk_axil`` balance, own              0.3 ns           0.128 ns        0.065 ns
port skew, ``clk_axil``                0.5 ns           0.634 ns        pass
clock slew, typical                    150 ps           218 ps, 31      235 ps, 14
power, workload                                         122.96 mW       125.31 mW
static IR drop                         2%               0.197%          0.151%
DRC, LVS                               pass             pass            pass
logic group, gate simulation           pass             pass            pass
scan shift, own (8 chains)             all              8 passed        8 passed
reset four-state check, own            all              19 passed       19 passed
=====================================  ===============  ==============  ==============

4. Reading
==========

The worst setup paths now start or end in the delay line. Their nets
leave the channel between the two delay rows and detour round the lower
row, because Metal5 runs along the rows and the macros block the layers
below. The extracted capacitance of such a net was five times its
placement estimate (245 fF for 53 fF), with 1.4 to 1.9 ns on each of three
weak drivers:

.. code-block:: text

   2   264.4705    1.6628    1.4445    3.6083 ^ u_delay_line.u_pairing.write_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   8   245.0681    1.5490    1.4506    5.0589 ^ fanout21659/X (sg13g2_buf_1)
   2   180.8373    2.2877    1.9177    7.5110 ^ _170659_/Y (sg13g2_nor2b_1)
                                      -0.8319   slack (VIOLATED)

The clock slew misses sit on one leaf net of the delay line's ``stage2``
gate clone, which spans 1 mm because those registers are scattered. Two
fixes followed: clones are also split by extent (150 um), and a timing ECO
now runs on the routed database with extracted parasitics.

A first ECO on this database took setup to -0.471 ns (45 endpoints, -7.15
ns) and cleared hold, but its repair judged new nets by wire-load models.
It put a ``sg13g2_buf_1`` 300 um south of the two macro pins that it drives,
which then read 1.94 ns of slew against 0.60, and one rerouted macro input
broke the antenna ratio (212 against 200). The ECO now estimates changed
nets from placement and repeats antenna repair up to three times.

A second ECO trial on the same database, with those changes, read in
sign-off:

=====================================  ===============  ==============  ==============
Figure                                 Run 4            First ECO       Second ECO
=====================================  ===============  ==============  ==============
setup slack, ``func``, slow            -0.832 ns        -0.471 ns       -0.358 ns
setup endpoints missed, TNS            138, -43.2 ns    45, -7.15 ns    36, -3.04 ns
hold slack, fast                       -0.022 ns        pass            pass
antenna                                pass             1 net           pass
slew over the limit, slow              9 pins           29 pins         3 pins
=====================================  ===============  ==============  ==============

The worst path left is pure logic, from ``pair_age`` in the delay line to
``low_product_1`` in the code-aided derotator: a 32 x 5 multiply whose
carry chain of about 30 NAND stages takes 5.9 ns between the registers.
Repair by sizing does not reach it. Three delay-bank ``A_DIN`` pins still
miss the macros' slew limit on nets that detour round the lower row.

5. Not run or open
==================

* The extra DRC rules were not run. ``make signoff`` as one run was not
  run on this database.
* The ECO trial was judged by timing and layout only; its GDS went through
  no deck.
