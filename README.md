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

![IHP SG13G2 layout of the release 1.2 RTL after detailed routing](runs/ihp/layout.png)

*IHP SG13G2, release 1.2 RTL, run 9 after detailed routing: 1775.5 x 1115.1 um outline, 58.9% utilization, pins on the south edge.*

![ASAP7 layout of the release 1.2 RTL after detailed routing](runs/asap7/layout.png)

*ASAP7, release 1.2 RTL, run 5 after detailed routing: 155.0 x 97.7 um outline, 57.7% utilization, pins on the south edge.*

## Status

Release 1.2 mends three faults of the release 1.1 RTL (DR-17 to DR-19 in
`doc/design_review.rst`) and lays both kits out again from the mended RTL,
which now holds the DR-16 fix of release 1.1 too. The ASAP7 layout of
release 1.2 (ASAP7 run 5) ends in SIGNOFF PASS (`landfall_asap7`, 28 checks passed, at setup +79.6 ps at SS and hold +5.1 ps at FF), after one threshold swap by the flow's new slew step. IHP run 8 met setup
(+0.031 ns) but missed hold by 0.041 ns at the fast corner on two scan
hops, and IHP run 9, with the flow's hold margin raised to 0.15 ns, ends in SIGNOFF PASS (`landfall_ihp`, 29 checks passed, the kit's extra DRC rules included) at setup +0.040 ns and hold +0.086 ns. The runs are in `runs/release_1_2.rst`.

| Figure | Specification | ASAP7 run 5 | IHP run 8 | IHP run 9 |
|---|---|---|---|---|
| Setup, slow corner | at least 0 | +79.6 ps | +0.031 ns | +0.040 ns |
| Hold, fast corner | at least 0 | +5.1 ps | -0.041 ns | +0.086 ns |
| Die area | at most 15,250 um2 (ASAP7), 1,990,000 um2 (IHP) | 15,153 um2 | 1,979,882 um2 | 1,979,882 um2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | slack and clocks only | SIGNOFF PASS, 29 passed |

ASAP7 run 5 also passes the project's own checks on its final layout (`make final-checks-asap7`): 57.7% utilization, 8 scan chains of 1,244 to 1,245 flops that shift intact, 99.2% of flops gated, idle 10.9% and one listener 52.2% of 6.994 mW, SLVT 12.9%. IHP run 9 passes the same checks: 58.9%, idle 10.5% and one listener 55.2% of 24.36 mW.

The tables below are release 1.0's, as signed off at commit `8bf4ff9`
(`runs/release_1_0.rst`), and stay as the record of IHP run 6 and ASAP7
run 3.

### Release 1.0

Release 1.0 handed both layouts to chip integration with their views. Both
levels ended in SIGNOFF PASS in a release run (`signoff run --release`, which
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
| 1.2 | this commit | DR-17 to DR-19 mended in the RTL, which now holds the DR-16 fix; new layouts of both kits (ASAP7 run 5, IHP run 9) with the flow's outline growth one point lower, ASAP7's views, the bench cases `frame_ends` and `replay_offset` and the reset race check (`runs/release_1_2.rst`) |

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

Release 1.2 no longer needs the release 1.1 ECO: `eco/release_1_1.patch` is
part of `rtl/` and `tb/`, and the levels `landfall_ihp_eco1` and
`landfall_asap7_eco1` have left the build and CI. The patch, the ECO stage
(`flow/eco.mk`, `flow/eco_markers.py`, `flow/scripts/eco*`), the ECO
levels' configurations and their views stay in the tree and run at commit
`c5fcec3`.

## RTL changes

The RTL was frozen at commit `d602010`, after the second review's cases
(DR-12 to DR-15 in `doc/design_review.rst`), and changed since only for
DR-16 (release 1.1) and DR-17 to DR-19 (release 1.2), each with its reason
and its failing test in the commit message. Coverage is part of CI through
`make bench-ihp` and `make bench-asap7`.

## Build commits

Both release 1.2 layouts are built by the flow of this commit, ASAP7 run 5
on 9 threads and IHP run 9 on 8. IHP run 8 was built with the flow's hold
margin at 0.08 ns and on 5 threads, otherwise as IHP run 9. Release 1.0's
layouts are built at `8bf4ff9`.

## Open items

`signoff/pending` is empty. These stay open in release 1.2:

- The IHP layout of release 1.2 is IHP run 9, signed off after IHP run 8 missed hold; its hold margin in the flow is 0.15 ns, where earlier runs used 0.08 ns.
- The release 1.2 bench with mutants leaves survivors 2 and 92 on IHP
  (bench run with mutants and coverage on the mended RTL) and 2, 31 and 92
  on ASAP7 (its sign-off). Survivor 2 (`restart_settle[0]` stuck at 0 in
  the arbiter) and survivor 92 (`held_age_valid` reset to 1) change no
  output, since no hit can arrive in the one cycle where the flag alone
  decides and the held-hit flag masks the other. Survivor 31 forces bit 0
  of a frame limit that is always even. These were judged by reading the
  RTL and by simulation with an added probe in earlier releases, not by a
  proof, and were not judged again on the release 1.2 RTL.
- ASAP7 hold is met by +5.1 ps at FF, after hold repair at the clock tree
  inserted about 7,500 buffers (the repair's own count printed 8) and 72
  more at global route, most of them on scan hops.
- ASAP7 run 5's slew at FF was 0.1 ps over the 320 ps limit on two loads of
  one 124-pin net. The flow's final stage now swaps such a driver to the
  next faster threshold (`flow/scripts/slew_eco.tcl`), which changed one
  buffer to SLVT and no wire.
- A hold repair on IHP's routed database was tried and left out: a second
  router session on the routed layout stopped on a pin-access wire
  (DRT-1010) and, with the port nets routed again, met 409,331 markers
  after its first pass (`runs/release_1_2.rst`).
- `checks/reset_race.py` simulates a synthesized netlist of the register
  port alone, with ideal clocks and a fixed wire load, not the routed
  netlist, and checks no pulse width. On ASAP7 the two windows of release
  1.1's race only touch.
- The timing models read the `agc_ctrl` clock-to-output later than the
  flat timing at the slow corner, because they lump the outputs' long
  internal wires into the buffers' load. The views check allows 5% of the
  period, and the integration notes ask the chip for a hold margin on the
  outputs.
- The bench's 12 runs took 41 s (IHP) and 51 s (ASAP7) on a loaded
  machine, against the command's guide of 40 s.
- The ECO stage of release 1.1 and its records (`runs/eco_1_1.rst`) stay
  as they were; it runs at `c5fcec3` and not on the release 1.2 RTL.

No row is a fault of the `signoff` command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation (floorplan, clocking, budgets), design review |
| `model/` | bit-exact Python model, its tests, the generators of the RTL tables and of the bench cases |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/` holds the only kit-specific file, the clock gate |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.1 patch of the release 1.0 RTL and bench, now part of `rtl/` and `tb/`; outside the build (see Releases) |
| `tests/cases/` | bench cases written by the model, and the bad inputs of the project's own checks |
| `constraints/` | SDC for each kit and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each kit; the release 1.1 ECO stage (`flow/eco.mk`, `flow/eco_markers.py`, `flow/scripts/eco*`) stays outside the build |
| `checks/` | the project's own checks: floorplan and scan targets, four-state simulation, register port reset race, gating and isolation, scan shift, power ratios |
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
database, the floorplan and scan check, the four-state simulation, the
checks' self-test and the register port's reset race on both kits, then
`signoff run --only lock,design,bench,mutants,coverage` on each level.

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
| `make reset-race-ihp` | the register port's netlist with its delays, `cfg_rst_n` falling in steps across the request edge (`checks/reset_race.py`; ASAP7 alike) |

A stage reruns only when the content of its inputs changes. `build/` is a
scratch folder and may be a link to a cache folder.
