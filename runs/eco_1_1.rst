Release 1.1 ECO
===============

Release 1.1 fixes DR-16: a listener disabled while its hold line was high
kept the hold high for as long as it stayed disabled. The fix changes three
RTL files (``lf_ble_branch``, ``lf_zigbee_branch`` and the top, which
passes each chain's enable to its branch), and goes into the routed
databases of IHP run 6 and ASAP7 run 3 as a functional ECO. The frozen RTL,
bench and flow stay as they are, so ``make`` still builds release 1.0, and
both base levels were rebuilt for this run from the committed flow: the
ASAP7 router's passes ended with the markers of run 3 (10,931, 1,041, 546,
18, 6, 6, 0), and the IHP router's with 0 as in run 6.

The patch (``eco/release_1_1.patch``) is applied to a copy of ``rtl`` and
``tb`` in ``build/eco/src``. ``make eco-KIT`` synthesizes the patched RTL
with the base's synthesis settings as the flow variant ``eco1``, then runs
the ECO stage (``flow/scripts/eco.py`` in ``openroad -python``) on the
base's ``6_final.odb`` and ends with the flow's own final report and GDS.

Changed logic
-------------

Register and gate names match between the synthesized netlist and the
layout, but gates and nets do not. The stage therefore simulates both
netlists on the same values at every register output and input port
(2,048 random bits a leaf, each 64-bit word with its own bias) and compares
every register's data and reset inputs, every clock gate's enable and every
output. Where a cone has at most 20 leaves the comparison is exact, over
every value of the leaves. On both kits 15 inputs changed, the ones that
the patch names: the BLE hold flop, the eight BLE window counters, the
three 802.15.4 state flops, the BLE decision gate's enable and the BLE and
802.15.4 unit enables.

Each changed input's cone is copied from the patched netlist gate by gate
until it reaches a net that the layout already carries (checked exactly
where the cone is small enough), synthesis's own buffers left out. Gates
left without loads are then swept. Sign-off's equivalence check proves the
result against the patched netlist.

=========================================  ===============  ===============
ECO analysis                               IHP              ASAP7
=========================================  ===============  ===============
Inputs compared                            20,660           10,740
Changed                                    15               15
Equal by simulation only (over 20 leaves)  837              827
Cells added (logic, fanout splits)         79, 5            63, 0
Cells swept                                44               40
Layout nets reused as cone inputs          86               82
Cut points matched by simulation only      2                2
=========================================  ===============  ===============

IHP's Liberty allows 8 loads a pin, so where every net that carries a
needed function was full, a buffer next to the new gates took over the
load nearest to them. ASAP7 has no fanout limit.

Placement and routing
---------------------

On ASAP7 the new cells start at their loads. On IHP they start in groups,
with buffers on the long connections (IHP second layout, below). Either way
they are legalized with every other cell locked, and no cell of the base
moved or changed size.

A second router session on a routed database routes every net again. On
the unchanged IHP base, one pass of ``detailed_route`` left 1,234 markers at
30% of the die, and the first try of this ECO left 5,887 after its first
pass. The stage therefore holds every net that it does not need to route:
each becomes special for the router, its shapes copied to fixed special
wiring, its wire detached and kept, its guides removed and its cell pins let
go, and all of it is put back after routing. The router then routes only
the touched nets (whose pins changed), their neighbours (nets with wires on
the two lowest layers within 2 um on IHP and 0.5 um on ASAP7 of a new cell,
which may block the new pins) and the nets found in an earlier attempt.

A held net is fixed for the router, which checks new wires against it by
spacing only. After each attempt a separate rule check of the whole die
(``drt::check_drc`` on a coarse grid, as sign-off runs it) lists markers
between a rerouted wire and a held one, and the next attempt routes those
held nets too. A router session refuses a held net that becomes a routed one
between two of its calls (DRT-0218 and DRT-0053 were seen), so each attempt
starts from the base database again.

The attempts of the first layouts on the rebuilt bases, at commit
``291a76a`` (markers are those of the rule check that involve a rerouted
wire):

=======  ===========================================  =================================
Attempt  IHP                                          ASAP7
=======  ===========================================  =================================
1        13 held nets in the router's markers         router clean; 42 held nets in
                                                      rule-check markers (172 markers,
                                                      124 in the base)
2        1 more, router                               16 more (140 markers)
3        2 more, router (two clock leaf nets)         9 more (132)
4        2 more, router, after a diode round          3 more (126)
5        router clean after two diode rounds; 19      2 more (125)
         held nets in rule-check markers
6        1 more, router                               1 more (124)
7        router clean; 2 held nets in rule-check      none beside rerouted wires (123
         markers (116 markers)                        markers, one fewer than the base)
8        router clean after two diode rounds; none    .
         beside rerouted wires (114 markers, as many
         as the base)
=======  ===========================================  =================================

Each attempt frees the held nets next to the last attempt's new wires, and
their new wires can meet other held nets, so the lists grew by fewer nets
each time. ASAP7 was clean after seven attempts and IHP after eight, the
last that the stage then allowed (twelve now). Each attempt takes about 9 minutes on IHP and 6
on ASAP7 on 7 threads, most of it in the router's pin access, which every
attempt runs again for the whole die. The rule check finds 114 markers in
the unchanged IHP base and 124 in the ASAP7 base, none of them on a net
that the ECO touches; sign-off judges its own tiles.

``runs/asap7/eco1.png`` shows the final ASAP7 ECO layout
(``runs/eco_picture.py``): the new cells in red, in three groups at the BLE
branch, the 802.15.4 branch and the clock entry, and the 396 nets whose
wiring changed in cyan, over the base's cells in grey. The IHP picture is
of the second layout.

==========================================  ==============  ==============
ECO layouts at ``291a76a``                  IHP (first)     ASAP7
==========================================  ==============  ==============
Cells added (logic and splits, diodes)      84, 7           63, 0
Cells removed                               44              40
Touched nets (pins changed)                 194             167
Neighbours routed again                     138             217
Held nets routed again after markers        40              73
Diode rounds                                2               0
==========================================  ==============  ==============

DRT-1010
--------

An earlier second router session had stopped on diagonal pin-access wires
of four south-edge port nets (``runs/ihp_second_pass.rst``). Its logs were
not kept. We decoded every signal wire of both rebuilt bases and found no
segment that is neither horizontal nor vertical, and no router session of
this ECO raised DRT-1010. That earlier database was built before the port
registers' clock buffering moved ahead of routing (``post_cts.tcl``), which
changed the port nets' access, so the cause could not be looked at again.

Sign-off
--------

The first ECO layout of ASAP7 was built before the rule check between
attempts existed: one routing call, with the 217 neighbouring nets routed
and every other net held. Its whole sign-off run (``signoff run
signoff/landfall_asap7_eco1.toml``, at commit ``291a76a``'s configuration)
ended in SIGNOFF FAIL, with 27 checks passed and two failed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 139 s
   PASS  equiv        5 of 5 items passed, 203 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  drc          3 of 5 items passed, 864 s
           fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
   FAIL  routing      5 of 12 items passed, 950 s
           fail rules/Corner_Spacing/M3: 32 in .../routing/violations.txt ...
   SIGNOFF FAIL landfall_asap7_eco1 (not signed off): 27 passed; failed: routing, drc

The markers lie between rerouted wires and held ones, which the router had
checked by spacing alone. This is what the rule check between attempts now
catches. Everything else held on that layout:

==========================  ================  ==================
Figure                      ASAP7 run 3       ASAP7 first ECO
==========================  ================  ==================
Setup slack (SS)            +45.7 ps          +45.3 ps
Hold slack (FF)             +4.1 ps           +4.4 ps
Power, workload             6.965 mW          6.968 mW
Cell area                   8,343.1 um2       8,345 um2
Cells added, removed        .                 63, 40
Cells moved, resized        .                 0, 0
Nets rerouted               .                 375
Frozen pins, order,         .                 0 changes
outline, clock tree
Equivalence with the        .                 pass
patched netlist
Mutants, survivors          27 of 30          pass; survivors 2 and 92
==========================  ================  ==================

The mutant draw on the patched RTL of the IHP level (``make
bench-ihp-eco1``) left survivors 2 and 92 only: the new bench kills release
1.0's survivor 15.

The final ECO layouts, which the rule check found clean, were then signed
off whole (``signoff run signoff/landfall_KIT_eco1.toml --record``) after
``make views-KIT-eco1``, whose views check passed on both (13 of 13 items,
and its self-test 2 of 2). The routing check passed on both.

IHP misses setup by 1.107 ns at the slow corner, on 55 endpoints with
8.68 ns in all:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 199 s
           fail setup/func/slow_1p08V_125C: -1.1068 ns (at least 0), u_zigbee.rst_local$_DFF_P_/Q
           to clock_entry[7].unit_enable$_DFF_P_/D; 55 of 20226 endpoints miss, by 8.681 ns in all

ASAP7 ends in SIGNOFF PASS, with the base levels' bars and the ECO's goals:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 106 s
   PASS  frozen       4 of 4 items passed, 118 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS landfall_asap7_eco1: 29 passed; not applicable: macros, antenna, levels, faults, record

==========================  ================  ==================  ==================
Figure                      ASAP7 run 3       ASAP7 ECO           IHP first ECO
==========================  ================  ==================  ==================
Setup slack                 +45.7 ps          +45.4 ps            -1.107 ns
Hold slack                  +4.1 ps           +4.3 ps             met
Power, workload             6.965 mW          6.968 mW            .
Cells added, removed        .                 63, 40              91, 44
Cells moved, resized        .                 0, 0                .
Nets rerouted               .                 439                 .
Equivalence, frozen         .                 pass, pass          pass, pass
Mutant survivors            2, 15, 31, 92     2, 92               2, 92 (bench run)
Verdict                     SIGNOFF PASS      SIGNOFF PASS        SIGNOFF FAIL
==========================  ================  ==================  ==================

The record check had no row for the new level, and the run wrote its
figures to ``runs/signoff.csv``. The IHP run was still in its DRC and
mutant checks when this record was written; its row is not kept, since the
run fails on setup, and the IHP figures left blank were not read. The IHP
cells added and removed are the stage's own count (``eco.json`` and
``runs/eco_picture.py``).

The worst IHP path runs from the 802.15.4 branch to the unit enables at the
clock entry. The new cone of each unit enable sits next to its flop, and
its inputs are nets of the base in the branch, about 0.5 mm away. Two of
them are driven by ``sg13g2_nor2_1`` and ``sg13g2_nor3_1``, which now drive
129 fF and 104 fF with slews of 1.6 and 2.0 ns:

.. code-block:: text

   8  107.7395  0.5548  0.5233  3.7099 v fanout28025/X (sg13g2_buf_1)
   5  129.1120  1.6483  1.5106  5.2205 ^ _100162_/Y (sg13g2_nor2_1)
   7   88.8838  0.5776  0.8194  6.0399 v _100164_/Y (sg13g2_inv_2)
   3  103.9007  2.0146  1.6306  8.0081 ^ _109194_/Y (sg13g2_nor3_1)
   1    6.0011  0.3266  0.4467  8.4548 v eco1_8/Y (sg13g2_nor3_1)

The stage put every new cell next to the register that it feeds, so each
reused net of the base got a branch to the clock entry. The ASAP7 paths
were short enough that its slack held.

IHP second layout
-----------------

In the first IHP layout 81 nets of the base carried a new load, and 40 of
those loads lay more than 100 um from their driver (up to 0.88 mm). The
three base nets on the failing paths grew from 9 to 712 um, 43 to 712 um and
54 to 790 um of half-perimeter. We read the base's routed timing (the
flow's own parasitics) at the drivers of the reused nets: none had less than
0.80 ns of setup slack, and a branch of 0.5 mm costs a ``_1`` gate well over
1 ns.

Two changes went into the stage, for IHP only:

- The new cells that new nets join form groups (five here), and each group
  starts at the median of the pins outside it, so that the cone's own
  wiring is short. A fanout split starts where the load that it took over
  was.
- Each new load more than 150 um from its driver, on a base net or a new
  one, moves to a new ``sg13g2_buf_4`` beside the driver (29 here). A
  branch of 150 um costs a weak gate about 0.3 ns at the slow corner.

A first try placed each new cell at the median of its own pins. The chains
then spread along their routes, with a buffer at every long hop, and
``clock_entry[7].unit_enable`` came out 0.15 ns worse than in the base at
placement (estimated parasitics, slow corner). Groups placed at one point
left every endpoint's estimated slack as in the base (worst +0.12 ns in
both, ``clock_entry[7].unit_enable`` +0.41 ns against +0.23 ns). Before the
split rule, a split moved with its group, and its base load's path ran
through two new buffers (``clock_entry[8].unit_enable`` -0.09 ns
estimated).

The stage at commit ``c5fcec3`` added 113 cells (79 logic, 5 splits, 29
buffers) and swept 44. It touched 223 nets and routed 305 neighbours again,
and the attempts added 75 held nets:

=======  ==================================================
Attempt  IHP second layout
=======  ==================================================
1        26 held nets in the router's markers, 25 of them
         signal nets, which the next attempt routes
2        2 more, router
3        1 more, router (a clock leaf net)
4        router clean after a diode round; 31 held nets in
         rule-check markers (146 markers)
5        5 more, router
6        router clean after a diode round; 9 more, rule
         check (125 markers)
7        router clean after a diode round; 1 more, rule
         check (116 markers)
8        1 more, router
9        router clean after a diode round; 116 markers,
         none beside rerouted wires
=======  ==================================================

The last two markers lie on one rerouted net each
(``u_zigbee.despreader.symbol[0]`` on Metal3 and
``u_zigbee.despreader.symbol_valid`` on Metal4), between the landing pads
of two vias of the net, 0.19 um and 0.13 um apart. The base has 114 markers
and every one of them is of that kind (100 on Metal2, 7 on Metal3, 6 on
Metal4, 1 on Metal1), for example ``net610`` between its Via3 and Via4 pads
on Metal4, and sign-off's DRC passed the base with all of them. The rule
check's script now leaves such markers to sign-off, and also leaves any
marker that the base has in the same place (``rd_seq[11]`` is one). The
stage had stopped on them. The rule was then run again on the ninth
attempt's report (it found nothing to free) and the flow's final report
and GDS were made from that attempt's database, which are the stage's last
steps. ``make eco-ihp`` was not run again from the start after this
change.

``runs/ihp/eco1.png`` shows this layout: the 113 new cells and 5 diodes in
red, in groups at the 802.15.4 branch, the BLE branch and the clock entry,
and the 521 nets whose wiring changed (by the picture script's count) in
cyan.

After ``make views-ihp-eco1``, whose views check passed (13 of 13 items,
and its self-test 2 of 2), the whole sign-off run of the second layout
(``signoff run signoff/landfall_ihp_eco1.toml -j 12 --record``) ended in
SIGNOFF PASS. Its check lines are in ``runs/ihp/eco1_signoff_summary.txt``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 123 s
   PASS  frozen       4 of 4 items passed, 160 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  lvs          8 of 8 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  drc          3 of 3 items passed, 2997 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS landfall_ihp_eco1: 30 passed; not applicable: macros, levels, faults, record

The DRC ran the deck's extra rules too, with 0 markers, so the four
single-net markers that the rule check left on rerouted nets are not
violations of the deck.

==========================  ================  ==================  ==================
Figure                      IHP run 6         IHP first ECO       IHP second ECO
==========================  ================  ==================  ==================
Setup slack (slow)          +0.064 ns         -1.107 ns           +0.064 ns
Hold slack (fast)           +0.032 ns         met                 +0.030 ns
Power, workload             24.19 mW          .                   24.20 mW
IR drop                     0.36%             .                   0.36% (4.3 mV)
Clock skew, port skew       1.04, 0.143 ns    .                   1.04, 0.141 ns
Cells added, removed        .                 84 and 7 diodes,    113 and 5 diodes,
                                              44                  44
Cells moved, resized        .                 .                   0, 0
Nets rerouted               .                 380                 569
DRC markers                 0                 .                   0
Mutants caught              28 of 30          .                   29 of 30 and 1
                                                                  proved equal
Verdict                     SIGNOFF PASS      SIGNOFF FAIL        SIGNOFF PASS
==========================  ================  ==================  ==================

The first layout's nets rerouted (380) is from a ``--only frozen`` run of
sign-off on it. The mutant draw listed survivors 2 and 92 and proved one of
them equivalent, which it had not done on the first layout's bench run. The
run wrote the level's figures to ``runs/signoff.csv``.

CI
--

``.ci/run`` passed on a clean clone of ``7fc96ed`` with an empty ``HOME``
in 40 minutes (2,429 s), the ECO levels' bench runs included.

What was not checked
--------------------

- The rule check between attempts uses the router's rules. Sign-off's
  KLayout deck ran on its own windows only on ASAP7, as for release 1.0.
- The IHP placement was judged with the flow's placement estimates of
  wire load at the slow corner. Hold was left to sign-off.
- Two runs of the same IHP stage differed from their first attempt on (51
  and 52 nets in the router's markers), and the cause was not found. The
  ASAP7 stage was run again after the IHP change and gave the same DEF as
  its signed-off layout (seven attempts with the same marker counts).
- ``make eco-ihp`` was not run again from the start after the rule check's
  change, so the IHP layout comes from the stage's ninth attempt and its
  last steps, run as described above.
- The bench's busy-branch scenes accept the second or third edge, since the
  ports do not show whether the branch is still working.
- The window of 640 cycles holds for the default history depth of 64; other
  depths were not run.
