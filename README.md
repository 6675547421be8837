# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The block is release 1.6: revision 3 (`IDENT` 0x5346_0003, with the
sticky `STATUS.LOCK_LOST` bit) built from its RTL in two outlines. The
specification's outline keeps release 1.5's floorplan, pins, grid, clock
structure, spare grid and repair settings. The compact derivative, for a
receiver chip with less room for the channel, has a die of 1,708.32 x
1,228.50 um (2,098,671 um2), 10.2% below the specification's, and
departs from the specification's outline clause (54% starting
utilization) by design: its outline is the second chip's requirement,
held by its own locked limits, which are otherwise the specification's
(plan, section 16). Both carry release 1.5's spare cells, each group's
tie-high cell now driving spare inputs of its own group.

Release 1.6 is run 28: one `make signoff NUM_CORES=7` in a clean clone
of commit fbfaccc, started at 21:57 UTC with nothing advanced or resumed,
which built both outlines side by side, signed each off with `--record`
and ran every own check on each. Both gave SIGNOFF PASS with 29 checks
passed, and `signoff run --release` gave SIGNOFF PASS on both (30 passed
each). The build took 1 h 36 min (21:57 to 23:33 UTC, make exit status
0), and the two release checks 13 min beside its own checks. Run 27, the
same build at commit
51a1931, gave the same figures, but one own check's harness failed on
the compact (its record).

![Routed layout of the specification's outline, run 28](runs/img/run28_base.png)

The specification's outline (core 1,782.24 x 1,273.86 um): the six SRAM
macros, the traceback banks on the south edge and the two delay rows in
the north with the delay channel between them, and the logic band in the
middle.

![Routed layout of the compact derivative, run 28](runs/img/run28_compact.png)

The compact derivative (core 1,688.16 x 1,205.82 um), drawn at the same
scale: the same arrangement, with the logic band 694 um high against 762
um and the region west of the delay rows 445 um wide against 539 um.

![Spare groups of the compact, run 28](runs/img/run28_compact_spares.png)

The compact's 67 spare groups over its placement: macros blue, standard
cells grey, combinational spares green and flip-flop and gate pairs
orange. None stands in the clock root corner or the east opening.

## Targets and results

The targets are the specification's, and the two power goals are the
project's own (plan, section 14.7). The compact's outline goal is its
own locked limit. Each measured figure names its run in runs/. Timing,
clock power, IR and area figures are sign-off's own, on extracted
parasitics; those marked "own" come from the project's scripts. The
figures of both outlines come from run 28
(runs/2026-12-26-run28-release-1.6.rst), release 1.5's base from run 22.

The release's figures are given in the table below.

| Target | Limit | Specification's outline (run 28) | Compact (run 28) | Release 1.5 base (run 22) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed) | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed) | SIGNOFF PASS (29 passed), `--release` 30 passed |
| Die area | at most 2,336,884 um2; compact at most 2,103,196 um2 | 1,802.40 x 1,296.54 um, 2,336,884 um2 | 1,708.32 x 1,228.50 um, 2,098,671 um2 | 2,336,884 um2 |
| Utilization at the floorplan, frozen synthesis / this synthesis | 54% (specification's outline) | 54.0% / 56.1% | 60.2% / 62.6% | 54.0% / 56.0% |
| Utilization, final (cells and macros over the core) |  | 65.4% | 72.6% | 65.3% |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.485 ns | +0.513 ns | +0.076 ns |
| Setup slack, slow corner, `shift` | at least 0 | +1.966 ns | +2.087 ns | +2.254 ns |
| Hold slack, fast corner, `func` and `shift` | at least 0 | +0.038 and +0.075 ns | +0.037 and +0.052 ns | +0.041 and +0.078 ns |
| Clock network power, workload | at most 25.0 mW (goal) | 15.94 mW | 15.31 mW | 15.91 mW |
| Rest of the block's power | at most 90.45 mW (goal) | 90.40 mW | 89.97 mW | 90.35 mW |
| Power, workload (typical) |  | 106.34 mW | 105.27 mW | 106.26 mW |
| Static IR drop | at most 2% per rail | 0.110% | 0.131% | 0.128% |
| Clock insertion, skew, `clk_axil` balance (own) | 2.7, 0.6 and 0.3 ns | 1.906, 0.310 and 0.052 ns | 1.879, 0.297 and 0.082 ns | 1.921, 0.313 and 0.090 ns |
| Worst clock-pin slew, slow corner (own) | at most 0.15 ns | 0.135 ns | 0.126 ns | 0.139 ns |
| Placed cells, cell area |  | 69,719; 984,922 um2 | 69,398; 978,372 um2 | 69,544; 982,008 um2 |
| Spare cells (own) | about 1.5 to 2% of cell area, sites within about 100 um | 77 groups, 1,367 cells, 16,966 um2 (1.8%), 62 flip-flop pairs; 129.1 um to each combinational kind, 174.1 um to a pair | 67 groups, 1,196 cells, 15,134 um2 (1.6%), 58 pairs; 127.3 um and 164.2 um | 77 groups, 1,409 cells, 17,032 um2 (1.8%); 131.2 um and 174.1 um |
| Global route, Metal2 / Metal3 / Metal4 / Metal5, overflow |  | 57.6 / 53.8 / 10.6 / 9.7%, 0 | 59.1 / 56.1 / 13.0 / 12.3%, 0 | 57.2 / 53.7 / 10.7 / 10.3%, 0 |
| Throughput | 133 Msym/s | 133.01 Msym/s | 133.01 Msym/s | 133.01 Msym/s |
| Carrier-loop latency, RTL and final netlist with slow SDF (own) | at most 16 cycles | 15 cycles | 15 cycles | 15 cycles |
| Slew, capacitance, fanout | Liberty's limits | pass | pass | pass |
| Routing, antennas, DRC, LVS | clean | pass | pass | pass |
| Equivalence, RTL, gate simulation | pass | pass | pass | pass |
| Scan shift, 8 chains (own) | every chain | 8 passed | 8 passed | 8 passed |
| Reset four-state check (own) | no unknown output | pass | pass | pass |
| Abstract and Liberty views (own) | outline, pins; ports within 0.1 ns | pass | pass | pass |
| Coverage, lines and branches | 90% | 98.88% and 96.32% | 98.88% and 96.32% | 98.87% and 96.30% |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |

Release 1.5's README gave its `shift` setup as +2.818 ns; run 22's
sign-off report has +2.254 ns, which this table uses. Against release
1.5's base, the specification's outline loses 0.29 ns of `shift` setup,
on the reset tree from `rst_core_n` to a derotator register (its max-delay
path, 5.22 ns arrival against 7.5 ns), 0.003 ns of hold in each mode, and
0.05 mW in the rest of the block (90.405 against 90.355 mW); the new
synthesis of revision 3's RTL and its placement account for all three
(3,012 um2 more synthesized cells). Its `func` setup rises by 0.41 ns,
since the delay banks' memory enables, release 1.5's worst paths, come
out better in this placement. The compact draws 1.07 mW less, from 5%
shorter wires (2.36 against 2.47 m), and its IR drop is 0.02 points above the specification's outline's,
from its denser rows. Both flip-flop pair reaches (164 and 174
um) and the combinational reaches (127 and 129 um) stay above the plan's
"about 100 um", within the checks' limits of 190 and 135 um.

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (plan, section 9.1). Later RTL changes need
a reason from a report, a review or a failing test; those of release 1.2
rest on the draws of run 11 and the repeat of synthesis (design review,
section 3). Revision 2's RTL change was a patch in eco/ that `make`
applied to a copy for release 1.3, and release 1.4 folded it into rtl/.
Revision 3's RTL, model, unit bench and case changes were patches in eco/
applied to a copy in release 1.5, and release 1.6 folds them into rtl/,
model/, tb/ and tests/cases/. This is release 1.6's only RTL change, and
its reason is the released revision 3.

## Tools

The project needs the installed tools of its machine: `signoff` (the
sign-off command, which judges every check; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Own checks

The sign-off command judges every check that it has. The project's own
scripts cover what it leaves out, once on the layout and at both grades
where the period matters: `make scan-sim` shifts a
pattern through every scan chain of the final netlist, `make reset-xcheck`
runs a four-state Icarus simulation in which no control output may be
unknown after reset, `make netlist-phase-step` runs the two phase-step cases
on the final netlist with its slow-corner SDF at 6.666 ns (`make
netlist-phase-step-133` at 7.518 ns) and holds every candidate latency's
verdict and the carrier-loop figure to those of the RTL, `make
netlist-grade-cases` runs the speed grade's pairing and gain cases on the
same netlist and SDF at 6.666 ns, `make
clock-report` (`scripts/clock_report.tcl`) measures insertion delay, skew,
the `clk_axil` balance and the worst clock-pin slew over all sinks on the
final database and its SPEF and fails when a spare flip-flop is not clocked
through its own spare gate or a macro is clocked after one of its read
registers (each macro's offset against its read registers is printed), and
`make clock-power-150` and `make clock-power-133` split each
grade's sign-off clock network power by component and fail unless the walk
accounts for that sign-off's figure. `scripts/check_floorplan.tcl` holds the placed design to
its outline (`CORE_SIZE` and the utilization bounds of the outline's
settings), macro places and orientations, keep-outs, pin sides, layers and
scan chains, and `scripts/check_placed.tcl` holds it to the supply
targets and the spare plan: every group's mix, ties and tie-high loads,
`dont_touch` and clocks, and the farthest row site from a spare of each
kind (at most 135 um, and 190 um for the flip-flop pairs). `make
check-abstract` and `make check-liberty` hold the LEF and Liberty views to
the outline, the pin plan and the routed block's port timing at 6.666 ns
(`make check-liberty-133` at 7.518 ns), and `make check-sdc` holds each
grade's hand-off SDC to its clock periods, reset bound and test-pin values
(integration notes, section 1.1). `make area-growth` splits the standard-cell area's
growth from synthesis to the final database by class and fails unless the
classes add up. Each check is shown failing on a deliberately broken input
(`make scan-sim-bad reset-xcheck-bad netlist-phase-step-bad
netlist-grade-cases-bad clock-report-bad clock-slew-bad clock-spares-bad
clock-macro-bad clock-power-bad check-placed-bad check-floorplan-bad
check-abstract-bad check-liberty-bad check-sdc-bad area-growth-bad
eco-guard-bad`).

## Test command

```
make ci
```

runs what CI runs: the unit benches against the unit models (`make
unit-vectors`, every output in every cycle), every bench case on rtl/
(`make bench`, including the two round trips and the gain cases that
sign-off's twelve-run bench leaves out), the sign-off command's lock,
design, bench, coverage and mutant checks on rtl/ for the speed grade and
the design and bench checks for the 133 MHz grade (`make signoff-rtl`),
and then the layout at four threads through placement, with the speed
grade's early sign-off on the placed database and the placement and
floorplan checks with their bad cases (`make ci-layout`).

`make signoff` builds the one layout at `NUM_CORES` threads (7 by
default) from rtl/ to its hand-off views (build/views/), then runs the
sign-off command with `--record` for both grades side by side at
`SIGNOFF_JOBS` threads each (4 by default; signoff/swordfish_demod_150.toml
and signoff/swordfish_demod.toml, logs build/signoff_150.log and
build/signoff_133.log), with the netlist simulations beside them (logs in
build/own/), and then every other own check and its bad case. It fails if
any of them fails. `make signoff-release` then runs `signoff run
--release` on both grades. The flow's stages are `synth floorplan place
cts grt route eco final views`, each rerun only when the content of its
inputs changes. Detailed routing starts only when setup after the repair
at global route is at least -0.2 ns on global route's estimates. The `eco`
stage is the timing ECO on the routed database, kept only when its
extraction clears or improves a failing class and opens none (plan,
section 12). `make rc-correlation` compares the routed database's
estimates with the timing ECO's extraction (plan, section 17.6), and
`scripts/region_figures.tcl` measures the floorplan's regions and their
density.

Earlier releases stay reproducible from their own commits, in a clone as
the repository is delivered with no lock beside it, or with the locked
files of their own time. The lock now holds the speed grade's limits and
no longer the compact derivative's, so the sign-off command fails an
older commit's lock check against it. Release 1.6, both outlines with the
compact derivative, is `git checkout fbfaccc` and `make signoff
NUM_CORES=7` (run 28, 1 h 36 min, then `make signoff-release`), with no
lock beside the clone or with the lock of its time, which held
swordfish_demod.limits.toml, swordfish_demod_compact.limits.toml and
revision 3's testbench. Release 1.5 is `git checkout 36d6c27` and `make
-j2 signoff NUM_CORES=8` (run 22, 1 h 39 min, then `make
signoff-release`), and release 1.4 is `git checkout e110b19` and `make
signoff NUM_CORES=8` (run 18, 1 h 14 min), each with no lock beside the
clone or the lock of its own time.

The metal-only ECO of release 1.5 stays for the next change
(mk/metal_eco.mk): eco/spare_plan.py derives the patch from the revised
RTL's synthesis (`METAL_ECO_NETLIST`) against the final netlist,
eco/spare_eco.tcl assigns it to free spares and rewires them,
eco/route.tcl and eco/merge.tcl route only the changed nets with every
other wire held, and eco/layer_report.tcl, eco/gds_layers.py and
eco/spare_map.tcl compare the result with the base and list the spares.
Its guards' bad case runs in `make signoff`; the stage itself last ran in
release 1.5. Revision 2's cone derivation and cell insertion
(eco/derive.py, eco/eco.tcl) stay for a functional ECO that adds cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact Python reference model, table and case generators |
| tb/ | top-level testbench, unit benches, pending list |
| tests/cases/ | test inputs and expected results written by the model, bad inputs of the own checks |
| constraints/ | SDC by mode (`func`, `shift`); `func` takes each grade's core period from `CORE_PERIOD` |
| flow/ | OpenROAD-flow-scripts configuration (config.mk) and hook scripts |
| signoff/ | sign-off configurations of both grades, locked limits, pending list |
| doc/ | specification, interface, design review, test plan, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| eco/ | scripts of a functional or metal-only ECO on a final database; the timing ECO of the flow uses its routing and merge steps |
| scripts/ | own checks, measurements and pictures |
| mk/ | make targets by subject |
