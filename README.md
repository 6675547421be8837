# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

![Routed layout, run 10](runs/img/run10_release.png)

The routed block (run 10, release 1.1): six SRAM macros, the traceback
banks on the south edge and the two delay rows in the northeast, with the
logic band between them. The core is 1,782.24 x 1,273.86 um; the placed
cells fill 67% of it.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

Release 1.1 is commit 1f59569, built as run 10
(runs/2026-12-25-run10-release.rst). Its databases and views came from
`make views NUM_CORES=8` in a clean clone of commit f79716a, advanced to
ce98ecd after the ECO's second round stopped with a tool error (that
commit discards such a round; only the ECO stage and those after it were
rerun). The sign-off, `signoff run signoff/swordfish_demod.toml -j 8
--record` as `make signoff` runs it, was run at commit 46dbb37 and gave
SIGNOFF PASS (29 passed). The own checks ran on the same databases. No
stage input of the flow differs between ce98ecd, 46dbb37 and 1f59569,
which adds the sign-off's figure record and the pending list from run
10's own checks. `signoff run signoff/swordfish_demod.toml --release` at
1f59569 gave SIGNOFF PASS (30 passed, the record check included). The
block is signed off by the sign-off command; the project's own Liberty
check still fails (below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | 133.01 Msym/s | run 10 (1f59569) |
| Carrier-loop latency, RTL | at most 16 cycles | 15 cycles (tentative; code-aided 14 by the plan's count) | run 10 (1f59569) |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 15 cycles in both cases, every verdict as on RTL | run 10 (1f59569) |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.263 ns | run 10 (1f59569) |
| Add-compare-select recursion, slow and fast | positive, no exception | +0.984 ns and +4.836 ns | run 10 (1f59569) |
| Hold slack, fast corner | at least 0 | 0.044 ns | run 10 (1f59569) |
| Clock insertion delay (own) | at most 2.7 ns | 2.227 ns | run 10 (1f59569) |
| Clock skew, all sinks (own) | at most 0.6 ns | 0.422 ns | run 10 (1f59569) |
| `clk_axil` balance (own) | within 0.3 ns | 0.064 ns | run 10 (1f59569) |
| Slew, capacitance, fanout | Liberty's limits | pass | run 10 (1f59569) |
| Static IR drop | at most 2% per rail | 0.136% | run 10 (1f59569) |
| Power, workload | | 133.59 mW (clock tree 43.98 mW) | run 10 (1f59569) |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | run 10 (1f59569) |
| Routing, antennas | no marker, no overflow | 0 markers, 0 overflow, pass | run 10 (1f59569) |
| DRC and LVS | clean | pass (KLayout DRC; LVS) | run 10 (1f59569) |
| Equivalence, RTL, gate simulation | pass | pass | run 10 (1f59569) |
| Scan shift, 8 chains (own) | every chain | 8 passed | run 10 (1f59569) |
| Reset four-state check (own) | no unknown output | 19 passed | run 10 (1f59569) |
| Coverage, lines and branches | 90% | 99.05% and 96.47% | run 10 (1f59569) |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 with the extra bench; 26 of 30 and 19 of 20 by the design's bench alone, which binds at a release | run 10 (1f59569) |

Closed: function, throughput, loop latency, setup and hold at every
corner and mode, the electrical limits, IR drop, routing, DRC and LVS, all
by the sign-off command in run 10. Open, on the project's own checks only:
the Liberty views' agreement with the block (`make check-liberty` fails on
the two reset ports and on 19 `clk_core` ports at 0.100 to 0.102 ns
against a tolerance of 0.1 ns; integration notes, section 1.1). It stands
in signoff/pending with its figures. Release 1.0 (commit c467aad, run 9)
missed setup by 0.366 ns on the paths that run 10's RTL change fixed.

A clean rebuild of release 1.1 does not repeat run 10. `make signoff` at
8 threads from two clean checkouts of commit 4b1d8a9 in different folders
stopped at the global-route gate in both, at -0.255 ns and -0.202 ns of
setup on the estimates (run 10: +0.089 ns). Carried on past the gate with
`ROUTE_GATE_WNS=-0.3` only to see where they end, the first gave SIGNOFF
PASS (setup +0.4065 ns) and the second missed setup by 0.099 ns at the
sign-off on two endpoints (`u_delay_line.u_run_queue.head[1]` to
`u_delay_line.u_pairing.late_discard[9]`). Two causes are known: synthesis
writes the netlist's instances in an order that changes from run to run,
so each build is a different placement, and the flow timed `test_mode`
and `scan_en` as free inputs at the functional period, paths that no mode
has.

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
commit d213cd2 rest on run 5's timing and a failing full-rate run at span
3 (design review, findings 15, 16 and 19), and those of release 1.0 on the
stage reports and timing of runs 6 to 9 (design review, findings 24 to
34), and the one of release 1.1 (commit f79716a) on run 9's setup miss
(design review, section 2, finding 9).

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
any of them fails; it takes about three hours at 8 threads. `scripts/stage_paths.tcl` with `scripts/stage_report.py` lists the register-to-register stages over a cell-delay budget (plan, section 12.1), and `scripts/rc_correlation.tcl` compares estimates with an extraction (section 12.2). The flow's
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
