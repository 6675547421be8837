# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

![Routed layout, run 5](runs/img/run5_release.png)

The routed block (run 5): six SRAM macros, the traceback banks on the south
edge and the two delay rows in the northeast, with the logic band between
them. The core is 1,782.24 x 1,273.86 um at a starting utilization of 54%.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

All figures below come from run 5, one `make signoff` in a clean clone of
commit 202a5ae (runs/2026-12-24-run5-release.rst), which reached SIGNOFF
FAIL with slack and electrical open and two stale rows of the pending list
failing the clocks check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | 133.01 Msym/s | run 5 (202a5ae) |
| Carrier-loop latency | at most 16 cycles | 14 cycles | run 5 (202a5ae) |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | -1.514 ns, 100 endpoints (best: -0.358 ns, ECO trial in run 4) | run 5 (202a5ae) |
| Hold slack, fast corner | at least 0 | 0.048 ns | run 5 (202a5ae) |
| Clock insertion delay (own) | at most 2.7 ns | 2.293 ns | run 5 (202a5ae) |
| Clock skew, all sinks (own) | at most 0.6 ns | 0.287 ns | run 5 (202a5ae) |
| `clk_axil` balance (own) | within 0.3 ns | 0.017 ns | run 5 (202a5ae) |
| Clock pin slew, typical | at most 150 ps | 57 ps | run 5 (202a5ae) |
| Slew, capacitance, fanout | Liberty's limits | 12 macro input pins over the slew limit, 6 nets over 300 fF | run 5 (202a5ae) |
| Static IR drop | at most 2% per rail | 0.153% | run 5 (202a5ae) |
| Power, workload | | 129.69 mW (clock tree 43.53 mW) | run 5 (202a5ae) |
| Routing, antennas | no marker, no overflow | 0 markers, 0 overflow, pass | run 5 (202a5ae) |
| DRC and LVS | clean | pass (KLayout DRC, main rules; LVS) | run 5 (202a5ae) |
| Equivalence, RTL, gate simulation | pass | pass | run 5 (202a5ae) |
| Scan shift, 8 chains (own) | every chain | 8 passed | run 5 (202a5ae) |
| Reset four-state check (own) | no unknown output | 19 passed | run 5 (202a5ae) |
| Coverage, lines and branches | 90% | 98.995% and 95.933% | run 5 (202a5ae) |
| Mutants, all and control | 85% and 70% | 29 of 30 and 19 of 20 | run 5 (202a5ae) |

The design is not signed off. The open items, each with its figure, are
listed in signoff/pending and described in the run records.

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test.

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

runs what CI runs: the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through placement, the early sign-off run on
the placed database, and the placement and floorplan checks. `make
signoff` builds everything to the hand-off views (`make views`, into
build/views/), runs the whole sign-off with `--record` (which writes
runs/signoff.csv) and then every own check and its bad case, and fails if
any of them fails; it takes about two hours at 8 threads. The flow's
stages are `synth floorplan place cts grt route eco final views`, each
rerun only when the content of its inputs changes. The `eco` stage is the
timing ECO on the routed database (specification, section 12).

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
