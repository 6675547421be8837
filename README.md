# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 for 150 and
133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The block is release 1.7: revision 3 (`IDENT` 0x5346_0003) built for a
150 MHz speed grade (core clock 6.666 ns) in the specification's outline,
and signed off on the one layout at both grades: against the speed
grade's limits at 150 MHz (signoff/swordfish_demod_150.toml) and against
the specification's limits at 133 MHz (signoff/swordfish_demod.toml), so
that one mask set serves both. The function, ports, registers and every
latency are revision 3's. The only RTL change prepares the delay line's
read decision a cycle ahead (plan, section 7.4). The flow places every
macro read register at its pin, clocks no macro after its read
registers, and estimates wires with layer values fitted to the
extraction (plan, sections 17.5 and 17.6). The compact derivative stays
at release 1.6 and has left the head (see below for its rebuild).

Release 1.7 is run 29: one `make signoff NUM_CORES=7` in a clean clone of
commit 2f38bdc, started at 03:45 UTC with nothing advanced or resumed.
The 133 MHz grade gave SIGNOFF PASS (29 passed), and `signoff run
--release` SIGNOFF PASS (30 passed). The 150 MHz grade passed every check
but setup, which misses by 0.041 ns on one endpoint of 12,192 (from
`write_pending` to the pairing's `late_discard[9]`, in the delay line's
read decision). That item stands on the pending list with its cause, and
with it the speed grade's sign-off of run 29's database gives SIGNOFF
OPEN. Three later builds (runs 30 to 32) came out no better, and the head's
flow is run 29's. Every own check passed and every bad case failed. The
build took 2 h (03:45 to 05:45 UTC), and the release checks 23 min more.
Records: runs/2026-12-27-run29-release-1.7.rst and
runs/2026-12-27-trials-release-1.7.rst.

![Routed layout, run 29](runs/img/run29_layout.png)

The specification's outline (core 1,782.24 x 1,273.86 um): the six SRAM
macros, the traceback banks on the south edge and the two delay rows in
the north with the delay channel between them, and the logic band in the
middle.

## Targets and results

The targets are the specification's at each grade, and the power goals
are the project's own (plan, section 17.7). Each measured figure names
its run in runs/. Timing, clock power, IR and area figures are sign-off's
own, on extracted parasitics; those marked "own" come from the project's
scripts. Both grades' figures come from run 29, on one database, and
release 1.6's from run 28 (the specification's outline at 133 MHz).

The release's figures are given in the table below.

| Target | 150 MHz grade (run 29) | 133 MHz grade (run 29) | Release 1.6 (run 28) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF FAIL on setup alone (28 passed); with the pending row SIGNOFF OPEN (29 passed, open: slack) | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed) | SIGNOFF PASS (29), `--release` 30 |
| Die area (at most 2,336,884 um2) | 1,802.40 x 1,296.54 um, 2,336,884 um2 | same layout | 2,336,884 um2 |
| Utilization, floorplan (frozen synthesis / this synthesis) and final | 54.0% / 56.1%, final 66.1% | same layout | 54.0% / 56.1%, final 65.4% |
| Setup slack, slow corner, `func` (at least 0) | -0.041 ns at 6.666 ns | +0.811 ns at 7.518 ns | +0.485 ns at 7.518 ns |
| Setup slack, slow corner, `shift` | +0.925 ns | +0.925 ns | +1.966 ns |
| Hold slack, fast corner, `func` and `shift` | +0.053 and +0.059 ns | +0.053 and +0.059 ns | +0.038 and +0.075 ns |
| Clock network power, workload (goal) | 18.78 mW (28.2) | 16.65 mW (25.0) | 15.94 mW (25.0) |
| Rest of the block's power (goal) | 103.41 mW (104.0) | 91.69 mW (92.2) | 90.40 mW (90.45) |
| Power, workload (typical) | 122.19 mW | 108.34 mW | 106.34 mW |
| Static IR drop (at most 2% per rail) | 0.152% | 0.135% | 0.110% |
| Clock insertion, skew, `clk_axil` balance (own; 2.7, 0.6, 0.3 ns) | 1.889, 0.481 and 0.023 ns | same layout | 1.906, 0.310 and 0.052 ns |
| Worst clock-pin slew, slow corner (own; 0.15 ns) | 0.130 ns | same layout | 0.135 ns |
| Macros against their read registers (own) | every macro earlier, -0.390 to -0.098 ns | same layout | six macros 0.030 to 0.104 ns late (measured on its database by this release's report) |
| Placed cells, cell area | 71,517; 1,000,574 um2 | same layout | 69,719; 984,922 um2 |
| Spare cells (own) | 77 groups, 1,367 cells, 16,966 um2; 128.7 um to each combinational kind, 172.6 um to a pair | same layout | 77 groups, 1,367 cells; 129.1 and 174.1 um |
| Global route, Metal2 / Metal3 / Metal4 / Metal5, overflow | 58.4 / 55.0 / 13.1 / 13.2%, 0 | same layout | 57.6 / 53.8 / 10.6 / 9.7%, 0 |
| Throughput | 150.02 Msym/s (at least 150.0) | 133.01 Msym/s (at least 133.0) | 133.01 Msym/s |
| Carrier-loop latency, RTL and final netlist with slow SDF (own; at most 16) | 15 cycles | 15 cycles | 15 cycles |
| Slew, capacitance, fanout; routing, antennas, DRC, LVS; equivalence, gate simulation | pass | pass | pass |
| Scan shift, 8 chains; reset four-state check (own) | pass | same layout | pass |
| Abstract, Liberty and hand-off SDC views (own) | pass at 6.666 ns | pass at 7.518 ns | pass |
| Coverage, lines and branches (90%) | 99.09% and 96.67% | same RTL | 98.88% and 96.32% |
| Mutants, all and control (85% and 70%) | 28 of 30 and 19 of 20 | same RTL | 28 of 30 and 19 of 20 |

Against release 1.6, the `shift` setup falls by 1.04 ns because both reset
ports are bounded at 6.6 ns in place of 7.5 ns, and the skew rises by
0.17 ns because every macro is now clocked ahead of its read registers.
The rest of the block draws 1.29 mW more at 133 MHz, from 15,652 um2 more
cells (the repair at 6.666 ns and the long-net buffers) and 211 mm more
wire, and stays 0.51 mW under its goal at 133 MHz and 0.59 mW at
150 MHz.

RTL freeze: the RTL was frozen at commit 9d1de5e, and the outline was
fixed then from the frozen synthesis (plan, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test. Release
1.7's one change, the delay line's read decision prepared a cycle ahead,
rests on trial A's routed extraction at 6.666 ns, where that class alone
failed after the flow's own repair (-1.018 ns, plan section 17.4). Cuts
of the derotator products and a core-domain copy of the code-aided gain
were written and taken out again, since those classes met without them.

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
same netlist and SDF at 6.666 ns, `make netlist-xinject` runs the three
reset cases there with every register without reset set to X after each
data-path reset, `make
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
netlist-grade-cases-bad netlist-xinject-bad clock-report-bad clock-slew-bad clock-spares-bad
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
floorplan checks with their bad cases (`make ci-layout`), and last the
pairing-count runs (`make pairing-count`), which judge every soft symbol
against its own LLR's entry with more than 2,047 LLRs held and fail on
release 1.7's RTL (test plan, section 9). CI took
16.1 min (rc 0) on a clean clone with an empty HOME at commit b6be3e9,
beside a sign-off run and a trial build; the later commits change
documents, run records and the pending list only.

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
