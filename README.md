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

The block is release 1.8: revision 3 (`IDENT` 0x5346_0003) built for a
150 MHz speed grade (core clock 6.666 ns) in the specification's outline,
and signed off on the one layout at both grades: against the speed
grade's limits at 150 MHz (signoff/swordfish_demod_150.toml) and against
the specification's limits at 133 MHz (signoff/swordfish_demod.toml). The
function, ports, registers and every latency are revision 3's. Release 1.8
mends two faults of release 1.7. The counts that decide discards and late
soft symbols (the owed count, `discard` and `late`) are 24 bits wide, so
a soft symbol keeps its place while the decoder holds up to 16,777,215
LLRs, and `OWED` reads the count saturated at 2047 (plan, section 7.5).
Every data-path value that a core or AXI4-Lite register samples passes a
gate with a copy of the data-path enable register, and the reset paths
through clear pins, which the sign-off's timing leaves out, are timed by
an own check at both grades and corners (plan, section 8).

Release 1.8 is run 37: one `make signoff NUM_CORES=7` in a clean clone of
commit 0836074, started at 15:37 UTC with nothing advanced or resumed, and
`signoff run --release` on both grades in the same clone, each started
as its grade's `--record` run ended. The 133 MHz grade gave SIGNOFF PASS (29
passed), and `--release` SIGNOFF PASS (30 passed). The 150 MHz grade
passed every check but setup, which misses by 0.265 ns on 10 endpoints of
12,268 (worst the carrier NCO's `phase[26]` to its sine table), worse than
release 1.7's 0.041 ns; the item stands on the pending list with its
cause, and the grade's sign-off is SIGNOFF OPEN. Run 37's clear-pin check
misses at 150 MHz on seven decoder-interface ports at a core reset (see
below). Records: runs/2026-12-27-run37-release-1.8.rst and
runs/2026-12-27-trials-release-1.8.rst.

![Routed layout, run 37](runs/img/run37_layout.png)

The specification's outline (core 1,782.24 x 1,273.86 um): the six SRAM
macros, the traceback banks on the south edge and the two delay rows in
the north with the delay channel between them, and the logic band in the
middle.

## Targets and results

The targets are the specification's at each grade, and the power goals
are the project's own (plan, section 17.7). Each measured figure names
its run in runs/. Timing, clock power, IR and area figures are sign-off's
own, on extracted parasitics; those marked "own" come from the project's
scripts. Both grades' figures come from run 37, on one database, and
release 1.7's from run 29 (the same outline, both grades on one database).

The release's figures are given in the table below.

| Target | 150 MHz grade (run 37) | 133 MHz grade (run 37) | Release 1.7 (run 29), 150 / 133 MHz |
|---|---|---|---|
| Sign-off verdict | SIGNOFF OPEN (28 passed; open: slack, on the pending list) | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS (30 passed) | OPEN (29 passed) / PASS (29), `--release` 30 |
| Die area (at most 2,336,884 um2) | 1,802.40 x 1,296.54 um, 2,336,884 um2 | same layout | same outline |
| Utilization, final | 66.4% | same layout | 66.1% |
| Setup slack, slow corner, `func` (at least 0) | -0.265 ns at 6.666 ns, 10 endpoints | +0.587 ns at 7.518 ns | -0.041 / +0.811 ns |
| Setup slack, slow corner, `shift` | +1.129 ns | +1.129 ns | +0.925 ns |
| Hold slack, fast corner, `func` and `shift` | +0.056 and +0.073 ns | +0.056 and +0.073 ns | +0.053 and +0.059 ns |
| Clock network power, workload (goal) | 18.50 mW (28.2) | 16.40 mW (25.0) | 18.78 / 16.65 mW |
| Rest of the block's power (goal) | 103.44 mW (104.0) | 91.72 mW (92.2) | 103.41 / 91.69 mW |
| Power, workload (typical) | 121.94 mW | 108.12 mW | 122.19 / 108.34 mW |
| Static IR drop (at most 2% per rail) | 0.137% | 0.122% | 0.152 / 0.135% |
| Clock insertion, skew, `clk_axil` balance (own; 2.7, 0.6, 0.3 ns) | 1.902, 0.513 and 0.065 ns | same layout | 1.889, 0.481 and 0.023 ns |
| Worst clock-pin slew, slow corner (own; 0.15 ns) | 0.136 ns | same layout | 0.130 ns |
| Macros against their read registers (own) | every macro earlier, -0.363 to -0.146 ns | same layout | -0.390 to -0.098 ns |
| Placed cells, cell area | 72,054; 1,007,943 um2 | same layout | 71,517; 1,000,574 um2 |
| Global route, Metal2 / Metal3 / Metal4 / Metal5, overflow | 58.8 / 55.5 / 13.7 / 13.6%, 0 | same layout | 58.4 / 55.0 / 13.1 / 13.2%, 0 |
| Throughput | 150.02 Msym/s (at least 150.0) | 133.01 Msym/s (at least 133.0) | 150.02 / 133.01 Msym/s |
| Carrier-loop latency, RTL and final netlist with slow SDF (own; at most 16) | 15 cycles | 15 cycles | 15 cycles |
| Reset paths through clear pins, live endpoints (own) | slow: 7 misses, -0.387 ns (core reset to decoder-interface ports); fast: 0 | 0 misses at both corners (worst +0.465 ns) | not timed (66 misses at placement) |
| Registers without reset and SRAM contents set to X after each data-path reset, netlist (own) | pass: 3 runs, 1,088 registers and 6 SRAMs (1,536 words), no X at an output or read | same netlist | not run |
| Pairing with more than 2,047 LLRs held (`make pairing-count`) | 3 of 3 pass | same RTL | 3 of 3 fail |
| Slew, capacitance, fanout; routing, antennas, DRC, LVS; equivalence, gate simulation | pass | pass | pass |
| Scan shift, 8 chains; reset four-state check (own) | pass | same layout | pass |
| Abstract, Liberty and hand-off SDC views (own) | pass at 6.666 ns | pass at 7.518 ns | pass |
| Coverage, lines and branches (90%) | 99.12% and 96.61% | same RTL | 99.09% and 96.67% |
| Mutants, all and control (85% and 70%) | 28 of 30 and 19 of 20 | same RTL | 28 of 30 and 19 of 20 |

The 150 MHz grade's setup miss is worse than release 1.7's: the routed
carrier NCO's `phase[26]` register (a `sg13g2_sdfrbpq_1`) drives 278 fF
at a 1.74 ns slew, which global route had read at +0.027 ns; the timing
ECO's round took the block to -0.085 ns (the delay line's read decision)
and was discarded by its judge, because clock power rose 0.59 mW with no
class cleared. The rest of the block stays 0.56 mW under its goal at
150 MHz and 0.48 mW at 133 MHz.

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
on the trials' global routes (runs record of its trials).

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
endpoint that misses (test plan, section 3.2). Each check is shown failing on a deliberately broken input
(`make scan-sim-bad reset-xcheck-bad netlist-phase-step-bad
netlist-grade-cases-bad netlist-xinject-bad netlist-xinject-sram-bad clock-report-bad clock-slew-bad clock-spares-bad
clock-macro-bad clock-power-bad check-placed-bad check-floorplan-bad
check-abstract-bad check-liberty-bad check-sdc-bad area-growth-bad
eco-guard-bad clear-arc-timing-bad`).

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
11.8 min (rc 0) on a clean clone with an empty HOME at commit 03a2262,
beside run 37's release checks (14.5 min at 0836074, beside its build);
the later commits change the README only.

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
older commit's lock check against it. Release 1.7 is `git checkout
2f38bdc` and `make signoff NUM_CORES=7` (run 29, 2 h, then `make
signoff-release`), whose lock is the present one. Release 1.6, both outlines with the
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
