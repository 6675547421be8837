.. ===========================================================================
.. 2026-12-27-trials-release-1.9.rst  Stopped builds of release 1.9
.. ===========================================================================

==================================================================
swordfish-demod, trials of release 1.9, 2026-12-27
==================================================================

1. Runs
=======

Release 1.9 keeps release 1.8's RTL and changes the flow in three places
(plan, section 12). Repair bounds the reset assertion paths to the ports
(``flow/scripts/reset_budget.tcl``), the timing ECO's judge keeps a round
that improves a failing class for up to 1.0 mW of clock power, and, in
one of two candidates, the ECO repairs setup with 0.2 ns in hand in place
of 0.1 ns. Each candidate was one ``make signoff NUM_CORES=7`` in a clean
clone, seed 7, both side by side on this machine (15 cores, 48 GiB).

==========  =========  =================  ==============================  ===========================================
Build       Commit     ECO setup margin   Stage reached                   Result
==========  =========  =================  ==============================  ===========================================
run 38 A    03c32c6    0.1 ns             detailed routing, stopped       every reset bound near -2.5 ns
run 38 B    612a559    0.2 ns             detailed routing, stopped       same database as run 38 A
run 39      6b4e90c    0.1 ns             final, stopped in own checks    -0.142 ns routed, ECO round discarded
run 40      d47bff9    0.2 ns             sign-off                        release 1.9 (its own record)
==========  =========  =================  ==============================  ===========================================

Runs 39 and 40 differ only in the ECO's setup margin, so their databases
are the same up to the routed one. Both read +0.027 ns at the routing
gate, as run 37 had, and -0.142 ns on the routed extraction, worst
``u_detector.u_traceback.u_engine1.step2[4]`` to ``reliability[18]``.

2. Reset bounds
===============

Run 38 took the port's required time from the required property of the
path's last point. In the flow's sessions, with a scene for each corner,
that property reads 0, so every bound came out between -2.4 and -3.3 ns::

   Reset budget: u_core_reset.stage2_n$_DFF_P_/CLK to
   u_llr_output.m_axis_llr_tdata[5]$_DFFE_PN0P_/RESET_B, -2.473 ns

Repair at global route then sized the whole core reset branch to the LLR
port registers up to ``sg13g2_buf_16``, and both builds were stopped in
detailed routing (18:06 to 18:25 UTC). A standalone session on run 37's
global-route database, with one corner, had read the required time
correctly. From commit 6b4e90c the bound is the path's arrival plus its
slack. On run 38's global-route database the bound on
``m_axis_llr_tdata[5]``'s clear then read 2.64 ns, met by +0.19 ns, and
the clear-arc path to the port +0.62 ns. Runs 39 and 40 set 46 bounds at
global route (2.727 ns on ``m_axis_llr_tdata[5]``).

3. Timing ECO
=============

Both rounds balanced the clock with the same 263 cells and added one hold
buffer. They are compared in the following table (extraction of each
routed round, slow corner, 6.666 ns).

==================================  ============================  ============================
Figure                              Run 39 (0.1 ns)               Run 40 (0.2 ns)
==================================  ============================  ============================
cells resized by setup repair       19                            68
setup WNS on the repair's estimate  -0.03 ns                      -0.03 ns
nets routed again                   705                           927
setup WNS after the round           -0.028 ns (TNS -0.044 ns)     +0.008 ns
fanout violations after the round   1                             0
clock power, default activity       +0.669 mW                     +0.672 mW
verdict                             restore, fanout opened        keep, setup cleared
==================================  ============================  ============================

Both repairs stopped on ``u_recovery.u_code_aided_derotator.upper_half_2[12]``
at -0.026 ns of their own estimates. Its logic lies in the delay channel
(x 764 to 882 um, y 1,069 to 1,130 um), and its result reaches the
register below the lower delay row round the row's west end, through
buffers at (551, 1,100), (582, 809) and (887, 900) um. Run 39 was stopped
at 19:22 UTC, after its final stage, since its final database is its
routed one.

4. Not done
===========

- No trial moved the code-aided derotator's logic out of the delay
  channel. Its path is the last to meet at 150 MHz in runs 37, 39 and 40.
- Run 39's opened fanout violation was not traced to its net.
