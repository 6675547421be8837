# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

![Routed layout, run 6](runs/img/run6_closure.png)

The routed block (run 6): six SRAM macros, the traceback banks on the south
edge and the two delay rows in the northeast, opened by a passage and an
east opening, with the logic band between them. The core is 1,782.24 x
1,273.86 um at a starting utilization of 54%.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

No release has been made. The best routed database is run 6's, built by
one `make signoff` in a clean clone of commit 43fa116
(runs/2026-12-24-run6-closure.rst), which reached SIGNOFF OPEN with setup
and one macro pin's load open. `signoff run signoff/swordfish_demod.toml
--release` on it gave SIGNOFF FAIL (28 passed; slack and electrical
failed, since a release allows nothing open). The head's `make signoff`
no longer rebuilds that database, so it is not called a release. Run 7
(runs/2026-12-24-run7-release.rst, commit be5ca7a) came out worse, at
-0.638 ns with two clock buffers over the fanout limit. Release 1.0 will
be the commit whose own clean `make signoff` produced every figure here.
All figures below are run 6's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | 133.01 Msym/s | run 6 (43fa116) |
| Carrier-loop latency, RTL | at most 16 cycles | 14 cycles | run 6 (43fa116) |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 14 cycles, every verdict as on RTL | run 6 netlist (43fa116) |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | -0.180 ns, 12 endpoints | run 6 (43fa116) |
| Add-compare-select recursion, slow and fast | positive, no exception | +1.201 ns and +4.860 ns | run 6 (43fa116) |
| Hold slack, fast corner | at least 0 | 0.061 ns | run 6 (43fa116) |
| Clock insertion delay (own) | at most 2.7 ns | 2.198 ns | run 6 (43fa116) |
| Clock skew, all sinks (own) | at most 0.6 ns | 0.299 ns | run 6 (43fa116) |
| `clk_axil` balance (own) | within 0.3 ns | 0.026 ns | run 6 (43fa116) |
| Slew, capacitance, fanout | Liberty's limits | 1 macro output pin 0.58 fF over (64.58 of 64 fF) | run 6 (43fa116) |
| Static IR drop | at most 2% per rail | 0.149% | run 6 (43fa116) |
| Power, workload | | 127.62 mW (clock tree 41.87 mW) | run 6 (43fa116) |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | run 6 (43fa116) |
| Routing, antennas | no marker, no overflow | 0 markers, 0 overflow, pass | run 6 (43fa116) |
| DRC and LVS | clean | pass (KLayout DRC, main and extra rules; LVS) | run 6 (43fa116) |
| Equivalence, RTL, gate simulation | pass | pass | run 6 (43fa116) |
| Scan shift, 8 chains (own) | every chain | 8 passed | run 6 (43fa116) |
| Reset four-state check (own) | no unknown output | 19 passed | run 6 (43fa116) |
| Coverage, lines and branches | 90% | 99.02% and 96.0% | run 6 (43fa116) |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | run 6 (43fa116) |

The design is not signed off. Closed: function, throughput, loop latency
on RTL and netlist, the recursion at both corners, hold, the clock tree
limits, IR drop, routing, DRC and LVS. Open: setup at the slow corner
(-0.180 ns on 12 endpoints), one SRAM output pin 0.58 fF over its load
limit, and the Liberty views' agreement with the block at a few ports.
Each open item stands in signoff/pending with its figure and is described
in the run records.

Since run 6 the head has changed in ways that no full run has measured
yet (runs/2026-12-24-run8-stage-budget.rst). The carrier NCO adds a local
increment register, so the tentative carrier loop takes 15 cycles and the
code-aided loop 14 (bench on RTL at commit cdc41e6: `phase_step` 15, limit
16). The loop filters select their shifts a stage earlier and take their
own copies of the mode register, `s_axis_sample_tready` comes from a
flip-flop, and the flow estimates with layer values fitted to the sign-off
extraction, repairs setup with 0.4 ns in hand, buffers nets over 250 um
and every SRAM read-data pin, and starts detailed routing only at a
global-route setup slack of 0 or better. Run 8 took these changes to
global route only (setup -0.507 ns after repair, so the gate held detailed
routing back); the table above and the pending list stay run 6's and
run 7's until a full run replaces them. The targets table's carrier-loop
figures (14 cycles) are run 6's RTL and netlist.

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
commit d213cd2 rest on run 5's timing and a failing full-rate run at span
3 (design review, findings 15, 16 and 19).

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
any of them fails; it takes about three hours at 8 threads. `scripts/stage_paths.tcl` with `scripts/stage_report.py` lists the register-to-register stages over a cell-delay budget (plan, section 12.1), and `scripts/rc_correlation.tcl` compares estimates with an extraction (section 12.2). The flow's
stages are `synth floorplan place cts grt route eco final views`, each
rerun only when the content of its inputs changes. The `eco` stage is the
timing ECO on the routed database, in two rounds (specification, section
12).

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
