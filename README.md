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

The block is release 1.11 of revision 3 (`IDENT` 0x5346_0003), built
for a 150 MHz speed grade (core clock 6.666 ns) in the specification's
outline, and **signed off on the one layout at both grades**: against the
speed grade's limits at 150 MHz (signoff/swordfish_demod_150.toml) and
against the specification's limits at 133 MHz
(signoff/swordfish_demod.toml). The release build, run 49, is one clean
`make signoff NUM_CORES=7` of commit c2ada40: both grades gave SIGNOFF
PASS and every own script passed, so `make` ended with status 0.
`make signoff-release` then gave SIGNOFF PASS at both grades from commit
d531445, which only empties the pending list. signoff/pending holds no
row.

Every output comes from a flip-flop or is tied to a constant (interface,
section 1): `s_axis_sample_tready` comes from a register of its own on
the core reset, loaded with the value that the sample input's ready
register and the enable copy take at the same edge (plan, section 8).
`make check-output-drivers`, in `make ci` and `make signoff`, follows every
output of the synthesized netlist to its driver and fails on anything but
a flip-flop or a constant (test plan, section 10).

Release 1.11 is run 49: one `make signoff NUM_CORES=7` in a clean clone of
commit c2ada40, started at 08:51 UTC with nothing advanced or resumed and
ended at 10:59 with status 0. Its RTL is release 1.10's; the timing ECO
recovers power, stepping combinational cells with 0.6 ns of setup slack
and short nets down one size (plan, section 12), 1,566 cells in this
build. Both grades gave SIGNOFF PASS with 28 passed (`--record`); the
rest of the block drew 103.83 mW against the goal of 104.0 mW at 150 MHz
and 92.06 mW against 92.2 mW at 133 MHz, and setup at 150 MHz is met by
+0.008 ns. Every own script passed and every bad case failed as
required, `make netlist-xinject` among them (`restart` in 1,661 s of its
3,600 s). `make signoff-release` in the same clone, from commit d531445,
gave SIGNOFF PASS with 29 passed at both grades, its `record` check
among them (11:05 to 11:23 UTC). Run 49 repeats run 48 (commit 6498cd7,
the same flow files) byte for byte up to the final database; run 48's
sign-offs had failed on stale pending rows and its X-injection on the
former 1,800 s limit. Records: runs/2026-12-28-run49-release-1.11.rst,
runs/2026-12-28-run48-release-1.11.rst and
runs/2026-12-28-trials-release-1.11.rst.

![Routed layout, run 49](runs/img/run49_layout.png)

The specification's outline (core 1,782.24 x 1,273.86 um): the six SRAM
macros, the traceback banks on the south edge and the two delay rows in
the north with the delay channel between them, and the logic band in the
middle.

## Targets and results

The targets are the specification's at each grade, and the power goals
are the project's own (plan, section 17.7). Each measured figure names
its run in runs/. Timing, clock power, IR and area figures are sign-off's
own, on extracted parasitics; those marked "own" come from the project's
scripts. Both grades' figures come from run 49, on one database (they equal
run 48's), and
release 1.10's from run 44 (the same RTL and outline, both grades on one
database).

The release's figures are given in the table below.

| Target | 150 MHz grade (run 49) | 133 MHz grade (run 49) | Release 1.10 (run 44), 150 / 133 MHz |
|---|---|---|---|
| Sign-off verdict (`--record`) | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (28 passed) | FAIL (27; goals) / FAIL (27; goals) |
| Sign-off verdict (`--release`) | **SIGNOFF PASS** (29 passed) | **SIGNOFF PASS** (29 passed) | not run |
| Die area (at most 2,336,884 um2) | 1,802.40 x 1,296.54 um, 2,336,884 um2 | same layout | same outline |
| Utilization, final | 66.5% | same layout | 66.7% |
| Setup slack, slow corner, `func` (at least 0) | +0.008 ns at 6.666 ns | +0.860 ns at 7.518 ns | +0.003 / +0.855 ns |
| Setup slack, slow corner, `shift` | +0.521 ns | +0.521 ns | +0.455 ns |
| Hold slack, fast corner, `func` and `shift` | +0.048 and +0.070 ns | +0.048 and +0.070 ns | +0.049 and +0.068 ns |
| Clock network power, workload (goal) | 18.93 mW (28.2) | 16.78 mW (25.0) | 18.91 / 16.77 mW |
| Rest of the block's power (goal) | 103.83 mW (104.0), met | 92.06 mW (92.2), met | 104.20 / 92.39 mW, missed |
| Power, workload (typical) | 122.76 mW | 108.85 mW | 123.11 / 109.16 mW |
| Static IR drop (at most 2% per rail) | 0.146% | 0.130% | 0.146 / 0.130% |
| Clock insertion, skew, `clk_axil` balance (own; 2.7, 0.6, 0.3 ns) | 1.900, 0.383 and 0.008 ns | same layout | 1.916, 0.410 and 0.016 ns |
| Worst clock-pin slew, slow corner (own; 0.15 ns) | 0.134 ns | same layout | 0.140 ns |
| Macros against their read registers (own) | every macro earlier, -0.300 to -0.136 ns | same layout | -0.308 to -0.136 ns |
| Placed cells, cell area | 72,552; 1,009,284 um2 | same layout | 72,539; 1,014,233 um2 |
| Global route, Metal2 / Metal3 / Metal4 / Metal5, overflow | 59.2 / 55.7 / 13.9 / 13.8%, 0 | same layout | the same (same database up to routing) |
| Throughput | 150.02 Msym/s (at least 150.0) | 133.01 Msym/s (at least 133.0) | 150.02 / 133.01 Msym/s |
| Carrier-loop latency, RTL and final netlist with slow SDF (own; at most 16) | 15 cycles | 15 cycles | 15 cycles |
| Output ports from a flip-flop or a constant, synthesized netlist (own) | 58 of 58 bits (46 flip-flops, 12 constant) | same netlist | 58 of 58 |
| Liberty view against the block's port timing (own; 0.100 ns) | 0 of 178 ports beyond, both corners | 0 of 178 ports beyond, both corners | 0 of 178 |
| Reset paths through clear pins, live endpoints (own) | 0 misses, worst +0.450 ns (slow), +0.690 ns (fast) | 0 misses, worst +1.302 ns (slow), +0.690 ns (fast) | 1 miss in the build (-1.678 ns); 0 with the check of 8ffd9cd after it |
| Registers without reset and SRAM contents set to X after each data-path reset, netlist (own) | 3 of 3 runs pass (`restart` 1,661 s, `reset_core` 1,194 s, `reset_axil` 896 s; 1,088 registers, 6 SRAMs, 1,536 words) | same netlist | timed out in the build; pass after it |
| Pairing with more than 2,047 LLRs held (`make pairing-count`) | 3 of 3 pass | same RTL | 3 of 3 pass |
| Slew, capacitance, fanout; routing, antennas, DRC, LVS; equivalence, gate simulation; parasitics | pass | pass | pass |
| Scan shift, 8 chains; reset four-state check (own) | pass | same layout | pass |
| Abstract and hand-off SDC views (own) | pass at 6.666 ns | pass at 7.518 ns | pass |
| Coverage, lines and branches (90%) | 99.12% and 96.64% | same RTL | 99.12% and 96.64% |
| Mutants, all and control (85% and 70%) | 28 of 30 and 19 of 20 | same RTL | 28 of 30 and 19 of 20 |

The rest of the block drew 0.37 mW less than in run 44 at 150 MHz
(0.33 mW at 133 MHz): the timing ECO's power recovery stepped down 1,566
combinational cells (cell area -4,949 um2, combinational power -0.36 mW
at 150 MHz), and the rest of the layout up to routing is run 44's. The
goals are met by 0.17 mW (150 MHz) and 0.14 mW (133 MHz). The worst path
at 150 MHz is `u_recovery.u_carrier_nco.rotated_cosine[2]` to
`u_recovery.u_derotator.u_w1_q.low_sum[5]` (+0.008 ns), a derotator
product fed through a fanout tree, then the delay line's run queue into a
delay bank's macro (+0.087 ns).

What stays open, with the release signed off: the 150 MHz setup margin
is +0.008 ns and the power goals are met by 0.17 and 0.14 mW. Shift
setup fell from release 1.9's +1.139 ns to +0.521 ns; run 49's record
(section 6) traces it to the shape of the core reset's buffer tree that
placement builds for release 1.10's netlist, without finding which
netlist change moved the tree's root. The clock-gate latches are not set
to X in the X-injection runs, the SRAM injection runs with the
slow-corner SDF only, and the k-induction of the queue's equivalent
mutant, the spare cells' reach beyond about 100 um, the metal-only ECO
stage and the E2 ECO have not been run for this release.

RTL freeze: the RTL was frozen at commit 9d1de5e, and the outline was
fixed then from the frozen synthesis (plan, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test. Release
1.7's one change, the delay line's read decision prepared a cycle ahead,
rests on trial A's routed extraction at 6.666 ns, where that class alone
failed after the flow's own repair (-1.018 ns, plan section 17.4). Cuts
of the derotator products and a core-domain copy of the code-aided gain
were written and taken out again, since those classes met without them.
Release 1.8's changes rest on failing tests and checks: the pairing-count
runs (499, 362 and 512 misaligned pairs on release 1.7's RTL) and the
clear-pin check (66 live misses on release 1.7's RTL at placement); its
zero-test registers, the discard load's form and the gates' copies rest
on the trials' global routes (runs record of its trials). Release 1.9
changes no RTL. Its flow changes rest on run 37's clear-pin misses and on
its discarded ECO round (plan, section 12). Release 1.10's one RTL change,
the register of `s_axis_sample_tready`, rests on run 40's Liberty check
and on the output-driver check, which fails on release 1.9's synthesized
netlist. Its flow changes rest on its trials' global route (run 41, -0.266
ns), on run 40's ECO estimate and on run 43's routed database (runs record
of its trials, plan section 12). Release 1.11 changes no RTL; its flow change, power recovery in the
timing ECO, rests on run 44's power miss and on its trials on run 44's
databases (runs record of its trials).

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
reset cases there with every register without reset and every SRAM word
set to X after each data-path reset, `make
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
classes add up. `make clear-arc-timing` times the reset paths through
clear pins, with OpenSTA's preset and clear arcs on, on each grade's
sign-off views of `func` at the slow and fast corners, and fails on a live
endpoint that misses (test plan, section 3.2). `make check-output-drivers`
follows every output bit of the synthesized netlist to its driver and
fails on anything but a flip-flop, a tie cell or a constant (test plan,
section 10). Each check is shown failing on a deliberately broken input
(`make scan-sim-bad reset-xcheck-bad netlist-phase-step-bad
netlist-grade-cases-bad netlist-xinject-bad netlist-xinject-sram-bad clock-report-bad clock-slew-bad clock-spares-bad
clock-macro-bad clock-power-bad check-placed-bad check-floorplan-bad
check-abstract-bad check-liberty-bad check-sdc-bad area-growth-bad
eco-guard-bad clear-arc-timing-bad check-output-drivers-bad`).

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
and then the output-driver check of the synthesized netlist and the
layout at four threads through placement, with the speed grade's early
sign-off on the placed database and the placement and floorplan checks,
each with its bad case (`make ci-layout`), and last the
pairing-count runs (`make pairing-count`), which judge every soft symbol
against its own LLR's entry with more than 2,047 LLRs held and fail on
release 1.7's RTL (test plan, section 9). CI took
18.3 min (rc 0) on a clean clone with an empty HOME at commit 4ad858e
(11:33 to 11:51 UTC); the later commits change the README only.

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
stage first routes again any loaded net that the extraction of the routed
database left without parasitics, then runs the timing ECO on the routed
database, with power recovery (combinational cells with setup slack to
spare and short nets stepped down one size), kept only when its
extraction clears or improves a failing class and opens none (plan,
section 12). `make rc-correlation` compares the routed database's
estimates with the timing ECO's extraction (plan, section 17.6), and
`scripts/region_figures.tcl` measures the floorplan's regions and their
density.

Earlier releases stay reproducible from their own commits, in a clone as
the repository is delivered with no lock beside it, or with the locked
files of their own time. The lock now holds the speed grade's limits and
no longer the compact derivative's, so the sign-off command fails an
older commit's lock check against it. Release 1.11 is the head: `make
signoff NUM_CORES=7` there runs run 49's build (run 49 was built from
commit c2ada40; every later commit changes the pending list, records and
documents only), 2 h 08 min to the end of the own checks, then `make
signoff-release` (18 min).
Release 1.10 is `git checkout 3239dda` and `make signoff NUM_CORES=7`
(run 44, 2 h 36 min, beside run 43). Release 1.9 was built from commit d47bff9 (run 40, 1 h 53 min), which the
history no longer holds; `git checkout 2c4991a` and `make signoff
NUM_CORES=7` give its RTL and flow files (run 40's record: between the two
only the pending list, the X-injection's own-check files and documents
differ); 2c4991a was placed again at four threads for run 49's record
(section 6 there), not built to the end. Release 1.8 is `git checkout 0836074` and `make
signoff NUM_CORES=7` (run 37, 1 h 37 min), and release 1.7 is `git
checkout 2f38bdc` and `make signoff NUM_CORES=7` (run 29, 2 h), each then
`make signoff-release`, with the present lock. Release 1.6, both outlines with the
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
Its guards' bad case runs in `make signoff`; the stage itself, outside
the build and CI, last ran in release 1.5 and runs as it did there at
commit 36d6c27 (run 22). Revision 2's cone derivation and cell insertion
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
