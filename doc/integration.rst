.. ===========================================================================
.. integration.rst  Notes for chip integration of the hard macro
.. ===========================================================================

==================================
swordfish-demod integration notes
==================================

1. Views
========

The block is delivered as a hard macro with the views given in the
following table. ``make views`` writes them into ``build/views/`` from the
final database.

==========================  ==========================================================
View                        File
==========================  ==========================================================
layout                      ``swordfish_demod.gds``
abstract                    ``swordfish_demod.lef``
timing, slow corner         ``swordfish_demod_slow.lib`` (1.08 V, 125 C)
timing, fast corner         ``swordfish_demod_fast.lib`` (1.32 V, -40 C)
netlist                     ``swordfish_demod.v``
parasitics                  ``swordfish_demod_slow.spef``, ``swordfish_demod_fast.spef``
constraints                 ``swordfish_demod.sdc`` and ``constraints/func.sdc``,
                            ``constraints/shift.sdc``
==========================  ==========================================================

Each Liberty view is written in a session with only its own corner loaded,
so the fast view holds the fast clock-to-output delays.

1.1 Abstract and timing model checks
------------------------------------

``make check-abstract`` reads the LEF view into OpenROAD as a chip's
database would, beside the block's routed database, and fails unless the
view meets every rule given in the following table.

==================  ==========================================================
Item                Rule
==================  ==========================================================
``SIZE``            equal to the die of the routed database, origin at 0 0,
                    ``CLASS BLOCK``
signal pins         one pin for every port, each on the edge and region of
                    the specification, section 9.3, on Metal3 on the west and
                    east edges and on Metal2 on the north edge
supply pins         ``VDD`` with ``USE POWER`` and ``VSS`` with ``USE
                    GROUND``, every shape a vertical TopMetal1 strap over the
                    full core height
TopMetal2           no obstruction and no pin shape
==================  ==========================================================

``make check-liberty`` times each Liberty view in OpenSTA, instantiated
once in a generated top-level netlist whose ports carry the block's pin
names, with ``constraints/func.sdc`` and the sign-off's libraries of the
same corner. The port budgets count from the mean clock arrival at the
block's registers, so each port delay is moved by the insertion delay that
the view carries (midway between its minimum and maximum clock tree paths),
derated as the constraints derate cell delays. The clock-to-output arcs of
the views are nominal, and the constraints' derates apply to them as to
any other cell. The routed block is timed in OpenROAD with the same
constraints on the final database and its SPEF. The worst setup and hold
slack at every port must agree within 0.1 ns at both corners, and a port
that is timed in only one of the two fails.

The tolerance covers what a view cannot hold exactly: table interpolation
at the port loads, input slews that differ from the characterized ones, and
the reference register of the block, which is the one nearest the mean
arrival rather than the mean itself. These stay within a few tens of
picoseconds. An error of 0.1 ns is under half of the 0.23 ns setup
uncertainty and about 1.3% of the core period, so a larger one would take
a real share of the margin that a chip's timing gets from the view.

2. Placement and power
======================

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. Its supply pins are the TopMetal1 vertical straps (``VDD`` and
``VSS``), which the chip's TopMetal2 grid must contact along their length.
TopMetal2 is free over the whole block. The static IR drop limit of the
specification is 2% per rail inside the block, and the chip's own drop to
the straps comes on top of it, so the chip's budget for the block's feed
must be agreed with that sum in mind.

The pins lie on the edges given in the specification, section 9.3. Both
clocks and both resets enter at the southwest corner, where the chip's
clock generator sits. The decoder's streams are on the east edge, so the
decoder abuts the block there, and the AXI4-Lite port is on the north
edge.

3. Clocks and resets
====================

``clk_axil`` must be ``clk_core`` divided by two with rising edges aligned,
because every path between the domains is timed as synchronous. The
block's own tree balances ``clk_axil`` to ``clk_core`` inside the block, so
the two must arrive at the block's pins with the same latency. The port
budgets of the specification (3.4 ns for samples, 3.0 ns for the decoder's
streams, 7.5 ns for AXI4-Lite) count from the mean clock arrival at the
block's registers, which the Liberty views carry.

Each reset is synchronized inside the block on its own clock, for both
assertion and release. A reset must stay low for at least four cycles of
its own clock. The decoder's stream interfaces must be reset by
``rst_core_n`` as well, because the core reset clears the count of soft
symbols owed by the decoder.

4. Decoder
==========

The decoder must return exactly one soft symbol for every LLR that it
accepts, in LLR order, and must hold ``s_axis_soft_tvalid`` low otherwise.
A soft symbol of 0 carries no information. For code-aided tracking the
round trip from an LLR leaving the block to its soft symbol arriving must
stay under about 240 symbols, because the delay line holds 512 symbols and
the detector takes about 270 of them. A longer round trip is handled
(entries are dropped and counted, and the loops fall back to tentative
decisions) but gives no code-aided errors.

5. Test
=======

In scan shift, ``scan_en`` and ``test_mode`` are high and both clocks run
at 25 MHz in phase. There are eight chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_axil``.
``test_mode`` selects the reset ports in place of the synchronizers and
disables the SRAM macros. The macros' BIST ports are tied off inside the
block and are not reachable from the chip.
