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

**The block is not signed off.** It is routed to GDS with no router DRC and
passes LVS, but setup misses by 0.93 ns at the slow corner on 18 endpoints,
and the antenna, clock-slew and electrical checks fail. Every miss stands in
`signoff/pending` with its figure. The RTL is frozen at the commit that
carries this README's run 02 figures.

## Targets and results

Figures from sign-off on the routed database of run 02 (commit `6a28c09`
for the layout; `signoff run` on that database) unless marked otherwise.

| target | limit | measured | state |
|---|---|---|---|
| throughput at K = 1, 2,048 bins | 1 bin per cycle | 1.0 (bench `test=workload`) | met |
| latency, every bin and K | at most 23 cycles, identical | 22, spread 0 (bench) | met |
| core_clk setup, slow corner, 5% OCV | slack >= 0 | -0.932 ns, 18 of 9,207 endpoints | open |
| hold, fast corner | slack >= 0 | +0.037 ns | met |
| scan shift at 25 MHz | slack >= 0 | setup +11.95 ns, hold +0.037 ns | met |
| ring_clk 25 MHz | slack >= 0 | met in both modes | met |
| placed cells | about 32,000 | 44,730 | open |
| starting utilization, aspect | 54%, 1.6:1 | 54.0%, core 2116.80 x 1323.00 um | met |
| flops behind clock gates | at least 90% | see `make check-gating` (94.8% placed) | met |
| idle power / full load | at most 15% | 4.3% (placed, estimated RC) | met, routed run pending |
| K = 4 power / full load | at most 55% | 41.3% (placed, estimated RC) | met, routed run pending |
| full-load standard-cell power | | 51.9 mW incl. 6.0 mW of SRAMs (typical corner) | |
| static IR drop per rail | at most 3% | 0.08% (1.0 mV), fed at an assumed chip grid | met |
| signal layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| router DRC, LVS | clean | 0 markers, LVS passes | met |
| KLayout DRC | clean | see `signoff/pending` | |
| antenna | clean | 3 nets over the ratio | open |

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
| `make views` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC in `build/views` |
| `make signoff` | every stage, the views, the sign-off command and the project's own checks |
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
