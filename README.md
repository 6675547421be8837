# swordfish-demod

swordfish-demod is one polarization channel of a code-aided GMSK (BT 0.25)
telemetry demodulator, hardened as a block on IHP SG13G2 at 133 MHz. It
takes two complex 10-bit samples a cycle at two samples per symbol,
recovers timing with a Farrow interpolator and carrier phase with a 32-bit
NCO, detects symbols in a four-state reduced-state trellis with
soft-output traceback, and sends a 6-bit LLR per symbol to the LDPC
decoder. The decoder's soft symbols come back to steer both loops. Six
two-port SRAM macros hold the delay line and the traceback banks.

The layout picture and the table of results are added with the first
placed run.

## Targets and results

The targets are the specification's. Measured figures name their run in
runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 133 Msym/s | not measured yet | |
| Carrier-loop latency | at most 16 cycles | not measured yet | |
| Setup slack, slow corner, `func` | positive at 7.518 ns | not measured yet | |
| Hold slack, fast corner | positive | not measured yet | |
| Clock insertion delay | at most 2.7 ns | not measured yet | |
| Clock skew | at most 0.6 ns | not measured yet | |
| Static IR drop | at most 2% per rail | not measured yet | |
| DRC and LVS | clean | not run yet | |

The design is not signed off.

## Tools

The project needs the installed tools of its machine: `signoff` (the
sign-off command, which judges every check; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

runs what CI runs: the sign-off command's lock, design and bench groups,
the flow through global placement, the early sign-off run on the placed
database and the floorplan check.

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
