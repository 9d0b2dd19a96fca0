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

LAYOUT_PICTURE

## Status

The design is not signed off. STATUS_TEXT

TARGET_TABLE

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
