# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

![Routed layout, run 3](runs/img/run3_routed.png)

The routed block (run 3): six SRAM macros, the traceback banks on the south
edge and the two delay rows in the northeast, with the logic band between
them. The core is 1,782.24 x 1,273.86 um at a starting utilization of 54%.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | 133.01 Msym/s | bench, RTL (9d1de5e) |
| Carrier-loop latency | at most 16 cycles | 14 cycles | bench, RTL (9d1de5e) |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | -1.522 ns, 120 endpoints (best: -0.803 ns, run 2) | run 3 (9d1de5e) |
| Hold slack, fast corner | at least 0 | -0.007 ns, 1 endpoint | run 3 (9d1de5e) |
| Clock insertion delay (own) | at most 2.7 ns | 2.381 ns | run 3 (9d1de5e) |
| Clock skew, all sinks (own) | at most 0.6 ns | 1.364 ns | run 3 (9d1de5e) |
| `clk_axil` balance (own) | within 0.3 ns | 0.128 ns | run 3 (9d1de5e) |
| Static IR drop | at most 2% per rail | 0.197% | run 3 (9d1de5e) |
| Power, workload | | 122.96 mW | run 3 (9d1de5e) |
| Routing | no marker, no overflow | 0 markers, 0 overflow | run 3 (9d1de5e) |
| DRC and LVS | clean | pass (KLayout DRC, main rules; LVS) | run 3 (9d1de5e) |
| Equivalence, RTL, gate simulation | pass | pass | run 3 (9d1de5e) |
| Scan shift, 8 chains (own) | every chain | 8 passed | run 3 (9d1de5e) |
| Reset four-state check (own) | no unknown output | 19 passed | run 3 (9d1de5e) |
| Coverage, lines and branches | 90% | 98.5% and 94.9% | bench, RTL (dfd43fa) |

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
after reset, `scripts/clock_report.tcl` measures insertion delay, skew and
the `clk_axil` balance over all sinks, macros included, and
`scripts/check_floorplan.tcl` and `scripts/check_placed.tcl` hold the placed
design to the floorplan, scan and supply targets. Each is shown failing on
a deliberately broken input (`make scan-sim-bad reset-xcheck-bad
check-floorplan-bad`).

## Test command

```
make ci
```

runs what CI runs: the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through placement, the early sign-off run on
the placed database, and the placement and floorplan checks. `make
signoff` builds everything to the hand-off views (`make views`, into
build/views/) and runs the whole sign-off and the own checks; it takes
about two hours.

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
