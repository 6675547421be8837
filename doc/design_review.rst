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
       two; the code-aided loop takes 13 cycles (specification 5.2).
     - ``phase_step`` and ``phase_step_code_aided`` (14 cycles, limit 16);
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
