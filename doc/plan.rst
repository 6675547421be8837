.. ===========================================================================
.. plan.rst  Specification of the swordfish-demod block
.. ===========================================================================

==========================================
swordfish-demod specification
==========================================

1. Design
=========

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator. It takes two complex samples a cycle at two samples
per symbol from the channelizer, recovers symbol timing and carrier phase,
detects the symbols in a four-state reduced-state trellis and sends a 6-bit
LLR per symbol to the LDPC decoder. The decoder returns one soft symbol for
every LLR that it accepts, and those soft symbols steer the carrier and
timing loops once code-aided mode is on.

The block is one flat level named ``swordfish_demod`` on IHP SG13G2. The
core clock is 133 MHz (7.518 ns) at the slow corner (1.08 V, 125 C) and the
throughput is one symbol a cycle, 133 Msym/s.

The data path, in flow order, is given in the following table. Latencies
are in ``clk_core`` cycles from a unit's input register to its output
register.

===========================  =======================================================  =========
Unit                         Function                                                 Latency
===========================  =======================================================  =========
sample input                 AXI4-Stream slave, 8-sample (4-beat) buffer              1
timing NCO                   basepoint and fractional delay ``mu`` for each symbol    (in buffer)
Farrow interpolator          piecewise parabolic, alpha 1/2, two interpolants a symbol 4
matched filter 0             C0 Laurent pulse, ``MF0_SPAN`` symbols                   4
matched filter 1             C1 Laurent pulse, 2 symbols                              4
derivative filter            derivative of C0, ``MF0_SPAN`` symbols                   4
derotator                    three complex products by the carrier NCO's cos and sin  3
carrier NCO                  32-bit phase accumulator, quarter-wave table             3
trellis detector             branch metrics, add-compare-select, best state           3
soft-output traceback        two backward engines, 64-symbol blocks                   see 6.4
reversal buffer              64-entry register file, alternating direction            see 6.4
delay line                   512 symbols of MF0 and derivative outputs, two banks     3
code-aided derotator         delayed pair turned by the phase at its own symbol       3
error detectors              carrier and timing, tentative or code-aided              1
loop filters                 proportional-integral, two gain sets each                3
LLR output                   16-entry FIFO, AXI4-Stream master, dropped-run queue     1
register bank                AXI4-Lite slave on ``clk_axil``                          2
===========================  =======================================================  =========

Every unit handles one symbol a cycle with a valid bit beside the data.
Bubbles travel with the data and no stage stalls. The sample input alone
has back-pressure.

2. Number formats
=================

All data are two's complement. A complex value is a pair (I, Q) of equal
width. The two operations below are the only ways that a value is made
narrower, and every rescale in this specification uses them.

``rnd(x, k)``
    ``floor((x + 2**(k-1)) / 2**k)`` for ``k >= 1``: round to nearest,
    ties toward plus infinity.

``sat(x, w)``
    ``x`` clamped to ``[-2**(w-1), 2**(w-1) - 1]``.

Phase accumulators (the timing position and the carrier phase) are
truncated, not rounded, where they address a table or select a fractional
delay. ``wrap32`` keeps the low 32 bits of a value as a signed number.

3. Sample input and timing
==========================

3.1 Sample input
----------------

A beat on ``s_axis_sample_tdata[39:0]`` holds two consecutive samples
(I0, Q0, I1, Q1 from bit 0, 10 bits each). Sample 0 is the earlier one.
The buffer holds up to 8 samples. ``count`` is the number held and
``base`` the absolute index of the oldest.

In each cycle:

* ``s_axis_sample_tready`` is high when the core is out of reset, the data
  path is enabled, no flush is running and ``count + 2 - freed <= 8``,
  where ``freed`` is the number of samples that the symbol issued in the
  same cycle releases (0 if none issues).
* A beat is accepted when ``tvalid`` and ``tready`` are both high, and its
  two samples are appended at the clock edge.

This rule keeps ``tready`` high at full input rate through any jitter of
the basepoint, because a step of one sample is always followed by a step
of three before another step of one.

3.2 Timing NCO
--------------

The timing position is an integer basepoint ``m`` (absolute sample index)
and a 32-bit unsigned fraction ``frac``. The fractional delay is
``mu = frac[31:24]`` (unsigned, 8 bits, truncated). After a reset or a
restart ``m = 1`` and ``frac = 0``.

A symbol issues in a cycle when samples ``m-1`` to ``m+3`` are all held
(``base <= m-1`` and ``m+3 <= base + count - 1``, using the values
registered at the start of the cycle), no flush is running and the data
path is enabled. On issue:

* the five samples and ``mu`` enter the interpolator;
* ``(m, frac)`` advances by ``2 + (f_t + pending_t) / 2**32`` samples,
  where ``f_t`` is the timing loop's integrator and ``pending_t`` the
  accumulated proportional corrections, both 32-bit signed;
* ``pending_t`` restarts from the correction that arrives in the same
  cycle, if any, else from zero;
* samples below the new ``m - 1`` are released (``freed`` = the integer
  advance, 1 to 3).

When no symbol issues, a correction from the timing loop filter is added
to ``pending_t`` with saturation to 32 bits.

3.3 Farrow interpolator
-----------------------

For basepoint ``m`` and ``mu``, with ``x[k]`` the input samples (I and Q
alike) and ``M = mu`` as an integer 0 to 255:

.. code-block:: text

   c2 = x[m+2] - x[m+1] - x[m] + x[m-1]
   c1 = -x[m+2] + 3*x[m+1] - x[m] - x[m-1]
   p  = c2 * M
   q  = rnd(p, 8) + c1
   r  = q * M
   y  = sat(rnd(r + 512*x[m], 7), 12)

``y`` is the interpolant at ``m + mu`` in units of a quarter of an input
LSB. The symbol's two interpolants are ``r0`` at ``m + mu`` (from
``x[m-1..m+2]``) and ``r1`` at ``m + 1 + mu`` (from ``x[m..m+3]``, the
same formula with ``m+1``). Both use the same ``mu``.

3.4 Matched filters
-------------------

The interpolants form one stream, two entries per symbol (``r0`` then
``r1``). When a symbol's interpolants enter the filter bank, each filter
computes one output over the newest entries of that stream. Index ``i = 0``
is the newest entry (``r1`` of that symbol).

================  ==========================  ======================  ==========
Filter            Taps                        Entries used            Shift
================  ==========================  ======================  ==========
matched filter 0  ``h0[i]``, ``2*S+1`` taps   ``i = 0 .. 2*S``        ``SHIFT0``
matched filter 1  ``h1[i]``, 5 taps           ``i = S .. S+4``        ``SHIFT1``
derivative        ``hd[i]``, ``2*S+1`` taps   ``i = 0 .. 2*S``        ``SHIFTD``
================  ==========================  ======================  ==========

Here ``S = MF0_SPAN``. The generated tables are indexed by time.
``P0[j]`` is C0 at ``j - 5`` half-symbols from its peak (``j = 0 .. 10``),
``PD[j]`` the derivative of C0 at the same times and ``P1[j]`` C1 at
``j - 2`` half-symbols from its peak (``j = 0 .. 4``). Entry ``i`` of a
window is ``S - i`` half-symbols later than matched filter 0's centre, so
``h0[i] = P0[5 + S - i]``, ``hd[i] = PD[5 + S - i]`` and
``h1[i] = P1[S + 4 - i]``. Each output is ``sat(rnd(sum(h[i] * e[i]), SHIFT), 12)``
for I and Q alike, where ``e[i]`` is the stream entry. Matched filter 1's
window is centred one symbol (two entries) older than matched filter 0's,
because the C1 pulse peaks one symbol before C0. The three outputs of a
symbol (``z0``, ``z1``, ``zd``) leave the filter bank together. Before the
stream holds ``2*S+5`` entries after a reset or restart, missing entries
read as zero.

The coefficients are the C0 and C1 Laurent pulses of GMSK with BT 0.25 and
a 4-symbol Gaussian frequency pulse, and the time derivative of C0, sampled
at half-symbol spacing. They are produced by ``model/coefficients.py``,
which also writes the sine table and the shifts. Its output is the package
``rtl/swordfish_tables_pkg.sv`` and the module ``model/tables.py``, both
generated and committed with the script.

4. Carrier recovery
===================

4.1 Derotator
-------------

The carrier NCO's coefficient register holds ``(C, S)``, 10-bit cos and
sin of the carrier phase. A symbol with index ``n`` (its delay-line write
address, 10 bits) is turned by ``(C - jS) * (-j)**n``. The quarter turn
removes the GMSK pseudo-symbol rotation, so that the C0 pseudo-symbol
lies on the real axis. With ``(c, s)`` the rotated coefficient:

===========  ==========  ==========
``n mod 4``  ``c``       ``s``
===========  ==========  ==========
0            ``C``       ``S``
1            ``-S``      ``C``
2            ``-C``      ``-S``
3            ``S``       ``-C``
===========  ==========  ==========

and for each of ``z0``, ``z1``, ``zd``:

.. code-block:: text

   w_i = sat(rnd(z_i * c + z_q * s, 9), 12)
   w_q = sat(rnd(z_q * c - z_i * s, 9), 12)

The symbol counter ``n`` counts real symbols that enter the derotator and
is the delay line's write pointer.

4.2 Carrier NCO
---------------

The phase ``theta`` is 32 bits, a full turn being ``2**32``. Each cycle:

.. code-block:: text

   theta <= theta + (symbol ? f_c : 0) + (adjust_valid ? adjust : 0)    (mod 2**32)

where ``symbol`` is a real symbol in the derotator input register,
``f_c`` the carrier loop's integrator and ``adjust`` the loop filter's
phase correction. The table address is ``theta[31:22]`` (truncated).
The quarter-wave table holds ``T[k] = round(511 * sin(2*pi*(k + 0.5)/1024))``
for ``k = 0 .. 255``. For a 10-bit address ``a``:

===========  ==================  ==================
``a[9:8]``   sin                 cos
===========  ==================  ==================
0            ``T[a[7:0]]``       ``T[255-a[7:0]]``
1            ``T[255-a[7:0]]``   ``-T[a[7:0]]``
2            ``-T[a[7:0]]``      ``-T[255-a[7:0]]``
3            ``-T[255-a[7:0]]``  ``T[a[7:0]]``
===========  ==================  ==================

The table takes two cycles and the coefficient register one more, so a
phase written at the end of cycle ``u`` reaches the derotator input in
cycle ``u + 4``.

4.3 Carrier loop timing
-----------------------

The loop is counted from the derotator input register to the cycle in
which a changed phase reaches the derotator's coefficient register. The
stage allocation is given in the following table.

==============================================  ======
Stage                                           Cycles
==============================================  ======
derotator multiply, round and saturate          3
branch metrics, add-compare-select, best state  3
phase detector                                  1
loop filter                                     3
NCO phase accumulate                            1
sine and cosine table                           2
derotator coefficient register                  1
total                                           14
==============================================  ======

A symbol in the derotator input register in cycle ``t`` gives an error
that changes the coefficients used by the symbol in that register in cycle
``t + 14``. The limit is 16.

5. Error detectors and loop filters
===================================

5.1 Tentative errors
--------------------

The tentative decision of symbol ``n`` is the newest bit of the best state
after the add-compare-select (section 6.2), as ``dhat = +1`` for bit 0 and
``-1`` for bit 1. With the derotator outputs of the same symbol:

.. code-block:: text

   e_c = sat(dhat * w0_q, 12)      carrier phase error
   e_t = sat(dhat * wd_i, 12)      timing error

Dummy symbols of a flush give no error.

5.2 Code-aided errors
---------------------

A paired soft symbol ``s`` (8-bit signed) comes with its delay-line entry
(``z0`` and ``zd`` of symbol ``k``) and its age ``D``, the number of
symbols written after it (1 to 512). The code-aided derotator turns the
entry as in 4.1, with index ``k`` and the coefficients of the phase

.. code-block:: text

   phi = theta - wrap32(D * f_c)        (mod 2**32)

taken from a second copy of the table (two cycles) and a coefficient
register, ``theta`` and ``f_c`` being read in the cycle in which the entry
enters the code-aided derotator. Then:

.. code-block:: text

   e_c = sat(rnd(s * w0_q, 7), 12)
   e_t = sat(rnd(s * wd_i, 7), 12)

5.3 Mode
--------

The error detectors take tentative errors until code-aided mode is enabled
(``CONTROL.CODE_AIDED``) and a nonzero soft symbol is paired. That symbol's
error is the first code-aided one, and from then on only code-aided errors
reach the loops. The loops return to tentative errors, and
``STATUS.FALLBACK`` is set, when one of these happens:

* ``ZERO_RUN`` consecutive paired soft symbols are zero;
* a soft symbol arrives late (section 7.3);
* a fifth dropped run is recorded (section 7.4);
* ``CONTROL.CODE_AIDED`` is cleared.

An error reaches the loop filters only if its source matches the mode in
the cycle in which it leaves the error detector, so errors of the other
source that are in flight at a switch are discarded.
The integrators keep their values across both switches.

5.4 Loop filters
----------------

Each loop (carrier and timing) has two gain sets, tentative and
code-aided, each with two 16-bit unsigned gains ``kp`` and ``ki`` and two
5-bit shifts. For an error ``e`` of either source:

.. code-block:: text

   pterm = wrap32((e * kp) << kp_shift)
   iterm = wrap32((e * ki) << ki_shift)
   f     = sat(f + iterm, 32)

The carrier loop's phase correction is ``pterm`` for a tentative error and
``wrap32(pterm + D * iterm)`` for a code-aided error of age ``D``. The
second term keeps ``theta - D * f_c`` unchanged by the integrator's step,
so that the code-aided loop has the same characteristic polynomial as the
tentative one. The timing loop's correction is ``pterm`` for both sources.
The filter takes three cycles from error to correction. The error signs are
such that positive gains close a stable loop.

5.5 Lock detectors
------------------

Over windows of 256 real symbols at the derotator output:

.. code-block:: text

   A_c = sum(|w0_i| - |w0_q|)      carrier lock when A_c >= 256 * CARRIER_LOCK
   A_t = sum(|wd_i|)               timing lock when A_t <= 256 * TIMING_LOCK

Both status bits are updated at the end of each window.

6. Trellis detector
===================

6.1 Branch metrics
------------------

With the derotator outputs of symbol ``n``, ``y0 = w0_i`` and
``y1 = -w1_q``. A state holds the two newest decision bits, state
``s = 2*a + b`` with ``a`` the bit of symbol ``n`` and ``b`` that of
``n-1``. Bit 0 stands for ``+1`` and bit 1 for ``-1`` (``D(0) = +1``,
``D(1) = -1``). The branch from state ``2*b + c`` to state ``2*a + b`` has
the metric

.. code-block:: text

   B  = D(a)*y0 - D(a)*D(b)*ISI1 - D(a)*D(c)*ISI2 + D(a)*D(b)*D(c)*y1
   bm = sat(rnd(B, 3), 9)

where ``ISI1`` and ``ISI2`` are 12-bit signed register values, the C0
autocorrelation at one and two symbols at the expected signal level.

6.2 Add-compare-select
----------------------

Path metrics are 12 bits and wrap modulo 4096. Two metrics are compared by
their difference modulo 4096 taken as a 12-bit signed number. For each
state ``s = 2*a + b``, the two candidates are ``PM[2*b + c] + bm`` for
``c = 0, 1``. The larger wins, and ``c = 0`` wins a tie. The decision bit
of ``s`` is the winning ``c``, and ``delta[s] = min(rnd(diff, 2), 63)``
where ``diff`` is the winner's metric less the loser's (0 to 2047). The
recursion takes one cycle per symbol with no exception in the constraints.

The best state is found from the new metrics by
``best = winner(winner(0, 1), winner(2, 3))``, where ``winner(u, v)`` is
``v`` when ``PM[v] - PM[u]`` is positive, else ``u``. Metrics start at
zero after a reset, a restart or a flush. Branch metrics are at most 511
apart and the trellis has a memory of two, so the metrics never spread by
more than 1,024 and the modular comparison is exact.

6.3 Survivor words
------------------

Each symbol's four decision bits, four ``delta`` values and a dummy flag
form one word: bits 3..0 the decisions of states 3..0, bits 27..4 the
deltas (state 0 in bits 9..4), bit 28 the dummy flag, bits 31..29 zero.
Symbols are grouped in blocks of 64. Block ``b`` is stored in traceback
bank ``b mod 2``, in slot ``(b div 2) mod 4`` of that bank (64 words,
address ``64*slot + position``).

6.4 Soft-output traceback
-------------------------

When block ``b`` is complete, a backward engine starts at its last symbol
from that symbol's best state. It traces 64 steps through block ``b`` (the
merge length) and 64 steps through block ``b-1`` (the decode length), one
word a cycle. The two engines alternate. No bank sees more than two
accesses in a cycle, and no address is read and written in one cycle.

An engine holds the ML state ``m`` and a competitor reliability ``C[p]``
(6 bits) for each state. At the start ``C[p] = 63`` for every ``p``. A
step at symbol ``t``:

1. in the decode length, gives the LLR of symbol ``t``: ``L`` is the
   minimum of ``C[p]`` over the two states ``p`` whose newest bit
   (``p[1]``) differs from ``m[1]``, and the LLR is
   ``+min(rnd(L, 1), 31)`` for bit 0 and ``-min(rnd(L, 1), 31)`` for bit 1;
2. reads word ``t``. For a state ``s = 2*a + b`` its survivor predecessor
   is ``2*b + dec[s]`` and its competitor ``2*b + (1 - dec[s])``;
3. sets the new ``C[p]`` to the minimum of ``C[s]`` over states
   ``s != m`` whose survivor predecessor is ``p``, and of ``delta[m]`` if
   ``p`` is the competitor of ``m``, or 63 if neither exists;
4. moves ``m`` to its survivor predecessor.

The LLRs of a block come out newest first and pass through a 64-entry
reversal buffer, which is read and written at the same address in the same
cycle and changes direction every block, so that they leave oldest first.
A dummy symbol's LLR is not sent.

6.5 Flush
---------

At the end of a pass the last two blocks stay inside the detector. A flush
(``CONTROL.FLUSH``, or ``IDLE_FLUSH`` cycles with no real symbol while
real symbols are inside) stops the sample input and symbol issue, waits 16
cycles for the front end to drain, then feeds dummy symbols (``y0 = y1 =
0``, dummy flag set) to the detector, one a cycle, until the last real
LLR has entered the LLR FIFO. The detector's metrics, blocks and engines
then restart, and ``STATUS.FLUSH_BUSY`` falls. Dummy symbols are not
written to the delay line and give no loop error.

7. Delay line and pairing
=========================

7.1 Delay line
--------------

Each real symbol's ``z0`` and ``zd`` (48 bits) are written when the symbol
enters the derotator, at the 10-bit write pointer ``wr``. Address bit 8
selects the bank and bits 7..0 the word. Bits 31..0 (``z0_i``, ``z0_q``,
``zd_i[7:0]``) go to the 256x32 macro and bits 47..32 (``zd_i[11:8]``,
``zd_q``) to the 256x16 macro of that bank. The read pointer ``rd`` marks
the oldest entry still held. Both pointers have a wrap bit, so the line is
full when ``wr - rd = 512`` and empty when they are equal.

7.2 Pairing
-----------

The decoder returns exactly one soft symbol for every LLR that it accepts,
in LLR order. The k-th real LLR after a restart belongs to the entry
written k-th after that restart, so the LLR output counts entries in step
with ``wr``. A soft symbol that arrives while ``discard`` is nonzero
decrements it and is not paired. Otherwise it is paired with entry ``rd``,
after ``rd`` has skipped the head dropped run (7.4) if ``rd`` is at its
start. The entry is read, ``rd`` advances, and the pair goes to the
code-aided derotator with ``D = wr - rd`` taken before the advance.

A read in a cycle frees its entry before a write in the same cycle is
judged. A write reaches the macro at least one cycle after any read of its
address.

7.3 Full line and late soft symbols
-----------------------------------

A write into a full line drops the oldest entry (``rd`` advances), counts
it in ``DELAY_DROPS`` and sets ``STATUS.DELAY_DROP``. Unless the entry lies
in the head dropped run, ``discard`` is incremented, since that entry's
soft symbol will still arrive. Such a soft symbol is late: its arrival
returns the loops to tentative errors (5.3).

7.4 Dropped LLRs
----------------

The LLR FIFO drops an LLR when it is full, counts it in ``LLR_DROPS`` and
sets ``STATUS.LLR_DROP``. Consecutive drops form a run (entry index of the
first, length up to 511), kept in a 4-run queue. A drop that would need a
fifth run returns the loops to tentative errors and restarts the pairing.

7.5 Owed count and restart
--------------------------

``owed`` counts LLRs accepted by the decoder less soft symbols received.
A disable keeps it and a core reset clears it. A restart (the data path
enabled, or a fifth run) sets ``discard = owed``, sets ``rd`` to the entry
of the next LLR that the decoder will accept and empties the run queue.
Soft symbols that arrive while the data path is disabled are not paired
and decrement ``owed`` only.

8. Clocks, resets and modes
===========================

The clocks and resets are given in the following table.

==============  ==================================================================
Port            Function
==============  ==================================================================
``clk_core``    core clock, 7.518 ns; 40 ns in scan shift
``clk_axil``    AXI4-Lite clock, ``clk_core`` divided by two outside the block,
                rising edges aligned with ``clk_core``; 40 ns in scan shift
``rst_core_n``  core reset, active low, through a two-stage synchronizer on
                ``clk_core`` for assertion and release
``rst_axil_n``  AXI4-Lite reset, the same on ``clk_axil``
==============  ==================================================================

``clk_axil`` is a generated clock of ``clk_core``, so every path between
the domains is timed and no data synchronizer is used. A reset must stay
low for at least four cycles of its own clock (8 ``clk_core`` cycles for
``rst_axil_n``), which covers the two synchronizer stages and the
registered clear of the data path.

A core reset alone clears the data path, the pairing state, the owed count
and the status counters, and keeps the configuration. An AXI4-Lite reset
alone ends any transaction and returns the configuration to its defaults,
which disables the data path. A disable (``CONTROL.ENABLE`` low) clears the
data path, the detector and the LLR FIFO, and keeps the owed count. While
its reset is active a port accepts nothing.

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en``
and ``test_mode`` are high, both clocks run at 25 MHz in phase, the clock
gates are forced open through their test enable, ``test_mode`` selects the
reset ports in place of the synchronizers and the macros are disabled.
There are eight scan chains, chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_axil``. No chain mixes clocks or ends on a synchronizer's first
stage.

Clock gates (``sg13g2_slgcp_1``) gate each register group of at least 16
bits with a common load enable, such as the configuration registers and
valid-qualified pipeline stages.
