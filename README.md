# Pahrump-DEMOD

Pahrump-DEMOD is the heterodyne phase demodulator of a distributed acoustic
sensing interrogator, hardened as one flat block (`pahrump_demod`) in IHP
SG13G2 at 120 MHz. Each `core_clk` cycle it takes four 14-bit ADC samples,
mixes the quarter-rate beat to baseband, filters and decimates by four
(12-tap filter), sums K samples into each range bin, forms the pulse-to-pulse
differential phasor, removes a tracked per-bin offset, takes the angle with a
CORDIC and adds it into a 32-bit per-bin phase. One AXI4-Stream beat per bin
leaves on the east edge, 22 cycles after the ADC word that closes the bin.
Eight single-port SRAMs hold the per-bin state.

![Layout of run 02: eight SRAMs in four rows around the center band, Metal2 and Metal3 shown](doc/layout.png)

**The block is not signed off.** It is routed to GDS, KLayout DRC and LVS
pass on run 03's GDS, and the ECO of run 03 brought setup at the slow corner
to -0.082 ns on 4 endpoints. Setup, the clock-pin slew of five ring
registers and the slew, capacitance and fanout checks are still open. Every
miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit `6a4b6f8`. The die outline that the 54%
starting utilization gave is 2139.84 x 1345.68 um (2,879,500 um2), with a
core of 2116.80 x 1323.00 um.

## Targets and results

Figures from the sign-off command on run 03's database (`make eco`, commit
`8390496`), unless marked. Runs are described in `runs/`.

| target | limit | measured | state |
|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 (bench `test=workload`) | met |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 (bench) | met |
| core_clk setup, slow corner, 5% OCV | slack >= 0 | -0.082 ns, 4 of 9,207 endpoints | open |
| hold, fast corner | slack >= 0 | +0.036 ns | met |
| scan shift at 25 MHz, both clocks | slack >= 0 | setup +11.95 ns, hold +0.036 ns | met |
| placed cells | about 32,000 | 44,809 | open |
| starting utilization, aspect | 54%, 1.6:1 | 54.0%, core 2116.80 x 1323.00 um | met |
| flops behind clock gates | at least 90% | 94.8% (`make check-gating`) | met |
| idle power / full load | at most 15% | 11.9% (`make check-power`, routed netlist, SPEF, typical) | met |
| K = 4 power / full load | at most 55% | 45.6% (same run) | met |
| full-load standard-cell power | | 59.1 mW over the bench's window (typical); sign-off's whole workload 51.9 mW with the SRAMs | |
| static IR drop per rail | at most 3% | 0.08% (1.0 mV), fed at an assumed chip grid | met |
| clock-pin slew at typical | at most 150 ps | 215 ps on 5 ring registers | open |
| slew, capacitance, fanout | Liberty and kit limits | 126 slew, 21 capacitance, 21 fanout misses | open |
| signal layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| router DRC, antenna | clean | 0, 0 | met |
| KLayout DRC | clean | pass, main and extra rules (density not checked) | met |
| LVS | clean | pass on run 03's GDS | met |

## Tools

The build needs these installed tools: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

The test command is `make ci`, which `.ci/run` calls. It checks that the
committed test cases are what the model generates, runs the sign-off
command's lock, design, bench, coverage and mutants checks, the flow through
global placement, the constraint checks in every mode, the early sign-off run
on the placed database and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in `build/flow` |
| `make eco` | the timing and antenna ECO round on the routed database |
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC in `build/views` |
| `make signoff` | every stage, the ECO, the views, the sign-off command and the project's own checks |
| `make checks` | power ratios, four-state reset, TopMetal2, gated flops, scan shift |
| `make ci` | the continuous-integration checks above |

A stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the testbench, its cases generated from the model, the scan test and planted faults |
| `model/` | the bit-exact Python reference model, its checks and its accuracy figures |
| `constraints/` | SDC by mode (`func`, `shift`, and the flow's) |
| `flow/` | ORFS settings and our floorplan, pin, grid, scan, tie, clock-tree and repair scripts |
| `checks/` | the project's own checks of targets the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
