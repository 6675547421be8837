.. ===========================================================================
.. design_review.rst  Findings against the plan and their coverage
.. ===========================================================================

==============================
swordfish-demod design review
==============================

1. Findings
===========

The plan was worked through case by case against the requirements before
the RTL was written. Each finding below has a failing case, a severity,
the change made and the test or run that covers it. The testbench runs are
named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sampling instants near a sample boundary make one symbol take three
       samples and the next one; with one beat a cycle the lost input cycle
       is never won back and the channelizer falls behind.
     - high
     - 4-beat (8-sample) buffer; the interpolator takes one, two or three
       samples a symbol and ``tready`` counts the samples freed in the same
       cycle (specification 3.1).
     - ``workload``: full rate with the sampling instants on a sample
       boundary and noise on the loops, one symbol a cycle and ``tready``
       never low; ``full_rate_span3`` and ``full_rate_span5`` at the other
       spans.
   * - 2
     - The decoder stalls for longer than the LLR FIFO in code-aided mode;
       dropped LLRs leave their delay-line entries behind and every later
       soft symbol is paired with the wrong entry.
     - high
     - Dropped LLRs are kept as runs in a 4-run queue and skipped by the
       reader; a fifth run falls back to tentative errors and restarts the
       pairing (specification 7.4).
     - ``decoder_stall``: repeated stalls beyond the FIFO depth, checked
       against the model.
   * - 3
     - A disable or an AXI4-Lite reset restarts the pairing while the
       decoder still owes soft symbols, so the owed ones pair with new
       entries.
     - high
     - An owed count that a disable keeps; a restart discards that many
       arrivals (specification 7.5). The decoder's streams are reset with
       ``rst_core_n``.
     - ``restart``: disable and enable, and an AXI4-Lite reset alone, in
       mid-traffic in code-aided mode.
   * - 4
     - With 9-bit pointers a full delay line reads as empty, and a round
       trip of exactly 512 symbols reads and writes one address in one
       cycle.
     - medium
     - 10-bit pointers with a wrap bit; a read frees its entry before a
       write is judged; a write reaches the macro a cycle after any read of
       its address (specification 7.1 to 7.3).
     - ``round_trip``: round trips of 511, 512 and 513 symbols; an RTL
       assertion that no macro address is read and written in one cycle.
   * - 5
     - Storing derotated outputs made the code-aided carrier loop about 520
       cycles long, against a bound of 16.
     - medium
     - The delay line holds filter outputs before derotation, and a
       code-aided derotator turns each pair by the phase at its own symbol
       (specification 5.2).
     - ``phase_step`` (tentative) and ``phase_step_code_aided``.
   * - 6
     - An asynchronous reset assertion clears configuration registers on
       paths that no clock edge bounds, and drops ``tvalid`` in mid-cycle.
     - medium
     - Two-stage synchronizers for assertion and release on each clock;
       ``test_mode`` selects the ports in scan shift; a minimum reset of
       four cycles of its own clock (specification 8).
     - ``reset_core`` and ``reset_axil``: each reset alone and both, at
       the minimum length, in mid-traffic and in each cycle of a transfer;
       the four-state reset check on the final netlist (``make
       reset-xcheck``).
   * - 7
     - When the input stops, the last two blocks stay in the traceback and
       the decoder never receives the end of its last codeword.
     - medium
     - A flush by command or after an idle time drives dummy symbols until
       the last real LLR has left (specification 6.5).
     - ``flush``: input ending mid-block, every LLR arrives.
   * - 8
     - The first clock plan branched at the centre of the logic band and
       doubled back to the delay channel, about 3.45 ns of insertion
       against 2.7 ns.
     - medium
     - A scripted trunk up the west edge with branches at the logic band
       and at the delay channel, and an insertion budget by segment.
     - The clock report on the tree and on the final database (insertion
       delay and skew over all sinks, macros included, slow corner).
   * - 9
     - In code-aided mode the error is measured against
       ``theta - D * f_c``, so a step of the integrator feeds back
       positively through ``D``; with ``D = 450``, ``Kp = 2**-6`` and
       ``Ki = 2**-13`` the loop's determinant is 1.039 and it diverges.
     - high
     - Each code-aided update also adds ``D * iterm`` to the phase, so
       ``theta - D * f_c`` is unchanged by the integrator's step and the
       determinant is ``1 - Kp + Ki`` as without delay (specification 5.4).
     - ``phase_step_code_aided`` at a round trip of about 450 symbols; the
       reference model's code-aided acquisition run.
   * - 10
     - The idle timer starts a flush, and samples resume at full rate while
       about 190 dummy symbols occupy the detector; no rule decides between
       dropping real symbols and mixing them with dummies.
     - high
     - A flush lowers the sample input's ``tready`` and stops symbol issue,
       drains the symbols already issued, then feeds dummies, which give no
       loop error; ``tready`` rises after the trellis restarts
       (specification 6.5).
     - ``flush``: samples offered at full rate through a flush by command
       and through an idle flush after a symbol at block position 0 wait at
       the port, and every accepted symbol gives one LLR, in order.
   * - 11
     - A 1,000-cycle decoder stall drops the LLRs of entries 16 to 999; the
       full line overwrites about 750 entries, and charging a discard for
       each one keeps code-aided tracking from ever resuming.
     - high
     - An overwritten entry whose LLR was dropped advances the start of its
       run, the run still being extended included; only the others are
       charged (specification 7.3).
     - ``decoder_stall``: a stall of 1,000 cycles at full rate in
       code-aided mode, checked against the model, whose every pair the case
       generator checks against the entry of its LLR.
   * - 12
     - The restart after a fifth dropped run ignores the LLRs waiting in the
       FIFO, so every later pair is out of step by the FIFO's occupancy.
     - high
     - That restart sets ``discard`` to the owed count plus the FIFO's
       occupancy, clears the run queue and pairs from the next LLR to reach
       the FIFO (specification 7.5).
     - ``decoder_stall``: the decoder accepting every second LLR until a
       fifth run with the FIFO full, checked against the model and its
       pairs as for finding 11.
   * - 13
     - A disable or an AXI4-Lite reset alone clears the LLR FIFO while
       ``m_axis_llr_tvalid`` is high and ``tready`` low, withdrawing a
       beat against the AXI4-Stream rules.
     - medium
     - The offered LLR stays in the output register, which only the core
       reset clears, until it is accepted; it counts as owed from the
       disable and only the LLRs behind it are cleared (specification 7.5).
     - ``restart``: a disable and an AXI4-Lite reset with an LLR offered
       and ``tready`` held low, and a bench assertion in every run that
       ``tvalid`` never falls without a handshake, nor ``tdata`` changes,
       outside a core reset.
   * - 14
     - The two delay rows face each other across a channel that opens only
       to the west, and no layer below Metal5 crosses a macro. Nets from
       the channel to the logic band, or from the east edge into it,
       detour round the second row, up to about 1.7 mm (run 5: 91 failing
       endpoints, 12 macro inputs over the slew limit, 6 nets over
       300 fF).
     - high
     - The rows stand 60 um from the east edge, and a 60 um passage splits
       both rows near the middle of the block; both carry wires only
       (specification 9.2).
     - Run 6 at global route: capacitance of the nets that leave the delay
       rows against their placement estimate; the floorplan check (east
       opening, passages as keep-outs) and its bad case.
   * - 15
     - One register, ``llr_dropped``, drives the LLR output on the east
       edge and the delay line's pairing, so a control net of the pairing
       spans the block.
     - medium
     - ``llr_output`` keeps one copy for the pairing and one for the status
       counter, each kept apart through synthesis (specification 7).
     - The ``llr_output`` unit bench (both copies equal in every cycle);
       equivalence and timing in run 6.
   * - 16
     - The code-aided derotator's 32 x 5 low product is one stage, with
       5.6 to 5.9 ns of logic at the slow corner (run 5).
     - medium
     - Four partial products in one stage and the phase sum over the next
       two; the code-aided loop took 13 cycles, 14 since row 24
       (specification 5.2).
     - ``phase_step`` and ``phase_step_code_aided`` (15 cycles since row
       24, limit 16);
       the model's vector check of the mode switch; timing in run 6.
   * - 17
     - Placement and global-route repair held slew and capacitance to the
       Liberty limits, so any longer route became a violation, and only
       the ECO held margins.
     - medium
     - Every repair holds 60% of the slew limit and 80% of the capacitance
       limit (specification 12).
     - The electrical check of run 6.
   * - 18
     - The ECO routed every signal net again from fresh global routes and
       read -1.514 ns in run 5, where a trial with incremental routing had
       read -0.358 ns.
     - medium
     - Incremental global routing around the repair, unchanged cells
       locked, then detailed routing along the kept routes (specification
       12). Routing only the changed nets stopped with DRT-1231 on pins
       beside moved cells in two trials on run 5's database. GRT-0703,
       seen once inside the repair earlier, did not recur in those trials;
       its cause was not found.
     - Run 6 (ECO log and sign-off slack).
   * - 19
     - At ``MF0_SPAN`` 3, six of twelve full-rate runs saw
       ``s_axis_sample_tready`` low: at an odd span the filters were
       centred on an ``r0`` entry, half a symbol from the timing loop's
       start, and the loop pulled in across a sample boundary.
     - medium
     - The filters are centred on an ``r1`` entry at every span, and
       ``MF0_SPAN`` is 3 (specification 3.4).
     - ``full_rate_span3`` and ``full_rate_span5`` (seen failing on the
       old filters); the model's front-end check that every span samples
       at the instant of span 4.
   * - 20
     - The plan's 31,000 cells stood against 53,176 synthesized and
       64,932 placed, corrected in one sentence.
     - low
     - A table of cells and area by unit from the synthesis of the current
       netlist (specification 9.1).
     - The table's generator (``make unit-cells``).
   * - 21
     - This table named runs that the bench does not have
       (``sample_boundary``, ``resets``).
     - low
     - Rows 1 and 6 name the runs that cover them.
     - This table.
   * - 22
     - The kit's extra DRC rules were thought never to have run.
     - low
     - The sign-off's drc check runs the main and the extra rules, the
       latch-up rules among them, on every full run below a release; run
       5 had no marker from them.
     - drc in run 6.
   * - 23
     - The carrier NCO's 32-bit, three-operand phase sum closes a one-cycle
       loop, and area mapping makes it a ripple chain of about 30 gate
       levels (6.3 ns of logic; run 6: -0.180 ns at the slow corner).
     - medium
     - A carry-save stage and a Kogge-Stone carry tree
       (``rtl/prefix_adder.sv``); same function and latency.
     - The bench and the unit vector check; a SAT proof by hand that the
       adder equals ``a + b + c`` at 16, 32 and 34 bits (Yosys ``sat
       -prove``, not kept as a check); timing in run 7.
   * - 24
     - The carrier NCO's phase sum read ``symbol_valid`` and the loop
       filter's correction through selects, so its one-cycle loop carried
       paths from across the block (run 6: -0.180 ns).
     - medium
     - The gated frequency and correction are summed into a local
       ``increment`` register a cycle ahead, and the code-aided derotator
       reads the frequency one cycle late to stay aligned with the phase.
       Tentative loop 15 cycles, code-aided 14 (specification 4.3).
     - ``phase_step`` and ``phase_step_code_aided`` (15 cycles, limit 16);
       the carrier and timing recovery vector check (100,000 cycles, seen
       failing against the old model and with the undelayed frequency).
   * - 25
     - The loop filter selected its shift amounts from ``code_aided_2``
       ahead of two barrel shifts and the add into ``correction`` (run 7:
       -0.638 ns, 7.3 ns of cell delay).
     - medium
     - The shift amounts are registered a stage earlier, with no cycle
       added (specification 5.4).
     - The carrier and timing recovery vector check and the bench.
   * - 26
     - ``s_axis_sample_tready`` was driven through logic, so the Liberty
       view's one clock-to-output arc was 0.678 ns optimistic for hold
       (run 7, the Liberty check).
     - medium
     - The port is driven by a flip-flop that loads the next value of the
       accept condition, using the flush controller's next state. No skid
       register is needed, since ``tready`` is never high in a cycle where
       the beat can't be taken.
     - The bench (``flush``, ``registers`` and the front-end unit bench seen
       failing with ``tready`` from the current hold state); the Liberty
       check of the next full run.
   * - 27
     - The loop filters' gain products started at the mode copies, which
       selected the error in the error detector and the gain set in the
       filter, so each product stage carried one select and a buffer tree
       of about 60 loads ahead of the multipliers (run 8 trial D, global
       route: -0.42 ns, 1.6 to 2.0 ns of buffers).
     - medium
     - The error detector's outputs and each filter's gain set are
       registers that load through the select from the incoming mode, which
       is the mode copies' next value, so the products start at local
       registers and no cycle is added. A new gain value now applies one
       cycle after the write reaches the core (interface, configuration
       registers), and the model holds the gain register too.
     - The carrier and timing recovery vector check (failed with 322,264
       mismatches until the model took the gain register), the bench.
   * - 28
     - The timing NCO's position sum started at ``adjust_valid``, which
       gated the correction into five adders, and used carry-select adders
       (run 8 trial D, global route: -0.500 ns, the worst endpoint).
     - medium
     - The correction is a register that holds the adjustment in its valid
       cycle and zero otherwise, and the five adders are prefix adders
       with kept trees (finding 32).
     - The front-end vector check (three spans), the bench.
   * - 29
     - The branch metrics summed ``y0``, ``w1`` and an ISI term in chained
       15-bit adders behind the derotator (run 8 trial D, global route:
       -0.409 ns, 6.8 ns of logic).
     - medium
     - Each metric is one three-operand prefix adder. Negated operands
       enter inverted, and their ones go into eight branch constants,
       registered from the configuration as the ISI terms were.
     - The detector vector check, the bench.
   * - 30
     - The lock detector's window sums read ``count == 0`` through a
       compare and a select ahead of ripple adders (run 8 trial D, placed:
       7.35 ns of cell delay).
     - low
     - ``first`` is a register equal to ``count == 0``, and the sums use
       prefix adders.
     - The carrier and timing recovery vector check (109 lock changes in
       100,000 cycles).
   * - 31
     - The derotators' rotation terms multiplied in array form, up to
       6.85 ns of logic for one half of a product pair (run 8 trial D,
       global route, ``u_derotator.u_wd_i``).
     - low
     - Each half is a sum of ten or eleven partial-product rows, reduced in
       four carry-save levels into a prefix adder. A negative weight enters
       inverted with its one in a constant row.
     - The carrier and timing recovery vector check, the bench.
   * - 32
     - Prefix adders written in the RTL came out of synthesis as ripple
       chains. The flow's area script maps every cone for area against the
       block's longest cone, so the carrier phase sum was 36 gates deep
       (run 9 trial E, global route: -0.566 ns) although the same adder
       alone synthesized to 3.2 ns. The script takes no delay target, and
       a required time given to it made placed stages slower (trials F and
       G: -1.690 ns).
     - medium
     - ``prefix_adder`` has a ``KEEP_TREE`` parameter that keeps each level
       of the tree as a net. It is set on the six NCO adders. On every
       adder it cost 17% of synthesized area, so the others stay free.
     - Trial H at global route (-0.344 ns, with both NCOs off the list);
       the bench and the vector checks.
   * - 33
     - After trial H one register group was still negative at global
       route: the code-aided ``timing_product`` (-0.344 ns), a signed
       8 by 12 multiply behind the rotation term's saturation.
     - medium
     - The soft-symbol products are carry-save rows (``soft_product``), one
       per bit of the soft symbol with the sign row inverted, into a kept
       prefix adder.
     - The carrier and timing recovery vector check, the bench; run 9.
   * - 34
     - The LLR FIFO's entry clock gates were enabled by ``store``, which
       waits for ``m_axis_llr_tready``, so the gate enables were the worst
       paths after the tree stage (trial H, -0.216 ns).
     - low
     - The gates are enabled by ``push``. An LLR that bypasses the storage
       is also written into the free slot, which the next store overwrites
       before any read.
     - The LLR output unit bench (every output every cycle), the bench.

2. Review of the carrier-loop change
====================================

The change places a local ``increment`` register ahead of the carrier NCO's
phase sum, feeds the code-aided derotator with ``f_theta`` (the integrator
delayed by one cycle), and registers the loop filters' shift amounts in the
second stage. It was checked against the specification and the plan,
sections 4.2, 4.3, 5.2 and 5.4. The top-level testbench passed 14 of 14
cases (``phase_step`` and ``phase_step_code_aided`` report 15 cycles), and
the recovery unit vectors matched the RTL over 100,000 cycles with the mode
rule held in every cycle. Two mutants were run on both benches. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 66 10 20

   * - No.
     - Finding
     - Severity
     - Covered by
   * - 1
     - The unit testbench ended with ``$finish(errors != 0)``, whose argument
       is a message level and not an exit status, so the simulator and
       ``model/vectors_carrier_timing_recovery.py`` exit 0 after a FAIL. Both
       mutants below printed FAIL and returned 0.
     - defect
     - none
   * - 2
     - The shift set still matches the gain set of the same error. Gains are
       selected by ``code_aided`` in the cycle in which the error leaves the
       error detector, and the shifts by ``code_aided_1``, which holds that
       same value one cycle later. The shift values are now sampled in the
       second cycle instead of the third. Because ``pterm``, ``iterm`` and
       the ``D * ki`` term share one registered ``ki_shift``, the exception
       of 5.4 (``ki`` written between ``p + 7`` and ``p + 9``) gains no new
       case.
     - note
     - unit vectors (random segments with random shifts and mode toggles)
   * - 3
     - The top-level testbench does not see a wrong shift set at a mode
       switch. A mutant that selects the shifts by ``code_aided`` (one cycle
       early, so that the other set is taken at each switch) passed 14 of 14
       cases. Only the unit vectors caught it (370,665 mismatches), and they
       are not run by make or CI and do not fail by exit status (finding 1).
       The directed mode-switch vectors use equal gain sets and zero shifts
       in both modes, so they cannot catch it either. Closed after this
       review for CI: ``make unit-vectors`` runs every unit bench against
       its model, and ``make ci`` runs it. With the mutant applied by hand
       to a copy of the RTL, the carrier and timing recovery bench exits 1
       with 375,107 mismatches. The top-level testbench still does not
       catch it.
     - risk
     - unit vectors (``make unit-vectors``, in CI)
   * - 4
     - The code-aided phase stays consistent. A correction taken at the end
       of cycle ``c`` reaches ``theta`` and ``f_theta`` together in cycle
       ``c + 2``, so ``theta - D * f_theta`` moves by ``pterm`` alone. A
       mutant in which the code-aided derotator reads the undelayed ``f_c``
       failed 11 of 14 top-level cases and the unit vectors (353,114
       mismatches).
     - note
     - ``workload``, ``phase_step_code_aided``, ``decoder_stall``,
       ``restart``, unit vectors
   * - 5
     - The loop lengths are within the limit of 16. The tentative loop is 15
       cycles (correction in ``t + 10``, ``increment`` in ``t + 11``,
       ``theta`` in ``t + 12``, coefficients in ``t + 15``). The code-aided
       loop is 14 (error in ``p + 9``, correction in ``p + 12``, ``theta`` in
       ``p + 14``). One cycle of margin remains, so a carry-tree or pipeline
       fix of the loop filter's integrator cannot take another cycle in this
       loop.
     - note
     - ``phase_step`` (15 cycles); netlist phase-step not run on this change
   * - 6
     - ``phase_step_code_aided`` reports 15 cycles, although the code-aided
       loop is 14 (5.2). The model's latency parameter moves only the table
       depth between ``theta`` and the coefficient register, and the
       code-aided derotator reads ``theta`` directly. The code-aided loop
       length is therefore never identified by a testbench and rests on bit
       exactness against the model.
     - note
     - bit-exact comparison in every code-aided case
   * - 7
     - The stability and damping claims of 5.4 hold at 15 cycles. For the
       plan's gains (``kp`` 0.0076, ``ki = kp/512``) a discrete loop model
       gives a phase margin of 69.9 degrees at 14 cycles and 69.5 degrees at
       15, with the dominant roots still real, and the largest stable
       ``kp`` falls from 0.115 to 0.107. For the register defaults of the
       interface (``CARRIER_TENTATIVE`` 0x0008_4000, ``kp`` 0.020) the
       margin falls from 73.1 to 72.0 degrees.
     - note
     - none in the testbench (``make_cases.py --acquisition`` outside it)
   * - 8
     - The evidence in 5.4 at 15 cycles is partial. Only tentative
       acquisition from ten random starts (326 symbols) was repeated. The
       acquisition of both loops from the detectors' unstable points, the
       7% spread of ``f_c`` and code-aided acquisition are still the 14-cycle
       figures. The gains in the table of 5.4 (0x000C_1800, 0x0017_9000,
       zero shifts) are not the register reset values of the interface
       (0x0008_4000, 0x0010_2000, 0x0002_8000, 0x0001_2000, ``TIMING_SHIFTS``
       0x0000_0002), so the damping stated there does not describe the
       block as reset. After this review ``make_cases.py --acquisition``
       was run on the model at fade11e (15 cycles, register reset values,
       8 dB, 1e-4 cycles a symbol, ten random phases and delays in each
       mode). Every run held both lock bits to its end. The worst
       acquisition was 151 symbols tentative, 1,636 code-aided (seed 4,
       phase -149.9 degrees) and 232 with the switch, against the limit of
       2,000, with a BER of 0.00096, 0.00156 and 0.00236 after it. Starts at
       the detectors' unstable points and the spread of ``f_c`` were not
       repeated. Plan 5.4 and 5.5 now give the interface's defaults.
     - risk
     - ``make_cases.py --acquisition`` (model only, not in CI)
   * - 9
     - The adder ahead of ``increment`` is a plain ``+``, which area mapping
       builds as a chain, and it starts at ``symbol_valid`` from the front
       end and at the loop filter's correction and integrator. Run 6 failed
       on ``symbol_valid`` through a chained phase sum. In an isolated
       slow-corner synthesis with ideal wires the port-to-``increment`` path
       took 5.83 ns against 4.93 ns for the old port-to-``theta`` path
       (default mapping), and 4.20 ns against 3.27 ns with the flow's area
       script. The recurrence took 5.05 ns against 5.31 ns and 4.41 ns
       against 3.49 ns, so the cycle spent in the loop has no logic-depth
       gain to show until a placed run. Plan 4.2 states a carry tree only
       for the recurrence, and 12.1 limits a stage that starts on a net from
       another unit. Run 9 confirmed it: its only setup misses are the four
       paths from ``symbol_valid`` to ``increment`` (-0.366 ns at
       sign-off). Closed after this review (f79716a): a kept-tree adder
       sums frequency and correction, and ``symbol_valid`` selects between
       that sum and the correction alone ahead of the register. Bit
       exactness is unchanged (unit vectors, bench). In run 10 the setup
       WNS at global route was +0.089 ns and every sign-off slack item
       passed.
     - note
     - run 10, unit vectors, bench
   * - 10
     - ``prefix_adder`` is used with ``c`` tied to zero but keeps its
       carry-save layer, so the recurrence passes ``a ^ b`` and
       ``(a & b) << 1`` through one extra level ahead of the tree. Its
       banner still reads as a three-operand adder. Closed after this
       review: an ``OPERANDS`` parameter of 2 leaves the layer out, and
       every instance with ``c`` tied to zero sets it.
     - note
     - bit exactness in every case
   * - 11
     - Reset behaviour is as 4.2 states. ``increment``, ``f_theta`` and both
       shift registers are cleared by the data-path reset, ``theta`` stays
       zero for two cycles after the reset ends, and the coefficients read
       zero for three.
     - note
     - ``reset_core``, ``reset_axil``, unit vectors (reset segments)
   * - 12
     - The plan text agrees with the RTL and the model in 4.2 (``c + 2``),
       4.3 (stage table total 15, register table), 5.2 (``p + 14``), 5.4
       (shifts registered in the second cycle, integrator and ``increment``
       on one edge) and the unit table of section 1 (NCO latency 4). The
       README's table of targets still gives 14 cycles for the RTL and the
       netlist, from run 6.
     - note
     - ``phase_step`` for the RTL figure; netlist phase-step not run

Finding 1 is fixed: the unit testbench ends in ``$fatal`` on a mismatch,
and the vector script also requires the PASS line. Findings 3, 8 and 9 stay
open: the top-level bench can't see a wrong shift set at a mode switch,
the plan's acquisition figures at 15 cycles are partly from 14, and the
adder into ``increment`` is a plain sum.


3. RTL changes for release 1.2
==============================

Three RTL changes were made after release 1.1. None changes the function
or the latency of any unit. Each is listed in the following table with
its reason and the tests and runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 46 30 20

   * - No.
     - Change
     - Reason
     - Covered by
   * - 1
     - ``soft_symbol_pairing``: the late count's next value is formed for
       both outcomes of the run compare (the read pointer at the head run
       or not) from the early signals, and both are kept bit by bit. The
       run compare is kept as a net and only selects between them.
     - The worst stage at global route in two of three draws of the
       release 1.1 RTL under the new flow (``head`` in the run queue to
       ``late_discard``, +0.070 and +0.091 ns), and in the first synthesis
       with change 2 (-0.152 ns). The path ran through 26 cells: the run
       compare on the head slot, the arrival decision, and an incrementer
       whose direction the decision chose. It was release 1.1's sign-off
       miss in one clean rebuild (-0.099 ns). Forming the increment and
       decrement ahead alone (commit d664350) was not enough: area mapping
       folded the decision back in, and its three draws missed the gate by
       up to 0.245 ns on the same endpoint.
     - ``make unit-vectors`` (the delay line against its model, every
       output in every cycle), the design bench, run 11 and run 12
   * - 2
     - ``prefix_adder``: each combining node of a kept tree is kept as a
       one-bit net, and bits that a level passes on unchanged are not kept.
     - Synthesis did not repeat. A kept level bus was split into bits in an
       order taken from pointers, and each kept pass-through bit, an alias
       of a lower level's net, got a buffer. The 930 buffers took their
       names in that order, so about 500 of them sat on other nets in each
       run, and each build placed differently.
     - ``make unit-vectors``, the design bench, an equivalence proof of
       old against new ``prefix_adder`` for the ten parameter sets in use
       (Yosys ``sat``, run by hand and not kept in the project), and equal
       netlists, byte for byte, from clean checkouts in other folders
       (runs 11 and 12)
   * - 3
     - ``status_registers``: the symbol count steps through a kept 32-bit
       prefix tree instead of two 16-bit halves, the upper one stepping on
       the lower one's all-ones.
     - With change 1 the block's longest cone got shorter, and area mapping
       then built the split increment as a ripple chain of 32 stages
       (-1.72 ns after the clock tree, the first synthesis with changes 1
       and 2).
     - ``make unit-vectors`` (register bank), the design bench, a SAT
       miter of the two increments over every 32-bit count (run by hand
       and not kept; it fails when the carry into the upper half is left
       out), run 12


4. Review of revision 2
=======================

The plan of revision 2 (specification, section 13) was worked through case
by case against the requirements and the rest of the specification. Four
findings changed the plan. The fifth rested on a rule that the
specification did not state for the request, and its section 13.1 and
the interface description, section 6, now state it. The findings are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - The first ECO plan placed the new cells, unlocked the base cells,
       routed the changed nets and only then repaired timing. The request's
       inputs (up to 1.3 mm) and the loads added to ``scan_en``, the resets
       and the clock leaves need buffers or sizing. Each buffer is then
       legalized among routed cells, which can shift unlocked base cells,
       and it splits a routed net into two that nothing routes, so the
       frozen placement check, the route check and LVS fail.
     - high
     - Slew, capacitance, fanout, setup and hold are repaired on the ECO's
       nets after placement and before routing, with every base cell
       locked. A miss after routing goes back through placement and repair
       and is routed again (specification 13.3).
     - The ECO's run record (repairs made before routing, cells moved 0);
       the frozen placement check of revision 2's sign-off.
   * - R2.2
     - The first rule took any leaf of the right clock with fewer than 8
       sinks. In the register bank most part-filled leaves are the tails of
       gated groups of 16 bits or more. ``AUTO_CODE_AIDED`` on the leaf of a
       gain register's gate gets no edge when ``CONTROL`` is written, so bit
       3 reads back 0 and automatic entry never happens. Scan shift forces
       the gates open, so the shift simulation and shift timing still pass.
     - high
     - Each new flip-flop takes an ungated leaf of its own clock (for
       ``AUTO_CODE_AIDED`` the leaf of the other ``CONTROL`` bits). The
       script checks that no clock gate lies between the root and that
       leaf, and reports the leaf's other sinks before and after the
       reroute (specification 13.2).
     - The bench's write and read-back of ``CONTROL`` bit 3 and the
       automatic entry, on revision 2's final netlist with its SDF; the
       clock report on revision 2.
   * - R2.3
     - The final database is filled after routing, so placing new cells in
       free sites with every base cell locked fails legalization, and
       removing filler to make room is a change that the frozen placement
       check reports.
     - high
     - The ECO removes filler cells in windows around the new cells'
       places and fills the windows again after routing. Sign-off's
       frozen placement check does not count filler cells, so the frozen
       table names none (the names listed in run 13 failed the check as
       unmatched); the ECO writes the removed filler to
       ``eco_removed_filler.txt`` (specification 13.3 and 13.5).
     - Revision 2's sign-off (placement, frozen, routing, DRC); the ECO's
       run record (cells added, removed and moved).
   * - R2.4
     - With ``AUTO_CODE_AIDED`` set in code-aided mode, ``CARRIER_LOCK``
       clears at a window end and the request falls. The plan of revision 2
       named no fallback for a falling request, so on the plan alone the
       block would leave code-aided mode with ``FALLBACK`` clear.
       The plan also left open whether a disable clears the lock bits; a
       kept lock would raise the request at once after a re-enable.
     - medium (plan text)
     - No new logic. A request that falls in code-aided mode is already a
       fallback cause, as a software clear of ``CODE_AIDED`` is, and the
       lock detectors are reset with the data path by a disable or a core
       reset. The specification, 13.1, and the interface description,
       section 6, state both.
     - A bench case that clears a lock bit in code-aided mode under
       ``AUTO_CODE_AIDED`` and reads ``FALLBACK``; one that disables and
       enables again with ``AUTO_CODE_AIDED`` set and checks that the
       request waits for a new window of lock.
   * - R2.5
     - The request flip-flop sits beside the pairing in the delay channel,
       while a chain's end lies near ``scan_out`` on the west edge. Added
       there, it makes two nets of 1.1 to 2 mm (the old last cell's output
       to the new scan input, and the new output to ``scan_out``), about
       2 ns of slew at the slow corner on a small flip-flop output, and one
       of them loads the request's own path into the pairing.
     - medium
     - Each new flip-flop is inserted directly after the scan cell nearest
       to it in its clock's chain, so the new scan wiring stays within
       about 100 um, and the shift simulation's chain list grows by one
       cell (specification 13.2).
     - The shift simulation through every chain of revision 2's netlist;
       the slew and capacitance checks of its sign-off.

The bench cases in the last column came with revision 2's patches. They
passed on the patched RTL and in the sign-off's gate simulation of
revision 2's netlist (runs 13 to 15), and they pass on ``rtl/`` since
release 1.4 folded the patches into the sources. On run 15's database,
which one
``make signoff`` built from a clean clone, the ECO moved no base cell (the
frozen placement check passed, R2.1), the clock report passed with the
new sinks on ungated leaves, whose other sinks moved by at most 3 ps
(R2.2), the scan shift passed through every chain with the new cells one
place after their nearest neighbours, 8.1 and 6.2 um away, and slew and
capacitance passed (R2.5). R2.3's placement, frozen, routing and DRC
checks passed: the filler taken for the new cells and for 3 antenna
diodes was filled again, and sign-off's placement check does not count
filler, so no filler is excepted by name (run 15's record). Runs 13 and 14
had left routing and DRC open.


5. Review of release 1.4
========================

The plan of release 1.4 (specification, sections 11 and 14) was worked
through case by case against the requirements and the rest of the
specification. The reference case is one ``sg13g2_slgcp_1`` that drives 8
``sg13g2_sdfrbpq_1`` clock pins within 150 um at the slow corner: about
50 fF, 0.37 to 0.40 ns of gate delay and 0.33 ns of output slew by the
Liberty tables (0.164 ns at the fast corner). All five findings changed
the plan, and they are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first plan kept delay cells only for the skew limit, the
       ``clk_axil`` balance or hold. A gate that drives its own sinks puts
       them 0.37 to 0.40 ns after the ungated leaves, which triggers none
       of these. A gated launch into an ungated capture then loses about
       0.54 ns (0.40 ns of later launch, 0.115 ns more clock-to-output and
       0.02 ns of OCV), so the worst stage (+0.160 ns into the one-bit
       ``code_aided_mode``) would fall to about -0.38 ns with a gated
       launch. An ungated launch into a gated capture keeps about -0.02 ns
       of hold at the fast corner with OCV, so every such link, scan links
       included, would take a hold buffer. The balancing cells that the
       first plan removed draw under 1.7 mW with the dummy loads, of the
       18 mW to recover.
     - high
     - A gate takes the place of a leaf buffer and is clocked from the
       level above the leaves, and every sink is balanced to within the
       0.1 ns quantum as in release 1.2 (specification 11.1, 14.3 items 2
       and 4).
     - The clock report's latest gated less latest ungated arrival per tap
       region, on the tree and on the final database; sign-off's setup and
       hold in both modes. Run 18: -0.112 to +0.102 ns, setup +0.099 ns
       (``func``) and +2.313 ns (``shift``), hold +0.058 and +0.067 ns.
   * - C2
     - The gate's 0.33 ns of output slew passes the Liberty limit (2.51 ns,
       1.50 ns with the flow's margin) but raises the clock-to-output of
       ``sg13g2_sdfrbpq_1`` from 0.406 to 0.521 ns, even with balanced
       arrivals. Stages from gated to ungated registers lose about
       0.12 ns, so a gated launch at the present +0.16 ns would keep only
       +0.03 to +0.05 ns.
     - medium
     - The slew at every clock pin is at most 0.15 ns at the slow corner.
       A gate drives a nearby group of up to 17 fF directly, and a larger
       group gets one small buffer after the gate (specification 11, 11.1
       and 14.3 item 5).
     - The clock report's worst clock-pin slew at the slow corner on the
       final database, and its bad case (``make clock-slew-bad``, a leaf
       weakened). Run 18: 0.135 ns at a flip-flop, and 0.234 ns on the bad
       case.
   * - C3
     - The timing repair on the routed database rebalanced by a rule of
       its own (to the latest arrival but for the last 0.2% of sinks, in one
       pass, direct sinks at least 0.3 ns early) and kept a round that improved setup when nothing
       failed. Leaves that the tree left early would each take a delay
       chain after routing, up to about 600 cells and 2 mW, each one
       cutting a routed clock net, with no check of the power. In run 12 one
       balancing buffer at this stage cost the worst endpoint 0.112 ns
       (specification 12.3).
     - medium
     - One balancing rule and target at the tree and in the routed repair,
       and the repair's judge refuses a round that raises
       ``clock_power_mw`` by more than 0.2 mW unless it clears a failing
       class, or improves one with a rise of at most 1.0 mW (specification
       11.1, 12, 14.5).
     - The timing ECO's record lines (cells added by class, clock power
       before and after the round) and its judge's verdict. Run 18: the
       round stopped at the antenna repair and was discarded, so the judge
       did not rule.
   * - C4
     - The first goal asked ``power_mw`` to fall by at least as much as
       ``clock_power_mw``, so the rest of the block had to stay at or
       below release 1.3's 89.55 mW. A fresh synthesis, placement and
       repair move it by more than 0.1 mW either way, and hold buffers land
       there, so the goal could fail with the clock work done.
     - medium
     - The rest of the block (``power_mw`` less ``clock_power_mw``) is at
       most 90.45 mW, release 1.3's figure and 1% (specification 14.7).
     - The goal in the project's sign-off configuration; the power by
       group in the release's run record. Run 18: 90.26 mW.
   * - C5
     - The first plan allowed new RTL gates on registers that hold their
       value at the workload, while the testbench is locked. An enable
       stuck high changes no output wherever the register keeps its load
       enable in its data path, so such mutants may survive, and the
       answer, a better test, is closed by the lock.
     - low
     - No RTL change beyond the fold of revision 2. The power goal does
       not need more gating (specification 14.1).
     - Mutants and coverage on the folded RTL: 28 of 30 (all) and 19 of
       20 (control), 98.87% of lines and 96.30% of branches in run 18, the
       same as revision 2's on the patched copy.

Run 18 built release 1.4 and ran the checks of the last column, the
clock report on the final database only. C5 is covered, since the folded
RTL holds no new gate and its mutant and coverage figures equal revision
2's. The latest gated sink of a tap region arrived from 0.112 ns before
to 0.102 ns after the latest ungated one, and setup and hold passed in
both modes (C1). The worst
clock-pin slew was 0.135 ns, and the bad case failed on the slew line
alone at 0.234 ns (C2). The rest of the block drew 90.26 mW against its
goal of 90.45 mW (C4).

C3 is covered only in part. The timing ECO wrote its record lines. Its
round put in 364 balancing cells for routed sinks from 1.666 to 1.950 ns,
5 hold buffers and 1 electrical repair, and the clock network read
15.42 mW before the round, with OpenSTA's default activity because the
build gave the ECO no activity file. The ECO then stopped in its first
routing round, where the antenna repair's legalizer could not place two
diodes in the filled database (DPL-0036). The round was discarded and the
routed database was filled without it, so the judge did not rule on it,
and its clock power rule has not yet judged a round of the release flow.


6. Review of release 1.5
========================

The plan of release 1.5 (specification, section 15) was worked through
case by case against the requirements, the sign-off's rules for a
``[frozen]`` start and the scan and clock structure of the base. The four
findings changed the plan, and they are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first plan set ``dont_touch`` on every spare at creation and
       also made the spare flip-flops sinks of the tree. The tree step must
       connect their clock pins and the spare gates' clock pins, and a
       held instance refuses the change (ODB-0370). With their clock pins
       tied instead, revision 3 would have to add sinks to leaf nets,
       which the ``[frozen]`` clock-tree keep forbids.
     - high
     - Spare flip-flops and gates are created with their clock pins on
       the clock net and their other inputs tied, and are held only after
       the tree and its balancing. Combinational spares and ties are held
       at creation (specification 15.1).
     - The base's tree stage with the spares and the clock report's spare
       line (every spare flip-flop reached through its own gate), the
       placed-design check's hold line, and revision 3's ``[frozen]``
       clock-tree keep.
   * - D2
     - With the event formed from the window-end register and the lock
       registers' loaded values, a disable that reaches a set lock
       register in the window-end cycle clears it, so the event fires and
       ``LOCK_LOST`` is set one cycle later. At one symbol a cycle that is
       about 1 in 256 disables, and an AXI4-Lite reset does the same.
     - medium
     - The event is qualified with ``CONTROL.ENABLE``, which falls one core
       cycle before the data path enters reset, so a core reset, an
       AXI4-Lite reset or a disable never sets the bit (interface
       description, section 6.3; specification 15.3).
     - Revision 3's bench runs with a disable and an AXI4-Lite reset in the
       window-end cycle with a lock bit set, and with a real loss of each
       lock bit, on RTL and on revision 3's netlist (test plan, section 6).
   * - D3
     - The plan's routing step said only that the other wires are held as
       revision 2's routing step holds them. A plain incremental route
       moves neighbours and the clock trunk, so ``nets_rerouted`` would
       miss its goal, the signed-off clock wiring would change, and the
       changed masks would spread to every layer up to Metal5.
     - medium
     - Every unchanged net is held as a special net with its shapes as
       special wires, a released neighbour is counted, and a clock net is
       never released (specification 15.5).
     - The ECO record's list of rerouted nets (patch nets and released
       neighbours, no clock net), its changed-layer list, and the
       ``nets_rerouted`` goal.
   * - D4
     - Stitching a used spare flip-flop by two connections (its scan input
       and its successor's) leaves its own scan enable tied low, so in
       shift mode it loads ``D`` and the chain breaks. In the northwest the
       nearest scan cells are ``clk_axil`` registers in chain 7, so the
       ``clk_core`` edge and sticky registers would join a ``clk_axil``
       chain, and the groups there had only ``clk_axil`` flip-flops.
     - medium
     - A used flip-flop's scan enable and its gate's test enable go to
       ``scan_en`` through a branch with room or a spare buffer, it joins
       the nearest chain of its own clock, and the register bank's groups
       carry both clocks' flip-flops (specification 15.1, 15.5).
     - The scan shift simulation through every chain of revision 3's
       netlist, the placed-design check's counts by clock, and sign-off's
       shift-mode timing.

Runs 20 to 22 ran the checks of the last column; run 22 is the release,
base and revision 3 in one build. D1 is covered: every base built its
tree with the spare gates as leaves, the clock report reached every
spare flip-flop through its own gate (59 of 59 in run 22, on the base
and on revision 3), the placed-design check found the flip-flops and
gates held only after the tree, and revision 3's ``[frozen]`` clock-tree
keep passed. D2 is covered on RTL by the bench runs of the test plan,
section 6, and on revision 3's netlist by sign-off's gate-level
simulation of the same runs (runs 20 and 22). D3 is covered in run 22:
53 nets rerouted against the goal of 114, one released neighbour and no
clock net among them, and only Metal1 to Metal5 and Via1 to Via4
changed (run 20's base: 58 nets). On run 21's base the routing step had
stopped instead of releasing a held clock net, as the finding asks; the
cause was the router's reading of the held wires 0.1 um beyond their
metal (run 21's record, section 4.1), fixed before run 22. D4 is covered
in run 22: the scan shift passed through all 8 chains of revision 3's
netlist, with the ``clk_axil`` flip-flop in chain 7 and the two
``clk_core`` ones in chains 5 and 6, and ``shift`` timing held (+2.818 ns
setup, +0.078 ns hold).

7. Review of release 1.6
========================

The plan of release 1.6 (specification, section 16) was worked through
against the requirements, the compact derivative's locked limits and the
lock's new testbench. The five findings changed the plan, and they are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The outline rule of 9.1 at 60% gives a core area of 2,042,245 um2
       and a height of 1,207.79 um, which it rounds up to 320 rows. The
       core is then 3,523 sites by 320 rows and the die 1,711.20 x
       1,232.28 um = 2,108,678 um2, 5,482 um2 over the goal of 2,103,196
       um2. The plan's "about 1,688 um" was also off the site grid.
     - high
     - The compact core is fixed as numbers in ``flow/compact.mk``: 3,517
       sites by 319 rows, 1,688.16 x 1,205.82 um, die 1,708.32 x 1,228.50
       um = 2,098,671 um2 (specification 16.2).
     - Sign-off's ``die_area_um2`` goal in the compact's locked limits, and
       the floorplan check's core line, which holds the core to
       ``CORE_SIZE`` on both outlines and fails on a size of neither.
   * - E2
     - The lock now holds revision 3's unit benches. ``make signoff`` at
       release 1.5's or 1.4's commit with this lock beside the clone fails
       the lock check, and the head fails CI's lock check until the fold-in
       lands.
     - medium
     - The fold-in lands first, with the project's copies of the locked
       files brought into line. An earlier release is rebuilt in a clone
       with no lock beside it, as the repository is delivered, or with the
       locked files of its own time (specification 16.1, README).
     - CI's lock check on the fold-in's landing.
   * - E3
     - The requirements fix 54% starting utilization, and any die at or
       below 90% of the frozen one starts at 60% or more, yet the plan said
       that every limit of the specification holds for both outlines. The
       floorplan check accepted 54% to 70% and would not have shown it.
     - medium
     - The specification says that the compact departs from the outline
       clause by design, for the second chip, and its outline goal stands
       in its own locked limits. The floorplan check takes its utilization
       bounds from each outline's settings (54% to 70% and 60% to 76%).
     - The two configurations' limits, the floorplan check on both
       outlines, and the README's targets table, which lists the outline
       of each.
   * - E4
     - The rest of the block was 90.355 mW in run 22's base and 90.37 mW
       with revision 3, against the goal of 90.45 mW. A new synthesis and
       placement moves it by more than 0.1 mW, and run 19's trial reached
       90.42 mW.
     - medium
     - The figure is read on the first trial of the specification's
       outline, before the release build, and a miss is recovered at its
       cause or listed in the pending list with its figure (specification
       16.5).
     - The trial's power figures in its run record, and sign-off's goal on
       the release build.
   * - E5
     - The region table compared a band of 763 um with no halos off
       against 685 um with both halos off, and a density of 55% over the
       core less the macros against 68% over the placeable area.
     - low
     - Both columns on one basis, measured by ``scripts/region_figures.tcl``
       on the same databases, with both density rows (specification 16.3).
     - The region figures of both outlines in the specification and in the
       run record.

Runs 23 to 28 ran the checks of the last column; run 28 is the release,
both outlines in one build. E1 is covered: the compact's die is 1,708.32
x 1,228.50 um = 2,098,671 um2 and sign-off's ``die_area_um2`` goal passed,
and the floorplan check's core line passed on both outlines and failed on
the bad case's core size of neither. E2 is covered by the fold-in: the
project's copies of the locked files equal the lock, sign-off's lock check
passed on both outlines, and CI's lock check passed on a clean clone.
The release check of an earlier commit with its own time's lock was not
run. E3 is covered by the two configurations' limits and the README's
targets table, which gives each outline and its starting utilization
(54.0% and 60.2% of the frozen synthesis). E4 was read on run 23, the
first trial: the rest of the block came to 90.405 mW in the
specification's outline, 0.045 mW under the goal, and run 28 gave the
same, so no pending row was needed. E5 is covered by the region table of
the specification (16.3), measured on both outlines' placements by one
script.


8. Review of release 1.7
========================

The plan of release 1.7 (specification, section 17), a 150 MHz speed grade
signed off at both grades on one layout, was worked through against the
requirements, the speed grade's locked limits and release 1.6's layout
timed at 6.666 ns. The three findings changed the plan, and they are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In code-aided mode the run queue holds run A (entries 100 to 103)
       and run B (105 to 107), and entry 104 was sent. Soft symbols for
       99, 104 and 108 arrive in consecutive cycles. A read decision
       prepared against the present head compares the third against A's
       start, so 108 is paired with entry 105, B is never skipped, and
       every later soft symbol pairs with an entry three symbols older
       until a fifth run. A full-line drop at a run's start fails alike.
     - high
     - The compare is prepared against the head that the queue will have
       after the edge: the following run after a pop, the start plus one
       after a shrink, the new run after a push into an empty queue or
       behind a single popped run, and no run after a restart (7.4). The
       ends of the head and tail runs are registers of their own.
     - The delay line's unit vectors (phases with runs one entry apart,
       full-line shrinks and injected drops, each way a run becomes the
       head counted), and the bench's speed-grade cases on RTL and on the
       final netlist.
   * - F2
     - ``shift.sdc`` bounded both reset ports at 7.5 ns, above the speed
       grade's longest ``set_max_delay`` of 6.6 ns, so the speed grade
       failed sign-off's sdc check in shift and CI's early sign-off failed.
       A bound of one core period in ``func`` (6.666 ns) is over the limit
       as well.
     - medium
     - Both reset ports are bounded at 6.6 ns in both modes, which the
       specification's 7.5 ns limit also accepts, so one ``shift.sdc``
       serves both grades (17.1).
     - Sign-off's sdc and slack checks on both configurations, and CI's
       early sign-off of the speed grade.
   * - F3
     - A core-domain copy of the code-aided ``ki`` makes the age term use
       the gain of one core cycle earlier than the model did, so a write
       landing between the two reads gives a different correction and
       later LLRs that differ from the model. A copy that loads only on a
       write would also get a clock gate, and a core reset alone would
       leave it at its reset value while the register keeps the written
       gain.
     - low
     - No copy is built. After the flow's own repair at 6.666 ns the gain
       path from the ``clk_axil`` register into the age-gain product met
       setup by 0.150 ns on the extraction (trial A, specification 17.4),
       so the product keeps reading the register as in release 1.6, and
       the model, the unit vectors and the write window are unchanged. A
       copy, if a later grade needs one, loads in every core cycle with
       no enable and no clock gate, and the model and window follow it.
     - The recovery unit vectors, which now write ``ki`` in code-aided
       mode inside the window, and the bench's speed-grade cases with a
       gain write in code-aided mode at every offset across the window and
       a core reset alone after a gain write, on RTL and on the final
       netlist, which fail on a copy that the model does not follow.

Run 29, the release build, ran the checks of the last column. F1 is
covered: the delay line's unit vectors met every way a run becomes the
head (38 soft symbols after a pop, 17 after a shrink, 49 after a push
into an empty queue), ``adjacent_runs`` and ``run_start_drop`` passed on
RTL and on the final netlist with slow SDF at 6.666 ns and failed on a
copy whose compare is prepared against the present head, and sign-off's
bench now carries both. F2 is covered: both configurations' sdc and
slack checks passed on shift (+0.925 ns), and CI's early sign-off of the
speed grade passed. F3 is covered without a copy: ``gain_window`` and
``reset_core_gain`` passed on RTL and on the final netlist, and failed on
a copy loaded in every cycle that the model does not follow and on one
loaded only on a change.
