# Pahrump-DEMOD

Pahrump-DEMOD is the heterodyne phase demodulator of a distributed acoustic
sensing interrogator, hardened as one flat block (`pahrump_demod`) in IHP
SG13G2 at 120 MHz. Each `core_clk` cycle it takes four 14-bit ADC samples,
mixes the quarter-rate beat to baseband, filters and decimates by four, sums
K samples into each range bin, forms the pulse-to-pulse differential phasor,
removes a tracked per-bin offset, takes the angle with a CORDIC and adds it
into a 32-bit per-bin phase. One AXI4-Stream beat per bin leaves on the east
edge, 22 cycles after the word that closes the bin. Eight single-port SRAMs
hold the per-bin state.

The block is **not signed off**. The RTL, testbench, model and the flow
through detailed placement are in, and the back end is being brought up.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 | bench `test=workload`, commit d0e0692 |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 | bench, commit d0e0692 |
| core_clk setup, slow corner with OCV | 8.333 ns, WNS >= 0 | -0.406 ns after placement | run 01 |
| hold, fast corner | >= 0 | not yet routed | |
| placed cells | about 32,000 | 43,329 (16 taps) | run 01 |
| starting utilization, aspect | 54%, 1.6:1 | 53.94%, 1.598 | run 01 |
| flops behind clock gates | at least 90% | 95.3% (trial synthesis) | trial synthesis |
| idle power / full load | at most 15% | not yet measured | |
| K = 4 power / full load | at most 55% | not yet measured | |
| static IR drop per rail | at most 3% | not yet measured | |

## Layout

The layout picture is added with the first routed run.

## Tools

The build needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and
the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutants checks, the flow through global
placement, the constraint checks in every mode, the early sign-off run on the
placed database, and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gp`, `place` | the flow up to that stage, in `build/flow` |
| `make ci` | the checks above |
| `make check-floorplan`, `check-constraints` | the project's own floorplan and constraint checks |

A stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the testbench, its cases generated from the model, scan test, faults |
| `model/` | the bit-exact Python reference model and its checks |
| `constraints/` | SDC by mode (`func`, `shift`, and the flow's) |
| `flow/` | ORFS configuration and our floorplan, pin, grid, scan and tie scripts |
| `checks/` | the project's own checks for targets the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
