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
section 6). Revision 2 is **not signed off**. Its best sign-off (run 14)
failed on 6 Metal2 spacing faults where the ECO's new wires meet the kept
base wires, one antenna ratio of 225.5 against 200, and the ECO's own
goal for rerouted nets (724 against 510); equivalence, timing, LVS, the
frozen placement and clock tree, the electrical limits and IR drop
passed. Release 1.2 is the signed-off base and stays buildable.

![Routed layout of revision 2, run 14](runs/img/run14_rev2.png)

Revision 2 after the ECO (run 14): the six SRAM macros, the traceback
banks on the south edge and the two delay rows in the northeast, with the
logic band between them. The ECO's 61 cells lie in the register bank in
the northwest and beside the pairing logic, with six copies of address
decode gates. The core is 1,782.24 x
1,273.86 um; the placed cells fill 67% of it.

## Targets and results

The targets are the specification's. Each measured figure names its run in
runs/ and the commit it was built from. Timing, clock, power and IR
figures are sign-off's own, on extracted parasitics; those marked "own"
come from the project's scripts.

`signoff run signoff/swordfish_demod_rev2.toml --release` at commit
c216927 on run 14's database gave SIGNOFF FAIL (27 passed; routing,
antenna, DRC and the rerouted-net goal failed), as the pending list says.

Revision 2's figures come from run 14 (runs/2026-12-25-run14-rev2-eco.rst),
the second ECO, on a copy of run 13's base build: a clean rebuild of
release 1.2 (commit 341d64f) that wrote run 12's routed and final database
to the byte. Its sign-off ran at commit 52b8f2b on
`signoff/swordfish_demod_rev2.toml`. Neither ECO ran as one `make` run,
because the routing step was mended while they ran (the records say how).
Run 13's first sign-off is in runs/2026-12-25-run13-rev2-eco.rst. Release
1.2's figures come from run 12 (commit 7c41352, release commit 155c2db).

| Target | Limit | Revision 2 (run 14) | Release 1.2 (run 12) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (25 passed; antenna and the rerouted-net goal failed, routing and DRC open) | SIGNOFF PASS (29 passed) |
| Throughput | 133 Msym/s | 133.01 Msym/s | 133.01 Msym/s |
| Carrier-loop latency, RTL | at most 16 cycles | 15 cycles | 15 cycles |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 15 cycles in both cases, every verdict as on RTL (run 13's netlist) | 15 cycles in both cases |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.156 ns | +0.160 ns |
| Setup slack, `shift` | at least 0 at 40 ns | +2.010 ns | +2.010 ns |
| Hold slack, fast corner, both modes | at least 0 | +0.050 ns | +0.050 ns |
| Clock insertion, skew, `clk_axil` balance (own) | 2.7, 0.6 and 0.3 ns | 2.287, 0.385 and 0.048 ns | 2.287, 0.386 and 0.063 ns |
| Slew, capacitance, fanout | Liberty's limits | pass | pass |
| Static IR drop | at most 2% per rail | 0.143% | 0.143% |
| Power, workload | | 132.60 mW (clock tree 43.05 mW) | 132.57 mW (clock tree 43.04 mW) |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | 2,336,884 um2 |
| Routing | no marker | 5 Metal2 spacing faults | 0 markers |
| Antennas | ratio at most 200 | one net at 225.5 | pass |
| DRC and LVS | clean | DRC 6 (M2.b); LVS pass | pass |
| Equivalence, RTL, gate simulation | pass | pass (against the resynthesized patched RTL) | pass |
| Frozen ports, pins, outline, placement, clock tree | kept | pass (46 removed gates and 2 new sinks excepted) | |
| Scan shift, 8 chains (own) | every chain | 8 passed (chains 6 and 7 one cell longer) | 8 passed |
| Reset four-state check (own) | no unknown output | 19 passed | 19 passed |
| Coverage, lines and branches | 90% | 98.87% and 96.30% | 98.86% and 96.29% |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |
| ECO: cells added, removed, resized, moved | 110 added, 0 moved (goals) | 61, 46, 0, 0 | |
| ECO: nets rerouted | at most 510 (goal) | 724 | |

The plan derives 55 cells and 255 nets whose pins change, so the goals
are cells moved 0, cells added at most 110 and nets rerouted at most 510.
The ECO keeps the base's wires by holding every unchanged net as a special
net while the changed nets are routed. Run 13 held them without the
router's patch rectangles and ended with 53 routing faults and 6 fanout
pins over 8 (422 nets rerouted, within the goal); run 14 held the patches
too, copied six full address decodes, and released every held net within
2 um of a router violation, which brought the faults to 5 but the
rerouted nets to 724. One antenna diode found no free site in the filled
rows beside its register. Revision 2 stays on the pending list until one
sign-off passes; the records give the causes and the next fixes.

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
compared. Three draws of release 1.2's RTL with release 1.1's varying
synthesis gave +0.107, +0.234 and -0.012 ns at the routing gate, the last
on the pairing's `zero_count` behind the same run compare that binds the
setup of both revisions (run 11's record, section 3).

RTL freeze: the RTL was frozen at commit 9d1de5e. The outline was fixed
then from the frozen synthesis (specification, section 9.1). Later RTL
changes need a reason from a report, a review or a failing test; those of
release 1.2 rest on the draws of run 11 and the repeat of synthesis
(design review, section 3). Revision 2's RTL change is a patch in eco/
that `make` applies to a copy (design review, section 4).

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
design, bench, coverage and mutant checks, the same for revision 2 on its
patched copy (`make rev2-unit-vectors signoff-rtl-rev2`), the flow
through placement, the early sign-off run on the placed database, and the
placement and floorplan checks. It took 13.6 min on a clean clone with an
empty HOME (commit 6f667e7, while other jobs shared the machine).

`make signoff` builds release 1.2 to its views (`make views-base`, into
build/views_base/), applies revision 2's ECO and writes its hand-off views
(`make views`, into build/views/), and signs both off side by side with
`make -j2 signoff` (`signoff-base`, `signoff-rev2`), each with `--record`
and then every own check and its bad case; it fails if any of them fails.
Release 1.2's part took 1 h 51 min at 8 threads in run 12. No single
`make signoff` of revision 2 has run yet: runs 13 and 14 ran the ECO's
steps by hand while the routing step was mended. The revision 2 stages
are `rev2-source rev2-synth rev2-plan rev2-eco` (mk/rev2.mk), each rerun
only when the content of its inputs changes. `scripts/stage_paths.tcl` with `scripts/stage_report.py` lists the register-to-register stages over a cell-delay budget (plan, section 12.1), and `scripts/rc_correlation.tcl` compares estimates with an extraction (section 12.2). The flow's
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
| eco/ | revision 2: RTL, model, bench and case patches, the cone derivation and the ECO scripts |
