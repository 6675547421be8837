.. ===========================================================================
.. 2026-12-24-run8-stage-budget.rst  Stage budget, calibration, global-route trials
.. ===========================================================================

==========================================================
swordfish-demod run 8, trials to global route, 2026-12-24
==========================================================

1. Run
======

Run 8 is not a ``make signoff``. Two trials were taken to global route in
the project's Makefile (seed 7) to judge this round's RTL and flow changes
before a full run:

* trial A, 8 threads, commit 5effa12's RTL (local NCO increment, shifts
  selected a stage earlier, registered ``tready``) with the new flow, from
  synthesis; stopped in the global-route repair once trial C was ahead;
* trial C, 6 threads, as A plus one mode register copy for the error
  detector and each loop filter (commit 49bccda, flow of 5666004);
* trial D, 8 threads, as C with each error selected by its filter's mode
  copy (commit cdc41e6), started once trial A was stopped.

A first start of both trials stopped in global placement with EST-0104
("inconsistent parasitics state"): the SRAM read buffers were inserted
right after scan stitching, which had changed connections since the last
estimate. The buffer hook now estimates again before inserting.

No detailed routing, ECO or sign-off ran in this round, so the pending
list still holds run 7's figures, and release 1.0 was not made.

2. Stage budget
===============

The plan's timing section (12.1) derives 6.2 ns of cell delay for one
stage and asks for 5.5 ns to leave room for routing. The stage report
(``scripts/stage_paths.tcl`` and ``scripts/stage_report.py``, ideal
clocks, placement estimates) lists the registers over 5.5 ns. Its head on
run 7's placed database:

.. code-block:: text

   10743 register-to-register endpoints, 608 registers, budget 5.50 ns of cell delay
   67 registers over the budget
    cells  logic  bufs  wires   slack  endpoint register  <-  worst start
     7.09   4.73  2.36   0.11  -0.261  u_recovery.u_carrier_filter.integral_low[*]  <-  u_recovery.code_aided_mode_q
     6.90   5.23  1.67   0.17  -0.124  u_recovery.u_timing_filter.integral_low[*]  <-  u_recovery.code_aided_mode_q
     6.90   5.90  1.00   0.06  -0.048  u_recovery.u_lock_detector.carrier_sum[*]  <-  u_recovery.u_lock_detector.count[1]
     6.89   6.38  0.51   0.06  -0.032  u_recovery.u_derotator.u_w0_i.high_sum[*]  <-  u_front_end.u_matched_filter_c0.z_q[0]
     6.86   6.46  0.40   0.09  -0.040  u_front_end.u_timing_nco.position[*]  <-  u_front_end.u_timing_nco.frequency[0]
     6.83   6.45  0.38   0.01   0.083  u_delay_line.u_pairing.late_discard[*]  <-  u_delay_line.u_run_queue.count[1]
     6.80   5.41  1.39   0.06   0.060  u_delay_line.u_pairing.zero_count[*]  <-  u_delay_line.u_run_queue.count[1]
     6.70   6.45  0.25   0.10   0.121  u_recovery.u_carrier_filter.correction[*]  <-  u_recovery.u_carrier_filter.code_aided_2

The same report on trial C's placed database:

.. code-block:: text

   10898 register-to-register endpoints, 614 registers, budget 5.50 ns of cell delay
   65 registers over the budget
    cells  logic  bufs  wires   slack  endpoint register  <-  worst start
     7.81   5.14  2.68   0.09  -0.971  u_recovery.u_timing_filter.proportional_high[*]  <-  u_recovery.detector_mode
     7.15   4.62  2.53   0.11  -0.408  u_delay_line.g_bank[*].u_low.u_macro  <-  u_delay_line.u_run_queue.count[1]
     7.13   6.66  0.47   0.04  -0.259  u_front_end.u_timing_nco.position[*]  <-  u_front_end.u_timing_nco.adjust_valid
     7.06   6.33  0.74   0.04  -0.176  u_recovery.u_derotator.u_w0_i.low_sum[*]  <-  u_front_end.u_matched_filter_c0.z_q[2]
     7.05   6.30  0.75   0.04  -0.201  u_detector.u_branch_metric.branch_metric[*]  <-  u_recovery.u_derotator.valid
     6.85   6.19  0.67   0.05   0.029  u_delay_line.u_pairing.late_discard[*]  <-  u_delay_line.u_run_queue.count[1]

The stages are long in the placed netlist already: on run 7's 200 worst
endpoints, routing added only 0.06 ns (median) to 0.68 ns (worst) to a
path's cell and wire delay. Logic depth, and high-fanout selects that span
units, are the cause, as the earlier records suspected.

* ``correction`` (run 7's worst) and the carrier NCO's ``phase`` (run 6's)
  are off the list. The shift amounts come from registers, and the phase
  recurrence adds a local ``increment`` register.
* The loop filters' first stage was fed by one mode register through a
  buffer tree of 2.4 to 3.6 ns. One copy per reader took trial C's tree
  stage from -0.70 to -0.20 ns (section 4). The placed report of trial C
  still shows the timing filter's products behind ``detector_mode``: the
  error detector selected both errors with its own copy. Commit cdc41e6
  selects each error with its filter's copy (trial D).
* Still over the budget and not changed in this round: the timing NCO's
  ``position`` and ``pending``, the derotators' partial sums, the branch
  metrics, the lock detectors' sums, the pairing's ``late_discard``,
  ``read_pointer`` and ``zero_count``, and the delay-line macro addresses.
  Each needs a register inside the stage, and the carrier loops have one
  cycle of their 16 left.

3. Estimate correlation
=======================

Layer values were fitted to the sign-off extraction of run 7's routed
database (``scripts/rc_correlation.tcl``). Medians of extracted over
estimated values for every signal net, before and after:

==============================  ==============  ==============
Estimate                        Capacitance     Resistance
==============================  ==============  ==============
placement, platform values      0.998           3.19
placement, fitted values        0.971           1.34
global route, platform values   0.574           1.52
global route, fitted values     0.562           0.695
==============================  ==============  ==============

On the 20 worst sign-off endpoints the estimates still lead the extraction
after the fit, by 0.50 ns (placement) and 0.46 ns (global route) at the
median and by up to 1.1 and 0.8 ns. Net ``_064559_`` of run 7's worst path
was routed 590 um on Metal4 and Metal5 against a 226 um Steiner estimate,
so placement saw 40 fF, global route 100 fF and sign-off 144 fF. The
residual sets the 0.4 ns setup margin of the pre-route repairs, and the
long-net buffering (250 um) covers such detours. The ECO's own extraction
now matches the sign-off's net for net (capacitance and resistance ratios
1.000 at both corners); its old slow corner was 11% high on resistance,
and its fast corner was scaled twice (0.80 in place of 0.89).

4. Trials
=========

The figures are the flow's own, on the fitted estimates, with the 0.4 ns
margin shown separately. They are given in the following table.

=====================================  ============  ============  ============
Point                                  Trial A       Trial C       Trial D
=====================================  ============  ============  ============
clock nets over fanout 8 after split   0 (2 split)   0 (2 split)   0 (2 split)
clock tree stage, setup WNS            -0.70 ns      -0.20 ns      -0.27 ns
clock tree stage, TNS                  -22.34 ns     -5.86 ns      -1.11 ns
clock tree stage, hold WNS             0.05 ns       0.05 ns       0.05 ns
global route, before repair                          -1.745 ns     -1.730 ns
global route, after repair (gate)      stopped at    -0.719 ns     -0.507 ns
                                       -1.07 ns
global route overflow                                0             0
cells at global route                                65,848        67,023
=====================================  ============  ============  ============

Trial A's clock-tree worst endpoint was a clock gate's enable in
``u_llr_output``; at global route the carrier filter's products led again.

Trial C's global route has no overflow (Metal2 55%, Metal3 52% used) and
65,848 cells. Its repair took the worst slack from -1.745 ns (the
pairing's ``read_pointer``) to -0.700 ns, with the worst endpoint on the
timing NCO's ``position``, one of the stages over the budget that this
round did not change. The gate for detailed routing printed:

.. code-block:: text

   GRT gate: setup WNS -0.719 ns

so the Makefile would not start detailed routing. Trial D, with each
error selected by its filter's mode copy, printed ``GRT gate: setup WNS
-0.507 ns`` with no overflow, its worst endpoint again the timing NCO's
``position``, and the round ends there. Its layout at global route:

.. image:: img/run8_trial_d_grt.png
The remaining violations are the logic-depth stages of section 2; on
run 6's flow the same point read -0.466 ns on the platform values, which
the fit showed to lean further from the sign-off extraction.

.. image:: img/run8_trial_c_grt.png

5. Not run and open
===================

* Detailed routing, the ECO with its judged second round, and sign-off.
  The ECO's new rules (no clock rebalancing in the second round, the judge,
  the clock fanout split) were run piecewise on run 7's databases only.
* The stages listed in section 2 that this round did not change.
* Release 1.0 from one clean ``make signoff``.
