.. ===========================================================================
.. interface.rst  Ports, registers and access rules
.. ===========================================================================

=================================
swordfish-demod interface
=================================

1. Ports
========

The ports are given in the following table, grouped by interface. Budgets
are the specification's, counted from the mean clock arrival at the
registers. Every output comes straight from a flip-flop or is tied to a
constant, so each output has one clock-to-output path. ``scan_out`` is
tied low in the RTL and comes from the last flip-flop of its chain once the
chains are stitched.

=============================  =====  ======  ============  ======  ===========  =============
Port                           Dir    Width   Clock         Edge    Budget (ns)  Driver
=============================  =====  ======  ============  ======  ===========  =============
``clk_core``                   in     1                     SW
``clk_axil``                   in     1                     SW
``rst_core_n``                 in     1                     SW
``rst_axil_n``                 in     1                     SW
``s_axis_sample_tdata``        in     40      ``clk_core``  W       3.4
``s_axis_sample_tvalid``       in     1       ``clk_core``  W       3.4
``s_axis_sample_tready``       out    1       ``clk_core``  W       3.4          register
``m_axis_llr_tdata``           out    6       ``clk_core``  E       3.0          register
``m_axis_llr_tvalid``          out    1       ``clk_core``  E       3.0          register
``m_axis_llr_tready``          in     1       ``clk_core``  E       3.0
``s_axis_soft_tdata``          in     8       ``clk_core``  E       3.0
``s_axis_soft_tvalid``         in     1       ``clk_core``  E       3.0
``s_axis_soft_tready``         out    1       ``clk_core``  E       3.0          register
``s_axil_awaddr``              in     8       ``clk_axil``  N       7.5
``s_axil_awvalid``             in     1       ``clk_axil``  N       7.5
``s_axil_awready``             out    1       ``clk_axil``  N       7.5          register
``s_axil_wdata``               in     32      ``clk_axil``  N       7.5
``s_axil_wstrb``               in     4       ``clk_axil``  N       7.5
``s_axil_wvalid``              in     1       ``clk_axil``  N       7.5
``s_axil_wready``              out    1       ``clk_axil``  N       7.5          register
``s_axil_bresp``               out    2       ``clk_axil``  N       7.5          tied low
``s_axil_bvalid``              out    1       ``clk_axil``  N       7.5          register
``s_axil_bready``              in     1       ``clk_axil``  N       7.5
``s_axil_araddr``              in     8       ``clk_axil``  N       7.5
``s_axil_arvalid``             in     1       ``clk_axil``  N       7.5
``s_axil_arready``             out    1       ``clk_axil``  N       7.5          register
``s_axil_rdata``               out    32      ``clk_axil``  N       7.5          register
``s_axil_rresp``               out    2       ``clk_axil``  N       7.5          tied low
``s_axil_rvalid``              out    1       ``clk_axil``  N       7.5          register
``s_axil_rready``              in     1       ``clk_axil``  N       7.5
``scan_en``                    in     1       both          W
``test_mode``                  in     1       both          W
``scan_in``                    in     8       both          W
``scan_out``                   out    8       both          W                    scan chain
=============================  =====  ======  ============  ======  ===========  =============

``s_axis_sample_tdata`` holds I0, Q0, I1, Q1 from bit 0, 10 bits each.
``m_axis_llr_tdata`` is a signed LLR, positive for bit 0.
``s_axis_soft_tdata`` is a signed soft symbol, positive for bit 0, and 0
carries no information. The AXI4-Lite address is a byte address, and only
its bits 7..2 select a register. ``bresp`` and ``rresp`` are always OKAY.
An address with no register reads as zero and ignores writes.

2. Stream behaviour
===================

The sample input's ``tready`` follows section 3.1 of the specification. It
is low in reset, while the data path is disabled and during a flush. It
comes from a flip-flop that each ``clk_core`` edge loads from the buffer
count and the flush state that the same edge loads, so it is high only in
a cycle in which the buffer can take a beat. A beat offered while
``tready`` is high is always accepted, and the input has no skid register.

The LLR output is a 16-entry FIFO whose head is the port register, so
``tvalid`` and ``tdata`` come straight from flip-flops. ``tvalid`` is high
whenever the FIFO holds an LLR, and ``tdata`` holds while ``tvalid`` is
high and ``tready`` low. An LLR that finds the FIFO full is dropped and
counted, and consecutive drops form one run. The LLR offered when the data
path is disabled stays offered until it is accepted, and the LLRs behind
it are cleared. A core reset clears the FIFO, its port register included.

``s_axis_soft_tready`` is high whenever the core is out of reset, the data
path being enabled or not. The decoder must return exactly one soft symbol
for every LLR that it accepts, in LLR order, and must be reset with
``rst_core_n`` because the core reset clears the owed count. A soft symbol
accepted in cycle ``a`` reaches the code-aided derotator in cycle
``a + 4`` (specification, section 7.2).

3. Registers
============

The registers are given in the following table. All are 32 bits on
``clk_axil``. Reset values are the AXI4-Lite reset's. Counters and status
live in the core domain and are cleared by the core reset.

======  ======================  ====  ==============  =================================================
Offset  Name                    Type  Reset           Fields
======  ======================  ====  ==============  =================================================
0x00    ``CONTROL``             RW    0x0000_0000     0 ``ENABLE``, 1 ``CODE_AIDED``, 2 ``FLUSH`` (W, reads 0),
                                                      3 ``AUTO_CODE_AIDED`` (from revision 2)
0x04    ``STATUS``              RO    0x0000_0000     0 ``CARRIER_LOCK``, 1 ``TIMING_LOCK``, 2 ``CODE_AIDED_ACTIVE``,
                                                      3 ``FLUSH_BUSY``, 8 ``FALLBACK``, 9 ``LLR_DROP``,
                                                      10 ``DELAY_DROP``, 11 ``LATE``, 12 ``LOCK_LOST``
                                                      (from revision 3)
0x08    ``STATUS_CLEAR``        W1C   0x0000_0000     writing 1 to a bit of 8..12 clears that ``STATUS``
                                                      bit; reads 0
0x0C    ``CARRIER_TENTATIVE``   RW    0x0008_4000     15..0 ``kp``, 31..16 ``ki``
0x10    ``CARRIER_CODE_AIDED``  RW    0x0010_2000     15..0 ``kp``, 31..16 ``ki``
0x14    ``TIMING_TENTATIVE``    RW    0x0002_8000     15..0 ``kp``, 31..16 ``ki``
0x18    ``TIMING_CODE_AIDED``   RW    0x0001_2000     15..0 ``kp``, 31..16 ``ki``
0x1C    ``CARRIER_SHIFTS``      RW    0x0000_0000     4..0 tentative ``kp_shift``, 12..8 tentative ``ki_shift``,
                                                      20..16 code-aided ``kp_shift``, 28..24 code-aided ``ki_shift``
0x20    ``TIMING_SHIFTS``       RW    0x0000_0002     as ``CARRIER_SHIFTS``
0x24    ``ISI``                 RW    table           11..0 ``ISI1``, 27..16 ``ISI2``
0x28    ``LOCK``                RW    0x00D8_0080     11..0 ``CARRIER_LOCK``, 27..16 ``TIMING_LOCK``,
                                                      both thresholds unsigned
0x2C    ``LIMITS``              RW    0x0400_0040     9..0 ``ZERO_RUN`` (0 turns it off), 31..16 ``IDLE_FLUSH`` (0 turns it off)
0x30    ``LLR_DROPS``           RC    0               16-bit count of dropped LLRs, saturating
0x34    ``DELAY_DROPS``         RC    0               16-bit count of dropped delay-line entries, saturating
0x38    ``CARRIER_FREQUENCY``   RO    0               the carrier integrator ``f_c``
0x3C    ``TIMING_FREQUENCY``    RO    0               the timing integrator ``f_t``
0x40    ``SYMBOLS``             RC    0               32-bit count of real symbols detected, wrapping
0x44    ``OWED``                RO    0               10..0 owed soft symbols, the 24-bit count saturated
                                                      at 2047
0x48    ``IDENT``               RO    0x5346_0003     block identifier and revision (0x5346_0001 in
                                                      revision 1, 0x5346_0002 in revision 2)
======  ======================  ====  ==============  =================================================

The gain, shift and lock defaults come from the reference model's
closed-loop runs at the nominal level (384 LSB envelope, Eb/N0 of 8 dB,
a carrier offset of 1e-4 cycles a symbol, random phase and timing, a
round trip of 451 symbols), in which ten seeds acquired within 151
symbols in tentative mode and within 1,636 symbols with ``CODE_AIDED`` set
together with ``ENABLE``. ``CODE_AIDED`` is best set once both lock bits
are set (``python3 model/make_cases.py --acquisition`` repeats the runs). ``ISI``'s default comes from the
generated tables (``ISI1_DEFAULT``, ``ISI2_DEFAULT``). Bits outside the
listed fields are not stored, read as zero and ignore writes. The data path
registers the selected gain set and the ISI terms, so a new gain or ``ISI``
value applies to errors and metrics one core cycle after the core domain
sees the write.

``wstrb`` applies to RW registers byte by byte, ``CONTROL.FLUSH`` included,
so a flush needs ``wstrb[0]``. It is ignored by ``STATUS_CLEAR`` and by the
RC registers. Type RC is read-only and cleared by any write to its address.
``SYMBOLS`` counts the real LLRs that leave the detector, dropped ones
included.

``CONTROL`` bit 3 is ``AUTO_CODE_AIDED``, a RW bit with a reset value of
0 (not stored in revision 1, where it reads as zero).
It lies in byte 0, so it is written under ``wstrb[0]`` together with
``ENABLE``, ``CODE_AIDED`` and ``FLUSH``, and a write that changes one of
them must carry the current value of the others. Section 6 gives its
function.

4. Timing and requests that meet
================================

The AXI4-Lite slave takes a write's address and data in holding registers,
each as soon as it is offered, and writes the register at the next
``clk_axil`` edge. A read samples its register at the edge that accepts
its address. The cycles at which a write reaches the core, a read samples
the core and a data-path event is counted are given in the following
table. ``E`` is the ``clk_axil`` edge that completes a write (the later of
its address and data handshakes) or accepts a read address, and ``E + n``
lies ``n`` ``clk_core`` cycles later. ``V`` is the core cycle in which an
event is judged.

===================================  ================  ==================================================
Event                                Edge              Note
===================================  ================  ==================================================
configuration register and           ``E + 2``         the next ``clk_axil`` edge
``bvalid`` change
core logic uses a new configuration  ``E + 3``         first core edge that captures it
value
``STATUS`` bit or RC counter         ``E + 3``         one core-cycle clear pulse
cleared
``flush_request`` high               ``E + 3``         for one core cycle, until ``E + 4``
``ENABLE`` change reaches the data   ``E + 3``         the data path enters or leaves reset at this edge
path reset
read data and ``rvalid``             ``E``             core state as it stands after edge ``E - 1``
LLR that arrives at a full FIFO,     end of ``V + 1``  its ``STATUS`` bit (``LLR_DROP``, ``DELAY_DROP`` or
full-line write or late soft                           ``LATE``) is set, and a drop is counted in
symbol, judged in cycle ``V``                          ``LLR_DROPS`` or ``DELAY_DROPS``
real LLR that leaves the detector    end of ``V``      ``SYMBOLS`` counts it, at the edge at which
in cycle ``V`` (``llr_valid``)                         ``tvalid`` rises if the FIFO was empty
===================================  ================  ==================================================

A write is answered at ``E + 2`` at the earliest. ``awready`` and
``wready`` stay low from their handshake until the response has been
accepted, and ``arready`` from its handshake until the read data has been
accepted. Each rises at the edge that accepts its response. The outcome
wherever two requests meet on one register or resource is given in the
following table.

============================================  ==========================================================
Requests                                      Outcome
============================================  ==========================================================
AXI4-Lite read and write of one register,     the read returns the value from before the write, and so
the read accepted at or before the edge       does a read accepted at the edge that writes it
that completes the write
hardware set and clear of one ``STATUS`` bit  the bit stays set
in the same core cycle
counter increment and clear in the same       the counter becomes 1
core cycle
read of an RC counter and a clear             a read accepted up to edge ``E + 2`` of the clearing
                                              write returns the count from before the clear
write and read channels both valid            both are accepted in the same cycle; a second write or read
                                              waits until its response has been accepted
address and data of a write offered in        each is accepted when offered and held; the write takes
different cycles                              place at the edge after the later of the two
LLR FIFO full and an LLR arrives              the LLR is dropped; a read of the FIFO in the same cycle
                                              does not make room for it
LLR FIFO empty and an LLR arrives             ``tvalid`` rises in the next cycle
delay line full and a symbol arrives          the oldest entry is dropped unless a soft symbol is paired
                                              in the same cycle (specification, section 7.3)
delay line empty and a soft symbol arrives    the soft symbol is late and not paired; an entry that is
                                              still in the write register counts as absent
soft symbol in the cycle of a restart         not paired; counted in ``owed`` and discarded
LLR dropped while the reader leaves the       the run still counts toward the fifth run
head run
delay-line macro, read and write of one       never happens: a write reaches the macro at least one cycle
address                                       after any read of its address; an RTL assertion checks it
traceback bank, read and write of one         never happens: the writer and the engines use different
address                                       slots
============================================  ==========================================================

A write to ``CONTROL`` with ``FLUSH`` set starts a flush, unless one is
running.

5. Resets
=========

Each reset's effect is given in the following table. The minimum length is
four cycles of the reset's own clock.

==================  ====================================================================
Reset               Effect
==================  ====================================================================
``rst_core_n``      data path, detector, delay line pointers, pairing, owed count, status
                    and counters cleared; configuration kept; ``tready`` of both stream
                    inputs and ``tvalid`` of the LLR output low
``rst_axil_n``      any AXI4-Lite transaction ended, every ready and valid low, held
                    address and data dropped, configuration to its defaults, so the data
                    path is disabled; status and counters kept
both                everything above
==================  ====================================================================

Both resets pass through a two-stage synchronizer for assertion and
release, so a reset takes effect, and ends, two cycles of its own clock
after the port changes. The ready outputs of the ports behind it are low
from then until it ends. A clear or flush request that is in flight when
the AXI4-Lite reset takes effect is lost.

``s_axis_soft_tready`` rises at the first ``clk_core`` edge after the core
synchronizer releases the reset. With ``ENABLE`` set, the data path leaves
reset at the same edge, and the sample input's ``tready`` rises at the next
edge. With ``ENABLE`` clear, the data path leaves reset when a later
enable reaches it at ``E + 3`` (section 4), and ``tready`` again rises at
the next edge. ``awready``, ``wready`` and ``arready`` rise at the first
``clk_axil`` edge after the AXI4-Lite synchronizer releases its reset, so
an address offered in the first cycle after the release is accepted at the
second edge.

While ``test_mode`` is high, each reset port acts at once, without its
synchronizer, and ``rst_core_n`` also takes the place of ``CONTROL.ENABLE``
as the data-path reset, so that scan test controls every reset from a port.
The data path then leaves reset whenever ``rst_core_n`` is high, and the
sample input's ``tready`` rises at the first ``clk_core`` edge after
``rst_core_n`` rises. The macros are disabled in this mode, so no result is
defined for a symbol that passes while it is high. ``test_mode`` selects
the reset nets, so it may change only while both reset ports have been low
for at least their minimum length. A change with a reset released can
glitch that reset.

6. Revisions
============

The block is revision 3, which reads ``IDENT`` 0x5346_0003. Software
tells it from the earlier revisions by ``IDENT``, and everything else at
the ports and registers is the same in all three. Revision 2 added
automatic entry to code-aided mode (6.1 and 6.2) and revision 3 adds the
sticky lock-loss bit ``STATUS.LOCK_LOST`` (6.3). Revision 3 was first built
as a metal-only ECO on the spare cells of release 1.5. From release 1.6 it
is the RTL itself. Release 1.6 built it in the specification's outline and
in a compact derivative, and release 1.7 builds it for the 150 MHz speed
grade (section 7) with no change at the ports or registers. The revisions
are given in the following table.

========  ===================  ===========  =========================================
Revision  Releases             ``IDENT``    Change
========  ===================  ===========  =========================================
1         1.2                  0x5346_0001  base design
2         ECO on 1.2, from     0x5346_0002  ``CONTROL.AUTO_CODE_AIDED``, automatic
          RTL in 1.4 and 1.5                code-aided entry
3         ECO on 1.5, from     0x5346_0003  ``STATUS.LOCK_LOST``, sticky lock loss
          RTL in 1.6 and 1.7
========  ===================  ===========  =========================================

6.1 Code-aided request
----------------------

Since revision 2 the pairing takes its code-aided enable from a request
instead of ``CONTROL.CODE_AIDED``:

.. code-block:: text

   request = CODE_AIDED | (AUTO_CODE_AIDED & CARRIER_LOCK & TIMING_LOCK)

The request is a ``clk_core`` flip-flop loaded in every cycle from
``CONTROL`` and the lock bits, so it follows both one core cycle late.
Wherever sections 5.3 and 7.2 of the specification name
``CONTROL.CODE_AIDED``, the block reads the request. With
``AUTO_CODE_AIDED`` clear the request is ``CODE_AIDED`` delayed by one
core cycle, and the block behaves as revision 1 apart from that cycle.

The request acts as follows.

* Code-aided mode is entered at the end of the first cycle in which the
  request is high and a nonzero soft symbol is paired (the pairing cycle
  ``a + 1`` of the specification, section 7.2). Soft symbols that a
  restart discards, and late ones, are not paired and never start it.
  Under ``AUTO_CODE_AIDED`` alone this is the first nonzero soft symbol
  paired after both lock bits are set.
* A pair is read and sent to the code-aided derotator only in a cycle in
  which the request is high.
* In code-aided mode, a cycle in which the request is low returns the
  loops to tentative errors and sets ``STATUS.FALLBACK``, like the other
  causes of the specification, section 5.3. The request falls when
  software clears ``CODE_AIDED`` or ``AUTO_CODE_AIDED`` and the other term
  is low, or, with ``AUTO_CODE_AIDED`` set and ``CODE_AIDED`` clear, when
  a lock bit clears.
* ``CODE_AIDED`` set holds the request high, so a lock loss then has no
  effect on the mode.

The lock bits change only at the end of a 256-symbol window
(specification, section 5.5) or when the data path is reset, which clears
them. While the data path runs, the automatic term therefore changes at
most once a window.

The edges at which the request and the mode change are given in the
following table. ``E`` is the ``clk_axil`` edge that completes a
``CONTROL`` write, as in section 4, and ``L`` is the ``clk_core`` edge at
which a lock bit changes.

=============================================  ==========  ==========
Event                                          Write       Lock bit
=============================================  ==========  ==========
``CONTROL`` or the lock bit changes            ``E + 2``   ``L``
request changes                                ``E + 3``   ``L + 1``
mode entered (at the earliest) or left, and    ``E + 4``   ``L + 2``
``STATUS.CODE_AIDED_ACTIVE`` with it
``STATUS.FALLBACK`` set after a fallback       ``E + 5``   ``L + 3``
=============================================  ==========  ==========

In revision 1 the mode acts on a ``CONTROL`` write one cycle earlier, at
``E + 3``, with ``FALLBACK`` set at ``E + 4``. As with every fallback
cause, ``FALLBACK`` is set one core cycle after ``CODE_AIDED_ACTIVE``
clears, so a ``STATUS`` read can show the mode left with ``FALLBACK``
still clear.

The outcome wherever two events meet at the request is given in the
following table.

============================================  ==========================================================
Events                                        Outcome
============================================  ==========================================================
``CODE_AIDED`` cleared while                  the request stays high and code-aided mode continues
``AUTO_CODE_AIDED`` and both lock bits are
set
a lock bit clears while ``CODE_AIDED`` is     the request stays high
set
a ``CONTROL`` write and a lock-bit change     the request takes both new values at the same edge
reach the request in the same cycle
the request falls in the cycle of another     one fallback and one ``FALLBACK`` set; a late soft symbol
fallback cause                                still sets ``LATE``
the request rises and falls outside           no entry, and ``FALLBACK`` stays clear, because only
code-aided mode before a nonzero soft         code-aided mode falls back
symbol is paired
============================================  ==========================================================

6.2 Resets and disable
----------------------

The effect of each reset and of a disable on the request, the lock bits,
``AUTO_CODE_AIDED`` and the event counts is given in the following table.
It adds to the table of section 5.

==================  ====================================================================
Event               Effect
==================  ====================================================================
``rst_core_n``      request, lock bits and code-aided mode cleared, ``AUTO_CODE_AIDED``
                    kept; from the first core edge after the reset ends the request
                    follows ``CONTROL`` again, and its automatic term waits for a
                    window of lock after the data path leaves reset
``rst_axil_n``      ``AUTO_CODE_AIDED`` cleared with the rest of ``CONTROL``; the
                    request falls at the first core edge after the reset takes
                    effect, which is the edge at which the data path enters reset,
                    and ``FALLBACK`` is not set
disable             lock bits and code-aided mode cleared with the data path at
                    ``E + 3``, and ``FALLBACK`` not set; the request is not reset and
                    holds ``CODE_AIDED`` alone from ``E + 4``; ``SYMBOLS``, the drop
                    counters and the sticky bits may miss the events of the last core
                    cycle before the data path enters reset
re-enable           windows count from the data path's release, so the automatic term
                    stays low for at least the first window of 256 real symbols and
                    rises at ``L + 1`` of the first window end with both lock bits set
==================  ====================================================================

With ``CODE_AIDED`` set the request stays high through a disable, and
after a core reset it is high from the first core edge after the reset
ends.

6.3 Lock loss
-------------

``STATUS`` bit 12, ``LOCK_LOST``, came with revision 3. It is set when a
lock bit that is set clears at the end of a 256-symbol window while ``CONTROL.ENABLE`` is set, so software that polls
``STATUS`` sees a lock loss that recovered between two reads. The event is
formed in the lock detector from the window-end register, both lock bits,
the threshold results that they load and ``ENABLE``:

.. code-block:: text

   lock_lost_event = ENABLE & window_end
                     & ((CARRIER_LOCK & ~carrier_pass) | (TIMING_LOCK & ~timing_pass))

``window_end`` is high in the cycle after a window's last symbol has been
summed, and ``carrier_pass`` and ``timing_pass`` are the threshold tests of
the specification, section 5.5, which the lock bits load at the end of that
cycle. ``ENABLE`` is the ``CONTROL`` bit that the data path's enable
register loads. A disable or an AXI4-Lite reset lowers it one core cycle
before the data path enters reset, so neither ever sets ``LOCK_LOST``, even
when the data path enters reset at a window end at which a lock bit would
fail its threshold. A core reset clears ``LOCK_LOST`` with the lock bits.

``STATUS_CLEAR`` bit 12 clears ``LOCK_LOST`` in the same way as bits 8 to
11 clear theirs, with a one-cycle pulse at ``E + 3``, and a set in the same
core cycle wins. ``wstrb`` is ignored. Bit 0 of the read data at offset
0x48 is 1, so ``IDENT`` reads 0x5346_0003.

The edges at which the lock bits and ``LOCK_LOST`` change are given in the
following table. ``L`` is the ``clk_core`` edge at the end of a window-end
cycle, at which the lock bits load, ``E`` is the ``clk_axil`` edge that
completes a write (section 4), and ``A`` is the ``clk_axil`` edge at which
the AXI4-Lite reset takes effect. A ``STATUS`` read accepted at ``E``
shows the state after edge ``E - 1``.

============================================  ===================  ====================================
Event                                         Lock bit             ``LOCK_LOST``
============================================  ===================  ====================================
``CARRIER_LOCK`` fails its threshold at a     cleared at ``L``     set at ``L``, shown by a read
window end, data path enabled                                      accepted at ``L + 1`` or later
``TIMING_LOCK`` fails its threshold at a      cleared at ``L``     set at ``L``
window end, data path enabled
a lock bit passes its threshold, or is clear  unchanged or set at  unchanged
                                              ``L``
``STATUS_CLEAR`` bit 12 written               unchanged            cleared at ``E + 3``
lock loss and ``STATUS_CLEAR`` bit 12 in one  cleared at ``L``     set at ``L``
core cycle (``E + 3 = L``)
disable that reaches the data path at a       cleared at ``L``     unchanged
window end with a lock bit set
(``E + 3 = L``)
AXI4-Lite reset whose data-path reset falls   cleared at ``L``     unchanged
at a window end with a lock bit set
(``A + 1 = L``)
core reset                                    cleared when the     cleared when the reset takes effect
                                              reset takes effect
============================================  ===================  ====================================

The AXI4-Lite reset keeps ``LOCK_LOST``, as it keeps the other status bits,
and a clear request in flight when it takes effect is lost (section 5).

7. Speed grades
===============

From release 1.7 the block is built for a core clock of 6.666 ns (150.02
MHz) and is sold in two grades from one layout. The function, ports,
register map and ``IDENT`` (0x5346_0003) are revision 3's in both. The
grades are given in the following table.

=====================  ==============  ===============  ===================
Grade                  ``clk_core``    ``clk_axil``     Throughput
=====================  ==============  ===============  ===================
150 MHz                6.666 ns        13.332 ns        150.02 Msym/s
133 MHz                7.518 ns        15.036 ns        133.01 Msym/s
=====================  ==============  ===============  ===================

``clk_axil`` is ``clk_core`` divided by two with rising edges aligned in
both grades. The port budgets of section 1 are the neighbours' own times
and do not change with the grade, and both reset ports are bounded at
6.6 ns from the port to the synchronizer's first stage.

Every latency is counted in core cycles and is the same in both grades.
Release 1.7 changes none of them. The sample input's ``tready`` follows
the rule of section 2, a sample's LLR leaves as many cycles after its beat
as in release 1.6, the carrier loop is 15 cycles long in tentative mode
and 14 in code-aided mode, and the timing loop is unchanged. The one RTL
change, a read decision of the delay line prepared a cycle ahead, moves no
port and no register's timing.

A write of ``CARRIER_CODE_AIDED.ki`` takes effect as in release 1.6
(section 3). In code-aided mode, the one pair whose age term and
integrator step read ``ki`` on either side of the write (plan, section
5.4) is corrected with mixed gains, in both grades.
