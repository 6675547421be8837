# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The block is release 1.4: revision 2 (release 1.2 with automatic
code-aided entry, `CONTROL.AUTO_CODE_AIDED`, `IDENT` 0x5346_0002) built
from its RTL, with the clock network's power recovered (plan, section 14).
Below every tap of the trunk the clock tree is now built from `buf_4` and
`buf_8` cells, with the clock gates in the places of leaf buffers and no
dummy loads, and the clock network draws 15.88 mW at the workload against
release 1.3's 43.04 mW. Release 1.4 is run 18: one `make signoff
NUM_CORES=8` in a clean clone of commit e110b19, which gave SIGNOFF PASS
(29 passed) with every own check passing.

![Routed layout of release 1.4, run 18](runs/img/run18_release.png)

Release 1.4 as run 18 built it: the six SRAM macros, the traceback banks
on the south edge and the two delay rows in the northeast, with the logic
band between them. The core is 1,782.24 x 1,273.86 um; the placed cells,
taps and macros fill 64.5% of it.

## Targets and results

The targets are the specification's, and the two power goals are the
project's own (plan, section 14.7). Each measured figure names its run in
runs/. Timing, clock, power and IR figures are sign-off's own, on
extracted parasitics; those marked "own" come from the project's scripts.

Release 1.4's figures come from run 18
(runs/2026-12-26-run18-release-1.4.rst): one `make signoff NUM_CORES=8`
in a clean clone of commit e110b19, started at 02:41 UTC, with nothing
advanced or resumed; it ended at 03:55 (rc 0) with every own check passing and
every bad case failing as it should. `signoff run --release` on its build
gave SIGNOFF PASS (30 passed). Release 1.3's figures come from run 15.

| Target | Limit | Release 1.4 (run 18) | Release 1.3 (run 15) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |
| Clock network power, workload | at most 25.0 mW (goal) | 15.88 mW | 43.04 mW |
| Rest of the block's power | at most 90.45 mW (goal) | 90.26 mW | 89.55 mW |
| Power, workload (typical) | | 106.14 mW | 132.59 mW |
| Throughput | 133 Msym/s | 133.01 Msym/s | 133.01 Msym/s |
| Carrier-loop latency, RTL | at most 16 cycles | 15 cycles | 15 cycles |
| Carrier-loop latency, final netlist with slow SDF (own) | at most 16 cycles | 15 cycles in both cases, every verdict as on RTL | 15 cycles in both cases |
| Setup slack, slow corner, `func` | at least 0 at 7.518 ns | +0.099 ns | +0.157 ns |
| Setup slack, `shift` | at least 0 at 40 ns | +2.313 ns | +2.010 ns |
| Hold slack, fast corner, `func` and `shift` | at least 0 | +0.058 and +0.067 ns | +0.050 ns |
| Worst setup path | | `u_run_queue.head[1]` to the delay bank's `B_MEN` | `u_run_queue.head[1]` to `u_pairing.code_aided_mode` |
| Clock gate enables, worst setup slack | at least release 1.2's +0.720 ns | +0.804 ns | +0.720 ns (release 1.2) |
| Clock network power by the project's split (own) | equal to sign-off's | 15.8794 mW, no difference | 43.0427 mW, no difference (run 16, on run 15's sign-off) |
| Clock insertion, skew, `clk_axil` balance (own) | 2.7, 0.6 and 0.3 ns | 1.903, 0.287 and 0.097 ns | 2.287, 0.385 and 0.056 ns |
| Worst clock-pin slew, slow corner (own) | at most 0.15 ns | 0.135 ns | 0.103 ns |
| Slew, capacitance, fanout | Liberty's limits | pass | pass |
| Static IR drop | at most 2% per rail | 0.101% | 0.143% |
| Die area | at most 2,336,884 um2 | 2,336,884 um2 | 2,336,884 um2 |
| Placed cells, cell area | | 68,184; 964,898 um2 | 68,733; 1,021,003 um2 |
| Routing, antennas, DRC, LVS | clean | pass | pass |
| Equivalence, RTL, gate simulation | pass | pass | pass |
| Scan shift, 8 chains (own) | every chain | 8 passed | 8 passed |
| Reset four-state check (own) | no unknown output | 19 passed | 19 passed |
| Abstract and Liberty views (own) | outline, pins; ports within 0.1 ns | pass | pass |
| Coverage, lines and branches | 90% | 98.87% and 96.30% | 98.87% and 96.30% |
| Mutants, all and control | 85% and 70% | 28 of 30 and 19 of 20 | 28 of 30 and 19 of 20 |

The clock network fell from 2,868 cells to 1,878: 876 `buf_4`, 199
`buf_8`, 580 clock gates (the RTL's 127 and their copies), 175 delay cells
and 48 `buf_16` in the trunk, the taps and the heaviest upper levels,
against 1,946 `buf_16` and 371 dummy loads in release 1.3. The rest of the
block rose by 0.71 mW, most of it in combinational logic (27.62 against
26.71 mW), from the new synthesis of the folded RTL with the integrators'
prefix trees kept (plan, section 14.6). Setup fell from +0.157 to
+0.099 ns: the worst path now runs from the run queue's head register,
clocked at 1.75 ns in the band, to a delay bank's read enable, whose
clock pin arrives 0.11 ns earlier through the channel's lighter tree. The
timing ECO after routing stopped at the antenna repair's legalizer
(DPL-0036), so the routed database was filled without it. The step was
fixed after the run (commit ce1ef59); on a copy of run 18's build the
round then completed, raised setup to +0.404 ns and the clock network by
0.785 mW, and its judge refused it (run 18's record, section 4).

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
the farthest row site from a spare of each kind (at most 125 um). `make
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
check-abstract-bad check-liberty-bad`).

## Test command

```
make ci
```

runs what CI runs: the unit benches against the unit models (`make
unit-vectors`, every output in every cycle), the sign-off command's lock,
design, bench, coverage and mutant checks on rtl/ (`make signoff-rtl`),
the flow through placement, the early sign-off run on the placed
database, and the placement and floorplan checks. It took 9.6 min on a
clean clone with an empty HOME at commit f0f4fde (8 threads), and 8.8 min
at 4 threads at b980a05 and d0518b9.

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
