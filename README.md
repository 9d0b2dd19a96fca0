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

*IHP SG13G2, final RTL, run 6 after detailed routing: 1774 x 1119 um core, 57.7% utilization, pins on the south edge.*

![ASAP7 layout of the final RTL after detailed routing](runs/asap7/layout.png)

*ASAP7, final RTL, run 3 after detailed routing: 155.2 x 98.0 um outline, 57.2% utilization, pins on the south edge.*

## Status

Release 1.0 hands both layouts to chip integration with their views. Both
levels end in SIGNOFF PASS in a release run (`signoff run --release`, which
allows nothing open): `landfall_ihp` on IHP run 6 and `landfall_asap7` on
ASAP7 run 3, at commit `8bf4ff9`, with `signoff/pending` empty. The record
check found every main figure within 2% of `runs/signoff.csv`, and the
rebuilt check found the committed views equal to a fresh build. The views
and how to use them are in `doc/integration.rst`.

Every figure below is from the release 1.0 runs at commit `8bf4ff9`
(`runs/release_1_0.rst`): sign-off's release run of each level, the
project's own checks on the same final layouts (`make release`), or the
bench inside sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, IHP | 180 MHz, setup at slow, hold at fast | setup +0.064 ns, hold +0.032 ns | IHP release sign-off |
| Core clock, ASAP7 | 1.125 GHz | setup +45.7 ps at SS, hold +4.1 ps at FF | ASAP7 release sign-off |
| Shift mode | 25 MHz (IHP), 100 MHz (ASAP7), hold at both corners | met at every corner on both kits | release sign-off, both kits |
| Port budgets | ADC in 40%, stream out 40%, AGC out 55%, register port 50% | in the SDC, counted from the mean clock arrival; sign-off's sdc and constrained checks pass | release sign-off, both kits |
| Port skew | 300 ps (IHP), 5% of the period (ASAP7) of the mean | IHP 0.143 ns (slow); ASAP7 19.5 ps (SS) | release sign-off, both kits |
| Throughput | one ADC sample per 8 cycles, one output sample per 32 | 8 and 32 cycles | bench in the release sign-off |
| Hit to commit pins | at most 4 cycles | 2 cycles (RTL assertion) | bench in the release sign-off |
| Outline | at most 1,990,000 um2 (IHP), 15,250 um2 (ASAP7) | 1,984,983 um2; 15,211 um2 | release sign-off, goals |
| Utilization and outline | 58% on 1.6:1, long side south | IHP 57.7%, 1.586:1; ASAP7 57.2%, 1.583:1 | `checks/floorplan.py --final`, release run |
| Signal layers | IHP Metal1 to Metal5; ASAP7 M1 to M7 | routing checks pass | release sign-off, both kits |
| SLVT share, ASAP7 | at most 32% | 13.5% | `checks/slvt.py`, release run |
| Static IR drop | 2% per rail | IHP 0.36% (VDD) and 0.34% (VSS); ASAP7 1.11% (VDD, 7.8 mV) and 1.00% (VSS) | release sign-off, feed points at both ends of each top strap |
| Idle power | at most 15% of full load | IHP 10.5% (2.551 of 24.3 mW); ASAP7 10.7% (0.749 of 6.998 mW) | `checks/power.py`, release run, extracted parasitics, typical corner |
| One listener | at most 60% of full load | IHP 54.9% (13.34 mW); ASAP7 52.4% (3.668 mW) | `checks/power.py`, release run |
| Full-load power | measured at the typical corner | IHP 24.3 mW; ASAP7 6.998 mW | `checks/power.py`, release run |
| Flops behind clock gates | at least 92% | 99.2% on both kits | `checks/gating.py`, release run |
| Operand isolation | every multiplier and tree | 11 of 11 checks pass on both kits | `checks/gating.py`, release run |
| Scan | 8 chains balanced to one flop | 1,240 to 1,241 flops; all 8 chains shift intact on both final netlists | `checks/floorplan.py --final`, `checks/scan_shift.py`, release run |
| Cells | about 29,000 (IHP), 46,000 (ASAP7) | 47,847 and 46,380 logic cells | release sign-off, size |
| DRC and LVS | IHP clean, no waiver; ASAP7 no class beyond a stock block's | IHP: 0 markers in the KLayout deck's 590 main rules, LVS clean. ASAP7: DRC passes (17,454 markers in 15 rules that stock blocks break too, on 36 of 160 windows); its LVS check passes, though the kit has no LVS deck, so the GDS metal is traced to the cell pins and no device is extracted | release sign-off, both kits |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.9% of branches on both levels | release sign-off |
| Mutants | 85% caught, 70% in control logic | IHP 28 of 30 and 19 of 20; ASAP7 27 of 30 and 19 of 20 | release sign-off |
| Hand-off views | LEF, Liberty at three corners, netlists, SPEF, SDC per mode | all written; `checks/views.py` passes on both kits, and the committed views equal a fresh build | `make views`, release sign-off |

The release run leaves out IHP's extra DRC rules, as sign-off does for a
release of over 10,000 cells; the sign-off of IHP run 6 ran them with 0
markers. Neither kit's density was checked.

The cell estimate for IHP was not met: the kit has no full-adder cell and
synthesis maps for speed, so the same RTL takes 1.6 times the estimate on
IHP, whatever the history depth (`runs/history_depth.rst`).

The block is one flat level on each kit, so there is no timing across a
hierarchy of partitions to check: sign-off times the whole netlist.

The runs behind these layouts are in `runs/final_clock.rst` (IHP runs 5
and 6, ASAP7 runs 2 and 3) and the release run in `runs/release_1_0.rst`,
with the run table in `runs/README.rst`. `runs/signoff.csv` holds the
recorded figures of both levels, against which the release run was
compared.

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | `8bf4ff9` | IHP run 6 and ASAP7 run 3 as signed off, from the RTL frozen at `d602010`, with hand-off views (`make views`), their check (`checks/views.py`), the integration notes and a release sign-off run of both levels |
| 1.1 | `c5fcec3` | a disabled listener drops its AGC hold (DR-16), as a functional ECO on both release 1.0 layouts: the IHP second ECO layout (ninth attempt) and the ASAP7 ECO layout (seventh attempt) as signed off, with their views (`runs/eco_1_1.rst`) |

Release 1.0 changed no RTL and no layout. It added the views and their
check, listed the committed views under `[[rebuilt]]` so that every
sign-off run compares them with a fresh build, copied in the locked
outline goals, took out the ECO script that never completed a run, and
added the unit placement pictures (`doc/implementation.rst`, Unit
placement). The commits after `8bf4ff9` add the run records and
documents and a CI check of the integration notes' tables. None of them
changes what the layouts, the views or sign-off read. `.ci/run` passed on a
clean clone of `79ab307` with an empty `HOME` in 28 minutes
(`runs/release_1_0.rst`, CI).

Release 1.1 fixes DR-16 (`doc/design_review.rst`): a listener disabled
while its hold line was high kept the hold high for as long as it stayed
disabled. The specification now fixes the cycle at which the hold falls
(`doc/interface.rst`, the `CTRL` rows), the fix is a patch in `eco/` that
`make` applies to a copy of the frozen RTL and bench, and three new bench
cases fail on the frozen RTL and pass on the patched one at both kits'
clocks. With the new bench, release 1.0's mutant survivor 15 is caught. The
ECO stage (`make eco-ihp`, `make eco-asap7`) copies the changed logic into
each base's routed database and routes only the nets it touched, with every
other wire held, as the flow variant `eco1`. Each ECO level has its own
sign-off configuration (`signoff/landfall_KIT_eco1.toml`) with a `[frozen]`
table and goals on cells added, moved and resized and nets rerouted.

Both ECO levels end in SIGNOFF PASS (`runs/eco_1_1.rst`), with pins, their
order, the outline and the clock tree unchanged and no cell of the base
moved or resized. `landfall_asap7_eco1` (29 checks passed) adds 63 cells,
sweeps 40 and reroutes 439 nets, with setup +45.4 ps and hold +4.3 ps.
`landfall_ihp_eco1` adds 113 cells (79 of logic, 5 fanout splits and 29
buffers on long connections), sweeps 44 and reroutes 569 nets, with setup
+0.064 ns and hold +0.030 ns, as in release 1.0 to within 2 ps. The first
IHP ECO layout had missed setup by 1.107 ns, since its copied cones sat
next to their registers and hung long branches on weak gates of the base.
The stage now places IHP's new cells in groups at the median of their
outside pins and buffers every new load over 150 um from its driver. The
views of both ECO levels are in `views/ihp-eco1` and `views/asap7-eco1`,
and the table of targets above is release 1.0's.

## RTL freeze

The RTL was frozen at commit `d602010`, after the second review's cases
(DR-12 to DR-15 in `doc/design_review.rst`). Both final layouts are built
from it. A later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit message. Coverage is part of CI
through `make bench-ihp` and `make bench-asap7`.

## Build commits

Both layouts are built by the flow of this commit. IHP run 6 was built
three times, the last on a new machine, with the same logs and pictures.
ASAP7 run 3 was built twice to global route with the same figures, and
once through detailed routing to GDS.

## Open items

`signoff/pending` is empty, and the release runs allowed nothing open.
Outside the sign-off command, these stay open in release 1.0:

- In release 1.0 the RTL keeps `hold_ble` (and `hold_zigbee`) high while
  its listener is disabled, and drops it only when the listener is enabled
  again. The specification now says the hold falls at the disable (DR-16).
  Release 1.1 fixes it by an ECO, signed off on both kits; the integration
  notes give what a chip with release 1.0 can do about it.
- Three mutants survive the bench on both levels and a fourth on ASAP7
  (IHP 28 of 30, ASAP7 27 of 30, 19 of 20 in control logic on both).
  Survivor 2 (`restart_settle[0]` stuck at 0 in the arbiter) and survivor
  92 (`held_age_valid` reset to 1) change no output, since no hit can
  arrive in the one cycle where the flag alone decides and the held-hit
  flag masks the other. Survivor 31 on ASAP7 forces bit 0 of a frame limit
  that is always even. Survivor 15 (the BLE wake term held at 1) lets
  `hold_ble` fall one cycle earlier after BLE is enabled again while the
  hold is high, a cycle the specification does not fix, so no test asserts
  it. These were found by reading the RTL and by simulation with an added
  probe, not by a proof. On the patched sources of release 1.1 the IHP
  draw leaves survivors 2 and 92 only (`make bench-ihp-eco1`), and the
  first ASAP7 ECO sign-off run the same two.
- ASAP7 hold is met by +4.1 ps at FF, after hold repair inserted 7,422
  buffers at a 12 ps margin, most of them on scan hops.
- The IHP clock tree spreads its registers' arrivals over 1.04 ns
  (sign-off's clock skew), and the ASAP7 tree over 111 ps at SS. Port skew
  is met on IHP by moving the port registers' gates, not by a better
  balanced tree. The tree builder balances gated branches coarsely.
- The timing models read the `agc_ctrl` clock-to-output 0.13 ns (IHP) and
  27.5 ps (ASAP7) later than the flat timing at the slow corner, because
  they lump the outputs' long internal wires into the buffers' load. The
  views check allows 5% of the period, and the integration notes ask the
  chip for a hold margin on the outputs.
- The nine unit clock gates sit at the clock entry after placement, but
  the clock tree stage moves them into the core (`doc/implementation.rst`,
  Unit placement). Sign-off passes, gating checks included.
- The bench's 12 runs took 76 s (IHP) and 83 s (ASAP7) in the release
  runs, against the command's guide of 40 s. The release 1.1 bench adds
  about 4 s.
- The ECO stage's attempts grow the list of rerouted nets by a few each
  time (`runs/eco_1_1.rst`), and each runs the router's pin access for the
  whole die again. Holding wires as special nets is a workaround: the
  router checks new wires against them by spacing alone and refuses a net
  that changes from held to routed between two of its calls.
- The IHP ECO layout was finished from the stage's ninth attempt after the
  rule check between attempts changed to leave single-net via-pad markers
  to sign-off; `make eco-ihp` was not run again from the start after that
  change. Two runs of the same IHP stage scripts differed from their first
  attempt on (51 and 52 nets in the router's markers), so the stage may not
  rebuild that layout exactly; the cause was not found. The ASAP7 stage
  rebuilt the same DEF.

No row is a fault of the `signoff` command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation (floorplan, clocking, budgets), design review |
| `model/` | bit-exact Python model, its tests, the generators of the RTL tables and of the bench cases |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/` holds the only kit-specific file, the clock gate |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.1 patch of the frozen RTL and bench, applied by `make eco-src` to a copy |
| `tests/cases/` | bench cases written by the model, and the bad inputs of the project's own checks |
| `constraints/` | SDC for each kit and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each kit, and the ECO stage (`flow/eco.mk`, `flow/scripts/eco*`) |
| `checks/` | the project's own checks: floorplan and scan targets, four-state simulation, gating and isolation, scan shift, power ratios |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records, layout pictures and report excerpts |
| `views/` | hand-off views of each kit, written by `make views` |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), OpenSTA (`sta`, for the views check), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 and ASAP7 kits under `$PDK_ROOT`
and `$FLOW_HOME`, and Python 3 with NumPy.
`.ci/run` installs pytest.

## Commands

The test command, which CI runs, is `make ci`: the model's tests, the
integration notes' tables against the committed views, both kits through
global placement side by side, `signoff run --early` on each placed
database, the floorplan and scan check, the four-state simulation and the
checks' self-test, then `signoff run --only lock,design,bench,mutants,coverage`
on each level, the ECO levels of release 1.1 included.

| Command | What it does |
|---|---|
| `make model-test` | model tests |
| `make tables`, `make cases` | regenerate `rtl/lf_tables_pkg.sv` and `tests/cases/` from the model |
| `make bench-ihp` | bench, mutants and coverage on the IHP level (ASAP7 alike) |
| `make flow-ihp-dp` | IHP flow through detailed placement; stages `synth floorplan gp dp cts grt route final` |
| `make signoff` | both kits to GDS, their views and the views check, then the whole sign-off of each level and the project's own checks on the final layouts |
| `make release` | as `make signoff`, with `signoff run --release`, into `build/signoff/KIT-release` |
| `make views-ihp` | hand-off views of the final IHP layout in `build/views/ihp`, their check and its self-test (ASAP7 alike); `make views-ihp-update` copies the built LEF, Liberty and SDC to `views/ihp` |
| `make doc-tables` | the integration notes' generated tables against `views/` (`doc/pin_tables.py`) |
| `make final-checks-ihp` | utilization and outline, scan shift, gating and isolation, and power ratios on the final IHP layout (ASAP7 alike, with the SLVT share) |
| `python3 runs/pictures.py KIT DB GDS PREFIX` | layout and congestion pictures of a routed run |
| `python3 runs/units.py KIT DB PNG` | placed cells of a final layout coloured by unit |
| `make eco-src` | the frozen RTL and bench with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-ihp` | release 1.1 ECO of the IHP layout: synthesis of the patched RTL, then the ECO stage on the base's final database (ASAP7 alike) |
| `make bench-ihp-eco1` | bench, mutants and coverage of the IHP ECO level on the patched sources (ASAP7 alike) |
| `make signoff-ihp-eco1` | views and whole sign-off of the IHP ECO level (ASAP7 alike); `make signoff` runs the base and ECO levels of both kits |
| `openroad -python runs/eco_picture.py START FINAL PNG` | cells added and nets rerouted by an ECO |

A stage reruns only when the content of its inputs changes. `build/` is a
scratch folder and may be a link to a cache folder.
