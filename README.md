# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The block is now revision 2: release 1.2 with automatic code-aided entry
(`CONTROL.AUTO_CODE_AIDED`, `IDENT` 0x5346_0002), made as a functional ECO
on release 1.2's routed database (plan, section 13; interface description,
section 6). Release 1.3 is revision 2 as run 15 built it: one `make -j2
signoff NUM_CORES=8` in a clean clone, which rebuilt release 1.2, signed it
off (SIGNOFF PASS, 29 passed), applied the ECO and signed revision 2 off
(SIGNOFF PASS, 30 passed), and ran every own check on both. Release 1.2
stays buildable (`make views-base`).

![Routed layout of revision 2, run 15](runs/img/run15_rev2.png)

Revision 2 after the ECO (run 15): the six SRAM macros, the traceback
banks on the south edge and the two delay rows in the northeast, with the
logic band between them. The ECO's 61 cells and 3 diodes lie in the
register bank in the northwest and beside the pairing logic; 328 nets
were routed again and every other wire is the base's. The core is
1,782.24 x 1,273.86 um; the placed cells fill 67% of it.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

Release 1.3's figures come from run 15
(runs/2026-12-25-run15-release-1.3.rst): one `make -j2 signoff
NUM_CORES=8` in a clean clone of commit e7ec8ba, moved forward during
the base's build to 92393b2, which changes only the pending list and two
texts that no stage reads; both sign-offs ran at 92393b2. It took 2 h 12
min (18:26 to 20:38 UTC). At commit c1bcca6, on run 15's
build, `signoff run --release` gave SIGNOFF PASS for both:
`signoff/swordfish_demod_rev2.toml` with 31 passed and
`signoff/swordfish_demod.toml` with 30 passed.

| Target | Limit | Revision 2 (run 15) | Release 1.2 (run 15) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (29 passed) |
| Throughput | 133 Msym/s | 133.01 Msym/s | 133.01 Msym/s |
| Carrier-loop latency, RTL | at most 16 cycles | 15 cycles | 15 cycles |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 15 cycles in both cases, every verdict as on RTL | 15 cycles in both cases |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.157 ns | +0.160 ns |
| Setup slack, `shift` | at least 0 at 40 ns | +2.010 ns | +2.010 ns |
| Hold slack, fast corner, `func` and `shift` | at least 0 | +0.050 ns | +0.050 ns |
| Worst setup path (both) | | `u_run_queue.head[1]` to `u_pairing.code_aided_mode` | the same |
| Clock insertion, skew, `clk_axil` balance (own) | 2.7, 0.6 and 0.3 ns | 2.287, 0.385 and 0.056 ns | 2.287, 0.386 and 0.063 ns |
| Slew, capacitance, fanout | Liberty's limits | pass | pass |
| Static IR drop | at most 2% per rail | 0.143% | 0.143% |
| Power, workload | | 132.59 mW (clock tree 43.04 mW) | 132.57 mW (clock tree 43.04 mW) |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | 2,336,884 um2 |
| Placed cells, cell area | | 68,733; 1,021,003 um2 | 68,715; 1,020,778 um2 |
| Routing, antennas, DRC, LVS | clean | pass | pass |
| Equivalence, RTL, gate simulation | pass | pass (against the resynthesized patched RTL) | pass |
| Frozen ports, pins, outline, placement, clock tree | kept | pass (46 removed gates and 2 new sinks excepted) | |
| Scan shift, 8 chains (own) | every chain | 8 passed (chains 6 and 7 one cell longer) | 8 passed |
| Reset four-state check (own) | no unknown output | 19 passed | 19 passed |
| Abstract and Liberty views (own) | outline, pins; ports within 0.1 ns | pass (revision 2's views) | pass |
| Coverage, lines and branches | 90% | 98.87% and 96.30% | 98.86% and 96.29% |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |
| ECO: cells added, removed, resized, moved | 110 added, 0 moved (goals) | 61, 46, 0, 0 (and 3 antenna diodes) | |
| ECO: nets rerouted | at most 510 (goal) | 328 | |

The plan derives 55 cells and 255 nets whose pins change, so the goals
are cells moved 0, cells added at most 110 and nets rerouted at most 510.
The ECO adds the plan's 55 cells and 6 copies of address decode gates
whose signals had no load to spare, and keeps the base's wires by holding
every unchanged net as a special net, with the router's patch rectangles,
while the changed nets are routed; a held net is routed again only when a
router violation names it. Run 15 routed 264, 283 and 288 nets in three
rounds and ended with no violation. Runs 13 and 14 (SIGNOFF FAIL) read
the patches' layers wrongly and released every held net near a
violation; their records give the figures.

Release 1.2 (commit 155c2db, run 12) was built by one `make signoff
NUM_CORES=8` in a clean checkout of commit 7c41352 and gave SIGNOFF PASS
(29 passed) with every own check passing; `signoff run --release` at
155c2db gave SIGNOFF PASS (30 passed), and so did `signoff run
signoff/swordfish_demod.toml --release` at commit c216927 on run 13's
rebuild of it (30 passed). A clean rebuild of its base
(run 13) wrote the same netlist and the same databases from
the clock tree to the final database, `5_2_route.odb` included, although
the global-route step writes one of two files 417 bytes apart (run 11's
record, section 4): the routed database repeats in the three checkouts
compared, and run 15's clean clone wrote the same `5_2_route.odb`,
`6_final.odb` and `6_final.v` again. Three draws of release 1.2's RTL with release 1.1's varying
synthesis gave +0.107, +0.234 and -0.012 ns at the routing gate, the last
on the pairing's `zero_count` behind the same run compare that binds the
setup of both revisions (run 11's record, section 3).

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
release 1.2 rest on the draws of run 11 and the repeat of synthesis
(design review, section 3). Revision 2's RTL change was a patch in eco/
that `make` applied to a copy for release 1.3 (design review, section 4).
For release 1.4 revision 2's patches to the RTL, model, testbench and
cases were folded into rtl/, model/, tb/ and tests/cases/. This is the only
RTL change of release 1.4, and its reason is the released revision 2.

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
design, bench, coverage and mutant checks on rtl/ (`make signoff-rtl`),
the flow through placement, the early sign-off run on the placed
database, and the placement and floorplan checks. It took 10.4 min on a
clean clone with an empty HOME at commit ca7869a (14.2 min at 9809a70,
which also ran revision 2's checks on the patched copy).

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
(plan, section 12). `make eco ECO_ACTIVITY=FILE` estimates that power with
the workload's activity as sign-off writes it.

Release 1.3 stays reproducible from its own commit. In a clean clone,
`git checkout 45444ae` and `make -j2 signoff NUM_CORES=8` rebuild
release 1.2, apply revision 2's ECO and sign both off. Run 15 took about
2 h 12 min at 8 threads.

The ECO stage's scripts in eco/ stay for the next change that is made as
a functional ECO on a signed-off database, which keeps the base layout
and needs them again. Of them, only the routing and merge steps
(eco/route.tcl, eco/merge.tcl) run in `make`, for the flow's timing ECO.
Commit 45444ae shows how mk/rev2.mk drove all of them for revision 2.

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
