# Landfall-MPL

Landfall-MPL is a concurrent BLE 1M and IEEE 802.15.4 receive listener. One
10-bit I/Q ADC stream at 16 MS/s feeds two independently tuned chains, each a
downconverter, a 32-tap decimating channel filter and a sample history. Chain
0 drives a BLE detector and chain 1 an 802.15.4 detector. The first detector
that finds a frame commits the front end, and the committed chain's samples
leave on the output stream, with the losing branch replayed from its history
if the winner's header check fails. The block is one flat, logic-only macro,
hardened from the same RTL on IHP SG13G2 at 180 MHz and on ASAP7 at
1.125 GHz.

![IHP SG13G2 layout after detailed routing, first pass](runs/ihp/layout.png)

*IHP SG13G2, first pass after detailed routing: 1702 x 1074 um die, pins on the south edge.*

## Status

The design is not signed off. The RTL, model and bench are complete at full
size, and both kits run from synthesis through global placement in CI. IHP
SG13G2 has been taken to GDS once and through a whole sign-off run: 23
checks pass, among them DRC, LVS, equivalence, gate-level simulation,
crossings, power and antennas, and grid, IR drop, slack, clocks, electrical
and record fail, each with its row in `signoff/pending`. ASAP7 has reached global
route, and its detailed route is being reworked. The RTL is not frozen yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, IHP | 180 MHz, setup at slow, hold at fast | setup -0.349 ns (6 endpoints), hold -0.036 ns; open | IHP first pass, sign-off |
| Core clock, ASAP7 | 1.125 GHz | +2.8 ps setup, +5.8 ps hold at global route; not routed | ASAP7 run 1 |
| Shift mode hold | met at both corners | IHP -1.79 ns between cfg_clk and clk registers; open | IHP first pass, sign-off |
| Port budgets | ADC in 40%, stream out 40%, AGC out 55%, register port 50% | in the SDC; sign-off's sdc check passes | early runs on both placed databases |
| Throughput | one ADC sample per 8 cycles, one output sample per 32 | 8 and 32 cycles | bench, workload run |
| Hit to commit pins | at most 4 cycles | 2 cycles (RTL assertion) | bench |
| Utilization and outline | 58% on 1.6:1, long side south | IHP 58.0% placed, 65% routed; ASAP7 59.1% placed; 1.6:1 | trials; IHP first pass |
| Signal layers | IHP Metal1 to Metal5; ASAP7 M1 to M7 | IHP: routing check passes; ASAP7 not routed | IHP first pass, sign-off |
| SLVT share, ASAP7 | at most 32% | 15.1% after global route | ASAP7 run 1 |
| Static IR drop | 2% per rail | IHP VDD 0.41%; VSS not judged (grid in two pieces); ASAP7 not routed | IHP first pass, sign-off |
| Idle power | at most 15% of full load | IHP 3.8%, ASAP7 5.2% (placement wires) | `checks/power.py` on the trial placements |
| One listener | at most 60% of full load | IHP 52.0%, ASAP7 49.9% (placement wires) | `checks/power.py` on the trial placements |
| Flops behind clock gates | at least 92% | 99.2% on both kits | `checks/gating.py` on the synthesized netlists |
| Operand isolation | every multiplier and tree | 10 of 10 sites | `checks/gating.py` |
| Scan | 8 balanced chains | 1,235 to 1,236 flops; all 8 shift intact | floorplan and scan-shift checks, placed databases |
| Cells | about 29,000 (IHP), 46,000 (ASAP7) | 47,501 and 46,213 logic cells at depth 64 | `runs/history_depth.rst` |
| DRC and LVS, IHP | clean, no waiver | DRC 0 markers, LVS passes | IHP first pass, sign-off |
| Full-load power, IHP | measured at the typical corner | 31.5 mW on the workload (sign-off's power check) | IHP first pass, sign-off |

The cell estimate for IHP was not met: the kit has no full-adder cell and
synthesis maps for speed, so the same RTL takes 1.6 times the estimate on
IHP, whatever the history depth. Each open item stands in `signoff/pending`
with its figure.

## Open items

These rows stand in `signoff/pending`, each with its figure and cause:

- `landfall_ihp:grid:connected/VSS`: the outer VSS rails of the first and
  last rows had no via stacks, so 1,544 pins were cut off. The grid script
  now runs the TopMetal1 straps to the die edge, not yet through a whole run.
- `landfall_ihp:electrical:fanout/*`: two root buffers of the clock tree
  drive 16 clock gates each, against the kit's limit of 8.
- `landfall_ihp:slack:setup/func/slow_1p08V_125C`: -0.349 ns from
  `scan_in[0]`, whose delay now counts from `cfg_clk`, and -0.117 ns in a
  history read multiplexer.
- `landfall_ihp:slack:hold/func/fast_1p32V_m40C`: -0.036 ns on 12 scan
  inputs.
- `landfall_ihp:slack:hold/shift/*`: up to -1.79 ns between `cfg_clk` and
  `clk` registers, which the flow's SDC does not time together.
- `landfall_ihp:ir:drop/VSS`: not judged while VSS is in two pieces; VDD
  drops 0.41%.
- `landfall_ihp:clocks:port_skew/func/slow_1p08V_125C/clk`: 0.334 ns
  against 0.3 ns at one output port register.
- `landfall_ihp:record`: no recorded figures yet.
- `landfall_asap7:*`: no routed database yet.

No row is a fault of the `signoff` command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation (floorplan, clocking, budgets), design review |
| `model/` | bit-exact Python model, its tests, the generators of the RTL tables and of the bench cases |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/` holds the only kit-specific file, the clock gate |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by the model, and the bad inputs of the project's own checks |
| `constraints/` | SDC for each kit and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each kit |
| `checks/` | the project's own checks: floorplan and scan targets, four-state simulation, gating and isolation, scan shift, power ratios |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, the IHP SG13G2 and
ASAP7 kits under `$PDK_ROOT` and `$FLOW_HOME`, and Python 3 with NumPy.
`.ci/run` installs pytest.

## Commands

The test command, which CI runs, is `make ci`: the model's tests, both kits
through global placement side by side, `signoff run --early` on each placed
database, the floorplan and scan check, the four-state simulation and the
checks' self-test, then `signoff run --only lock,design,bench,mutants,coverage`
on each level.

| Command | What it does |
|---|---|
| `make model-test` | model tests |
| `make tables`, `make cases` | regenerate `rtl/lf_tables_pkg.sv` and `tests/cases/` from the model |
| `make bench-ihp` | bench, mutants and coverage on the IHP level (ASAP7 alike) |
| `make flow-ihp-dp` | IHP flow through detailed placement; stages `synth floorplan gp dp cts grt route final` |
| `make signoff` | both kits to GDS, then the whole sign-off of each level |

A stage reruns only when the content of its inputs changes. `build/` is a
scratch folder and may be a link to a cache folder.
