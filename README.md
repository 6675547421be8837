# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The block is release 1.5: release 1.4's RTL (revision 2, `IDENT`
0x5346_0002) built with spare cells for changes in metal alone (plan,
section 15), and revision 3 (a sticky `STATUS.LOCK_LOST` bit, `IDENT`
0x5346_0003) made on a base's final database as a metal-only ECO. 77
spare groups hold gates, tie cells, a delay cell and a diode, and 50 of
them a scan flip-flop behind its own clock gate, in 1,409 cells and 1.8%
of the cell area.

Release 1.5 is run 22: one `make -j2 signoff NUM_CORES=8` in a clean
clone of commit 36d6c27, started at 13:37 UTC with nothing advanced or
resumed, which built the base, signed it off (SIGNOFF PASS, 29 passed),
applied revision 3 as a metal-only ECO on the base's final database and
signed it off (SIGNOFF PASS, 30 passed), with every own check passing on
both, in 1 h 39 min. `signoff run --release` passed on both (30 and
31 passed). Revision 3 took 22 spares, added, removed, moved and resized
no cell, and rerouted 53 nets in Metal1 to Metal5 and Via1 to Via4 only.
The base is run 21's, figure for figure. Run 21's revision 3 had stopped
in routing: the router read every held wire 0.1 um longer than its metal
at each end (run 21's record, section 4.1), which commit b85b260 fixed.

![Routed layout of revision 3, run 22](runs/img/run22_rev3.png)

Revision 3 of run 22: the six SRAM macros, the traceback banks on the
south edge and the two delay rows in the north, with the logic band
between them. The core is 1,782.24 x 1,273.86 um. The base's layout is
the same but for the metal of 53 nets.

![Spare groups of release 1.5, run 22](runs/img/run22_spares.png)

The spare groups of run 22's base over its placement: macros blue,
standard cells grey, combinational spares green, flip-flop and gate pairs
orange, and the 22 spares that revision 3 uses red (spare map in the
integration notes, section 9.1). None stands in the clock root corner
(southwest) or the east opening beside the delay rows.

## Targets and results

The targets are the specification's, and the two power goals are the
project's own (plan, section 14.7). Each measured figure names its run in
runs/. Timing, clock, power and IR figures are sign-off's own, on
extracted parasitics; those marked "own" come from the project's scripts.

The figures of both configurations come from run 22
(runs/2026-12-26-run22-release-1.5.rst): one `make -j2 signoff
NUM_CORES=8` in a clean clone of commit 36d6c27, started at 13:37 UTC,
with nothing advanced or resumed. Release 1.4's come from run 18.

The release's figures are given in the table below, for the base, for
revision 3 and for release 1.4.

| Target | Limit | Base (run 22) | Revision 3 (run 22) | Release 1.4 (run 18) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed), `--release` SIGNOFF PASS (31 passed) | SIGNOFF PASS (29 passed) |
| Clock network power, workload | at most 25.0 mW (goal) | 15.91 mW | 15.92 mW | 15.88 mW |
| Rest of the block's power | at most 90.45 mW (goal) | 90.35 mW | 90.37 mW | 90.26 mW |
| Power, workload (typical) |  | 106.26 mW | 106.29 mW | 106.14 mW |
| Throughput | 133 Msym/s | 133.01 Msym/s | 133.01 Msym/s | 133.01 Msym/s |
| Carrier-loop latency, RTL and final netlist with slow SDF (own) | at most 16 cycles | 15 cycles | 15 cycles | 15 cycles |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.076 ns | +0.076 ns | +0.099 ns |
| Setup slack, `shift` | at least 0 at 40 ns | +2.818 ns | +2.818 ns | +2.313 ns |
| Hold slack, fast corner, `func` and `shift` | at least 0 | +0.041 and +0.077 ns | +0.041 and +0.078 ns | +0.058 and +0.067 ns |
| Worst paths through revision 3's logic (own) |  |  | setup +2.015 ns (`s_axil_araddr[6]` to `s_axil_rdata[12]`), hold +0.238 ns (new scan link in chain 7) |  |
| Clock insertion, skew, `clk_axil` balance (own) | 2.7, 0.6 and 0.3 ns | 1.921, 0.313 and 0.090 ns | 1.921, 0.313 and 0.092 ns | 1.903, 0.287 and 0.097 ns |
| Worst clock-pin slew, slow corner (own) | at most 0.15 ns | 0.139 ns | 0.139 ns | 0.135 ns |
| Slew, capacitance, fanout | Liberty's limits | pass | pass | pass |
| Static IR drop | at most 2% per rail | 0.128% | 0.128% | 0.101% |
| Placed cells, cell area |  | 69,544; 982,008 um2 | 69,544; 982,008 um2 | 68,184; 964,898 um2 |
| Spare cells (own) | about 1.5 to 2% of cell area, sites within about 100 um | 77 groups, 1,409 cells, 17,032 um2 (1.8%); 131.2 um to each combinational kind, 174 um to a flip-flop | 22 of 1,409 used | none |
| Cells added, removed, moved, resized; nets rerouted (sign-off's frozen figures) | 0; at most 114 |  | 0, 0, 0, 0; 53 |  |
| Layers changed by revision 3 (own) | Metal1 to Metal5, Via1 to Via4 at most |  | Metal1 to Metal5, Via1 to Via4 |  |
| Routing, antennas, DRC, LVS | clean | pass | pass | pass |
| Equivalence, RTL, gate simulation | pass | pass | pass | pass |
| Scan shift, 8 chains (own) | every chain | 8 passed | 8 passed | 8 passed |
| Reset four-state check (own) | no unknown output | 19 passed | 19 passed | 19 passed |
| Abstract and Liberty views (own) | outline, pins; ports within 0.1 ns | pass | pass | pass |
| Coverage, lines and branches | 90% | 98.87% and 96.30% | 98.88% and 96.32% | 98.87% and 96.30% |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
release 1.2 rest on the draws of run 11 and the repeat of synthesis
(design review, section 3). Revision 2's RTL change was a patch in eco/
that `make` applied to a copy for release 1.3 (design review, section 4).
For release 1.4 revision 2's patches to the RTL, model, testbench and
cases were folded into rtl/, model/, tb/ and tests/cases/. This is the only
RTL change of release 1.4, and its reason is the released revision 2.
Release 1.5 leaves rtl/ as it is: revision 3's RTL, model, bench and case
changes are patches in eco/ that `make rev3-source` applies to a copy in
build/rev3/src (plan, section 15.3).

## Tools

The project needs the installed tools of its machine: `signoff` (the
sign-off command, which judges every check; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Own checks

The sign-off command judges every check that it has. The project's own
scripts cover what it leaves out: `make scan-sim` shifts a pattern through
every scan chain of the final netlist, `make reset-xcheck` runs a four-state
Icarus simulation in which no control output may be unknown after reset,
`make netlist-phase-step` runs the two phase-step cases on the final netlist
with its slow-corner SDF and holds every candidate latency's verdict and the
carrier-loop figure to those of the RTL, `make clock-report`
(`scripts/clock_report.tcl`) measures insertion delay, skew and the
`clk_axil` balance over all sinks, macros included, on the final database
and its SPEF, and `scripts/check_floorplan.tcl` and
`scripts/check_placed.tcl` hold the placed design to the floorplan, scan and
supply targets. The placement check also counts the spare cells by type,
holds every group to its mix, ties, `dont_touch` and clocks, and measures
the farthest row site from a spare of each kind (at most 135 um, and
190 um for the flip-flop pairs). `make
check-abstract` and `make check-liberty` hold the LEF and Liberty views to
the outline, the pin plan and the routed block's port timing (integration
notes, section 1.1). The clock report also holds the worst clock-pin slew to
0.15 ns, lists the arrivals of gated and ungated sinks per tap region and
fails when a spare flip-flop is not clocked through its own spare gate, and
`make clock-power` (`scripts/clock_power.tcl`) splits sign-off's clock
network power by component (the spare gates among them), cell size, tree
level and clock gate, and fails unless its walk of the network accounts for
sign-off's figure. Each is shown failing on a deliberately broken input
(`make scan-sim-bad reset-xcheck-bad netlist-phase-step-bad clock-report-bad
clock-slew-bad clock-spares-bad check-placed-bad check-floorplan-bad
check-abstract-bad check-liberty-bad`, and for revision 3 `make
eco-guard-bad`, whose copy of revision 3 moves and resizes a spare and
adds TopMetal1 and TopVia1 shapes, on which the ECO stage's guards must
stop).

## Test command

```
make ci
```

runs what CI runs: the unit benches against the unit models (`make
unit-vectors`, every output in every cycle), the sign-off command's lock,
design, bench, coverage and mutant checks on rtl/ (`make signoff-rtl`),
the flow through placement, the early sign-off run on the placed
database, the placement and floorplan checks with the spare check's bad
case, and revision 3's unit vectors and its lock, design and bench checks
on the patched copy (`make rev3-unit-vectors signoff-rev3-bench`).
Revision 3's coverage and mutants run with `make signoff`. CI took 11.3
min (rc 0) on a clean clone with an empty HOME at commit 1f96eff, alone
on the machine; later commits change only the README.

`make signoff` builds the block from rtl/ to its hand-off views (`make
views`, into build/views/), runs the sign-off command once with
`--record`, and then every own check and its bad case on those views. It
fails if any of them fails. `scripts/stage_paths.tcl` with `scripts/stage_report.py` lists the register-to-register stages over a cell-delay budget (plan, section 12.1), and `scripts/rc_correlation.tcl` compares estimates with an extraction (section 12.2). The flow's
stages are `synth floorplan place cts grt route eco final views`, each
rerun only when the content of its inputs changes. The `eco` stage is the
timing ECO on the routed database, in one round that routes only the nets
it changes and is kept only when its extraction clears or improves a
failing class in both modes and opens none. A round that raises the clock
network's power by more than 0.2 mW is kept only when it clears a class
(plan, section 12). While no class fails, that rise is judged on placement
estimates right after the repair, and a round over the bar is refused
before it is routed. `make eco ECO_ACTIVITY=FILE` estimates that power with
the workload's activity as sign-off writes it.

Release 1.4 stays reproducible from its own commit. In a clean clone,
`git checkout e110b19` and `make signoff NUM_CORES=8` rebuild it and
sign it off (run 18 took 1 h 14 min at 8 threads). Release 1.3 likewise
from 45444ae with `make -j2 signoff NUM_CORES=8` (run 15, about 2 h 12
min).

`make signoff` now builds the base, signs it off with every own check,
synthesizes revision 3 from its patched copy, derives the ECO plan
(`make rev3-plan`), applies the metal-only ECO to the base's final
database (`make rev3-eco`), writes revision 3's views into
build/views_rev3/ and signs revision 3 off with every own check on its
netlist and views (`make signoff-rev3`). `make signoff-release` then runs
the release bars on both configurations. Run 22 did all of `make
signoff` in 1 h 39 min with `make -j2` at 8 threads, and `make
signoff-release` took 22 min more (15:16 to 15:38 UTC). This commit
differs from run 22's (36d6c27) in documents and run records only.

The routing and merge steps in eco/ (eco/route.tcl, eco/merge.tcl) serve
both the flow's timing ECO and revision 3's metal-only ECO, which adds
eco/spare_plan.py (the patch from net values, mapped on the spare types),
eco/spare_eco.tcl (assignment and rewiring), eco/layer_report.tcl and
eco/gds_layers.py (cells and layers against the base) and
eco/spare_map.tcl. Revision 2's cone derivation and cell insertion
(eco/derive.py, eco/eco.tcl) stay for a functional ECO that adds cells;
commit 45444ae shows how mk/rev2.mk drove them.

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
| eco/ | scripts of a functional ECO on a final database (cone derivation, cell insertion, routing of the changed nets, merge, clock-leaf report); the timing ECO of the flow uses its routing and merge steps |
