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

![IHP SG13G2 layout of the final RTL after detailed routing](runs/ihp/layout.png)

*IHP SG13G2, final RTL after detailed routing: 1812 x 1145 um die, 58.5% utilization, pins on the south edge.*

## Status

The design is not signed off yet. Both kits have been taken from the frozen
RTL to GDS and through a whole sign-off run, and each miss stands in
`signoff/pending` with its figure.

IHP SG13G2 passes, among others, equivalence, crossings, gate-level
simulation of the bench, the grid, routing, antennas and both modes' hold
between the two clocks. It misses setup by 0.139 ns on two endpoints, hold
by 7.8 ps on one scan input, one pin's capacitance by 0.4 fF, and port skew
(0.427 ns against 0.3 ns), because the ADC input registers sit on a late
branch of the clock tree whose buffers already drive the 8 loads that the
kit allows.

ASAP7 passes setup at the slow corner, slew, capacitance, equivalence,
crossings and the bench on its netlist. It misses hold by at most 6 ps on
four endpoints, and its grid leaves the outer rails of the bottom and top
rows without via stacks (403 VSS and 163 VDD pins cut off), because the M9
straps ended at the core's edge. The grid script now runs them to the die
edge, which connects every rail at the floorplan, but the ASAP7 layout has
not been rebuilt with it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, IHP | 180 MHz, setup at slow, hold at fast | setup -0.139 ns on 2 of 20,226 endpoints, hold -7.8 ps on 1; open | IHP final RTL, sign-off |
| Core clock, ASAP7 | 1.125 GHz | setup met at SS; hold -5.9 ps (SS) and -3.1 ps (FF) on 4 endpoints, open | ASAP7 final RTL, sign-off |
| Shift mode | 25 MHz (IHP), 100 MHz (ASAP7), hold at both corners | IHP met; ASAP7 hold as above | sign-off, both kits |
| Port budgets | ADC in 40%, stream out 40%, AGC out 55%, register port 50% | in the SDC, counted from the mean clock arrival; sign-off's sdc and constrained checks pass | sign-off, both kits |
| Port skew | 300 ps (IHP), 5% of the period (ASAP7) of the mean | IHP 0.427 ns, open; ASAP7 49.5 ps against 44.4 ps, open | sign-off, both kits |
| Throughput | one ADC sample per 8 cycles, one output sample per 32 | 8 and 32 cycles | bench, workload run |
| Hit to commit pins | at most 4 cycles | 2 cycles (RTL assertion) | bench |
| Utilization and outline | 58% on 1.6:1, long side south | IHP 58.5%, 1.582:1; ASAP7 58.9%, 1.583:1 | `checks/floorplan.py --final` on both final layouts |
| Signal layers | IHP Metal1 to Metal5; ASAP7 M1 to M7 | routing checks pass | sign-off, both kits |
| SLVT share, ASAP7 | at most 32% | 13.5% | `checks/slvt.py` on the final layout |
| Static IR drop | 2% per rail | IHP 0.46% (VDD) and 0.45% (VSS); ASAP7 not judged (outer rails cut off), open | sign-off |
| Idle power | at most 15% of full load | IHP 18.8% (6.22 of 33.11 mW), open; ASAP7 18.7% (1.71 of 9.13 mW), open | `checks/power.py` on the final layouts, extracted parasitics, typical corner |
| One listener | at most 60% of full load | IHP 58.6%; ASAP7 57.0% | `checks/power.py`, as above |
| Full-load power | measured at the typical corner | IHP 33.11 mW; ASAP7 9.13 mW | `checks/power.py`, workload run |
| Flops behind clock gates | at least 92% | 99.2% on both kits | `checks/gating.py` on the final netlists |
| Operand isolation | every multiplier and tree | 11 of 11 checks pass on both kits | `checks/gating.py` |
| Scan | 8 chains balanced to one flop | 1,240 to 1,241 flops; all 8 chains shift intact on both final netlists | `checks/floorplan.py --final`, `checks/scan_shift.py` |
| Cells | about 29,000 (IHP), 46,000 (ASAP7) | 47,847 and 46,382 logic cells | synthesis of the final RTL |
| DRC and LVS | IHP clean, no waiver; ASAP7 no class beyond a stock block's | IHP: LVS clean; the DRC deck of run 4 had not finished at landing (run 1's layout had 0 markers). ASAP7: DRC passes (17,569 markers in 15 rules that stock blocks break too, on 36 of 160 windows); LVS opens on VDD and VSS from the grid, open | sign-off, both kits |
| Coverage | 90% of lines and branches | passes on both levels; 6 points unreached (sign-off's list) | sign-off's coverage check, final runs |

The cell estimate for IHP was not met: the kit has no full-adder cell and
synthesis maps for speed, so the same RTL takes 1.6 times the estimate on
IHP, whatever the history depth (`runs/history_depth.rst`).

The block is one flat level on each kit, so there is no timing across a
hierarchy of partitions to check: sign-off times the whole netlist.

## RTL freeze

The RTL was frozen at commit `d602010`, after the second review's cases
(DR-12 to DR-15 in `doc/design_review.rst`). Both final layouts are built
from it. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit message. Coverage is part of CI
through `make bench-ihp` and `make bench-asap7`.

## Open items

Rows in `signoff/pending`, each with its figure and cause:

- `landfall_ihp:slack:setup/func/slow_1p08V_125C`: -0.139 ns from an
  arbiter register to an output-stream gate enable (run 4). Run 3 missed by
  33 ps on one register-port crossing only.
- `landfall_ihp:slack:hold/*`: -7.8 ps at the fast corner on one scan input.
- `landfall_ihp:electrical:capacitance/*`: 300.4 fF against 300 fF on one
  flop output.
- `landfall_ihp:clocks:port_skew/func/slow_1p08V_125C/clk`: 0.427 ns
  against 0.3 ns at the ADC input registers.
- `landfall_asap7:grid:connected/*`, `landfall_asap7:lvs:opens` and
  `landfall_asap7:ir:drop/*`: the outer rails have no via stacks; the grid
  script is fixed, the layout not yet rebuilt.
- `landfall_asap7:slack:hold/*`: 3 to 6 ps on four endpoints.
- `landfall_asap7:clocks:port_skew/func/SS/clk`: 49.5 ps against 44.4 ps,
  on a layout built before the port registers were held to the mean.

Outside the sign-off command:

- Idle power is 18.8% (IHP) and 18.7% (ASAP7) of full load, against at most 15%. The
  free-running part of the clock tree (the path to the clock entry and its
  balancing buffers, all `sg13g2_buf_16` on IHP) holds most of it: 5.5 of
  6.2 mW on IHP. A smaller buffer list for the tree is the next step.
- The ASAP7 clock tree has about 507 ps of insertion, and hold repair added
  5,473 buffers, mostly on scan hops.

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
| `make signoff` | both kits to GDS, then the whole sign-off of each level and the project's own checks on the final layouts |
| `make final-checks-ihp` | utilization and outline, scan shift, gating and isolation, and power ratios on the final IHP layout (ASAP7 alike, with the SLVT share) |
| `python3 runs/pictures.py KIT DB GDS PREFIX` | layout and congestion pictures of a routed run |

A stage reruns only when the content of its inputs changes. `build/` is a
scratch folder and may be a link to a cache folder.
