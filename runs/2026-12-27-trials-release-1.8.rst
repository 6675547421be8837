.. ===========================================================================
.. 2026-12-27-trials-release-1.8.rst  Trials and stopped builds of release 1.8
.. ===========================================================================

==================================================================
swordfish-demod, trials of release 1.8, 2026-12-27
==================================================================

1. Runs
=======

Release 1.8 widens the pairing's counts to 24 bits and gates the
data-path values that core and AXI4-Lite registers sample (plan, sections
7.5 and 8). Before the release build (run 37), two trials and four
builds read the new RTL at placement, global route and sign-off. Each ran in a clean clone,
seed 7, on this machine (15 cores, 48 GiB), beside the others as the table
gives.

==========  =========  ========  ===========================  =====================================
Build       Commit     Threads   Stage reached                Result
==========  =========  ========  ===========================  =====================================
trial F     cf38503    4         placement                    clear-pin check at placement
trial G     29b0fee    4         global route                 func -0.509 ns, shift -6.953 ns
run 33      29b0fee    7         global route, gate           stopped at the gate (-0.509 ns)
run 34      e0f09da    7         global route, gate           func -0.393 ns, shift -0.475 ns
run 35      ee3709b    7         sign-off                     150 MHz -0.114 ns, 133 MHz PASS
run 36      8deb2dd    5         timing ECO, stopped          -0.147 ns after the ECO
run 37      0836074    7         sign-off                     release 1.8 (its own record)
==========  =========  ========  ===========================  =====================================

Release 1.7's RTL was placed as well (commit 0c0e64d, the head of release
1.7, flow of run 29) to read the clear-pin paths before the change, and
its build was stopped after placement.

2. Clear-pin paths at placement
===============================

``scripts/clear_arc_timing.tcl`` on placed databases, with placement
estimates and ideal clocks, at 6.666 ns and the slow corner, gave the
worst live endpoints of the following table (setup, ns).

=============================  ===========================  ===========================
Source to class                Release 1.7 RTL              Trial F (cf38503)
=============================  ===========================  ===========================
data path to core registers    -1.083 (``SYMBOLS`` from     none left
                               the detector's LLR valid)
data path to a clock gate      -0.423 (``SYMBOLS``' gate)   none left
data path to AXI4-Lite         +0.332 (read data)           none left
data path to ports             +0.027 (sample ``tready``)   none left
core to AXI4-Lite read data    -0.862 (through the          -2.687 (through the
                               enable register)             merged copy)
core to ports                  -1.166 (sample ``tready``)   -4.513 (sample ``tready``)
AXI4-Lite to core registers    +1.744                       +1.220
live misses                    66                           34
=============================  ===========================  ===========================

Release 1.7 also missed on the LLR port register through the FIFO's count
(-0.236 ns to ``m_axis_llr_tdata``) and on ``LOCK_LOST`` (-0.819 ns),
which the issue's case names. In trial F the data path's gates left no
live endpoint, but synthesis had merged the enable register into its new
copy, so the copy drove the whole reset tree and the core reset's paths
through it reached the read data and the sample ``tready``. Both registers
now carry keep, and the gates take the core reset net as well (29b0fee).

3. Global route of the new RTL
==============================

Trial G (29b0fee) read func setup -0.509 ns after the repair at global
route. The paths are given in the following table.

=======================================================  =========  ==================================================
Endpoint                                                 Setup      Cause
=======================================================  =========  ==================================================
``u_code_aided_derotator.upper_half_2[15]``              -0.509     sum crosses the lower delay row, routed round the
                                                                    macro's west end (guide from y 1,062 um west to x
                                                                    562 um, down to y 878 um and back east, for a
                                                                    160 um span)
``u_delay_line.g_bank[1].u_low.u_macro/B_MEN``           -0.43      ``discard``'s 24-bit zero test shared with its
                                                                    borrow chain, 22 gates in a ripple
``u_pairing.late_discard[21]``                           -0.34      the same chain
=======================================================  =========  ==================================================

Its shift mode read -6.953 ns from ``rst_core_n`` to
``s_axis_sample_tready``: in ``test_mode`` the ready gate passed the reset
port, and the port bound of 6.6 ns met the 12 ns output delay of shift.
Commit e0f09da made both counts' zero tests registers and let the ready
register alone drive the port in ``test_mode``.

Run 34 (e0f09da) read func -0.393 ns at global route: the read decision
and the late count were gone, the derotator's sum crossed the delay row
again (``low_low[17]`` at y 1,077 um to ``upper_half_2[15]`` at y 869 um,
1.37 ns of wire), and ``discard``'s load from ``owed_next`` read -0.15
ns. Its shift mode read -0.475 ns from ``rst_core_n`` to a derotator
register's clear pin (6.76 ns against 6.6 ns; run 29 had +0.925 ns): the
gates of the values seen by the register bank loaded the data-path reset
tree, which was rebuilt out to the register bank. Commit ee3709b gave the
gates their own copy of the enable register, off the tree. Run 35 read
-0.145 ns and +1.457 ns at global route and went on to detailed routing.

4. Run 35 and run 36
====================

Run 35 (ee3709b) was signed off at both grades: 133 MHz SIGNOFF PASS (29
passed), 150 MHz setup -0.114 ns on 22 endpoints, worst from ``owed[2]``
through the owed count's saturation tests into the 24-bit add of
``discard``'s load (the timing ECO's round made it -0.128 ns and was
discarded). Three own checks failed. The Liberty check at the fast corner
missed on ``s_axis_sample_tready`` (hold slack 0.427 ns in the view
against 0.230 ns in the block), because the model writer gives a port one
arc from its latest path and the ready gate's copy reached the port
through the ``test_mode`` term 0.19 ns after the ready register. The
clear-pin check missed on the AXI4-Lite read data through the owed
count's clear (-0.116 ns), and on the sample ``tready`` through the
enable register's clear and the reset tree (-1.583 ns), a path that the
copy masks. Its bad case failed for the wrong reason (this OpenROAD has no
``set_annotated_delay``). Its netlist runs, the X-injection runs among
them, passed. Commit 8deb2dd forms ``discard``'s load beside the owed
count's step, 4907254 gives the ready gate's copy ``test_mode`` at its
input, e74d94e gates the ``OWED`` read with the core reset net and times
the core reset in two passes, and 0836074 makes the bad case an added
clock uncertainty.

Run 36 (8deb2dd, at five threads beside run 35's sign-off) read -0.110 ns
at global route, -0.390 ns routed (the derotator's sum across the delay
row again) and -0.147 ns after its timing ECO. It was stopped in its final
stage when run 37 started.

5. Not done
===========

The derotator's crossing of the delay row depends on where the placer
puts the sum's first stage. No placement constraint keeps it out of the
delay channel, so a later RTL change can bring it back.
