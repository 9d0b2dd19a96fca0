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

Both layouts were built again from commit `26aea3e` on a new machine
(`make flow-ihp-final`, `make flow-asap7-final`, at the same thread counts)
and came out identical: the same repair counts at every stage and layout,
congestion and unit pictures equal byte for byte to the committed ones.
`make release-ihp` and `make release-asap7` then ended in SIGNOFF PASS in
release runs (`signoff run --release`, which allows nothing open):
`landfall_ihp` with 30 checks passed and `landfall_asap7` with 29, each
with the record check (every main figure within 2% of `runs/signoff.csv`)
and the rebuilt check (the committed views equal a fresh build).

### Targets

Every figure below is from those release runs of IHP run 9 and ASAP7
run 5, or from the project's own checks in the same `make release-KIT`
run (`runs/release_1_2.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, IHP | 180 MHz, setup at slow, hold at fast | setup +0.040 ns, hold +0.086 ns | IHP release run |
| Core clock, ASAP7 | 1.125 GHz | setup +79.6 ps at SS, hold +5.1 ps at FF | ASAP7 release run |
| Shift mode | 25 MHz (IHP), 100 MHz (ASAP7), hold at both corners | met at every corner on both kits | release runs |
| Port budgets | ADC in 40%, stream out 40%, AGC out 55%, register port 50% | in the SDC, counted from the mean clock arrival; sign-off's sdc and constrained checks pass | release runs |
| Port skew | 300 ps (IHP), 5% of the period (ASAP7) of the mean | IHP 0.152 ns (slow); ASAP7 32.8 ps (SS) | release runs |
| Throughput | one ADC sample per 8 cycles, one output sample per 32 | 8 and 32 cycles | bench in the release runs |
| Hit to commit pins | at most 4 cycles | 2 cycles (RTL assertion) | bench in the release runs |
| Outline | at most 1,990,000 um2 (IHP), 15,250 um2 (ASAP7) | 1,979,882 um2; 15,153 um2 | release runs, goals |
| Utilization and outline | 58% on 1.6:1, long side south | IHP 58.9%, 1.592:1; ASAP7 57.7%, 1.586:1 | `checks/floorplan.py --final` |
| Signal layers | IHP Metal1 to Metal5; ASAP7 M1 to M7 | routing checks pass | release runs |
| SLVT share, ASAP7 | at most 32% | 12.9% | `checks/slvt.py` |
| Static IR drop | 2% per rail | IHP 0.329% (VDD) and 0.325% (VSS); ASAP7 1.06% (VDD, 7.44 mV) and 1.03% (VSS) | release runs, feed points at both ends of each top strap |
| Idle power | at most 15% of full load | IHP 10.5% (2.568 of 24.36 mW); ASAP7 10.9% (0.762 of 6.994 mW) | `checks/power.py`, extracted parasitics, typical corner |
| One listener | at most 60% of full load | IHP 55.2% (13.44 mW); ASAP7 52.2% (3.654 mW) | `checks/power.py` |
| Full-load power | measured at the typical corner | IHP 24.36 mW; ASAP7 6.994 mW | `checks/power.py` |
| Flops behind clock gates | at least 92% | 99.2% on both kits | `checks/gating.py` |
| Operand isolation | every multiplier and tree | 11 of 11 checks pass on both kits | `checks/gating.py` |
| Scan | 8 chains balanced to one flop | 1,244 to 1,245 flops; all 8 chains shift intact on both final netlists | `checks/floorplan.py --final`, `checks/scan_shift.py` |
| Cells | about 29,000 (IHP), 46,000 (ASAP7) | 47,923 and 46,646 logic cells | release runs, size |
| DRC and LVS | IHP clean, no waiver; ASAP7 no class beyond a stock block's | IHP: 0 markers in the KLayout deck's 590 main rules, LVS clean. ASAP7: DRC passes (17,432 markers in 15 rules that stock blocks break too, on 36 of 160 windows); its LVS check passes, though the kit has no LVS deck, so the GDS metal is traced to the cell pins and no device is extracted | release runs |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.0% of branches on both levels | release runs |
| Mutants | 85% caught, 70% in control logic | 29 of 30 and 19 of 20 on both kits | release runs |
| Hand-off views | LEF, Liberty at three corners, netlists, SPEF, SDC per mode | all written; `checks/views.py` passes on both kits, and the committed views equal a fresh build | `make views`, release runs |

The release runs were repeated at `12463ea`, which adds the bench case
`replay_relock`, on both layouts built again and identical: both ended in
SIGNOFF PASS with every figure above unchanged, but ASAP7's mutants, 28 of
30 and 19 of 20, since survivor 31 was left undecided
(`runs/release_1_2.rst`, Bench case `replay_relock`).

The release runs leave out IHP's extra DRC rules, as sign-off does for a
release of over 10,000 cells; the whole sign-off run of IHP run 9 ran them
with 0 markers. Neither kit's density was checked.

The cell estimate for IHP was not met: the kit has no full-adder cell and
synthesis maps for speed, so the same RTL takes 1.6 times the estimate on
IHP, whatever the history depth (`runs/history_depth.rst`).

The block is one flat level on each kit, so there is no timing across a
hierarchy of partitions to check: sign-off times the whole netlist.

### Release 1.0

Release 1.0 handed IHP run 6 and ASAP7 run 3 to chip integration with
their views, and both levels ended in SIGNOFF PASS in release runs at
commit `8bf4ff9`. Its figures are in `runs/release_1_0.rst` and its runs
in `runs/final_clock.rst`; the run table is `runs/README.rst`.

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
views of both ECO levels are in `views/ihp-eco1` and `views/asap7-eco1`.

Release 1.2 no longer needs the release 1.1 ECO: `eco/release_1_1.patch` is
part of `rtl/` and `tb/`, and the levels `landfall_ihp_eco1` and
`landfall_asap7_eco1` have left the build and CI. The patch, the ECO stage
(`flow/eco.mk`, `flow/eco_markers.py`, `flow/scripts/eco*`), the ECO
levels' configurations and their views stay in the tree and run at commit
`c5fcec3`.

After release 1.2 the bench gained the case `replay_relock` in the second
`replay` run of both levels, with no change to the RTL or the layouts: an
802.15.4 lock runs out of boundaries while its branch catches up on its
history after a failed BLE check, and the next lock must come on the phase
of the sample after that boundary. It catches the branch's `SETTLE` set
to 3, which every earlier run passed.

## RTL changes

The RTL was frozen at commit `d602010`, after the second review's cases
(DR-12 to DR-15 in `doc/design_review.rst`), and changed since only for
DR-16 (release 1.1) and DR-17 to DR-19 (release 1.2), each with its reason
and its failing test in the commit message. Coverage is part of CI through
`make bench-ihp` and `make bench-asap7`.

## Build commits

Both release 1.2 layouts are built by the flow of this commit, ASAP7 run 5
on 9 threads and IHP run 9 on 8. Side by side on one machine, IHP took 55
minutes from synthesis to GDS and ASAP7 105 (`runs/release_1_2.rst`). IHP
run 8 was built with the flow's hold margin at 0.08 ns and on 5 threads,
otherwise as IHP run 9. Release 1.0's layouts are built at `8bf4ff9`.

## Open items

`signoff/pending` is empty. These stay open in release 1.2:

- The IHP layout of release 1.2 is IHP run 9, signed off after IHP run 8 missed hold; its hold margin in the flow is 0.15 ns, where earlier runs used 0.08 ns.
- The release runs leave mutant survivors 2 and 92 on both kits; the
  ASAP7 release run proved its survivor 31 of the `--record` run (bit 0 of
  a frame limit that is always even) equivalent. Survivor 92
  (`held_age_valid` set during reset) changes no output, since the
  held-hit flag, reset with it, masks it until the first cycle after
  reset clears it; this was judged by reading the release 1.2 RTL.
  Survivor 2 (`restart_settle[0]` stuck at 0 in the arbiter) was judged
  to change no output by reading the RTL and by a simulation with an
  added probe in earlier releases, not by a proof, and was not judged
  again on the release 1.2 RTL. The ASAP7 release run at `12463ea` left
  survivor 31 undecided, so ASAP7 caught 28 of 30 there.
- ASAP7 hold is met by +5.1 ps at FF, after hold repair inserted 7,459
  buffers after the clock tree and 72 at global route, most of them on
  scan hops.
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
- The bench's 12 runs took 50 s (IHP) and 54 s (ASAP7) in the release
  runs at `12463ea`, 45 s and 42 s in CI on a clean clone of it, and 70 s
  on both levels in CI on a clean clone of `b6aca3a`, against the
  command's guide of 40 s.
- IHP's clock tree spreads the register arrivals over 0.887 ns (IHP run
  9). Port skew (0.152 ns) is met by moving the port registers' gates, not
  by a better balanced tree.
- The flow's own final report extracts the layout once, with the kit's one
  rule file, and reads that SPEF at both of IHP's corners, so its
  fast-corner hold is optimistic. Sign-off extracts and times each corner
  itself.
- The frozen RTL repeats code: `duplicates` on `rtl/` lists 101 pairs of
  places (96 alike by shape alone, 86 of those marked boilerplate), among
  them the carry-save compressor of the downconverter and the channel
  filter, and the radix-4 Booth digit coding is written out in each of
  the downconverter, the channel filter and the BLE discriminator. They
  stay while the RTL is frozen.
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
