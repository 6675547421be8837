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
timing NCO                   basepoint and fractional delay ``mu`` for each symbol    1
Farrow interpolator          piecewise parabolic, alpha 1/2, two interpolants         5
matched filter 0             C0 Laurent pulse, ``MF0_SPAN`` symbols                   2
matched filter 1             C1 Laurent pulse, 2 symbols                              2
derivative filter            derivative of C0, ``MF0_SPAN`` symbols                   2
derotator                    ``w0``, ``w1_q`` and ``wd_i`` by the NCO's cos and sin   3
carrier NCO                  32-bit phase accumulator, quarter-wave table             4
trellis detector             branch metrics, add-compare-select, best state           3
soft-output traceback        two backward engines, 64-symbol blocks                   259
reversal buffer              64-entry register file, alternating direction            included
delay line                   512 symbols of MF0 and derivative outputs, two banks     3
code-aided derotator         delayed pair turned by the phase at its own symbol       8
error detectors              carrier and timing, tentative or code-aided              1
loop filters                 proportional-integral, two gain sets each                3
lock detectors               carrier and timing, 256-symbol windows                   3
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

* ``s_axis_sample_tready`` is high when the data path has been out of
  reset for at least one cycle, no flush is running (``hold`` low) and
  ``count < 8``.
* A beat is accepted when ``tvalid`` and ``tready`` are both high, and its
  two samples are appended at the clock edge behind the samples that the
  symbol issued in the same cycle leaves.

A symbol issues whenever ``count`` is 7 or 8 and ``hold`` is low, and it
releases at least one sample, so the buffer never overflows. ``tready``
therefore depends on registers and ``hold`` alone, and not on the step
size. With no net timing drift the count stays at 6 or 7 at full input
rate, because a step of one sample must be undone by a step of three
before another step of one can follow, so ``tready`` stays high through
any jitter of the basepoint. The count reaches 8 only when the symbol rate
is above one a cycle, and the port then holds off one beat at a time.

``tready`` is low while the data-path reset is asserted and in the first
cycle after it is released. The reset empties the buffer.

3.2 Timing NCO
--------------

The timing position is an integer basepoint ``m`` (absolute sample index)
and a 32-bit unsigned fraction ``frac``. The fractional delay is
``mu = frac[31:24]`` (unsigned, 8 bits, truncated). After a data-path
reset ``m = 1`` and ``frac = 0``.

The NCO registers ``timing_frequency``, ``timing_adjust`` and
``timing_adjust_valid`` as they arrive, and the rules below apply to the
registered values. A correction presented in cycle ``u`` therefore counts
as arriving in cycle ``u + 1``, and the step of a symbol that issues in
cycle ``t`` uses ``f_t`` as it stood in cycle ``t - 2``. The step itself
is precomputed into a register, so that the buffer and the interpolator
take it without an adder in their path.

A symbol issues in a cycle when samples ``m-1`` to ``m+3`` are all held
(``base <= m-1`` and ``m+3 <= base + count - 1``, using the values
registered at the start of the cycle), no flush is running and the data
path is enabled. ``base`` is always ``m - 1``, so the condition is
``count >= 5``. On issue:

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

Each product by ``mu`` takes two pipeline stages. The first forms the
partial products by the low and high four bits of ``mu``. The second adds
them together with ``256*c1`` (first product) or ``512*x[m]`` (second
product) and the rounding constant. The four low bits of the low partial
product cannot carry into the sum, because every other term is a multiple
of 16, so they are not registered. The saturation to 12 bits is applied as
the interpolants enter the filter window.

3.4 Matched filters
-------------------

The interpolants form one stream, two entries per symbol (``r0`` then
``r1``). When a symbol's interpolants enter the filter bank, each filter
computes one output over the newest entries of that stream. Index ``i = 0``
is the newest entry (``r1`` of that symbol).

================  ==========================  ======================  ==========
Filter            Taps                        Entries used            Shift
================  ==========================  ======================  ==========
matched filter 0  ``h0[i]``, ``2*S+1`` taps   ``i = C-S .. C+S``      ``SHIFT0``
matched filter 1  ``h1[i]``, 5 taps           ``i = C .. C+4``        ``SHIFT1``
derivative        ``hd[i]``, ``2*S+1`` taps   ``i = C-S .. C+S``      ``SHIFTD``
================  ==========================  ======================  ==========

Here ``S = MF0_SPAN`` and ``C = S + (S mod 2)`` is matched filter 0's
centre. The centre is an ``r1`` entry at every span, so that the filters
sample a given input at the same instant whatever the span. An odd span
leaves out entry 0, and a span of 5 delays the outputs by one symbol
against spans 3 and 4. With the centre on an ``r0`` entry an odd span
would sample half a symbol away from that instant. The timing loop would
then move the basepoint by a whole sample as it pulls in, and the buffer
count (section 3.1) would sit at 7 and reach 8 with the next step of one
sample.

The generated tables are indexed by time. ``P0[j]`` is C0 at ``j - 5``
half-symbols from its peak (``j = 0 .. 10``), ``PD[j]`` the derivative of
C0 at the same times and ``P1[j]`` C1 at ``j - 2`` half-symbols from its
peak (``j = 0 .. 4``). Entry ``i`` of a window is ``C - i`` half-symbols
later than matched filter 0's centre, so ``h0[i] = P0[5 + C - i]``,
``hd[i] = PD[5 + C - i]`` and ``h1[i] = P1[C + 4 - i]``. Each output is
``sat(rnd(sum(h[i] * e[i]), SHIFT), 12)`` for I and Q alike, where
``e[i]`` is the stream entry. Matched filter 1's window is centred one
symbol (two entries) older than matched filter 0's, because the C1 pulse
peaks one symbol before C0. The three outputs of a symbol (``z0``, ``z1``,
``zd``) leave the filter bank together. The window holds
``C + max(S + 1, 5)`` entries, and entries that the stream has not filled
since a data-path reset read as zero.

``MF0_SPAN`` is 3. The requirements accept a span of 3 to 5 and leave the
throughput unchanged by it, and the span chosen is the one whose
synthesized cell count comes nearest the planned size. Every span
synthesizes above the plan, so the smallest is taken. Without ABC's
buffers, run 5's RTL gave 53,174 cells at span 4 and 52,859 with only the
span changed to 3.

The C0 and C1 taps are symmetric about their window's centre and the
derivative taps are antisymmetric, so each filter adds (or subtracts) the
two entries of a tap pair before one product by a constant in canonical
signed digits. With the generated tables no output can reach the 12-bit
limits, because the magnitudes are at most 1710 for ``z0``, 1190 for
``zd`` and 124 for ``z1`` at every span. The hardware leaves out the
clamp wherever the tables show it to be unreachable. The rule above still
defines the result.

A symbol passes the stages given in the following table, so a symbol that
issues in cycle ``t`` sets ``symbol_valid`` in cycle ``t + 8``, together
with its three outputs.

=======  ================================================================
Cycle    Work
=======  ================================================================
``t``    NCO step, sample release, ``c1`` and ``c2``
``t+1``  partial products of ``c2`` by the halves of ``mu``
``t+2``  their sum with ``256*c1``, ``q``
``t+3``  partial products of ``q`` by the halves of ``mu``
``t+4``  their sum with ``512*x[m]``, ``rnd(r + 512*x[m], 7)``
``t+5``  saturation, window shift, sum or difference of each tap pair
``t+6``  constant products, two partial sums for each output
``t+7``  final sum, ``rnd`` and output register
=======  ================================================================

The outputs keep their values between symbols. The data-path reset clears
the window, the pipeline and the outputs.

The coefficients are the C0 and C1 Laurent pulses of GMSK with BT 0.25 and
a 4-symbol Gaussian frequency pulse, and the time derivative of C0, sampled
at half-symbol spacing. They are produced by ``model/coefficients.py``,
which also writes the sine table and the shifts. Its output is the package
``rtl/swordfish_tables_pkg.sv`` and the module ``model/tables.py``, both
generated and committed with the script.

``P0`` is scaled so that its peak is 255, and ``P1`` has the same scale so
that the two filters keep the pulses' relative amplitude. ``PD`` is scaled
so that its largest magnitude is 255. Every table entry is rounded to
nearest with ties up. ``SHIFT0`` (and ``SHIFT1``, which equals it) puts the
noise-free peak of ``|z0|`` at the optimum instant nearest 1024 on a
logarithmic scale, for a constant envelope of 384 LSB at the input (the
nominal level) and ``MF0_SPAN = 4``. ``SHIFTD`` does the same for the peak
of ``|zd|`` over every sampling phase. ``ISI1_DEFAULT`` and
``ISI2_DEFAULT`` come from a least-squares fit of ``y0`` (section 6.1) to
the pseudo-symbols one and two symbols before and after, in a noise-free
simulation at the nominal level. The lag-one term is zero because the
lag-one C0 interference lies on the quadrature axis after the quarter turn.

The generator wrote the values given in the following table.

==================  ===============================================  ================================
Name                Value                                            Result at the nominal level
==================  ===============================================  ================================
``P0[0..10]``       0, 1, 15, 85, 199, 255, 199, 85, 15, 1, 0
``PD[0..10]``       0, 7, 84, 255, 249, 0, -249, -255, -84, -7, 0
``P1[0..4]``        2, 15, 28, 15, 2
``SHIFT0``          10                                               peak ``|z0|`` 1275, ``y0`` 843
``SHIFT1``          10                                               ``y1`` 6.7
``SHIFTD``          11                                               peak ``|zd|`` 773
``ISI1_DEFAULT``    0                                                fit -0.1
``ISI2_DEFAULT``    -72                                              fit -72.3
==================  ===============================================  ================================

4. Carrier recovery
===================

4.1 Derotator
-------------

The carrier NCO's table gives ``(C, S)``, 10-bit cos and sin of the
carrier phase. A symbol with index ``n`` (its delay-line write address, 10
bits) is turned by ``(C - jS) * (-j)**n``. The quarter turn removes the
GMSK pseudo-symbol rotation, so that the C0 pseudo-symbol lies on the real
axis. With ``(c, s)`` the rotated coefficient:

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

Only ``w0_i``, ``w0_q``, ``w1_q`` and ``wd_i`` are used, and only these
four are formed. The symbol counter ``n`` counts real symbols that enter
the derotator and is the delay line's write pointer.

The coefficient register holds ``c``, ``s`` and ``-s``, already turned for
the symbol that will be in the derotator input register in the next cycle.
The write pointer advances with every real symbol and clears with the
data-path reset, so that symbol's ``n mod 4`` is taken as
``symbol_index + symbol_valid`` (mod 4) of the current cycle. The quarter
select thus sits ahead of the coefficient register, and the pointer from
the delay line has a whole cycle to reach it. The recovery relies on the
pointer advancing in this way and on its being zero when the reset ends.

The derotator takes three cycles. The first forms each product in two
halves, the coefficient being split into its signed upper 5 bits and
unsigned lower 5 bits. The second adds and rounds, and the third
saturates. ``w0_i`` (as ``y0``) and ``w1_q`` reach the detector three
cycles after the symbol was in the derotator input register.

The pipeline registers load in every cycle. In a cycle without a symbol
the outputs hold values computed from the inputs of three cycles before,
and only the valid bit qualifies them.

4.2 Carrier NCO
---------------

The phase ``theta`` is 32 bits, a full turn being ``2**32``. Each cycle:

.. code-block:: text

   increment <= (symbol ? f_c : 0) + (adjust_valid ? adjust : 0)    (mod 2**32)
   theta     <= theta + increment                                   (mod 2**32)
   f_theta   <= f_c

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

The table takes two cycles (magnitudes, then signs) and the coefficient
register one more, so a phase written at the end of cycle ``u`` reaches
the derotator input in cycle ``u + 4``. The data-path reset clears
``increment``, ``theta``, ``f_theta``, the table registers and the
coefficient register, so the coefficients read zero for three cycles after
the reset ends.

The increment register stands beside the accumulator, so the one-cycle
recurrence is a two-operand sum of local registers on a carry tree. The
symbol valid from the front end and the correction from the loop filter
end at the increment register, and a step or correction presented in
cycle ``c`` is in ``theta`` from cycle ``c + 2``. ``f_theta`` is the
integrator delayed by one cycle to match, and the code-aided derotator
(5.2) reads it in place of ``f_c``.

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
NCO increment register                          1
NCO phase accumulate                            1
sine and cosine table                           2
derotator coefficient register                  1
total                                           15
==============================================  ======

The registers that one symbol passes are given in the following table,
for a symbol in the derotator input register in cycle ``t``.

==========  ================================================================
Cycle       Register
==========  ================================================================
``t + 3``   derotator outputs (``detector_valid``, ``detector_y0``,
            ``detector_w1_q``)
``t + 6``   decision from the detector
``t + 7``   error detector output
``t + 10``  loop filter correction, taken by ``increment`` and ``f_c`` at
            the end of the cycle
``t + 11``  ``increment``, and the integrator ``f_c``
``t + 12``  ``theta`` and ``f_theta``
``t + 15``  coefficient register
==========  ================================================================

A symbol in the derotator input register in cycle ``t`` gives an error
that changes the coefficients used by the symbol in that register in cycle
``t + 15``. The limit is 16. For the phase-step run the reference model
takes the number of cycles from the derotator input to the coefficient
change as a parameter (12 to 18). The hardware has 15.

5. Error detectors and loop filters
===================================

5.1 Tentative errors
--------------------

The tentative decision of symbol ``n`` is the newest bit of the best state
after the add-compare-select (section 6.2), as ``dhat = +1`` for bit 0 and
``-1`` for bit 1. With the derotator outputs of the same symbol:

.. code-block:: text

   e_c = sat(dhat * w0_q, 12)       carrier phase error
   e_t = sat(-dhat * wd_i, 12)      timing error

The derivative filter correlates with the derivative of C0 and so returns
minus the slope of ``z0`` at the sampling instant. The timing error is
negated for this reason. A late sampling instant then gives a negative
error, which shortens the next advance of the timing NCO (3.2). Closed-loop
runs of the reference models confirm that positive gains are stable with
these signs and that the opposite timing sign is not.

The decision arrives three cycles after the derotator outputs of its
symbol, and ``w0_q`` and ``wd_i`` are delayed to meet it. Only a cycle with
``decision_valid`` gives an error. Dummy symbols of a flush give no
decision and no error.

5.2 Code-aided errors
---------------------

A paired soft symbol ``s`` (8-bit signed) comes with its delay-line entry
(``z0`` and ``zd`` of symbol ``k``) and its age ``D`` (1 to 512, section
7.2). The code-aided derotator turns the entry as in 4.1, with index ``k``
and the coefficients of the phase

.. code-block:: text

   phi = theta - wrap32(D * f_theta)        (mod 2**32)

``theta`` and ``f_theta`` (4.2) being read in the cycle in which the pair
is in the code-aided derotator's input register, which is the delay line's
pair register. Then:

.. code-block:: text

   e_c = sat(rnd(s * w0_q, 7), 12)
   e_t = sat(rnd(-(s * wd_i), 7), 12)

The timing error is negated as in 5.1. The code-aided derotator takes
eight cycles. Its stages are given in the following table, for a pair in
the input register in cycle ``p``.

=========  ================================================================
Cycle      Registered at the end of the cycle
=========  ================================================================
``p``      ``theta``, and ``D * f_theta`` as four partial products of the
           16-bit halves of ``f_theta`` and the 5-bit halves of ``D``
``p + 1``  ``phi[31:16]`` without the carry from the lower half, and that
           carry (-2 to 0)
``p + 2``  table address ``phi[31:22] + 256 * (k mod 4)`` (mod 1024)
``p + 3``  table magnitudes
``p + 4``  cos, sin and ``-sin`` with their signs, used as the
           coefficients
``p + 5``  rotation, half products
``p + 6``  rotation, sum and round
``p + 7``  saturation, ``s * w0_q``, ``s * wd_i`` and ``D * ki`` in two
           halves
``p + 8``  code-aided errors in the error detector
=========  ================================================================

The lower 16 bits of ``phi`` are kept only as their carry, so that no
stage holds a carry chain longer than 21 bits.

A step of ``k mod 4`` in the table quadrant gives exactly the rotated
coefficients of 4.1, because the table of 4.2 is symmetric under a
quarter turn, so no separate quarter-turn select or coefficient register
is needed. ``ki`` is the carrier loop's code-aided ``ki``, read in cycle
``p + 7``. The error leaves the error detector in cycle ``p + 9``, and the
correction that it causes is seen by a pair in the input register in
cycle ``p + 14``, so the code-aided loop is 14 cycles long against the
limit of 16.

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

An error reaches the loop filters only if its source matches the
registered mode (below) in the cycle in which it leaves the error detector,
so errors of the other source that are in flight at a switch are
discarded. The integrators keep their values across both switches.

The delay line drives ``code_aided_mode`` from the far side of the block.
The recovery registers it on arrival, and the source check and the choice
of gain set use this copy alone, which follows the delay line's mode one
cycle later. Each source has its own error register. In each cycle the
register of the source that matches the registered mode passes to the
filters if it is valid, and the other is dropped. A tentative error leaves
the error detector in cycle ``t + 7`` and a code-aided error in cycle
``p + 9``, so the first code-aided pair counts if the delay line sets the
mode by cycle ``p + 8``. The delay line sets it in cycle ``p - 2``, the
cycle after the pairing (7.2), so the switching pair always counts. In
the first cycle after either switch the registered copy still holds the
old mode, and an error that leaves the error detector in that cycle is
judged by it.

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
second term keeps ``theta - D * f_theta`` unchanged by the integrator's
step, so that the code-aided loop has the same characteristic polynomial
as the tentative one. The timing loop's correction is ``pterm`` for both
sources.
The error signs are such that positive gains close a stable loop.

The filter takes three cycles from error to correction. In the cycle in
which the error leaves the error detector, the gains of the set that
matches the registered mode are read and the error is multiplied by each
byte of ``kp`` and ``ki``. The second cycle adds the halves and
registers the shifts of the same set, so that the third starts at local
registers. The third shifts, adds and registers the correction and
``iterm``, which load only for a valid error, so ``timing_adjust`` holds
its value between corrections. The integrator takes ``iterm`` at the end
of the cycle in which the correction is output, at the same edge as the
carrier NCO's ``increment`` takes the correction. ``carrier_frequency``
and ``timing_frequency`` are the integrators.

The carrier loop forms its code-aided term as
``wrap32((e * Dk) << ki_shift)``, with ``Dk = D * ki`` (25 bits) from the
code-aided derotator. This equals ``wrap32(D * iterm)`` unless ``ki`` is
written between cycles ``p + 7`` and ``p + 9``.

The register defaults (interface description, section 3) set the loop
gains given in the following table, with the shifts applied. The gains are
per symbol for an error of ``|y0|`` = 840 at the nominal level (384 LSB), a
timing error slope of 295 per sample and, in the code-aided sets, a soft
symbol of magnitude 128. The closed-loop runs that acquired with these
defaults are given in the same section.

==================  ==========================  ==========
Gain set            Proportional                Integrator
==================  ==========================  ==========
carrier tentative   0.020 of the phase error    9.8e-6
carrier code-aided  0.010 of the phase error    2.0e-5
timing tentative    0.009 of the timing error   1.4e-7
timing code-aided   5.6e-4 of the timing error  6.9e-8
==================  ==========================  ==========

A code-aided error is a round trip old, so the code-aided timing set keeps
its gain times the age near 0.25 at 450 symbols. The code-aided carrier set
halves ``kp`` because its correction also carries ``D`` times the
integrator step, which at a round trip of 451 symbols brings the phase
move of a code-aided error to about 0.019 of the error.

5.5 Lock detectors
------------------

Over windows of 256 real symbols at the derotator output:

.. code-block:: text

   A_c = sum(|w0_i| - |w0_q|)      carrier lock when A_c >= 256 * CARRIER_LOCK
   A_t = sum(|wd_i|)               timing lock when A_t <= 256 * TIMING_LOCK

Both status bits are updated at the end of each window. Windows count
from the data-path reset. The magnitudes take one cycle and the sums one
more, and the first symbol of a window replaces the sums. The status bits
change three cycles after the window's last symbol leaves the derotator,
with the thresholds read in the cycle before.

The window means measured in the reference models at the nominal level
and Eb/N0 = 8 dB are given in the following table, with the carrier loop
locked.

==============================  ==========================  ================
Timing offset                   mean ``|w0_i| - |w0_q|``    mean ``|wd_i|``
==============================  ==========================  ================
none (both loops locked)        256 to 290                  178
0.2 symbol                      203                         211
0.5 symbol                      -2                          310
==============================  ==========================  ================

The defaults (interface description, section 3) are ``CARRIER_LOCK`` =
128 and ``TIMING_LOCK`` = 216. ``TIMING_LOCK`` lies above the largest
locked window measured (202 at 8 dB and 208 at 6 dB), so an offset of 0.5
symbol clears the timing bit, while the mean at 0.2 symbol (211) lies below
the threshold. Both means scale with the signal level.

6. Trellis detector
===================

The detector takes one symbol a cycle from the derotator. It gives a
tentative decision three cycles later and, for each real symbol, a 6-bit
LLR about 260 cycles later, oldest first. Its registers, for a symbol
whose derotator outputs are registered in cycle ``t + 3`` (section 4.3),
are given in the following table.

============  ================================================================
Cycle         Register
============  ================================================================
``t + 3``     detector inputs (``detector_valid``, ``detector_y0``,
              ``detector_w1_q``)
``t + 4``     branch metrics
``t + 5``     path metrics, decision bits and compare results
``t + 6``     best state, ``decision_valid`` and ``decision``, survivor word
              at the bank's port A
``t + 265``   ``llr_valid`` and ``llr`` at full rate (6.4)
============  ================================================================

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
``y1`` is not saturated, so ``w1_q = -2048`` gives ``y1 = 2048``.

``ISI1 + ISI2`` and ``ISI1 - ISI2`` are registered from ``isi_config``
every cycle, so that each metric is a single three-operand sum. A symbol at
the detector inputs in cycle ``u`` therefore uses the ``ISI`` value that
``isi_config`` held in cycle ``u - 1``.

6.2 Add-compare-select
----------------------

Path metrics are 12 bits and wrap modulo 4096. Two metrics are compared by
their difference modulo 4096 taken as a 12-bit signed number. For each
state ``s = 2*a + b``, the two candidates are ``PM[2*b + c] + bm`` for
``c = 0, 1``. The larger wins, and ``c = 0`` wins a tie. The decision bit
of ``s`` is the winning ``c``, and ``delta[s] = min(rnd(diff, 2), 63)``
where ``diff`` is the winner's metric less the loser's (0 to 2047). The
recursion takes one cycle per symbol with no exception in the constraints.

The hardware sets the decision bit when ``cand0 - cand1`` modulo 4096,
taken as a 12-bit signed number ``d``, is negative, and takes ``diff`` as
``|d|``. In the reachable range this is the rule above. The compare is
one four-operand sum, so one carry chain and the 2:1 select lie on the
loop.

The best state is found from the new metrics by
``best = winner(winner(0, 1), winner(2, 3))``, where ``winner(u, v)`` is
``v`` when ``PM[v] - PM[u]`` is positive, else ``u``. Metrics start at
zero after a reset, a restart or a flush. Branch metrics are at most 511
apart and the trellis has a memory of two, so the metrics never spread by
more than 1,024 and the modular comparison is exact.

``decision`` is bit 1 of the best state. ``decision_valid`` is high for
one cycle for each real symbol and never for a dummy symbol, and
``decision`` keeps its value in the other cycles.

6.3 Survivor words
------------------

Each symbol's four decision bits, four ``delta`` values and a dummy flag
form one word: bits 3..0 the decisions of states 3..0, bits 27..4 the
deltas (state 0 in bits 9..4), bit 28 the dummy flag, bits 31..29 zero.
Symbols are grouped in blocks of 64. Block ``b`` is stored in traceback
bank ``b mod 2``, in slot ``(b div 2) mod 4`` of that bank (64 words,
address ``64*slot + position``). Block and position count from zero after
a reset or a restart, and every symbol that reaches the detector, real or
dummy, takes the next position.

The use of the bank ports is given in the following table. Engine ``k``
traces the blocks whose number has parity ``k``.

========  ===============================================  ==============================
Bank      Port A                                           Port B
========  ===============================================  ==============================
``k``     write of a word of a block of parity ``k``, or   read by engine ``1 - k`` in
          read by engine ``k`` in its merge length         its decode length
========  ===============================================  ==============================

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

``C[m]`` is never read, because step 1 reads states whose newest bit
differs from that of ``m`` and step 3 skips ``m``. The condition
``s != m`` in step 3 only changes ``C`` of the next ML state, so the
hardware leaves it out without changing any LLR.

Let ``T`` be the cycle in which the last word of block ``b`` is written.
Engine ``b mod 2`` presents the address of step ``k`` (0 to 127) in cycle
``T + 1 + k``. Steps 0 to 63 read block ``b`` and steps 64 to 127 read
block ``b - 1``, each from position 63 down to 0. The word reaches the
bank's read register in cycle ``T + 3 + k``, where the step is taken. A
word is thus read at least one cycle after it is written. Block 0 after a
reset or a restart starts no engine, since no block comes before it.
Blocks are at least 64 cycles apart, so an engine has finished before its
next block is complete, the decode lengths of the two engines never
overlap, and the writer and the engines always use different slots. An
assertion in the RTL checks in every simulation that no bank address is
read and written in one cycle.

The LLRs of a block come out newest first and pass through a 64-entry
reversal buffer, which is read and written at the same address in the same
cycle and changes direction every block, so that they leave oldest first.
A dummy symbol's LLR is not sent.

The step of position ``j`` in the decode length writes its LLR, with a flag
that marks a real symbol, at buffer address ``j`` when the direction bit is
0 and ``63 - j`` when it is 1. The entry found at that address in the same
cycle is sent if its flag is set, with ``llr_valid`` high in the next
cycle. The direction bit toggles after the last step of every decode
length. The LLR of position ``p`` of block ``b`` is therefore sent in
cycle ``T' + 68 + p``, where ``T'`` is the cycle in which the last word of
block ``b + 2`` is written. At full rate this is 262 cycles after the
symbol reaches the detector inputs. A reset clears the flags, and an
entry read with its flag clear (a dummy symbol, or no write since the
reset) is not sent.

6.5 Flush
---------

At the end of a pass the last two blocks stay inside the detector. A flush
starts, when none is running, in a cycle in which ``flush_request`` is
high (``CONTROL.FLUSH``) or the idle count expires. The idle count counts
consecutive cycles with no real symbol at the detector inputs while
``IDLE_FLUSH`` is nonzero and real symbols are inside, that is, while the
number of real symbols taken less the real LLRs sent is nonzero. It
expires in the cycle that brings it to ``IDLE_FLUSH`` or more, which also
covers a limit lowered below the count. A real symbol, an empty detector,
``IDLE_FLUSH = 0`` or a running flush clears it.

``flush_busy`` (``STATUS.FLUSH_BUSY``) is high from the cycle after the
start. While it is high the front end issues no symbol and the sample
input's ``tready`` is low, so samples that arrive during a flush wait at
the port and every accepted sample still reaches the detector after it.
The first 16 cycles of ``flush_busy`` drain the symbols already issued,
which reach the detector 11 cycles after issue. A symbol can still issue
in the cycle in which the flush starts, so the last one reaches the
detector in the 11th cycle of ``flush_busy``, five cycles before the drain
ends. From the 17th cycle a dummy symbol (``y0 = y1 = 0``, dummy flag set)
enters the detector in every cycle. A real symbol that still arrived would
take the place of the dummy.

The dummy symbols complete the block of the last real symbol and the two
blocks after it, so that its LLR leaves the reversal buffer. In the first
cycle of the dummy phase in which no real symbol is inside, the detector
restarts. Its metrics return to zero, the symbols in its pipeline are
dropped, the block and position counts and the engines restart, and
``flush_busy`` falls in the next cycle. The front end is not restarted. The
count of symbols inside is decremented by ``llr_valid``, so ``flush_busy``
falls two cycles after the ``llr_valid`` cycle of the last real LLR. A
flush that starts right after the last real symbol keeps ``flush_busy``
high for 279 cycles, and a flush with no real symbol inside for 17 cycles.
At a restart no buffer entry holds an unsent real LLR, so the reversal
buffer needs no clear. Dummy symbols are not written to the delay line and
give no loop error.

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

A write is judged in the cycle in which the symbol is presented, and ``wr``
advances at the end of that cycle. ``write_pointer`` is therefore the index
``n`` of the symbol presented with it. The entry then waits one cycle in a
write register and reaches its macro at the next edge. Until then it is not
readable.

7.2 Pairing
-----------

The decoder returns exactly one soft symbol for every LLR that it accepts,
in LLR order. The k-th real LLR after a data-path reset belongs to the
entry written k-th after that reset, so the LLR output counts LLRs in step
with ``wr``. A soft symbol accepted on the port is registered and handled
in the next cycle, as follows:

1. While ``discard`` is nonzero, the soft symbol decrements it and is not
   paired.
2. Otherwise, while ``late`` is nonzero, the soft symbol decrements it, is
   not paired and is late (7.3).
3. Otherwise, if ``rd`` is at the start of the head dropped run, ``rd``
   skips to the end of that run (7.4).
4. If the entry at ``rd`` is readable, it is paired. It is read, ``rd``
   advances past it, and ``D = wr - rd`` is taken before the advance.
   Otherwise the soft symbol is late.

A read in a cycle frees its entry before a write in the same cycle is
judged, so a write never finds the line full in a cycle that pairs. A
write reaches the macro at least one cycle after any read of its address.

A pair is read from the macros and sent only if it counts as code-aided
(5.3), that is if code-aided mode is on, or ``CONTROL.CODE_AIDED`` is set
and the soft symbol is nonzero. Any other pair advances ``rd`` alone. The
timing of a sent pair is given in the following table.

=========  ==========================================================
Cycle      Event
=========  ==========================================================
``a``      soft symbol accepted on ``s_axis_soft``
``a + 1``  pairing and macro address
``a + 3``  entry in the macro wrapper's read register
``a + 4``  ``pair_valid`` with ``pair_soft``, ``pair_age`` (``D``),
           ``pair_index`` (``k``) and the entry
=========  ==========================================================

7.3 Full line and late soft symbols
-----------------------------------

A write into a full line drops the oldest entry (``rd`` advances), counts
it in ``DELAY_DROPS`` and sets ``STATUS.DELAY_DROP``. The detector's
latency is under 300 symbols, so the dropped entry's LLR has always been
emitted by then. If that LLR was dropped too, the entry lies at the start
of the head dropped run, and the run's start advances by one (the run
still being extended counts as well). A run that this leaves empty leaves
the queue at once and no longer counts toward the fifth run. Otherwise the
entry's soft symbol will still arrive and is late, so ``late`` is
incremented.

The soft symbols that a restart discards are not late, which is why
dropped entries are counted apart from ``discard``. Arrivals use up
``discard`` before ``late``, because a restart's discards belong to LLRs
older than any entry that a later full line can drop. A soft symbol that
finds no readable entry (the line empty, or holding only the entry in the
write register) is late as well. Every late soft symbol pulses
``late_event`` and sets ``STATUS.LATE`` in either mode, and in code-aided
mode it returns the loops to tentative errors.

7.4 Dropped LLRs
----------------

The LLR FIFO drops an LLR when it is full, counts it in ``LLR_DROPS`` and
sets ``STATUS.LLR_DROP``. A run is kept as the index of its first entry
and the index after its last, in a 4-run queue. A drop whose index equals
the end of the newest run extends that run, and any other drop starts a
new one. A drop that would need a fifth run restarts the pairing (7.5) and
returns the loops to tentative errors. A run needs no length limit,
because a full line shrinks it from the front, so it never holds more
entries than the line.

The test of step 3 in 7.2, whether ``rd`` is at the start of the head
run, is a register. It is formed in the cycle before, from ``rd``'s next
value and the head that the queue will have after the edge: the following
run after a pop, the start plus one after a full line shrinks the head
run, a run pushed into an empty queue or behind a single run that is
popped, and no run after a restart. The ends of the head and tail runs are
kept in registers beside the slots. At 6.666 ns, after the flow's own
repair, the compare against the head slot missed setup by 1.079 ns on
global-route estimates (trial A of release 1.7, run queue ``count`` to a
delay bank's ``B_MEN``), through the read decision to ``rd``, ``late``, the
zero run and the banks' memory enables. A compare prepared against the
present head would miss a run that becomes the head in that cycle: with
runs 100 to 103 and 105 to 107 and soft symbols for entries 99, 104 and
108 in consecutive cycles, the third would be paired with entry 105.

A drop is judged against the queue as it stands at the start of its cycle.
A run that the reader leaves in the same cycle still counts toward the
fifth run, and a drop that would extend it is lost with it. The latter
needs a soft symbol for a dropped LLR, so it does not occur while the
decoder keeps the protocol.

7.5 Owed count and restart
--------------------------

``owed`` counts LLRs accepted by the decoder less soft symbols received.
A disable keeps it and a core reset clears it. The three counts that
decide discards and late soft symbols are given in the following table.
Each is 24 bits wide, so a soft symbol keeps its place while the decoder
holds up to 16,777,215 LLRs, more than 250 codewords of 64,800 bits.

=============  =========================================  ==============================
Count          Limits                                     Register
=============  =========================================  ==============================
``owed``       saturates at 0 and at 2\ :sup:`24` - 1     ``OWED``, saturated at 2047
``discard``    loaded saturating at 2\ :sup:`24` - 1      none
``late``       saturates at 2\ :sup:`24` - 1              none
=============  =========================================  ==============================

The zero tests of ``discard`` and ``late`` are registers, loaded beside
the counts, so that the 24-bit compares stay off the read decision (7.4).
``owed`` and ``discard`` are clock-gated on their loads.

The LLR offered on the port when the data path is disabled stays offered
until the decoder accepts it, because AXI4-Stream does not allow a valid
beat to be withdrawn. It is counted in ``owed`` from the first cycle of
the disable, and its acceptance does not count again. The LLRs behind it
are cleared.

A restart empties the run queue, clears ``late`` and sets ``rd`` to the
entry of the next LLR that will reach the LLR FIFO, whether it is then
written or dropped. It sets ``discard`` to ``owed``, as updated in that
cycle, plus the LLRs in the FIFO that ``owed`` does not count yet. After
an enable the FIFO holds at most the offered
LLR, which ``owed`` already counts, so ``discard = owed``. After a fifth
run the FIFO is full, and its LLRs are discarded as well, because the gaps
between them were recorded only in the abandoned queue.

The restart after an enable is taken in the first cycle after the data
path leaves reset. A cycle with a restart pairs nothing, and its soft
symbol is counted in ``owed`` and so in ``discard``. A write into a full
line in that cycle still drops the oldest entry and counts it in
``DELAY_DROPS`` and ``STATUS.DELAY_DROP``, while ``rd`` and ``late`` take
the restart's values. Soft symbols that arrive while the data path is
disabled are not paired and decrement ``owed`` only.

7.6 Mode control
----------------

Code-aided mode is held in the delay line. It is set by a sent pair while
it is off, and it is cleared, with one pulse of ``fallback_event``, by the
causes of section 5.3 while it is on. Each cause acts in the cycle in
which it occurs. The zero run counts consecutive zero soft symbols among
the pairs sent in code-aided mode and is cleared by a nonzero one and by
every fallback. The zero-run fallback is taken with the pair that brings
the count to ``ZERO_RUN`` or past it, which also covers a limit lowered
below the count, and that pair is still sent. ``ZERO_RUN = 0`` turns the
zero-run fallback off.

7.7 LLR output
--------------

The 16-entry LLR FIFO is an output register, which drives
``m_axis_llr_tdata`` and ``m_axis_llr_tvalid``, with 15 entries behind it.
An LLR that arrives while the FIFO holds 16 is dropped, even if the
decoder takes one in the same cycle. An LLR that arrives at an empty FIFO
is offered in the next cycle. Every arriving LLR, written or dropped,
takes the next entry index, counted from zero at the data-path reset.

The FIFO reports to the pairing through the signals given in the
following table. All are registered.

=======================  ===================================================
Signal                   Meaning
=======================  ===================================================
``llr_accepted``         an LLR became owed in the previous cycle: the
                         decoder took it, or it was offered while the data
                         path was disabled
``llr_pending``          LLRs in the FIFO that ``owed`` does not count yet
``llr_next_index``       index of the next LLR to arrive
``llr_dropped``          an LLR was dropped in the previous cycle
``llr_dropped_index``    index of that LLR
=======================  ===================================================

``LLR_DROPS`` counts from its own register, ``llr_drop_event``, which is
loaded like ``llr_dropped``. The two are kept apart through synthesis, so
that the pairing's copy is placed at the delay line and the counter's at
the register bank.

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
the domains is timed and no data synchronizer is used. The configuration
registers are clocked by ``clk_axil`` and drive the core directly. The
counters, the sticky status bits and their clears are clocked by
``clk_core`` and reset by the core reset. A write's clear or a flush
command leaves the ``clk_axil`` domain as a request one ``clk_axil`` cycle
long, and the core keeps only its first core cycle, so each becomes
exactly one core-cycle pulse. The cycles at which a write reaches the core
and a read samples it are given in the interface description, section 4.

A reset must stay low for at least four cycles of its own clock (8
``clk_core`` cycles for ``rst_axil_n``), which covers the two synchronizer
stages and the registered clear of the data path.

A core reset alone clears the data path, the pairing state, the owed count
and the status counters, and keeps the configuration. An AXI4-Lite reset
alone ends any transaction and returns the configuration to its defaults,
which disables the data path. A disable (``CONTROL.ENABLE`` low) clears the
data path, the detector and the LLR FIFO, and keeps the owed count. The
soft-symbol input, the owed count and the LLR FIFO's output register are
reset by the core reset alone, so soft symbols are still taken and counted,
and an offered LLR stays offered, while the data path is disabled. While
its reset is active a port accepts nothing.

Each reset reaches its registers from one register at a clock edge: a
synchronizer's second stage, or for the data path the enable register,
which the core reset clears and which samples ``CONTROL.ENABLE``. An
assertion clears registers at their clear pins, and what they feed is
sampled at the next edge by registers that the same reset does not hold.
The registers that keep running across a data-path reset (the core-reset
and AXI4-Lite registers) take data-path values only through a gate with a
copy of the enable register and the core reset net, which gives the value
that the clear gives and is an ordinary timed path (the LLR FIFO's count
is gated with the data-path reset net inside the LLR output). The sample
input's ``tready`` port comes from a register of its own on the core
reset, like every other output (interface, section 1). It loads the
ready register's next value while a second copy of the enable register
(or ``test_mode``) shows the data path out of reset in this cycle and
``CONTROL.ENABLE`` (or ``test_mode``) keeps it out in the next, so it
equals the ready register gated with the copy in every cycle, which an
assertion checks in simulation. A disable reaches the port through that
register's data input, and a core reset through its clear pin. The
copies keep the gates off the reset tree, and in ``test_mode`` the gates
pass their values. The sign-off's timing analysis leaves the clear pins' arcs off, so
the paths through them are timed by ``make clear-arc-timing`` with the arcs
on, on the sign-off's own views of ``func`` at both grades and at the slow
and fast corners, with each reset's gate inputs held at their asserted
values. A reset that clears a register whose output gates what another
reset's registers sample is timed in two passes, first through that
register alone and then with its output held at the reset value: the
core reset with the enable register and its copies, and the AXI4-Lite
reset with ``CONTROL.ENABLE``, which gates the value that the register of
``s_axis_sample_tready`` takes from the sample input's ready logic (that
logic reads ``LIMITS``, which the same reset clears). Its endpoints fall
in the classes given in the following table.

=================  ====================================================  ==============
Class              Endpoints                                             Judged
=================  ====================================================  ==============
held               registers that the same reset clears, at or just      not timed
                   after the edge (a core or AXI4-Lite reset also
                   clears the data path)
live               registers of another reset, ports, and clock gates    setup and hold
                   of such registers
dead               macro pins, registers without reset, and clock gates  reported only
                   of those alone, whose contents a data-path reset
                   makes unused
scan               scan data pins and ``scan_out``                       not timed
=================  ====================================================  ==============

The dead class rests on the netlist runs of the test plan, section 3.1,
which set every register without reset and every SRAM word to X after
each data-path reset and compare every output in every cycle with the
model. The clock-gate latches are not injected.

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en``
and ``test_mode`` are high, both clocks run at 25 MHz in phase, the clock
gates are forced open through their test enable, ``test_mode`` selects the
reset ports in place of the synchronizers and the macros are disabled.
There are eight scan chains, chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_axil``. No chain mixes clocks or ends on a synchronizer's first
stage.

Clock gates (``sg13g2_slgcp_1``) gate each register group of at least 16
bits with a common load enable, such as the configuration registers and
valid-qualified pipeline stages. The LLR FIFO gates each 6-bit entry on
its own write as well.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle 1.4 times as wide as it is high. Its core holds
the synthesized standard cells (ABC's buffers left out, since they are
removed before placement) and the six macros at a starting utilization of
54%:

.. code-block:: text

   core_area   = (cell_area + macro_area) / 0.54
   core_height = sqrt(core_area / 1.4)      rounded to whole rows (3.78 um)
   core_width  = 1.4 * core_height          rounded to whole sites (0.48 um)

The die adds 10.08 um on the west and east sides and 11.34 um on the south
and north sides, whole numbers of sites, rows and Metal2 and Metal3
tracks, so that the core origin and every macro placed from it stay on all
grids. The outline was fixed at RTL freeze from the frozen synthesis
(run 3 of the run table), and ``CORE_SIZE`` in the flow settings holds it.
The figures are given in the following table.

================================  ==================================
Quantity                          Frozen synthesis (run 3)
================================  ==================================
standard-cell area                725,239 um2 (53,176 cells)
macro area                        500,108 um2 (6 macros)
core                              1,782.24 x 1,273.86 um
die                               1,802.40 x 1,296.54 um
utilization at the floorplan      54.0%
================================  ==================================

The block is about 70% larger than the first estimate of 31,000 cells.
The size is divided among the units by ``make unit-cells``
(``scripts/unit_cells.py``), which synthesizes the current RTL a second
time with the units kept apart and writes the tables below. The carrier
and timing recovery takes close to half of the standard-cell area, mostly
in the derotator's twelve products and the code-aided derotator's and
loop filters' 32 x 10 products. The front end takes about a third, and
its Farrow interpolator, with the products by ``mu``, is the largest
sub-unit after the code-aided derotator. The detector, the delay line,
the register bank and the LLR output share the rest. The areas are the
slow-corner Liberty areas, which differ from the cell sizes that the
outline adds up by less than 0.01%.

.. include:: unit_cells.rst

9.2 Macros
----------

The macros are placed by data flow, as the following table gives. Every
macro stands on the 0.48 um site grid and the 0.42 um Metal3 track grid.

=====================================  ==================================  ===========
Macros                                 Place                               Orientation
=====================================  ==================================  ===========
traceback banks 0 and 1 (256x32)       south strip, flush south and east,  MX
                                       20 um apart
delay bank 0 (256x16 west, 256x32      north row, flush north, 60 um       R0
east)                                  from the east edge, a 60 um
                                       passage between the macros
delay bank 1 (256x16 west, 256x32      second row, 100 um below the north  MX
east)                                  row and aligned with it
=====================================  ==================================  ===========

The SRAM pins lie on the macros' bottom edge. The orientations turn them
towards the logic: the traceback banks' pins face north into the logic
band, and the two delay rows face each other across the 100 um delay
channel. Every write word goes to the same bit position of both banks and
every read word comes from it, so the channel holds the delay line's write
and read registers between the two pins of each bit. The core west of the
traceback strip on the south edge is kept free for the clock roots. Each
macro has a hard halo of 5.04 um.

At 6.666 ns the macros' clock-to-output is 5.07 to 5.40 ns at the slow
corner (5.3 to 5.7 ns with OCV), which leaves a read register 0.2 to
0.6 ns for its wire and clock offset. Every read register therefore stands
at its read-data pin. The placement hook finds the registers through the
timing graph after global placement, as the endpoints of each ``A_DOUT``
and ``B_DOUT`` pin, and puts each on the free site nearest its pin. The
registers stay movable, because repair upsizes some of them and a fixed
register that grows overlaps its neighbour (trial C of release 1.7 stopped
so at global route), so legalization moves them by a site or two.
A delay bank's write port gets the same treatment: the registers that
launch into its address, enable and data pins (the start points of
``A_ADDR``, ``A_DIN`` and ``A_MEN``) stand at the centre of the pins that
they drive, which for the data bits lies in the channel between the two
banks. A macro whose ``A_DOUT`` pins have no load is taken for a delay
bank. All this is done before the scan chains are stitched, so the chains
follow the registers to the pins. The figures on this layout's placement
are given in the following table.

==========================================  ======================  ======================
Registers, global placement at 6.666 ns     Before                  At the pins
==========================================  ======================  ======================
211 read registers, distance to the pin     85.6 um mean,           9.8 um mean,
                                            512.8 um largest        14.4 um largest
58 write registers, distance to the         559.5 um mean,          105.9 um mean,
farthest pin that they drive                889.7 um largest        373.2 um largest
==========================================  ======================  ======================

A write address bit drives the same pin of all four delay macros, whose
address pins lie 620 um apart, so its register stands halfway and the
long-net repair buffers both sides.

No layer below Metal5 crosses a macro, so a net from the channel reaches
the logic band only through an opening in the rows. With the channel open
to the west alone, such nets detoured round the second row, up to about
1.7 mm and five times their placement estimate (run 5: 91 failing
endpoints, 12 macro inputs over the slew limit). The channel now has three
exits: its west mouth, a passage through both rows between the narrow and
the wide macro, and an opening between the rows' east end and the east
core edge. The passage lies near the middle of the block, where the
code-aided derotator and the loop filters read the pairs, and the east
opening faces the decoder ports and the LLR output, which steer the
pairing. The widths follow from the routing tracks, as the following
table gives.

====================================  =================================================
Quantity                              Value
====================================  =================================================
nets between the channel and the      about 200 (run 5)
rest of the block
vertical tracks in 60 um              125 on Metal2 and 125 on Metal4 (0.48 um pitch)
usable after the global-route         44 on Metal2 (0.65 taken) and 106 on Metal4
adjustments                           (0.15 taken), 150 in all
exits to the logic band               passage and east opening, 300 tracks in all
horizontal tracks at the west mouth   238 a layer on Metal3 and Metal5 (0.42 um pitch)
====================================  =================================================

Each exit thus carries the nets that need it at less than half its usable
tracks. The passage and the opening are 60 um wide, so their row pieces,
55 um between the halos, would hold a TopMetal1 strap of only one supply.
Their rows are cut, so that they carry wires only, and soft blockages
cover them and the 20 um gaps between macros.

The logic is placed in the band between the macro rows: the interpolator
and timing NCO on the west, the filters west of centre, the derotators,
carrier NCO and loop filters at the centre, and the trellis, traceback
engines and LLR FIFO on the east above the traceback pins. The register
bank sits in the northwest under its ports.

9.3 Pins
--------

The pin edges are given in the following table.

===================================  ===========================================
Ports                                Edge
===================================  ===========================================
clocks and resets                    west edge at the southwest corner
samples                              west edge
scan                                 west edge, south of the samples
LLRs and soft symbols                east edge, between the south strip and the
                                     delay rows
AXI4-Lite                            north edge, west of the delay rows
===================================  ===========================================

10. Power grid
==============

The grid is given in the following table. The TopMetal1 straps are the
block's supply pins, and TopMetal2 belongs to the chip and holds nothing
of the block.

===========  ===========  ==========  ===========  =============================
Layer        Direction    Width (um)  Pitch (um)   Use
===========  ===========  ==========  ===========  =============================
Metal1       horizontal   0.44        3.78 (row)   followpins on every row
Metal5       horizontal   2.0         75.6         straps over the rows, mid-row
TopMetal1    vertical     2.2         75.6         straps, block supply pins
Metal5       horizontal   2.0         20.0         macro grid over each SRAM
===========  ===========  ==========  ===========  =============================

The Metal5 row straps stand in the middle of a row, 0.89 um clear of both
rails, because a strap over a rail blocks that rail's via stack to
TopMetal1. The macro grid crosses the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). Row pieces shorter than 40 um in the gaps between
macros are removed, since no TopMetal1 strap reaches them and they carry
only wires. Signals route on Metal2 to Metal5, with Metal1 for cell pins.
The static IR drop limit is 2% of the supply on each rail, fed from the
TopMetal1 straps.

11. Clock tree
==============

Both clock roots sit at the southwest corner, where the chip's clock
generator is. The limits are 2.7 ns of insertion delay and 0.6 ns of skew
over all sinks at the slow corner, the macros' clock pins included, so the
tree must cross the logic band to the traceback banks on the east and the
delay rows in the northeast within its insertion cap. The Liberty fanout
limit of 8 binds the clock nets, so no clock cell drives more than 8
loads. The slew at every clock pin is at most 0.15 ns at the slow corner
(14.3). The ``clk_axil`` tree is balanced to the mean insertion delay of
the ``clk_core`` tree within 0.3 ns, so that hold repair stays off the
configuration paths.

The whole tree is built by the flow's clock hook (``cts.tcl`` and
``clock_tree.tcl``). The flow's tree builder is not run, so it adds no
buffers of its own and no dummy loads.

The ``clk_core`` trunk is a chain of ``sg13g2_buf_16`` cells routed at
double width and spacing on Metal2 to Metal5. It runs north along the west
edge from the root buffer and branches east at the centre line of the logic
band and at the centre of the delay channel, so that no branch crosses a
macro or doubles back. The band branch feeds one buffer for each of the
four band columns. The channel branch feeds the three channel columns
through a repeater at the channel's mouth, and the north-west regions
through two buffers of their own, since those regions lie close to the
trunk and would otherwise arrive early. The ``clk_axil`` trunk runs beside
it with two extra stages, which bring its mean insertion level with
``clk_core``.

Every tap region has one tap, an ``sg13g2_buf_16``, for each clock with
sinks in it. The ``clk_core`` taps hang on the column and north-west
buffers, and the ``clk_axil`` taps on one buffer at their centre. The
regions are given in the following table.

=========================  =====  ================================================
Regions                    Count  Area
=========================  =====  ================================================
``band_south_0`` to ``3``  4      four equal columns of the core, south of the
                                  band's centre line
``band_north_0`` to ``3``  4      the same columns, from the centre line up to the
                                  delay rows
``north_west_0``, ``1``    2      west of the delay rows, split at the channel's
                                  centre
``channel_0`` to ``2``     3      three equal columns from the channel's mouth to
                                  the east edge, over the delay rows
=========================  =====  ================================================

Below every tap there are four levels of clock cells for every sink, built
from the sinks upwards. Each level splits its loads by place, across the
wider side of the group, into groups of at most 8 within the extent given
in the following table.

=====  ===============================================  ==============
Level  Cell                                             Extent (um)
=====  ===============================================  ==============
1      leaf: ``sg13g2_buf_4``, ``sg13g2_buf_8`` where   100
       the load needs it, or a clock gate (11.1)
2      ``sg13g2_buf_8`` or larger, or a clock gate      250
       ahead of one leaf buffer (11.1)
3      ``sg13g2_buf_8`` or larger                       600
4      ``sg13g2_buf_8`` or larger                       region
tap    ``sg13g2_buf_16``                                region
=====  ===============================================  ==============

Each buffer is the smallest whose output slew at the slow corner, estimated
from the Liberty tables for its pins and wire, stays within 0.12 ns, which
leaves routing a margin to the 0.15 ns limit. The wire is taken as 1.2
times the group's half perimeter at 0.145 fF/um. Above the leaves the
smallest cell is ``sg13g2_buf_8``, because a ``sg13g2_buf_4`` there ran
about 0.1 ns behind a clock gate that drives one leaf buffer from the same
level. ``sg13g2_buf_16`` is used in the trunk and the taps, and below them
only where a load needs it.

The insertion budget to the farthest sink is given in the following table.

==================================================  ===========
Segment                                             Budget (ns)
==================================================  ===========
port and root buffer                                0.15
west trunk to a branch point, up to 1.3 mm          0.30
branch east to the farthest tap, up to 1.8 mm       0.45
four levels below the tap, a clock gate in one      1.10
total, before 5% derate                             2.00
==================================================  ===========

11.1 Clock gates and latency balancing
--------------------------------------

The RTL places 127 clock gates (``sg13g2_slgcp_1``). In release 1.3 they
clocked 3,185 of the 5,632 sinks (run 16). Before the tree is built, the
registers of each gate are split by tap region and then by place into
groups of at most 8 within 100 um (half perimeter), and each group gets a
copy of the gate on the same clock, enable and test enable. The delay
line's gated registers are scattered over the die, and a group of them left
on one gate gave a 1 mm net whose clock pins missed the slew limit (run 4).

A gate stands where a leaf buffer would stand. A group whose pin and wire
load is at most 17 fF, about four registers close together, is driven by
its gate directly (about 0.13 ns of slew at the slow corner), and the gate
takes a place at level 1. A larger group gets one leaf buffer after its
gate, and the gate takes a place at level 2. Gated and ungated registers
therefore pass through the same number of cells, and each gate is clocked
one or two cells above its registers, close to the registers that launch
its enable.

After the tree is built, the latest sink arrival below every clock cell is
read at the slow corner. Delay cells (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_1``) are put ahead of each
subtree that arrives early, as high in the tree as its own latest sink
allows, until every sink is within one quantum (0.1 ns) of the latest
arrival. Sinks that share a net with later ones get one delay chain that
ends in a ``sg13g2_buf_2``, so that their clock pins keep a sharp slew. A
second pass to the same target tops up what the first leaves short. The
rule and the target are the same wherever the flow balances, at the clock
tree and in the timing repair on the routed database (section 12). With
the levels above, the delay cells take up only what differences of wire,
load and trunk path leave.

11.2 Macro clocks
-----------------

No macro is clocked later than any of its read registers, because a late
macro clock comes straight out of the 0.2 to 0.6 ns that a read path has
at 6.666 ns (9.2). Each macro's clock pins hang one level above the
registers, in the place of a leaf buffer's input, so they arrive about
one leaf stage (0.15 to 0.2 ns) ahead of them. The traceback banks hang
two levels up.

The balancing above takes a macro clock pin for the latest sink of its
net, so it never puts a delay cell above a macro. After the balancing, a
pass of its own reads each macro's clock arrival and the earliest clock
arrival of its read registers, and puts a delay chain that ends in a
``sg13g2_buf_2`` ahead of the macro's clock pins. The chain brings a delay
bank up to 0.05 ns before that register, and a traceback bank up to 0.3 ns
before the balancing target (the lead of the architecture plan, section
8), rounded to the nearest step but never past the 0.05 ns bound. A
traceback bank's address and enable paths have more than 2.5 ns to spare
at 6.666 ns, so they pay nothing for its lead. A delay bank's read enable
(``B_MEN``) comes late from the pairing logic, so a delay bank gets no
more lead than its place in the tree gives. The pass runs twice, as the
balancing does. The timing repair after routing (section 12) balances by
the same rule, so it leaves the macros alone too, and the clock report
checks every macro's offset again on the final database (14.4).

Trial builds of release 1.6's flow and of this one at 6.666 ns, both on
revision 3's RTL, were compared after the clock tree stage, with the
clock report and OpenSTA on placement estimates at the slow corner. The
figures are given in the following table.

==============================================  ======================  ======================
Figure                                          Release 1.6's flow      Registers at the pins
==============================================  ======================  ======================
read registers, distance from their pins        81.7 um mean,           15.7 um mean,
                                                506.7 um largest        20.7 um largest
offset of the delay banks                       -0.100 to +0.072 ns     -0.247 to -0.148 ns
offset of the traceback banks                   -0.134 to +0.118 ns     -0.360 to -0.166 ns
worst read path, traceback banks                +0.152 ns               +0.631 ns
worst read path, delay banks                    +0.299 ns               +0.637 ns
worst path into a delay bank (``B_MEN``)        +0.069 ns               -0.183 ns
setup WNS and TNS                               -0.149 ns, -0.60 ns     -0.183 ns, -1.00 ns
skew over all sinks                             0.256 ns                0.397 ns
==============================================  ======================  ======================

The read paths gain about 0.35 to 0.48 ns, of which the wire buffers that
the registers no longer need give about 0.3 ns and the lead the rest. The
delay banks' read enable pays for their lead, and it leads the failing
endpoints of this trial, ahead of the pairing's read pointer (-0.175 ns)
and the derotator's sums (-0.127 ns). That class is to be closed in the
RTL, where the read decision is split for this speed grade (architecture
plan, section 15.3).

12. Timing
==========

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the
slow and fast (1.32 V, -40 C) corners, with extracted parasitics, 5% OCV
on cells and nets, and 0.23 ns of setup and 50 ps of hold uncertainty.
The SRAM macros have no -40 C view, so their fast corner is the kit's
-55 C view. The add-compare-select recursion closes in one cycle with no
exception. The survivor words, the delay-line buses and the configuration
fanout are registered at both ends and cross the block in one full cycle.
No multicycle or false path is used inside a clock. The resets are bounded
by a maximum delay of one core period from their ports, because each is
sampled by its own synchronizer.

Every repair of the flow holds slew to 60% and capacitance to 80% of the
Liberty limits, macro input pins included, so that a route that comes out
longer than its estimate still meets them. After placement, every net
longer than 250 um is buffered along its length, and every SRAM read-data
pin drives only its read register, placed beside the pin (9.2). Estimates
use layer values fitted to the sign-off extraction of a routed database
(12.2, 17.6), and setup is repaired at the clock tree and at global route
with 0.1 ns in hand. These repairs size, swap pins, clone and split loads,
but do not buffer, since buffering strung dozens of buffers on side paths
after the tree. Many of the kit's cells come in one size (``xor2``,
``xnor2``, ``o21ai``, ``a221oi``, ``nand3``), so where such a cell or a
fanout tree sets a path, sizing has nothing left. A second setup pass at
global route may therefore buffer as well, followed by hold repair: on run
41's global routes the first pass stopped at -0.266 ns on a derotator
product fed by the carrier NCO's rotated cosine through five fanout
buffers, and the second reached -0.032 ns with 74 buffers. Detailed
routing starts only when setup at global route, after repair, is at least
-0.2 ns.

The flow times the modes that the sign-off reads. Timing repair, the
routing gate and the ECO judge hold ``scan_en`` and ``test_mode`` at 0 by
case analysis, as ``func`` does, so no repair works on a path that no
mode has. Electrical repair sees them free, because the resizer leaves a
net under case analysis unbuffered (``scan_en`` drove 6,037 pins). Hold of ``shift`` is repaired once more at the tree, at global route
and in the ECO with both pins at 1, because paths that only test mode
opens (into the SRAM address pins among them) came within 0.05 ns of hold
at the fast corner. The scan flops' hold checks on their scan data pins
carry no condition in the Liberty, so the functional repair covers the
chains. The gate also reads ``shift`` at its own 40 ns period in a
session of its own.

A register that a synchronizer's second stage clears, and that drives an
output port, passes the reset's assertion to the port through its
clear-to-output arc, which the sign-off's timing leaves off (section 8).
Repair would otherwise see only the recovery check at the clear pin, which
is several nanoseconds loose. In run 37 the core reset reached the LLR and
soft-symbol port registers through eleven buffers of drive 1 to 4 and
missed their output budget by 0.387 ns at 150 MHz. The repairs at global
route and in the ECO therefore bound the delay from each synchronizer's
clock pin to such a register's clear pin by the port's required time,
less the synchronizer's output arrival, the register's output-to-port
delay and 0.1 ns. The bounds are taken out again before any figure is
read, so the gate, the judge and the written constraints are the
sign-off's own.

The last timing repair runs on the routed database ahead of fill, on
parasitics extracted as the sign-off extracts them. It splits clock nets
above a fanout of 8 and brings every clock sink to within one quantum
(0.1 ns) of the latest arrival, by the rule and target of the tree
(11.1). It then repairs slew and capacitance, setup with 0.2 ns in hand,
buffering included, and hold of both modes. The setup margin covers the
lead of the round's own estimate over its extraction (run 37: -0.001 ns
estimated, -0.085 ns extracted; run 43: +0.197 ns estimated, +0.003 ns
extracted). Without buffering, run 40's round stopped at -0.03 ns of its
estimate on an ``xor2_1`` that drove a 77 fF detour round the lower delay
row. Only the new and resized cells move. The nets
whose pins were added, removed, resized or moved are routed again, and
every other wire is held, as in revision 2's routing step (13.3, step
4). Antenna repair acts on the routed nets alone.

After the repairs and before legalization, the round recovers power
(``flow/scripts/power_recovery.tcl``). A combinational cell steps down one
size of its own family, in place, when every path through it and through
the drivers of its inputs has 0.6 ns of setup slack or more, no net on its
pins is above 0.05 pF, its load stays under 40% of the smaller cell's
capacitance limit, and no load's slew rises above 0.6 ns. A changed cell
goes back to its size when a path through it falls below 0.3 ns of setup
slack, or a driver of its inputs below the hold margin. Cells of the
clock network keep their size (clock buffers that feed a clock gate carry
data slack through the gate's enable check), and so do the cells in the
cone of any asynchronous reset pin, whose shift-mode paths from the reset
port are the shift mode's worst, the drivers of macro pins, the spares,
and the loads of any net on a hold path within 0.15 ns. The rest of the
block's power is a goal of its own (17.7), and repair leaves many cells
above the size that their paths need. A changed cell's pins move, so the
nets on them are routed again with every other wire held, and some take
a detour. Without the bound on the nets, the first round on run 44's
routed database stepped down 2,526 cells, routed 5,640 nets again, and 22
of them grew by more than 20 fF; one, behind a ``buf_2`` made ``buf_1``,
grew from 0.079 to 0.190 pF, and its path fell from +0.808 to -0.235 ns,
so the judge refused the round. With the bound, on run 44's final
database with sign-off's extraction and workload in a session of its own,
1,557 cells stepped down and the power at 150 MHz fell from 123.107 to
122.707 mW, with setup and hold unchanged (+0.003 and +0.049 ns).
OpenROAD's ``repair_timing -recover_power`` stopped with a segmentation
fault on that database twice.

Before the round, every loaded net that the extraction of the routed
database left without parasitics is routed again, with every other wire
held and no cell added (the round's own routing steps, metal only), and
the database is extracted again; the judge fails on any such net that
remains, as the sign-off's parasitics check would. Run 43's router left
one, the tie net of a spare group (nine pins, clean in detailed routing),
which neither extraction could read; routed again, it was extracted.

The result is extracted again and judged in both modes on every class
that the sign-off fails on: setup and hold slack, and slew, capacitance
and fanout violations. It is kept when it opens no class, worsens no
failing class, and clears or improves one. With no class failing before
it, only a better setup slack keeps it. The clock network's power is
judged as well, since a balancing cell after routing costs power with no
failing class to show for it. It is estimated before and after the round
in the same way, at the typical corner on the extraction, as OpenSTA's
clock group, with the workload's activity from sign-off when it is given.
A round that raises it by more than 0.2 mW is refused unless it clears a
failing class, or improves one with a rise of at most 1.0 mW. That step
leaves both grades well under their clock power goals (run 37: 18.50 mW
against 28.2 mW at 150 MHz, 16.40 mW against 25.0 mW at 133 MHz). Run
37's round, which the former rule refused at +0.594 mW, had taken setup
from -0.265 to -0.085 ns. Otherwise, or when the repair stops with a tool
error, the routed database is filled without it.

An earlier flow repeated the repair in a second round on the filled
result. Its second design repair stopped with RSZ-0074 in run 10, in its
rerun and in one of two clean rebuilds of release 1.1. The route tree
that the resizer builds from the global route of one net reached only one
of the two pins at the driver's grid point. Putting hold repair after the
second design repair, and a fresh global route at the start of the round,
each gave the same error on the same net of run 10, so the cause lies in
the tool and the second round was taken out.

The port budgets are given in the following table. Each counts from the
mean clock arrival at the registers.

==========================  ============  ====================
Interface                   Clock         Outside delay (ns)
==========================  ============  ====================
samples                     ``clk_core``  3.4
LLRs and soft symbols       ``clk_core``  3.0
AXI4-Lite                   ``clk_axil``  7.5 of 15.036
scan, in ``shift``          both          12.0 of 40
==========================  ============  ====================

12.1 Stage budget
-----------------

The cell delay that one register-to-register stage may take at the slow
corner follows from the period less the fixed terms, given in the
following table. The skew is the spread of clock arrivals measured on
run 6 by the project's clock report, and the wire term is the mean wire
delay on the 200 worst sign-off paths of runs 6 and 7.

====================================  ==========
Term                                  ns
====================================  ==========
clock period                          7.518
setup uncertainty                     -0.230
setup time (``sg13g2_sdfrbpq_1``)     -0.36
clock skew, worst case                -0.30
5% OCV on about 6.5 ns of clock and   -0.35
data, less reconvergence credit
wire delay                            -0.08
cell delay budget                     6.2
====================================  ==========

A stage may take 6.2 ns of cell delay, clock-to-output included. On the
200 worst endpoints of run 7, routing added 0.06 ns to a path's cell and
wire delay at the median, 0.48 ns at the 90th percentile and 0.68 ns at
most (placed database with ideal clocks against the sign-off paths), so a
stage should stay under 5.5 ns, and under 5 ns where it drives a net that
leaves its unit. The stage list comes from ``scripts/stage_paths.tcl`` and
``scripts/stage_report.py`` on the placed database with ideal clocks, or
with ``STAGE=grt`` on the global-routed database with propagated clocks.

An enable into a clock gate is captured at the gate's own clock pin,
which sits above the gated registers in the tree. On run 12's clock tree
the delay line's gate (``u_stage1_gate``) was clocked at 1.51 ns against
about 2.0 ns at its registers, and its setup time is 0.33 ns, like a
register's. An enable stage therefore has about 0.5 ns less than a
register stage, 5.7 ns of cell delay, and its worst case (``count`` in
the run queue to the gate, through the pairing's read decision) had
0.48 ns of slack there.

Synthesis maps the block with the flow's area script, which takes no
delay target and maps every cone for area against the block's longest
cone. An adder that is not on that cone comes out as a ripple chain even
when the RTL writes a prefix tree. The recurrences that need a tree (the
carrier phase and the timing NCO's position and pending sums) therefore
keep every combining node of the tree as a one-bit net (``prefix_adder``,
``KEEP_TREE``). Bits that a level passes on unchanged are not kept,
because a kept net that equals another gets a buffer from synthesis.
Keeping every adder's tree cost 17% of synthesized area, so the others
are left to the mapper.

12.2 Estimate correlation
-------------------------

The placement values (``set_wire_rc``) were fitted on run 7's routed
database against its sign-off extraction. The global-route values
(``set_layer_rc``) were fitted again on run 28's routed database against
the timing ECO's slow-corner extraction of it (``make rc-correlation
RC_FIT=1``), over the lengths and cuts that global route's estimate itself
sees. That estimate runs a stub from every pin to its gcell centre on
Metal2, with a Via1 at the pin. It held 1,401 mm of Metal2 against 688 mm
routed and 392,191 Via1 cuts against 211,421, while Metal3 to Metal5
agreed with the routed wire within 2%. Metal2 therefore takes 0.104 fF/um
against the routed wire's 0.160, and Via1 12.9 ohm against 20. Via2 to
Via4 keep the extraction's 20 ohm, because the placement estimate gives
each pin the mean of these three.

The ratios of extracted to estimated values over every signal net of run
28, and the setup leads of the estimates over the extraction (estimated
less extracted slack, with ``func.sdc`` at 6.666 ns), are given in the
following table. A positive lead is optimistic.

==================================================  ==============  ==============
Figure (run 28, slow corner)                        Before the fit  After the fit
==================================================  ==============  ==============
placement C, median and p90                         0.975, 1.349    0.975, 1.349
placement R, median                                 1.317           1.316
global route C, median and p90                      0.575, 0.952    0.807, 1.240
global route C, nets under 5 fF and over 50 fF      0.468, 1.188    0.685, 1.192
global route R, median and p90                      0.703, 0.967    0.902, 1.304
worst setup, global route (extraction -0.367 ns)    -0.954 ns       -0.670 ns
global route's lead on the 20 worst extracted       -0.151 ns       +0.085 ns
endpoints, median
global route's lead on its own 20 worst             -0.497 ns       -0.108 ns
endpoints, median
placement's lead on the 20 worst extracted          +0.094 ns       +0.094 ns
endpoints, median
==================================================  ==============  ==============

Global route still reads nets under 5 fF about 1.5 times high and nets over
50 fF about a sixth low. No set of layer values removes both, because the
stub belongs to the pin and not to the layer. The median lead of both
estimates on the 20 worst extracted endpoints is 0.09 ns, so the rule of
this section gives a setup margin of 0.1 ns at the tree and at global
route on run 28. Release 1.7's trial C, routed with these values at
6.666 ns, led by a median of 0.267 ns on its own 20 worst endpoints, and
the flow takes 0.25 ns (17.6). The buffering of every net over 250 um
covers the detours round the delay rows, on which single endpoints led the
extraction by up to 1.3 ns in run 7.

Earlier correlations (runs 7 and 23) read global route's guides into the
router from a text file, which keeps neither the via layers nor the pin
positions. On run 28 that estimate read the worst endpoint at -0.806 ns,
against -0.954 ns from the database's own guides, which the flow's routing
gate reads (-0.102 ns at 7.518 ns). The correlation now estimates from the
database's guides.

12.3 Fanout after the route stage's antenna repair
--------------------------------------------------

Run 12's timing ECO on the routed database had one failing class, a
fanout of 11 against the Liberty limit of 8 on ``u_detector.metric_valid``
(the enable of the decision clock gate and its three clones). The net had
6 sinks at the clock tree and after the repair and antenna pass at global
route. The flow's route stage then ran its own antenna repair after
detailed routing (``MAX_REPAIR_ANTENNAS_ITER_DRT`` keeps its default of 5,
and only the global-route setting is blanked), which put 5 diodes on the
net, and each diode counts as one load. Nothing after that step repairs
design rules, so the routed database held the violation, and the ECO's
design repair cleared it with one buffer.

The ECO then routed every signal net again, because ``eco.tcl`` removed
every wire ahead of detailed routing, and a detailed route started in a
new session reroutes every regular net in any case (revision 2's ECO saw
2.45 m of wire routed again for 189 changed nets). The worst endpoint lost
0.195 ns in the round: 0.112 ns from a clock balancing buffer above the
launching register and 0.085 ns from the rerouted wires.

Both antenna repairs are therefore followed by a fanout check
(``flow/scripts/fanout.tcl``), which counts the input pins of every signal
and clock net, diodes included. At global route it runs after
``repair_antennas``. After detailed routing a hook
(``POST_DETAIL_ROUTE_TCL``, ``flow/scripts/post_route.tcl``) runs it after
the route stage's own antenna loop. A signal net above the limit gives its
loads farthest from the driver, diodes among them, to a ``sg13g2_buf_4``
at their centre, so that each diode stays on the wire that it protects. A
clock net is split by the tree's twin copies (11.1), which load the net
above them, so both steps count again after a split and split up to three
times. Only the new and moved cells are legalized. The hook routes in the
router's own session, where a detailed route is incremental, as after the
stage's antenna repair, and repairs antennas on what changed before it
counts again. Either step fails when a net is left above the limit. The
timing ECO holds the wires of the nets that it does not change (section
12).

The route stage was run again with the hook from run 15's global-routed
database of release 1.2 at 4 threads. It reached the same routing
violation counts and the same 7 diodes as run 15 (and run 12), and the
hook gave the figures in the following table.

========================================  ==================  ===============
Figure                                    Run 15              With the hook
========================================  ==================  ===============
nets above 8 loads after routing          1 (11 loads)        0
loads of ``u_detector.metric_valid``      11                  8
nets with new wires after the split                           5 and 1 new
nets held                                                     68,541
routing and antenna violations            0 and 0             0 and 0
time of the hook                                              685 s
========================================  ==================  ===============

The new buffer took 4 loads (two clock gate clones and their two diodes),
and the ECO's judge read no fanout violation on the routed database in
either mode. The timing ECO on that database added 73 clock balancing
cells and 26 hold buffers, and routed 276 nets in three rounds (13, 1 and
0 violations) while it held 68,370. Repair, routing and merge took 1,548 s
at 4 threads, against 1,292 s at 8 threads for the round of run 15's
release 1.2 build, which routed every net. The clock network's power at the workload rose from
42.884 to 43.053 mW, within the 0.2 mW bar, and setup fell from 0.355 to
0.215 ns. No class failed before the round, so the judge refused it and
the routed database was filled without it. Sign-off's routing, antenna
and timing checks passed on that filled database, and the same checks
with DRC and LVS passed on the refused round's database, so the held
wires and the routed nets join cleanly.

13. Revision 2
==============

13.1 Function
-------------

Revision 2 adds automatic entry to code-aided mode. ``CONTROL`` gains bit
3, ``AUTO_CODE_AIDED``, and the delay line's pairing takes its enable from
a registered request, ``CODE_AIDED | (AUTO_CODE_AIDED & CARRIER_LOCK &
TIMING_LOCK)``, in place of ``CODE_AIDED``. Entry and fallback follow
sections 5.3, 7.2 and 7.6 with the request in place of ``CODE_AIDED``. A
request that falls in code-aided mode is already a fallback cause there,
so a lock loss under ``AUTO_CODE_AIDED`` sets ``FALLBACK`` as a software
clear does, and no new logic is needed for it. The lock detectors belong
to the data path, so a disable or a core reset clears the lock bits and
the automatic term waits for a new window of lock. ``IDENT`` reads
0x5346_0002. The behaviour at the registers is specified in the interface
description, section 6.

Release 1.2 is the base. Revision 2 was made as a functional ECO on its
final database for release 1.3, so the base layout was kept apart from
the new cells and the nets that reach them. The base RTL and flow scripts
stayed as release 1.2 had them, and the RTL, model, testbench and case
changes of revision 2 were patches in ``eco/`` that ``make`` applied to a
copy of the sources. Release 1.4 builds revision 2 from ``rtl/``. The
patches are folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/``, and the base flow synthesizes and lays out the folded
RTL. The patches, the copy and its make targets are no longer in the
tree, because their base no longer builds there. Release 1.3 is rebuilt
from its own commit, 45444ae.

13.2 Logic and timing
---------------------

The change adds two flip-flops and a few gates, as the following table
gives.

===========================  ============  =================================================
Item                         Clock         Logic
===========================  ============  =================================================
``AUTO_CODE_AIDED``          ``clk_axil``  loaded with the other ``CONTROL`` bits under the
                                           same write enable
request                      ``clk_core``  AND-OR of ``CODE_AIDED``, ``AUTO_CODE_AIDED`` and
                                           both lock bits
``CONTROL`` read data        none          bit 3 of the read value at offset 0x00
``IDENT``                    none          bits 1..0 of the constant
===========================  ============  =================================================

The request flip-flop is placed beside the pairing in the delay channel.
The pairing's mode inputs therefore still come from a register next to
it, and the worst stage of release 1.2 (the run queue's head into
``code_aided_mode``, +0.160 ns at the sign-off of run 12) gains no logic.
The cost is one core cycle of lag behind ``CONTROL`` and the lock bits.

The request's inputs come from the register bank in the northwest and the
lock detectors at the centre of the logic band, up to 1.3 mm away, and
both must arrive in one core cycle. Each path holds one AND-OR gate and
the buffers of its wire, well inside the 5 ns that section 12.1 allows a
stage whose net leaves its unit. The path from
``AUTO_CODE_AIDED`` crosses from ``clk_axil`` to ``clk_core``. It is timed
as one core period, because ``clk_axil`` is ``clk_core`` divided by two
with aligned rising edges, so the request captures at the core edge after
the launch.

Both new flip-flops are scan flip-flops. Each is inserted in the chain of
its own clock directly after the scan cell nearest to it: chain 7 for
``AUTO_CODE_AIDED``, and the ``clk_core`` chain that holds the nearest
``clk_core`` scan cell for the request. The nearest cell is taken among
the cells that are not a synchronizer's first stage, because a first stage
shifts straight into its second. The new scan wiring thus stays within
about 100 um, two scan connections change for each flip-flop, and the
chain list that the shift simulation reads grows by one cell in each of
the two chains.

Each new flip-flop takes its clock from an ungated leaf buffer of its own
clock that has fewer than 8 sinks, all of them flip-flops, and whose sinks
lie nearest its place, so the leaf stays within the fanout limit of 8
(section 11). The script checks that no clock gate lies between the root
and the chosen leaf. ``AUTO_CODE_AIDED`` thus takes an ungated
``clk_axil`` leaf of the write channel's registers beside it, as
``ENABLE`` and ``CODE_AIDED`` have ungated leaves of their own (one sink
each), and the request takes an ungated ``clk_core`` leaf near the delay
channel. A leaf behind the gate of
a configuration group gets no edge when ``CONTROL`` is written, so the
bit would read back 0, while scan shift forces the gates open and would
not show it. The leaf net is rerouted with its new pin, so the arrivals
of its other sinks are reported before and after the ECO.

13.3 ECO flow
-------------

The ECO is a scripted stage on release 1.2's final database, separate
from the base flow's timing repair on the routed database (section 12).
It takes the following steps.

1. The patched RTL is synthesized with the base settings. Its netlist is
   compared with the base netlist register by register, since registers
   keep their names, and the new and changed cones are derived.
2. Filler cells are removed in windows around the places intended for the
   new cells, because the final database is filled and has no free site.
   The cones' cells are added with an ``eco_`` prefix and connected, and
   gates that no longer drive anything are removed. Each new input takes
   the net of its base signal nearest to it that has a load to spare under
   the fanout limit of 8; a signal with none gets a copy of its driving
   gate beside the new cells (run 13 loaded six address decodes to 9 to 11
   loads). The new cells are
   placed in the windows with every base cell locked.
3. With the base cells still locked, slew, capacitance, fanout, setup and
   hold are repaired on the nets that the ECO created or loaded, with the
   base margins of section 12. These are the request's inputs, the scan
   and clock-leaf nets, ``scan_en`` and the resets. What the repair adds
   is legalized, and no base cell moves. The repair comes before routing
   because a buffer inserted after routing must be legalized among routed
   cells and splits a routed net into two unrouted ones.
4. Only the nets whose pins changed are routed again. A detailed route
   started in a new session routes every regular net again, so every other
   net is held as a special net with its wires copied as special wires,
   which the router avoids and does not change. The nets whose Metal1 or
   Metal2 wires lie over a new cell's pin are routed again too, since they
   would leave the pin without access. The held wires carry the router's
   patch rectangles too, which the path iterator does not give and which
   are read from the wire's codes; without them the router routed through
   the patches (run 13). A path code carries its layer's database id: read
   as the layer's number, as in run 14, every patch went onto the cut
   layer above its metal, where the router did not see it. The changed nets get a global route and are
   routed in detail, and antenna repair acts on them alone, with every
   cell locked. The repair's own legalizer can't serve on a filled
   database whose held Metal1 wires read as blockages (it put a diode 84
   rows from its pin), so each diode is moved into the nearest run of
   filler beside the net's sink, where no held Metal1 wire lies within
   0.2 um and each held Metal2 wire over the cell costs 10 um of
   distance, and that filler is taken out. A held net that a routing
   violation names is released, and the routing is run again from the
   repaired database, up to six rounds; a violation that names no held
   net releases the held nets with a wire on its layer within 0.5 um.
   Releasing every held net within 2 um, on any layer, took run 14 from
   264 routed nets to 719 in four rounds. The router takes the held nets'
   wires out of its own database, so the routed nets' wires are then
   appended to the repaired database, which keeps every other wire of the
   base, the filler taken for diodes is taken out of it too, and the
   windows are filled again.
5. The result is timed in ``func`` and ``shift``. A miss goes back to step
   2 or 3 and is routed again, and is never patched on the routed
   database.
6. The database, the GDS and the hand-off views of revision 2 are written.

13.4 ECO plan
-------------

The counts of the ECO are derived from the patch before its first run, and
the goals of its sign-off (13.5) are set from them. ``eco/derive.py``
compares the patched synthesis with the base synthesis register by
register (``make rev2-plan`` in release 1.3). Registers that synthesis
named differently, or merged under another name, are matched by the
values of their inputs.
It finds 21 compare points new or changed: the two new registers' inputs,
bits 0, 1 and 3 of the read data, and 12 registers of the pairing whose
only change is that ``CODE_AIDED`` is read from the request. For those 12
the plan moves the two pins that read ``CODE_AIDED`` to the request. The
gates behind them also feed logic that does not depend on ``CODE_AIDED``,
which the check below confirms, so no gate is copied. (A first plan copied
three such gates, and the copies added 0.6 ns to the pairing's worst path.) The read data bits
take their new cones from the patched netlist, down to the nets whose
value the base already has. A simulation of the base with the plan's
edits against the patched netlist, 4 times 1,024 random vectors, checks
the plan before it is written. The derived counts are given in the
following table.

======================================  =======  =============================================
Item                                    Count    Derivation
======================================  =======  =============================================
cells added                             55       2 scan flip-flops and 53 gates: 50 in the
                                                 three read data cones, 2 for the request's
                                                 AND-OR and 1 load multiplexer for bit 3
cells removed (gates)                   41       base gates left driving nothing, counted
                                                 in the base synthesis without its buffers
filler cells removed                    --       set at placement by the runs of filler that
                                                 the 55 cells take; excepted by name
nets whose pins change                  255      55 new, 80 base nets that gain a load, 114
                                                 that lose one, 4 scan and 2 clock leaves
scan insertions                         2        one in chain 7, one in a ``clk_core`` chain
clock leaves                            2        one of each clock
goal ``cells_moved``                    0        no base cell moves
goal ``cells_added``                    110      twice the cells added
goal ``nets_rerouted``                  510      twice the nets whose pins change
======================================  =======  =============================================

13.5 Sign-off
-------------

In release 1.3, revision 2 had its own sign-off configuration,
``signoff/swordfish_demod_rev2.toml``. It included the specification's
locked limits, the same as release 1.2, and equivalence was proved
against the resynthesized patched RTL. Its ``[frozen]`` table started from
release 1.2's final database and kept the items given in the following
table.

=================  ================================================================
Kept item          Exceptions
=================  ================================================================
``ports``
``pins``
``pin_order``
``outline``
``placement``      the removed gates and filler cells, by name, with their reason
``clock_tree``     the two new sinks
=================  ================================================================

Its own targets were the three goals of 13.4. No base cell could move,
and the cells added and the nets rerouted could reach at most twice the
counts derived there.

In release 1.3, ``make signoff`` built release 1.2 and signed it off, then
applied the ECO and signed revision 2 off, and ran the project's own
checks on both. The bench, coverage and mutants of revision 2 ran on the
patched copy. From release 1.4 on, revision 2 is built from ``rtl/`` and
signed off with ``signoff/swordfish_demod.toml``, and the configuration of
revision 2 and its frozen table are no longer in the tree. The bench, its
coverage and its mutants run on ``rtl/``, and the bench must cover the
write and read-back of ``CONTROL`` bit 3, automatic entry, a lock loss
under ``AUTO_CODE_AIDED`` that sets ``FALLBACK``, and a disable and
re-enable after which the request waits for a new window of lock. The
phase-step run keeps the carrier loop at 15 cycles on revision 2's
netlist.

14. Release 1.4
===============

Release 1.3 is revision 2 made by ECO on release 1.2's routed database,
so it kept release 1.2's clock tree. Release 1.4 builds revision 2 from
its RTL with the tree of section 11 and recovers the power of the clock
network, which drew 43.04 mW of the block's 132.59 mW at the workload in
release 1.3 (run 15). The function, the ports and registers, the outline,
the pins, the macro places and the power grid do not change. Every limit
of this specification holds, and the power goals of 14.7 are the
release's own.

14.1 Sources
------------

Revision 2's patches to the RTL, the model, the testbench and the cases
are folded into the sources (13.1), so that ``make`` builds revision 2
from its RTL. The fold is the only RTL change of release 1.4, and its
reason is that revision 2 is the released function. The testbench is
locked as it was for release 1.3, so it can't be weakened while the power
is recovered. For the same reason no register gets a new clock gate: an
enable stuck high changes no output wherever the register keeps its load
enable in its data path, so the mutants of such a gate could survive, and
a better test would need a change to the locked testbench. The power goal
does not need more gating. Release 1.3 is rebuilt from its own commit,
45444ae, and the ECO stage's general scripts stay in ``eco/`` for the next
functional change.

14.2 Where the clock power goes
-------------------------------

Run 16 split release 1.3's clock network by component with
``scripts/clock_power.tcl``, on sign-off's own power of each instance at
the typical corner with the workload's activity. The script walks both
clocks from their ports through buffers, inverters, delay cells and clock
gates. A clock cell is charged with its internal and leakage power and
the switching power of its clock input, and the switching power of each
clock net is divided over its wire and pins by capacitance. The walk
found the same 2,868 cells as sign-off's clock group, and its total
equals sign-off's ``clock_power_mw``. The components are given in the
following table.

==============================  ===========  ==========  =======
Component                       Count        Power (mW)  Share
==============================  ===========  ==========  =======
register clock pins             5,620        2.67        6.2%
SRAM clock pins                 12           0.01        0.0%
clock wire                      2,497 nets   3.53        8.2%
``sg13g2_buf_16`` with loads    1,919        33.68       78.2%
clock gates                     385          1.58        3.7%
delay cells                     193          0.44        1.0%
dummy loads                     371          1.14        2.6%
clock network                   2,868 cells  43.04       100%
==============================  ===========  ==========  =======

The dummy loads are the cells with no sink beneath them: 321 inverters,
27 ``sg13g2_buf_16``, 17 ``sg13g2_buf_8`` and 6 ``sg13g2_buf_1``. The
tree builder added the inverters to even out its loads, and the buffers
drive no net. Release 1.2's tree had 2,797 of these cells at the clock
tree stage, and the timing repair on the routed database added 71
``sg13g2_buf_1`` for balancing.

By place in the tree, with each cell counted together with the wire and
pins that it drives, the power divides as given in the following table.

==============================  =====  ==========  =======
Part                            Cells  Power (mW)  Share
==============================  =====  ==========  =======
trunk and taps                  44     0.99        2.3%
below the taps, ungated         1,086  21.20       49.3%
clock gates and beneath them    1,738  20.86       48.5%
==============================  =====  ==========  =======

The 385 gates clock 3,185 sinks. Beneath them stand 1,154
``sg13g2_buf_16``, 186 inverters as dummy loads and 13 ``sg13g2_buf_1``.
The tree builder built a tree for the net of every gate, up to 16 sinks,
and was given no list of buffers, so it used ``sg13g2_buf_16``
throughout. Most gates drive three ``sg13g2_buf_16``, and a gate of 16
sinks drives five, which draw about 0.13 mW with their wire and sinks.

14.3 Clock tree changes
-----------------------

Release 1.4 keeps the trunk, its branches and the tap regions, and builds
the tree below the taps for its load (section 11). The changes are the
following.

1. Below the taps, trees of ``sg13g2_buf_16`` give way to leaves of
   ``sg13g2_buf_4`` and levels of ``sg13g2_buf_8`` above them, each sized
   for a slew of 0.12 ns.
2. No tree is built under a clock gate. A gate takes the place of a leaf
   buffer and drives a group of at most 8 registers, directly up to
   17 fF and otherwise through one leaf buffer, from one level higher
   (11.1). Gated and ungated registers pass through the same number of
   cells.
3. The tree builder is not run, so there are no dummy loads.
4. Every sink is still balanced to within one quantum (0.1 ns) of the
   latest arrival, as in release 1.2, and the run record counts the delay
   cells. A gate that drives 8 registers puts them 0.37 to 0.40 ns after
   the ungated leaves, and a gated launch into an ungated capture then
   loses about 0.54 ns of setup, so the balancing stays.
5. The slew at every clock pin is at most 0.15 ns at the slow corner. At
   the 0.33 ns that a gate driving 8 registers gives, which the Liberty
   limit allows, the clock-to-output of ``sg13g2_sdfrbpq_1`` grows from
   0.406 to 0.521 ns.
6. The limits of section 11 hold: insertion, skew, ``clk_axil`` balance
   and fanout. The enable paths into the gates keep at least release
   1.2's slack.

Each change is estimated from run 16's figures in the following table.
The estimate takes release 1.3's mean power of an ``sg13g2_buf_16`` that
drives loads (33.68 mW over 1,919 cells, 17.5 uW) and scales it by the
internal energy and input capacitance of the typical Liberty, half for an
``sg13g2_buf_8`` and a quarter for an ``sg13g2_buf_4``, at the same
activity. Gates and delay cells keep release 1.3's mean power (4.1 uW and
2.3 uW). The counts for release 1.4 are those of a trial build of the
folded RTL at the clock tree stage (run 17), not of the release.

==========================  ==========================  ===========================  ============
Change                      Release 1.3 (run 16)        Release 1.4 (estimate)       Saving (mW)
==========================  ==========================  ===========================  ============
buffers below the taps      about 1,880 ``buf_16``,     883 ``buf_4``, 202           about 27
(items 1 and 2)             33.0 mW                     ``buf_8``, 28 ``buf_16``,
                                                        6.1 mW
a gate for each group       385 gates, 1.58 mW          628 gates, 2.6 mW            about -1.0
(item 2)
no dummy loads (item 3)     371 cells, 1.14 mW          none                         1.14
delay cells (item 4)        193 cells, 0.44 mW          121 at the clock tree,       about 0.16
                                                        0.28 mW
sink pins, wire, trunk      6.9 mW                      unchanged                    0
clock network               43.04 mW                    about 16 mW                  about 27
==========================  ==========================  ===========================  ============

Routing lengthens the clock wire and the timing repair adds delay cells
(71 in release 1.3), and the goal of 25.0 mW (14.7) leaves about 9 mW for
them.

Release 1.4 (run 18) measured its clock network with the same script on
the power of each instance from its sign-off, and the walk again equals
sign-off's ``clock_power_mw``. The components are given in the following
table beside release 1.3's.

==============================  =====================  =====================
Component                       Release 1.3 (run 16)   Release 1.4 (run 18)
==============================  =====================  =====================
register clock pins             5,620, 2.67 mW         5,620, 2.67 mW
SRAM clock pins                 12, 0.01 mW            12, 0.01 mW
clock wire                      2,497 nets, 3.53 mW    1,878 nets, 3.22 mW
``sg13g2_buf_16`` with loads    1,919, 33.68 mW        48, 0.99 mW
``sg13g2_buf_8`` with loads     none                   199, 2.19 mW
``sg13g2_buf_4``                none                   876, 4.09 mW
clock gates                     385, 1.58 mW           580, 2.36 mW
delay cells                     193, 0.44 mW           175, 0.34 mW
dummy loads                     371, 1.14 mW           none
clock network                   2,868 cells, 43.04 mW  1,878 cells, 15.88 mW
==============================  =====================  =====================

The RTL's 127 gates made 580 groups. Of these, 453 are clocked through
one leaf buffer (2,905 sinks) and 127 directly by their gate (280 sinks).
By place in the tree, the trunk and taps draw 1.01 mW (41 cells), the
ungated part below the taps 8.68 mW (804 cells), and the gates with the
cells beneath them 6.19 mW (1,033 cells). The tree stage's balancing
put in 175 delay cells (173 ``sg13g2_buf_1``), and no cell was added to
the clock after routing, because the timing repair on the routed database
was discarded (14.5). The saving, 27.16 mW, matches the estimate above.

The four levels below every tap (section 11) were chosen in the trials of
run 17. With three levels the sinks spread over 0.7 ns before balancing,
and balancing took 333 delay cells against 121 with four.

14.4 Clock report
-----------------

The project's clock report (``scripts/clock_report.tcl``) reads the tree
at the slow corner, after the clock tree stage on placement parasitics and
on the final database with its extraction. Besides insertion, skew and
``clk_axil`` balance it gives the following figures.

* The worst slew over all clock pins, with the pin named. It fails above
  0.15 ns. A copy of the final database whose fullest leaf buffer is
  weakened to ``sg13g2_buf_1`` fails on this line alone (0.234 ns in
  run 18), which ``make clock-slew-bad`` checks.
* For each tap region and clock, the earliest and latest arrival of the
  gated sinks and of the ungated sinks, and the latest gated arrival less
  the latest ungated one.
* For each macro, the clock arrival of its clock pins and of its read
  registers, and the offset between them (the macro's arrival less the
  register's, over every read register, so that a lead is negative), with
  the farthest register's distance from its pin. The read registers are
  found from each read-data pin through buffers and inverters, and each is
  compared with the clock pin of its own port. The line fails when a macro
  is clocked after any of its read registers, has none, or drives anything
  but a register from a read-data pin (11.2). A copy with a delay cell
  ahead of one macro's clock pins fails on that macro's line, which
  ``make clock-macro-bad`` checks.

The figures on the final databases of release 1.3 (run 16) and release
1.4 (run 18) are given in the following table.

=============================================  =======================  =========================
Figure (slow corner, final database)           Release 1.3 (run 16)     Release 1.4 (run 18)
=============================================  =======================  =========================
insertion, latest sink                         2.287 ns                 1.903 ns
skew over all 5,632 sinks                      0.385 ns                 0.287 ns
``clk_axil`` mean less ``clk_core`` mean       -0.056 ns                +0.097 ns
worst clock-pin slew                           0.103 ns (delay bank 0   0.135 ns (a flip-flop,
                                               low), 0.090 ns at a      ``z_q[5]`` of
                                               flip-flop                ``u_matched_filter_c0``)
latest gated less latest ungated, per region   -0.112 to +0.159 ns      -0.112 to +0.102 ns
=============================================  =======================  =========================

In release 1.4 the gap per tap region is -0.112 to +0.102 ns for
``clk_core`` (``channel_2`` to ``band_south_0``) and -0.046 to +0.064 ns
for ``clk_axil``, against the 0.37 to 0.40 ns that a gate driving 8
registers would give without balancing (14.3, item 4). The worst slew
leaves 0.015 ns to the limit.

14.5 Base flow
--------------

Release 1.4's base flow takes the fix of 12.3: the fanout is checked after
the antenna repair at global route, and a hook after the route stage's own
antenna repair splits every net above the fanout limit before the timing
repair on the routed database. That repair routes only the nets that it
changes and holds every other wire, as revision 2's routing step does
(13.3, step 4). It balances the clock by the rule and target of the tree
(11.1), not by a rule of its own, because leaves that the tree left early
would otherwise each take a delay chain after routing, up to about 600
cells and 2 mW, each one cutting a routed clock net. Its judge counts the
clock network's power as a class. A round that raises ``clock_power_mw``
by more than 0.2 mW is refused unless it clears a failing class.

In run 18 the repair read the routed sinks from 1.666 to 1.950 ns and put
in 364 balancing cells, 5 hold buffers and 1 electrical repair, and it
resized 10 cells. Its first routing round then stopped, because the
antenna repair's legalizer could not place two diodes in the filled
database (DPL-0036). The round was discarded and the routed database was
filled without it, so the judge did not rule on it. The release signed
off without the round, with +0.099 ns of setup and +0.058 ns of hold.

The routing step now takes the filler out of a small window (10 um and
one row) around the sink pins of every net that violates the antenna
rule before the repair, so that the repair's legalizer finds sites beside
the pins, and the merge fills the gaps again. On a copy of run 18's build
the whole round then ran: three routing rounds (852, 889 and 892 nets;
40, 3 and 0 router violations), four diodes within 4.4 to 12.1 um of
their pins, no other instance moved, and no antenna violation. The round
raised setup from +0.099 to +0.404 ns and the clock network's power from
15.42 to 16.20 mW (OpenSTA's default activity), and the judge refused it,
since no class had failed before it. Release 1.4 was built before this
fix.

14.6 Integrator prefix trees
----------------------------

Each loop filter's integrator adds its correction to a 33-bit register in
one cycle (``u_frequency_adder``). On the folded RTL, area mapping built
the carrier filter's adder as a ripple chain of about 6.4 ns, and setup at
global route was -0.024 ns at ``u_recovery.u_carrier_filter.frequency[30]``.
In release 1.2 those endpoints had +1.02 ns at sign-off. The RTL writes a
prefix tree, but area mapping builds a ripple chain for an adder off the
block's longest cone (12.1). A synthesis hook (``synth_keep.tcl``, read
through ``SYNTH_CANONICALIZE_TCL``) keeps the combining nodes of both
integrators' trees as nets, as ``KEEP_TREE`` does for the NCO adders. The
RTL is not changed, because the fold is its only change in this release.

14.7 Targets and sign-off
-------------------------

The power goals are given in the following table. Both are goals in the
project's sign-off configuration. The clock goal stood in the pending list
with release 1.3's figure until a trial met it (run 17), and release 1.4
meets both (run 18).

=====================================  ==========  ====================  ====================
Figure at the workload                 Goal (mW)   Release 1.3 (run 15)  Release 1.4 (run 18)
=====================================  ==========  ====================  ====================
``clock_power_mw``                     25.0        43.04                 15.88
``power_mw`` less ``clock_power_mw``   90.45       89.55                 90.26
=====================================  ==========  ====================  ====================

The clock goal is 42% below release 1.3. The rest of the block may grow
by 1%, because a fresh synthesis, placement and repair move it by more
than 0.1 mW either way and hold buffers land in it, while a larger margin
would let a saving move into the data path. Every limit of this
specification holds as before, and release 1.4 is signed off as release
1.2 was: one clean ``make signoff`` with SIGNOFF PASS, ``--release``, and
every own check, the clock report's slew line among them. Its run record
compares it with release 1.3 by power group and by clock component, clock
cells by size, insertion, skew, balance and clock-pin slew, setup and hold
in both modes, cells and cell area, and IR drop, and names the cause of
every figure that goes the wrong way.


15. Release 1.5
===============

Once a block is released, a later fix is made in the metal and via
layers alone, so that the base-layer masks are kept. Release 1.5 carries
spare cells in its base layout for such fixes and makes the first one,
revision 3 (interface description, section 6.3), on the base's final
database. The base is release 1.4's RTL built with the spares and signed
off as release 1.4 was. The function of revision 2, the ports, the
outline, the pins, the macro places and the power grid do not change, and
every limit and both power goals of 14.7 hold for the base and for
revision 3.

15.1 Spare groups
-----------------

The spares stand in 81 groups over the standard-cell area, the delay
channel included. The groups start on a triangular grid of 190 um pitch.
Each then moves, twelve times over, to the centre of the sample points
(every 20 um) that lie nearest to it, which pulls the groups at the core's
edges and round the macros out to them, and a point on a macro, on a soft
blockage (the clock root corner, the channels, the passages and the east
opening, where no logic may stand) or within 12 um of either moves to the
nearest edge of that area. Sample points still farther
than 115 um from every group get a group of their own, the farthest
first. On run 21's placement 77 groups stood, every sample point lay
within 114.0 um of a group, and every site within 131.2 um of a spare of
each combinational kind once the legalizer had placed the group's cells
round its point. The placed-design check holds that distance to 135 um, the
groups' reach and about 20 um for the spread of a group's cells.

Each group holds the cells of the following table. The mix follows what a
status or control change needs: a register with its enable and clear,
decodes of existing nets, a read-data OR term and a constant. The scan
flip-flop is the base's own type, so a used one joins a chain as any
other. Every spare input is tied low through the group's tie cells, each
of which drives at most the Liberty fanout limit of 8.

==================================  ==========================  ========  ==========
Kind                                Cell                        Count     Area (um2)
==================================  ==========================  ========  ==========
two-input NAND                      ``sg13g2_nand2_1``          2         14.5
two-input NOR                       ``sg13g2_nor2_1``           1         7.3
inverter                            ``sg13g2_inv_1``            2         10.9
AND-OR-invert                       ``sg13g2_a21oi_1``          1         9.1
OR-AND-invert                       ``sg13g2_o21ai_1``          1         9.1
multiplexer                         ``sg13g2_mux2_1``           1         18.1
exclusive OR                        ``sg13g2_xor2_1``           1         14.5
buffer                              ``sg13g2_buf_2``            1         9.1
delay cell                          ``sg13g2_dlygate4sd3_1``    1         16.3
antenna diode                       ``sg13g2_antennanp``        1         5.4
tie high, a constant for the ECO    ``sg13g2_tiehi``            1         7.3
tie low, ties the inputs            ``sg13g2_tielo``            3 to 5    7.3 each
scan flip-flop                      ``sg13g2_sdfrbpq_1``        0 or 1    63.5
clock gate                          ``sg13g2_slgcp_1``          0 or 1    30.8
==================================  ==========================  ========  ==========

A spare clock gate draws about 2.0 uW at the workload with its enable held
low. The timer files it with the rest of the block and not with the clock
network, because no clock leaves it (run 19: 89 gates, 0.17 mW of the
rest of the block's 90.42 mW, against a goal of 90.45 mW). The
flip-flop and its gate therefore stand in only part of the groups: every
group over the register bank, where the ``clk_axil`` registers lie, holds
a ``clk_core`` pair and a ``clk_axil`` pair, and the other pairs go, one
at a time, to the group that brings the most sample points within 170 um
of a pair, until every sample point is. On run 21's placement 50 groups
held a ``clk_core`` pair and 9 of them a ``clk_axil`` pair too, and every
site lay within 174.1 um of a spare flip-flop. The 77 groups take 1,409
cells and 17,032 um2, 1.8% of the cell area, with three to five tie
cells each (run 20, before the groups kept off the soft blockages: 81
groups, 53 pairs, 1,482 cells, 17,910 um2).

The spares are created by ``flow/scripts/spares.tcl`` after global
placement and scan stitching, so no chain holds them, and the detailed
placement legalizes them with the rest. Their supply pins are connected
first, because ``global_connect`` passes over held cells (ODB-0383, seen
as 2,770 loose supply pins in run 19). The combinational spares and the
tie cells and nets then get ``dont_touch``, so that no repair uses or
removes them. The flip-flops and gates get it only after the clock tree
and its balancing (``flow/scripts/post_cts.tcl``), because the tree step
connects their clock pins. Each spare gate is a leaf of the tree like the
functional gates (11.1) and drives its flip-flop directly. Its enable and
test enable are tied low, so the timer sees no clock at the spare
flip-flop, and the balancing leaves it out. The clock report times the
spare flip-flops with the gates' enables set to 1.

The spares' power is that of the gates' clock pins, 0.115 mW at the
workload for run 20's 62 gates, which sign-off counts in the rest of the
block.
The rest of the spares leak under 1 uW in total.

15.2 Base flow
--------------

The base is release 1.4's flow with the spares. Three changes came from
the trial build (run 19):

1. The spares' supply pins are connected ahead of their hold (15.1).
2. The clock balancing leaves out a sink without a clock arrival. A spare
   flip-flop behind its held-off gate has none (``-inf``), which asked for
   an endless delay chain and stopped the tree stage.
3. The fanout split after the route stage's antenna repair names its new
   net apart from its buffer (``fanout_split_net``). Run 19 split two
   nets there, and a net that took the name of another split's buffer
   lost its parasitics in the SPEF reader, which stopped the timing ECO's
   judge (nine drivers without parasitics).

The timing ECO on the routed database now judges a round's clock power
twice. After the repair and before any routing, the repaired database and
the routed one are both estimated on placement parasitics, and a round
that raises the clock network by more than 0.2 mW with no failing class
is refused there, at the cost of minutes. A round that passes is routed
and judged on its extraction as before. On run 18's round of 364
balancing cells the estimate read +0.789 mW against +0.785 mW extracted,
and on run 19's round of 106 cells +0.224 mW against +0.230 mW, which run
19 found only after 1,103 s of routing and merging.

15.3 Revision 3
---------------

Revision 3 adds the sticky ``STATUS.LOCK_LOST`` bit and reads ``IDENT``
0x5346_0003 (interface description, section 6.3). The logic is three
flip-flops and about a dozen gates in two places: the lock-loss event in
the lock detector at the centre of the band, and the sticky bit with its
clear request and edge register in the register bank in the northwest.
The RTL, model, unit bench, case and design-description changes are
patches in ``eco/`` (``rev3_rtl``, ``rev3_model``, ``rev3_tb``,
``rev3_cases`` and ``rev3_design``), which ``make rev3-source`` applies in
that order to a copy in ``build/rev3/src``. The project's testbench stays
as it is, since it is locked, and the patch adds checks to the copy's
unit benches and folds the new cases into four of the existing runs
(test plan, section 6).

The event is qualified with ``CONTROL.ENABLE``, the value that the data
path's enable register loads, rather than with that register. The data
path's reset is asynchronous, so a disable or an AXI4-Lite reset clears
the lock bits through it at the next edge, and only the ``CONTROL`` bit,
which falls one core cycle earlier, can hold the event off at a window end
(design review, finding D2). A real threshold failure at exactly that
window end is then not recorded, as a disable must never record one.

15.4 ECO plan
-------------

Revision 3 is synthesized from its patched copy with the base settings as
flow variant ``rev3`` (``make rev3-synth``). ``make rev3-plan``
(``eco/spare_plan.py``) compares that netlist with the base's final
netlist register by register in the functional mode, with ``scan_en`` and
``test_mode`` at 0, and writes the plan that the layout step reads. Each
new or changed register's input is expressed as a function of its old
input net and of nets that the base already has. Those nets are found by
their values in a random simulation of both netlists, in which register
outputs, macro outputs and input ports are shared variables, and the
function is mapped onto the spare types alone, so no cone of the revision
is copied. Three registers are new and two have a changed next state, as
given in the following table for the trial base of run 19.

==============================  ============  ==================================================  ================================
Register                        Clock         Input in the patch                                  Spare cells
==============================  ============  ==================================================  ================================
``request_lock_lost_clear``     ``clk_axil``  ``w_data[12]`` and the ``STATUS_CLEAR`` write       inv, nor2
(new)                                         strobe
``lock_lost_seen`` (new)        ``clk_core``  ``request_lock_lost_clear``                         none
``lock_lost`` (new)             ``clk_core``  ``ENABLE`` and (carrier loss or timing loss), or    2 inv, 2 nor2, 2 nand2, 2 o21ai
                                              ``lock_lost`` and not the clear pulse
``s_axil_rdata[0]``             ``clk_axil``  old input or the read decode of offset 0x48         nor2, inv
``s_axil_rdata[12]``            ``clk_axil``  old input or (the read decode of offset 0x04 and    a21oi, inv
                                              ``lock_lost``)
==============================  ============  ==================================================  ================================

The carrier loss is ``carrier_lock`` and not its old input net. That net
carries the loaded value at a window end and ``carrier_lock`` otherwise,
so the window-end register is not read. The timing loss is a product of
three lock-detector nets. The new flip-flops are spare
``sg13g2_sdfrbpq_1`` cells on the reset branches of the two
synchronizers, with their gates' enables tied high. The patch uses 5
inverters, 4 NOR, 2 NAND, 2 OR-AND-invert and 1 AND-OR-invert gates and 3
flip-flops (2 on ``clk_core``, 1 on ``clk_axil``). The nets whose pins
change, and the goals derived from them before the first ECO run, are
given in the following table.

=======================================================  =====  ===============================================
Item                                                     Count  Derivation
=======================================================  =====  ===============================================
patch nets                                               17     14 gate outputs and 3 flip-flop outputs
base nets that gain a load                               14     lock detector 4, register-bank decodes 3,
                                                                ``carrier_lock``, ``ENABLE``,
                                                                ``w_data[12]``, 2 reset branches, 2 old
                                                                read-data inputs
scan and enable nets                                     9      per flip-flop: gate enable, ``scan_en``
                                                                branch, chain predecessor (estimate)
tie nets                                                 17     one per used spare (estimate)
nets whose pins change                                   57
goals ``cells_added``, ``_removed``, ``_moved``,         0      metal-only change
``_resized``
goal ``nets_rerouted``                                   114    twice the nets whose pins change
=======================================================  =====  ===============================================

The ``STATUS`` read decode reaches the fanout limit of 8 with its new
load, and every other tapped net stays at 5 or below. Before the plan is
written, the base with the patch is simulated against the revision's
netlist. On run 19's base, 524,288 random vectors on 13,015 compare points
(5,623 next states, 50 outputs, and every reset, clock-gate enable and
macro input) agreed, with resets also compared in test mode. With one
gate of the patch swapped (``make rev3-plan-bad``), a next state differs
in 262,464 vectors and the plan fails.

15.5 Metal-only ECO flow
------------------------

The ECO is a scripted stage, ``make rev3-eco`` (``mk/rev3_layout.mk``), on
the base's final database, which is filled. It takes the following steps.

1. The base is extracted and timed in both modes as the ECO will be, so
   that a class that the base already fails is not laid to the patch.
2. ``eco/spare_eco.tcl`` puts the plan onto free spares. A spare is free
   while every input sits on a tie net and its output drives nothing.
   Flip-flops go first, each to a free spare flip-flop of its clock whose
   gate is free too, nearest to the place that its ends pull it to; then
   each gate, the most critical first, goes to the nearest free spare of
   its type, and the items after it are placed again round it. The spare
   inputs leave their tie nets, and the tie nets are held again.
3. A base net that gains a load is tapped where it has room under the
   fanout limit of 8: at its source or at any net below it through
   buffers and delay cells, the nearest with room, or else through a spare
   buffer. A base pin that the plan moves onto a patch net leaves its old
   net, whose driver stays in place with its inputs connected.
4. A used flip-flop's gate takes its enable from a free spare inverter
   whose input stays on its tie-low net (a spare tie-high has no
   connection in the base, so sign-off's netlist count takes it as added
   once it drives a net, as in run 20's first build), its scan enable
   and the gate's test enable go to ``scan_en``, its reset to the reset
   branch that the plan names, and it is stitched into the nearest chain
   of its own clock (chain 7 for ``clk_axil``, one of chains 0 to 6 for
   ``clk_core``), never after a synchronizer's first stage. The chain map is written again. No cell is added, removed, moved
   or resized, and the filler stays.
5. Only the nets whose pins changed are routed, with every other net held
   as a special net with its shapes as special wires (``eco/route.tcl`` in
   its metal-only mode). The special wires carry a shape type other than
   ``NONE``, since the detailed router reads a ``NONE`` wire as a path
   extended by half its width at both ends: a held wire would then stand
   0.1 um beyond its metal, as one held clock wire did in run 21's
   revision 3, whose routing stopped on it. A held neighbour that a violation names is
   released and counted, up to six rounds, and a clock net is never
   released: a violation against one releases the other nets beside it.
   Antenna violations are repaired by jumpers (``repair_antennas
   -jumper_only``) or by a free spare diode, never by a new one. The
   routed wires are merged into the rewired database (``eco/merge.tcl``).
6. Both modes and the clock network's power are read on the result's own
   extraction, with the paths through the used spares. A hold miss
   through the patch sends it back to step 2 once, with the missing pins
   behind spare delay cells; any other miss stops the stage.
7. The flow's report and GDS steps write revision 3's database, netlist,
   SPEF and GDS, and ``make views-rev3`` its hand-off views. The stage
   compares the result with the base net by net and layer by layer in the
   databases and in the GDS (``eco/layer_report.tcl``,
   ``eco/gds_layers.py``), stops on any cell change or any changed layer
   outside Metal1 to Metal5 and Via1 to Via4, and writes the spare map
   (``spare_map.csv``: place, type, used or free) for the next change.

15.6 Sign-off and release
-------------------------

Revision 3 has its own sign-off configuration,
``signoff/swordfish_demod_rev3.toml``, with the same locked limits and
both power goals. Equivalence is proved against the resynthesized patched
RTL (its ``files.synth``), and the bench, coverage and mutants run on the
patched copy. Its ``[frozen]`` table starts from the base's final
database and keeps the items given in the following table, and its goals
follow from the ECO plan (15.4).

=============================  ==============================================================
Item                           Held
=============================  ==============================================================
``base_layers``                the same cells in the same places, fill included
``ports``, ``pins``,           the ports, pin shapes and pin order
``pin_order``
``outline``                    die and core
``clock_tree``                 the tree's cells, places and sinks
layers                         ``TopVia1`` and ``TopMetal1``, which carry the power grid
goals                          ``cells_added``, ``cells_removed``, ``cells_moved`` and
                               ``cells_resized`` 0, ``nets_rerouted`` at most 114
=============================  ==============================================================

``make signoff`` builds the base, signs it off with every own check,
applies revision 3 and signs it off with every own check on revision 3's
netlist, database and views (scan shift through its chains, the reset
four-state check, the phase-step runs with 15 cycles of carrier-loop
latency, the clock report and power split, and the abstract and Liberty
views). ``make signoff-release`` then gives the release bars on both.


16. Release 1.6
===============

Revision 3 is the block's function from release 1.6 on, built from its RTL
rather than as a change in metal. The same design is built in two outlines:
the specification's, with release 1.5's floorplan, pins, grid, clock
structure, spare grid and repair settings, and a compact derivative for a
receiver chip with less room for the channel, whose die is at most 90% of
the specification's. Both carry release 1.5's spare cells and are signed
off by one ``make signoff``. The specification's outline holds every limit
of the specification. The compact derivative departs from the outline
clause (54% starting utilization) by design, since its die is the second
chip's requirement, and its locked limits are otherwise the
specification's. Both power goals of 14.7 hold for both.

16.1 Sources
------------

Revision 3's patches to the RTL, the model, the unit benches and the cases
(15.3) are folded into ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``.
This is the release's only RTL change. The patch to the design description
only pointed its files at the patched copy, so ``design.json`` is as it
was. The bench, coverage and mutants run on ``rtl/`` at the usual bars.
Revision 3's patches, its ECO configuration and its ``[frozen]`` table are
gone, because their base no longer builds at the head. The metal-only ECO's
scripts (the patch derivation, spare assignment, routing with held wires,
merge, layer and GDS comparison and the spare map) stay in ``eco/`` with
their make stage (``mk/metal_eco.mk``) for the next change, and the guards'
bad case runs on a copy of each outline's final database.

The testbench in the lock is revision 3's, so a clone of release 1.5
(36d6c27) or 1.4 (e110b19) beside this lock fails sign-off's lock check.
Either release is rebuilt in a clone as the repository was delivered, with
no lock beside it, or with the locked files of its own time (README).

16.2 Compact outline
--------------------

The compact core is 3,517 sites by 319 rows, 1,688.16 x 1,205.82 um
(1.400:1). With the margins of 9.1 the die is 1,708.32 x 1,228.50 um,
2,098,671 um2, 10.2% below the specification's 2,336,884 um2 and under the
goal of 2,103,196 um2. The frozen synthesis (725,239 um2 of cells and
500,108 um2 of macros) starts at 60.2%, and release 1.6's synthesis
(774,491 um2) at 62.6%. The size is given as numbers in
``flow/compact.mk``. The rule of 9.1 is not used, because at 60% it gives
a core area of 2,042,245 um2 and a height of 1,207.79 um, which rounds up
to 320 rows. The core would then be 3,523 sites by 320 rows (1,691.04 x
1,209.60 um), and the die 1,711.20 x 1,232.28 um = 2,108,678 um2, 5,482 um2
over the goal. The table below gives both outlines.

====================================  ========================  ========================
Quantity                              Specification             Compact
====================================  ========================  ========================
core                                  1,782.24 x 1,273.86 um    1,688.16 x 1,205.82 um
sites by rows                         3,713 x 337               3,517 x 319
die                                   1,802.40 x 1,296.54 um    1,708.32 x 1,228.50 um
die area                              2,336,884 um2             2,098,671 um2
utilization, frozen synthesis         54.0%                     60.2%
utilization, release 1.6 synthesis    56.1%                     62.6%
``PLACE_DENSITY``                     0.60                      0.72
====================================  ========================  ========================

The floorplan scripts find every object by query from the core and the
macros (``flow/scripts/macros.tcl``, ``pins.tcl``, ``pdn.tcl``, ``cts.tcl``
and ``spares.tcl``), so the compact keeps release 1.5's arrangement with no
coordinate carried over: the traceback strip flush south and east, the
delay rows flush north and east with the 100 um channel, the 60 um passage
and east opening, the clock roots in the corner west of the strip, the
pins on the same sides in the same order, the grid at the same pitch on
the same layers, the trunk's branches at the centre of the logic band and
at the channel's west mouth, and the spare grid at 190 um.

16.3 Regions
------------

What shrinks is the logic band and the two regions west of the macros,
since the macros and the channel keep their sizes. The regions of both
outlines are given in the following table, measured on one basis by
``scripts/region_figures.tcl``: heights and widths from macro edge to macro
edge, the placeable area with a 12 um halo round each macro and the soft
blockages taken off, and release 1.5's final standard-cell area (982,008
um2) spread over the core less the macros and over the placeable area.

=====================================================  =============  ===========
Region                                                 Specification  Compact
=====================================================  =============  ===========
logic band height, traceback strip to delay rows       762.2 um       694.2 um
clock corner west of the traceback strip               356.2 um       262.2 um
region west of the delay rows (mouth, register bank)   539.1 um       445.0 um
core less the macros                                   1,770,217 um2  1,535,509 um2
placeable area                                         1,617,440 um2  1,396,204 um2
release 1.5's cell area over the core less macros      55.5%          64.0%
the same over the placeable area                       60.7%          70.3%
=====================================================  =============  ===========

The placer's target density keeps the proportion that the specification's
outline has to its placeable utilization (0.60 against 57.3% counted by the
global placer in release 1.5). It was set before the first run from an
estimate of 68.8% for the compact, which gives 0.72. The placer then
counted 66.4% in the compact and 57.4% in the specification's outline (run
23), for which the proportion gives 0.69. The placed density of each
region in run 23 is given in the following table, as cell area over the
region's placeable area.

==============================  =============  ===========
Region (placed, run 23)         Specification  Compact
==============================  =============  ===========
logic band                      57.9%          66.8%
west of the delay rows          57.3%          66.5%
delay channel                   66.3%          72.1%
clock corner                    no logic       no logic
==============================  =============  ===========

The routing supply is the same four layers (Metal2 to Metal5) at the same
pitches, so per unit area it does not change, and the demand rises with
the density. Release 1.5's global route (run 22) used 57.2% of Metal2,
53.7% of Metal3, 10.7% of Metal4 and 10.3% of Metal5 with no overflow.
Run 23's first global routes, before any change of 16.6, are given in the
following table. Neither outline overflows, and the compact's Metal2 and
Metal3 rise by about two points.

==========  ======================  ======================  ======================
Layer       Release 1.5 (run 22)    Specification (run 23)  Compact (run 23)
==========  ======================  ======================  ======================
Metal2      57.2%                   57.6%                   59.4%
Metal3      53.7%                   53.8%                   56.0%
Metal4      10.7%                   10.6%                   13.0%
Metal5      10.3%                   9.7%                    12.4%
overflow    0                       0                       0
==========  ======================  ======================  ======================

The upper layers carry about a fifth of the lower layers' demand in both
outlines. The global router assigns layers by its cost, and with no
overflow and no congested tile in Metal2 and Metal3 nothing pushes wires
up, so the idle supply is a reserve rather than a fault.

16.4 Growth of the standard-cell area
-------------------------------------

Release 1.5's standard-cell area grows from 771,479 um2 in its synthesized
netlist (ABC's buffers left out, as the outline counts it) to 982,008 um2
in its final database, by 210,528 um2 or 27.3%. ``make area-growth``
(``scripts/area_growth.tcl``) splits the growth by class, matching each
instance of the final database against the netlist by name and each step's
cells by the names that the step gives them, and it fails unless the rows
add up to the growth exactly. The classes on run 22's databases are given
in the following table. The 725,239 um2 of 9.1 is run 3's synthesis of the
RTL at freeze, 46,240 um2 below run 22's.

===============================================  ======  ============  ======
Class (run 22)                                   Cells   Area (um2)    Share
===============================================  ======  ============  ======
scan flip-flops (plain to scan)                  5,620   81,575        38.7%
clock tree (tree 19,755, gate clones 14,189,     1,697   34,735        16.5%
balancing 791)
spares (77 groups)                               1,409   17,032        8.1%
long-net and SRAM buffers (placer 34,621,        6,378   61,260        29.1%
long nets 18,463, SRAM read 3,063, other 5,113)
setup repair: upsizing (no setup buffers)        260     1,016         0.5%
hold buffers                                     170     2,776         1.3%
ties                                             2,395   17,353        8.2%
port buffers                                     170     1,272         0.6%
antenna diodes                                   18      98            0.0%
logic removed at the floorplan                   -905    -6,588        -3.1%
===============================================  ======  ============  ======

Scan, the clock tree, the spares and the ties make up 150,695 um2. The
repairs whose margins 12.2 set (the long-net buffering, the slew and
capacitance margins of the electrical repair, the setup margin and the hold
margin) make up 65,052 um2, about half of the 120,000 um2 that the plan
first put on them. Over half of the buffer class comes from the timing-driven
global placer's own repair, which keeps the buffers of its last virtual
repair. Setup repair adds no buffer at all, since its move list leaves out
rebuffering, and it upsized 260 cells.

16.5 Repair margins and the routing gate
----------------------------------------

The margins of 12.2 were set on the specification's outline: 0.4 ns of
setup in hand at the tree and at global route (the median lead of the
estimates over the extraction on the 20 worst endpoints), buffering of
every net over 250 um (detours round the delay rows), and slew and
capacitance held to 60% and 80% of the Liberty limits. The compact's are
set from its own correlation, ``make rc-correlation`` on run 23's routed
compact database against the timing ECO's extraction of it, beside the
same on run 23's specification outline. The ratios of extracted to
estimated values over every signal net, and the setup leads, are given in
the following table.

====================================================  =============  ===========
Figure (run 23, slow corner)                          Specification  Compact
====================================================  =============  ===========
C, extracted over placement estimate, median and p90  0.975, 1.349   0.997, 1.364
R, extracted over placement estimate, median          1.317          1.349
C, extracted over global-route estimate, median       0.575          0.581
global route's lead on the 20 worst endpoints,        0.22 ns        0.49 ns
median
placement's lead on the same endpoints, median        0.09 ns        0.36 ns
====================================================  =============  ===========

The per-net ratios of the two outlines agree within 2% at the median and
the 90th percentile, so the layer values of 12.2 hold for the compact, and
so do the long-net length and the slew and capacitance margins, which
cover a route longer than its estimate. The setup lead differs. The
compact's worst endpoints are the delay banks' memory enables and the
delay line's clock gate enable, whose nets run through the channel and
round the delay rows, and global route reads them 0.77 to 0.84 ns better
than the extraction. By the rule of 12.2 the compact's setup margin is 0.5 ns
(``flow/compact.mk``). The specification's outline keeps 0.4 ns, as
release 1.5 had it.

Global route's estimate errs the other way on dense logic. After repair
at global route, run 23's worst paths were the derotator's sums, at -0.102
ns in the specification's outline and -0.015 ns in the compact, below the
routing gate of 0 ns. Routed as a trial with the gate set aside, the same
endpoints came out at +0.532 and +0.524 ns on the extraction, because
global route's estimate doubles the capacitance of short nets (median
ratio 0.58). A useful-skew step at global route, tried on run 23's
database, had moved two sum registers' clocks 0.2 ns later for a gain of
0.12 ns, and was taken out again once the extraction showed no need for
it. The gate now stands at -0.2 ns, which still stops a placement whose
setup is far off, and sign-off judges the routed block.

16.6 Spare tie-high cells and the compact's own settings
--------------------------------------------------------

In release 1.5 each group's tie-high cell drove nothing, so it was not in
the netlist, and a revision that used one would have counted as a cell
added. In both outlines the tie-high cell now drives the inputs of its
group's two NAND gates, their non-controlling value, and every other
spare input stays on the group's tie-low cells. The placed-design check
fails on a tie-high cell that drives no spare input of its own group, and
on a spare input off its group's tie nets (bad case
``tests/cases/spares_bad``, group 10).

Three settings of the compact alone came from its trials, and the
specification's outline keeps release 1.5's floorplan and repair settings.
They are given in the following table.

===================================  =============  =========  ==========================================
Setting                              Specification  Compact    Cause
===================================  =============  =========  ==========================================
``SPARE_PAIR_REACH``                 170 um         160 um     run 23's compact reached 199 um against
                                                               the check's 190 um, since the last sample
                                                               column and row stand up to 20 um inside
                                                               the core's edge
``EAST_OPENING_HARD``                0 (soft)       1 (hard)   the delay channel's rows run on into the
                                                               opening, and in run 23's denser compact
                                                               the legalizer put two spare groups there
``SETUP_MOVE_SEQUENCE``              no rebuffer    rebuffer   the tree's gate clones join the delay
                                                               line's gate enables after the placement's
                                                               long-net repair; in runs 24 and 25 an
                                                               a21oi_2 drove 170 fF over 400 um to four
                                                               clones, and a delay bank's memory enable
                                                               missed by 0.68 ns at global route
``SETUP_SLACK_MARGIN``               0.4 ns         0.5 ns     16.5
===================================  =============  =========  ==========================================

The spares and the checks treat every blockage that holds no macro as a
keep-out, soft or hard, and the floorplan check holds the opening's
blockage to the outline's setting.

The delay line's enable path crosses the compact's core twice: from the
run queue in the channel to the code-aided request register beside the
register bank in the west, and from there to the stage gate and its
clones, which the tree places by their registers. Run 26's trials took
the compact to global route from run 24's settings with the changes given
in the following table (A and E at a setup margin of 0.4 ns, F and G at
0.5 ns).

=====  ======================================================  ====================
Trial  Change                                                  Setup at global route
=====  ======================================================  ====================
A      none                                                    -0.675 ns
E      as A, and every net over 250 um buffered once more      -0.757 ns
       after the tree (seven buffers on the enable net)
F      placer's timing weight raised                           not reached (-0.998
       (``-timing_driven_net_weight_max 5``)                   ns after the tree,
                                                               as without it)
G      setup repair with its rebuffer move                     +0.309 ns
=====  ======================================================  ====================

Trial G rebuilt the enable net with 20 buffers after the tree and 230
more at global route, so the compact repairs with rebuffering. The
specification's outline keeps the move out, as its flow settings explain
(in an early run it strung 60 buffers on one side path and cost 1.1 ns
after the tree).

16.7 Sign-off and release
-------------------------

The compact has its own sign-off configuration,
``signoff/swordfish_demod_compact.toml``, which includes its locked limits
(the specification's, with ``die_area_um2`` at most 2,103,196 um2) and adds
both power goals. ``make signoff`` builds both outlines side by side, each
in a make of its own at seven threads (``NUM_CORES``, 14 of the machine's
15 cores), signs each off with ``--record``, and runs every own check on
each: scan shift, the reset four-state check, the phase-step runs on the
netlist with slow SDF, the clock report and the clock power split, the
placed-design and floorplan checks on the outline's own regions, the
abstract and Liberty views, the metal-only ECO's guards and the area
growth, each with its bad case. Both sets of hand-off views are written
(``build/views`` and ``build/views_compact``). ``make signoff-release``
then gives ``signoff run --release`` on both.


17. Release 1.7
===============

Release 1.7 is a 150 MHz speed grade of revision 3 in the specification's
outline. The layout is built for a core clock of 6.666 ns (150.02 MHz) at
the slow corner with OCV and is signed off twice on the same database:
against the speed grade's limits at 6.666 ns and against the
specification's limits at 7.518 ns. One mask set then serves both grades,
and a part that fails its 150 MHz test is sold as a 133 MHz part. The
function, ports, register map and ``IDENT`` are revision 3's. The compact
derivative stays at release 1.6 and has left the head (README).

17.1 Targets
------------

Every physical requirement other than the core clock stays the
specification's, in the same units. The targets of both grades are given
in the following table.

====================================  ======================  ======================
Target                                150 MHz grade           133 MHz grade
====================================  ======================  ======================
``clk_core`` period                   6.666 ns                7.518 ns
``clk_axil`` period                   13.332 ns               15.036 ns
setup and hold uncertainty            0.23 and 0.05 ns        0.23 and 0.05 ns
port delays (sample, LLR and soft     3.4, 3.0 and 7.5 ns     3.4, 3.0 and 7.5 ns
symbols, AXI4-Lite)
longest ``set_max_delay``             6.6 ns                  7.5 ns
reset port bound, both modes          6.6 ns                  6.6 ns
scan shift                            25 MHz                  25 MHz
insertion and skew                    at most 2.7 and 0.6 ns  at most 2.7 and 0.6 ns
static IR drop                        at most 2%              at most 2%
throughput                            at least 150.0 Msym/s   at least 133.0 Msym/s
carrier loop                          at most 16 cycles       at most 16 cycles
die area                              at most 2,336,884 um2   at most 2,336,884 um2
clock network power                   at most 28.2 mW         at most 25.0 mW
rest of the block                     at most 104.0 mW        at most 92.2 mW
====================================  ======================  ======================

The port delays are the neighbours' own times and do not scale with this
block's clock. ``constraints/func.sdc`` takes the core period from
``CORE_PERIOD`` (6.666 or 7.518 ns), which the flow exports and each
sign-off configuration sets for its modes, so both grades read one file.
``shift.sdc`` bounds both reset ports at 6.6 ns, which both grades accept.
Release 1.6's reset tree took 5.22 ns in shift.

17.2 Stage budget
-----------------

The terms of 12.1 at 6.666 ns are given in the following table. The OCV
term is 5% of about 6.2 ns of clock and data.

====================================  ==========
Term                                  ns
====================================  ==========
clock period                          6.666
setup uncertainty                     -0.230
setup time (``sg13g2_sdfrbpq_1``)     -0.36
clock skew, worst case                -0.30
5% OCV, less reconvergence credit     -0.31
wire delay                            -0.08
cell delay budget                     5.39
====================================  ==========

With routing adding up to 0.68 ns (12.1), a stage should stay under 4.7 ns
of cell delay, under 4.2 ns where it drives a net that leaves its unit,
and an enable into a clock gate 0.5 ns less. The add-compare-select
recursion closes in one cycle with no exception.

Paths between the two clocks are timed at the core period, since
``clk_axil`` is ``clk_core`` divided by two with rising edges aligned.
The AXI4-Lite ports keep their 7.5 ns budgets against the 13.332 ns
period.

17.3 Macro read budget
----------------------

The macros' clock-to-output is 5.07 to 5.40 ns at the slow corner, 5.3 to
5.7 ns with OCV. At 6.666 ns, less the uncertainty and the read register's
setup time, a read register has 0.2 to 0.6 ns for its wire and for the
offset between its clock and the macro's. Every read register therefore
stands at its macro's output pins, placed there by the flow, and the tree
gives no macro a later clock arrival than its read registers. The
traceback banks keep the clock lead over their read registers that they
have in release 1.6. The delay banks' write-side
registers (address, enable and data, whose setup reaches 0.85 ns) are
placed at the pins as well.

The access time sets the ceiling of any faster grade. With a read
register at the pins, no wire and no offset, a read needs 5.67 ns of
clock-to-output with OCV, the setup time and the uncertainty, about
6.26 ns, so no grade much above 160 MHz can be built on these macros.

17.4 Failing classes at 6.666 ns
--------------------------------

Release 1.6's final database, timed at 6.666 ns on its own extraction,
missed setup by 0.367 ns over 149 endpoints, since its flow repaired for
7.518 ns. Trial A of release 1.7 built release 1.6's RTL with the flow's
targets at 6.666 ns (commit 71d2168, layer values and margins of release
1.6) and was routed with the routing gate set aside. Its routed database,
extracted as the timing ECO extracts it and timed at the slow corner in
``func``, gives the classes of release 1.6's table after the flow's own
repair. Both are given in the following table, as the worst setup slack of
each class.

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
==========================  ===========================  ===========================

Only the delay line's read decision needs the RTL: from the run queue's
head through the pairing's compare chain to ``rd``, ``late``, the zero run,
the stage gate's enable and the delay banks' memory enables across the
channel, which no sizing shortens. Every other class meets after the
flow's repair, so its RTL stays as it was, since each added flip-flop costs
about 9 uW of the rest of the block's power at the workload. The read
decision is split as 7.4 describes, with no change of latency at any port.
At global route the same trial read the derotator's sums at -0.465 ns and
the code-aided gain at -0.421 ns with release 1.6's layer values, which
overstated short wires about twice (12.2).

17.5 Read registers and macro clocks
------------------------------------

After global placement and ahead of scan stitching,
``flow/scripts/macro_registers.tcl`` finds every register that a macro's
read-data pin loads (211) and every register that starts a path into a
delay bank's address, data or enable pins and drives nothing else (48,
the write data), through the timing graph, and puts each on the nearest
free site to its pin or to the centre of the pins that it drives. A
register that also feeds logic stays where the placer put it: trial C
moved ``write_pending`` to the enable pins, and its path back to the
pairing's ``late_discard`` missed setup by 0.201 ns on the extraction. The read-data buffers of release 1.6 go, since each
pin now drives a register about 10 um away. On this flow's tree at
6.666 ns the read registers stood 81.7 um from their pins on average and
506.7 um at most before, and 15.7 and 20.7 um after.

The tree hangs each macro's clock pins one level above its read
registers, and the traceback banks two. The balancing never puts a delay
above a macro, and a step after the tree delays each delay bank to within
0.05 ns before its earliest read register and each traceback bank to about
0.3 ns before the latest sink. The clock report gives each macro's offset
against its read registers at the slow corner and fails on a macro clocked
after any of them (bad case ``make clock-macro-bad``). On release 1.6's
tree all six macros were 0.030 to 0.104 ns late.

17.6 Estimate calibration and margins
-------------------------------------

Release 1.6's global route read the worst setup 0.59 ns below the
extraction, and its capacitance at 1.7 times the extraction's, because its
estimate runs a Metal2 stub from every pin to its gcell's centre (12.2).
The layer values were fitted again so that the estimate's sum over a net
matches the extraction (``flow/scripts/set_rc.tcl``). The figures of
``make rc-correlation`` are given in the following table, on run 28's
routed database and on trial A's, both timed at 6.666 ns.

===================================================  ================  ================  ================
Figure                                               Run 28, before    Run 28, after     Trial A, after
===================================================  ================  ================  ================
C, extracted over global route, median and p90       0.575, 0.952      0.807, 1.240      0.803, 1.239
R, extracted over global route, median               0.703             0.902             0.900
C, extracted over placement, median                  0.975             0.975             0.974
worst setup under global route (extracted)           -0.954 (-0.367)   -0.670 (-0.367)   -0.859 (-1.018)
global route's lead on the 20 worst endpoints,       -0.151 ns         +0.085 ns         +0.118 ns
median
===================================================  ================  ================  ================

The estimate still reads nets under 5 fF about 1.5 times high, since the
stub belongs to the pin and no layer value removes it, and long nets
across the core low. Trial A's median lead gave a setup margin of 0.1 ns
by 12.2's rule, and trial C, the first layout built with it, was routed
and extracted. Its global route had read the worst setup at -0.058 ns (the
derotator's sums, which the extraction put at +0.093 ns), but the
extraction missed by 0.201 ns on paths that global route read at +0.06 to
+0.51 ns: the pairing's ``late_discard`` from a register moved to the
enable pins, the run queue's new end registers, the stage gate's enables
and the carrier NCO's increment. Trial C's own correlation gives a median
lead of 0.267 ns on its 20 worst extracted endpoints (0.109 to 0.657 ns),
so the setup margin at the tree and at global route is 0.25 ns, against
0.4 ns with release 1.6's layer values. The long-net length (250 um) and
the slew and capacitance margins stay.

17.7 Power goals
----------------

The goals hold the energy per symbol of release 1.4's goals, 25.0 mW for
the clock network and 90.45 mW for the rest of the block at 133.01 MHz,
with 2% more on the rest for the speed grade's added registers and sizing.
The derivation is given in the following table.

====================================  ==================  ==================
Figure                                150.02 MHz          133.01 MHz
====================================  ==================  ==================
clock network, release 1.4's energy   28.197 mW           25.0 mW
goal, clock network                   28.2 mW             25.0 mW
rest of the block, release 1.4's      102.02 mW           90.45 mW
energy
the same, plus 2%                     104.06 mW           92.26 mW
goal, rest of the block               104.0 mW            92.2 mW
====================================  ==================  ==================

Release 1.6's rest of the block was 90.405 mW at 133 MHz, which scales to
101.97 mW at 150 MHz. Both grades are judged on the same layout with the
workload of the bench at each grade's period, so the sign-off of each
grade carries its own pair of goals (``signoff/swordfish_demod_150.toml``
and ``signoff/swordfish_demod.toml``).

17.8 Sign-off and release
-------------------------

One build gives one final database and two sign-off configurations:
``swordfish_demod_150`` (the speed grade's locked limits, the bench at
6.666 ns through ``design_150.json``) and ``swordfish_demod`` (the
specification's locked limits, the bench at 7.518 ns). ``make signoff``
builds the layout at a pinned thread count, signs both configurations off
with ``--record`` side by side, and runs every own check once on the
layout: scan shift, the reset four-state check, the clock report with each
macro's offset against its read registers, the placed-design and floorplan
checks, the abstract, the area growth and the metal-only ECO's guards,
each with its bad case. The checks that depend on the period run at both:
the phase-step runs on the netlist with slow SDF, the Liberty views' port
timing, the hand-off SDC and the clock power split against each grade's
sign-off. The speed grade's pairing and gain cases run on the netlist with
slow SDF at 6.666 ns, the period at which its timing is tightest. The hand-off views are one GDS, LEF,
netlist, SPEF and Liberty pair, with the SDC of each grade. ``make
signoff-release`` then gives ``signoff run --release`` on both.

17.9 Release build
------------------

Release 1.7 is run 29, one ``make signoff NUM_CORES=7`` in a clean clone
of commit 2f38bdc. The 133 MHz grade passes every check (SIGNOFF PASS, 30
with ``--release``). The 150 MHz grade passes every check but setup, which
misses by 0.041 ns on one endpoint of the delay line's read decision, from
``write_pending`` (placed at the delay banks' enable pins, with 285 fF of
net back to the pairing) to ``late_discard[9]``. The timing ECO had taken
that path from -0.201 to -0.041 ns. Three later builds changed one cause
each and came out no better, as given in the following table, and the
item stands on the pending list with run 29's figure.

=====  ==============================================  ====================================
Run    Change from run 29                              Result
=====  ==============================================  ====================================
30     write registers moved only where the macro      -0.276 ns at global route on the run
       pins are all that they drive, and a setup       queue's ``run_end[2]``, stopped at
       margin of 0.25 ns                               the routing gate
31     as run 30, with setup repair's rebuffer move    -0.202 ns at global route; routed
                                                       past the gate by hand, -0.047 ns
                                                       with 6 slew and 2 capacitance
                                                       misses, the ECO's round discarded at
                                                       -0.069 ns
32     as run 31, with a routing gate of -0.3 ns       the routed extraction equal to run
                                                       31's, stopped in the ECO
=====  ==============================================  ====================================

The head's flow is run 29's. A later release can move ``write_pending``'s
loads in the pairing to a copy of the register placed there, which the
RTL would have to keep from synthesis's merging of equal registers.
