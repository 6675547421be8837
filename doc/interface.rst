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
registers.

=============================  =====  ======  ============  ======  ===========
Port                           Dir    Width   Clock         Edge    Budget (ns)
=============================  =====  ======  ============  ======  ===========
``clk_core``                   in     1                     SW
``clk_axil``                   in     1                     SW
``rst_core_n``                 in     1                     SW
``rst_axil_n``                 in     1                     SW
``s_axis_sample_tdata``        in     40      ``clk_core``  W       3.4
``s_axis_sample_tvalid``       in     1       ``clk_core``  W       3.4
``s_axis_sample_tready``       out    1       ``clk_core``  W       3.4
``m_axis_llr_tdata``           out    6       ``clk_core``  E       3.0
``m_axis_llr_tvalid``          out    1       ``clk_core``  E       3.0
``m_axis_llr_tready``          in     1       ``clk_core``  E       3.0
``s_axis_soft_tdata``          in     8       ``clk_core``  E       3.0
``s_axis_soft_tvalid``         in     1       ``clk_core``  E       3.0
``s_axis_soft_tready``         out    1       ``clk_core``  E       3.0
``s_axil_awaddr``              in     8       ``clk_axil``  N       7.5
``s_axil_awvalid``             in     1       ``clk_axil``  N       7.5
``s_axil_awready``             out    1       ``clk_axil``  N       7.5
``s_axil_wdata``               in     32      ``clk_axil``  N       7.5
``s_axil_wstrb``               in     4       ``clk_axil``  N       7.5
``s_axil_wvalid``              in     1       ``clk_axil``  N       7.5
``s_axil_wready``              out    1       ``clk_axil``  N       7.5
``s_axil_bresp``               out    2       ``clk_axil``  N       7.5
``s_axil_bvalid``              out    1       ``clk_axil``  N       7.5
``s_axil_bready``              in     1       ``clk_axil``  N       7.5
``s_axil_araddr``              in     8       ``clk_axil``  N       7.5
``s_axil_arvalid``             in     1       ``clk_axil``  N       7.5
``s_axil_arready``             out    1       ``clk_axil``  N       7.5
``s_axil_rdata``               out    32      ``clk_axil``  N       7.5
``s_axil_rresp``               out    2       ``clk_axil``  N       7.5
``s_axil_rvalid``              out    1       ``clk_axil``  N       7.5
``s_axil_rready``              in     1       ``clk_axil``  N       7.5
``scan_en``                    in     1       both          W
``test_mode``                  in     1       both          W
``scan_in``                    in     8       both          W
``scan_out``                   out    8       both          W
=============================  =====  ======  ============  ======  ===========

``s_axis_sample_tdata`` holds I0, Q0, I1, Q1 from bit 0, 10 bits each.
``m_axis_llr_tdata`` is a signed LLR, positive for bit 0.
``s_axis_soft_tdata`` is a signed soft symbol, positive for bit 0, and 0
carries no information. The AXI4-Lite address is a byte address, and only
its bits 7..2 select a register. ``bresp`` and ``rresp`` are always OKAY.
An address with no register reads as zero and ignores writes.

2. Stream behaviour
===================

The sample input's ``tready`` follows section 3.1 of the specification. It
is low in reset, while the data path is disabled and during a flush.

The LLR output is a 16-entry FIFO. Its ``tvalid`` is high whenever it holds
an LLR and the core is out of reset, and ``tdata`` holds while ``tvalid`` is
high and ``tready`` low. An LLR that finds the FIFO full is dropped and
counted, and consecutive drops form one run.

``s_axis_soft_tready`` is high whenever the core is out of reset. The
decoder must return exactly one soft symbol for every LLR that it accepts,
in LLR order, and must be reset with ``rst_core_n`` because the core reset
clears the owed count.

3. Registers
============

The registers are given in the following table. All are 32 bits on
``clk_axil``. Reset values are the AXI4-Lite reset's. Counters and status
live in the core domain and are cleared by the core reset.

======  ======================  ====  ==============  =================================================
Offset  Name                    Type  Reset           Fields
======  ======================  ====  ==============  =================================================
0x00    ``CONTROL``             RW    0x0000_0000     0 ``ENABLE``, 1 ``CODE_AIDED``, 2 ``FLUSH`` (W, reads 0)
0x04    ``STATUS``              RO    0x0000_0000     0 ``CARRIER_LOCK``, 1 ``TIMING_LOCK``, 2 ``CODE_AIDED_ACTIVE``,
                                                      3 ``FLUSH_BUSY``, 8 ``FALLBACK``, 9 ``LLR_DROP``,
                                                      10 ``DELAY_DROP``, 11 ``LATE``
0x08    ``STATUS_CLEAR``        W1C   0x0000_0000     writing 1 to a bit of 8..11 clears that ``STATUS`` bit; reads 0
0x0C    ``CARRIER_TENTATIVE``   RW    0x0010_0400     15..0 ``kp``, 31..16 ``ki``
0x10    ``CARRIER_CODE_AIDED``  RW    0x0010_0400     15..0 ``kp``, 31..16 ``ki``
0x14    ``TIMING_TENTATIVE``    RW    0x0010_0400     15..0 ``kp``, 31..16 ``ki``
0x18    ``TIMING_CODE_AIDED``   RW    0x0001_0040     15..0 ``kp``, 31..16 ``ki``
0x1C    ``CARRIER_SHIFTS``      RW    0x0A0E_0A0E     4..0 tentative ``kp_shift``, 12..8 tentative ``ki_shift``,
                                                      20..16 code-aided ``kp_shift``, 28..24 code-aided ``ki_shift``
0x20    ``TIMING_SHIFTS``       RW    0x0A0E_0A0E     as ``CARRIER_SHIFTS``
0x24    ``ISI``                 RW    table           11..0 ``ISI1``, 27..16 ``ISI2``
0x28    ``LOCK``                RW    0x0100_0100     11..0 ``CARRIER_LOCK``, 27..16 ``TIMING_LOCK``
0x2C    ``LIMITS``              RW    0x0400_0040     9..0 ``ZERO_RUN``, 31..16 ``IDLE_FLUSH`` (0 turns it off)
0x30    ``LLR_DROPS``           RC    0               16-bit count of dropped LLRs, saturating
0x34    ``DELAY_DROPS``         RC    0               16-bit count of dropped delay-line entries, saturating
0x38    ``CARRIER_FREQUENCY``   RO    0               the carrier integrator ``f_c``
0x3C    ``TIMING_FREQUENCY``    RO    0               the timing integrator ``f_t``
0x40    ``SYMBOLS``             RC    0               32-bit count of real symbols detected, wrapping
0x44    ``OWED``                RO    0               10..0 owed soft symbols
0x48    ``IDENT``               RO    0x5346_0001     block identifier and revision
======  ======================  ====  ==============  =================================================

The gain and shift defaults are placeholders chosen from the reference
model's acquisition runs and are given again in section 5. ``ISI``'s
default comes from the generated tables (``ISI1_DEFAULT``,
``ISI2_DEFAULT``). Type RC is read-only and cleared by any write to its
address. ``wstrb`` applies to RW registers byte by byte and is ignored
elsewhere.

4. Requests that meet
=====================

The outcome wherever two requests meet on one register or resource is
given in the following table.

============================================  ==========================================================
Requests                                      Outcome
============================================  ==========================================================
AXI4-Lite read and write of one register,     the read returns the value from before the write
accepted in the same ``clk_axil`` cycle
hardware set and ``STATUS_CLEAR`` of one bit  the bit stays set
in the same core cycle
counter increment and clear in the same       the counter becomes 1
core cycle
read of an RC counter and a clear             the read returns the count from before the clear
write and read channels both valid            both are accepted in the same cycle; a second write or read
                                              waits until its response has been accepted
LLR FIFO full and an LLR arrives              the LLR is dropped; a read of the FIFO in the same cycle
                                              does not make room for it
LLR FIFO empty and an LLR arrives             ``tvalid`` rises in the next cycle
delay line full and a symbol arrives          the oldest entry is dropped unless a soft symbol frees it
                                              in the same cycle (7.3 of the specification)
delay line empty and a soft symbol arrives    the soft symbol is counted as late and not paired
delay-line macro, read and write of one       never happens: a write reaches the macro at least one cycle
address                                       after any read of its address
traceback bank, read and write of one         never happens: the writer and the engines use different
address                                       slots
============================================  ==========================================================

A write to ``CONTROL`` with ``FLUSH`` set starts a flush, unless one is
running. ``ENABLE`` falling clears the data path in the next core cycle.
A configuration write reaches the core two core cycles after the
``clk_axil`` edge at which it is accepted.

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
``rst_axil_n``      any AXI4-Lite transaction ended, every ready and valid low,
                    configuration to its defaults, so the data path is disabled
both                everything above
==================  ====================================================================

Both resets pass through a two-stage synchronizer for assertion and
release, so a reset takes effect, and ends, two cycles of its own clock
after the port changes. The ready outputs of the ports behind it are low
from then until it ends.

After a core reset ends, the sample input's ``tready`` rises once the data
path is enabled. After an AXI4-Lite reset ends, ``awready``, ``wready`` and
``arready`` rise in the first ``clk_axil`` cycle after the synchronizer's
release.
