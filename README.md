# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

![Routed layout, run 12](runs/img/run12_release.png)

The routed block (run 12, release 1.2): six SRAM macros, the traceback
banks on the south edge and the two delay rows in the northeast, with the
logic band between them. The core is 1,782.24 x 1,273.86 um; the placed
cells fill 67% of it.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

Release 1.2 is commit 155c2db, built as run 12
(runs/2026-12-25-run12-release.rst) by one `make signoff NUM_CORES=8`
in a clean checkout of commit 7c41352, with the default global-route gate
and nothing advanced or resumed. Its sign-off gave SIGNOFF PASS (29
passed) and every own check passed. A second clean checkout of 7c41352 in
another folder wrote the same synthesized netlist and the same database
at every stage through the clock tree, and the same gate figure, but a
global-routed database 417 bytes different (run 11's record, section 4). Commit 155c2db adds run 12's figure record,
the pending list and the documents to 7c41352, and no stage input of the
flow. `signoff run signoff/swordfish_demod.toml --release` at 155c2db,
on run 12's build, gave SIGNOFF PASS (30 passed, the record check
included), with mutants at 28 of 30 and 19 of 20 by the design's bench
alone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | 133.01 Msym/s | run 12 (7c41352) |
| Carrier-loop latency, RTL | at most 16 cycles | 15 cycles (tentative; code-aided 14 by the plan's count) | run 12 (7c41352) |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 15 cycles in both cases, every verdict as on RTL | run 12 (7c41352) |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.160 ns | run 12 (7c41352) |
| Add-compare-select recursion, slow and fast | positive, no exception | +1.233 ns and +4.906 ns | run 12 (7c41352) |
| Hold slack, fast corner | at least 0 | +0.050 ns | run 12 (7c41352) |
| Clock insertion delay (own) | at most 2.7 ns | 2.287 ns | run 12 (7c41352) |
| Clock skew, all sinks (own) | at most 0.6 ns | 0.386 ns | run 12 (7c41352) |
| `clk_axil` balance (own) | within 0.3 ns | 0.063 ns | run 12 (7c41352) |
| Slew, capacitance, fanout | Liberty's limits | pass | run 12 (7c41352) |
| Static IR drop | at most 2% per rail | 0.143% | run 12 (7c41352) |
| Power, workload | | 132.57 mW (clock tree 43.04 mW) | run 12 (7c41352) |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | run 12 (7c41352) |
| Routing, antennas | no marker, no overflow | 0 markers, 0 overflow, pass | run 12 (7c41352) |
| DRC and LVS | clean | pass (KLayout DRC; LVS) | run 12 (7c41352) |
| Equivalence, RTL, gate simulation | pass | pass | run 12 (7c41352) |
| Scan shift, 8 chains (own) | every chain | 8 passed | run 12 (7c41352) |
| Reset four-state check (own) | no unknown output | 19 passed | run 12 (7c41352) |
| Liberty views against the block (own) | within 0.1 ns at every port | 0 of 178 ports beyond 0.1 ns at both corners; worst `rst_axil_n`, 0.043 ns pessimistic | run 12 (7c41352) |
| Coverage, lines and branches | 90% | 98.86% and 96.29% | run 12 (7c41352) |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20, by the design's bench alone | run 12 (7c41352) |

Closed: function, throughput, loop latency, setup and hold at every
corner and mode, the electrical limits, IR drop, routing, DRC and LVS, all
by the sign-off command in run 12, and every own check. Open: the global-route step wrote one of
two databases, 417 bytes apart, in five runs from the same input, while
the gate figures and the routes, placement and access points that the
later stages read were equal (run 11's record, section 4). Three draws
of the final RTL with release 1.1's varying synthesis gave +0.107,
+0.234 and -0.012 ns at the routing gate, the last on the pairing's
`zero_count` behind the same run compare that binds run 12's setup
(+0.160 ns on `code_aided_mode`; run 11's record, section 3).

Release 1.1 (commit 1f59569, run 10) also gave SIGNOFF PASS, but a clean
rebuild of it did not repeat run 10. `make signoff` at 8 threads from two
clean checkouts of commit 4b1d8a9 in different folders stopped at the
global-route gate in both, at -0.255 ns and -0.202 ns of setup on the
estimates (run 10: +0.089 ns). Carried on past the gate with
`ROUTE_GATE_WNS=-0.3` only to see where they end, the first gave SIGNOFF
PASS (setup +0.4065 ns) and the second missed setup by 0.099 ns at the
sign-off on two endpoints (`u_delay_line.u_run_queue.head[1]` to
`u_delay_line.u_pairing.late_discard[9]`). Synthesis wrote the netlist's
instances in an order that changed from run to run, so each build was a
different placement, and the flow timed `test_mode` and `scan_en` as
free inputs at the functional period, paths that no mode has. Release
1.2 fixes both (runs 11 and 12), and its own Liberty views, which
release 1.1's check failed on 21 ports, now pass (integration notes,
section 1.1).

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
commit d213cd2 rest on run 5's timing and a failing full-rate run at span
3 (design review, findings 15, 16 and 19), and those of release 1.0 on the
stage reports and timing of runs 6 to 9 (design review, findings 24 to
34), the one of release 1.1 (commit f79716a) on run 9's setup miss
(design review, section 2, finding 9), and the three of release 1.2 on
the draws of run 11 and the repeat of synthesis (design review, section
3).

## Tools

The project needs the installed tools of its machine: `signoff` (the
sign-off command, which judges every check; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Own checks

The sign-off command judges every check that it has. The project's own
scripts cover what it leaves out: `make scan-sim` shifts a pattern through
every scan chain of the final netlist, `make reset-xcheck` runs a
four-state Icarus simulation in which no control output may be unknown
after reset, `make netlist-phase-step` runs the two phase-step cases on the
final netlist with its slow-corner SDF and holds every candidate latency's
verdict and the carrier-loop figure to those of the RTL, `make
clock-report` (`scripts/clock_report.tcl`) measures insertion delay, skew
and the `clk_axil` balance over all sinks, macros included, on the final
database and its SPEF, and `scripts/check_floorplan.tcl` and
`scripts/check_placed.tcl` hold the placed design to the floorplan, scan and
supply targets. `make check-abstract` and `make check-liberty` hold the LEF
and Liberty views to the outline, the pin plan and the routed block's port
timing (integration notes, section 1.1). Each is shown failing on a
deliberately broken input (`make scan-sim-bad reset-xcheck-bad
netlist-phase-step-bad clock-report-bad check-floorplan-bad
check-abstract-bad check-liberty-bad`).

## Test command

```
make ci
```

runs what CI runs: the unit benches against the unit models (`make
unit-vectors`, every output in every cycle), the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through placement, the early sign-off run on
the placed database, and the placement and floorplan checks. `make
signoff` builds everything to the hand-off views (`make views`, into
build/views/), runs the whole sign-off with `--record` (which writes
runs/signoff.csv) and then every own check and its bad case, and fails if
any of them fails; it took 1 h 51 min at 8 threads in run 12. `scripts/stage_paths.tcl` with `scripts/stage_report.py` lists the register-to-register stages over a cell-delay budget (plan, section 12.1), and `scripts/rc_correlation.tcl` compares estimates with an extraction (section 12.2). The flow's
stages are `synth floorplan place cts grt route eco final views`, each
rerun only when the content of its inputs changes. The `eco` stage is the
timing ECO on the routed database, in one round that is kept only when
its extraction clears or improves a failing class in both modes and opens
none (plan, section 12).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact Python reference model, table and case generators |
| tb/ | top-level testbench, unit benches, pending list |
| tests/cases/ | test inputs and expected results written by the model |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | OpenROAD-flow-scripts configuration and hook scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
