ASAP7 trial placement
=====================

The trial ran the ASAP7 flow from synthesis through detailed placement with
the committed scripts, on 4 threads in a scratch folder. It fixed the outline
that every later ASAP7 run uses, because the flow derives the core from the
synthesized cell area and the run met timing at the slow corner with room to
spare. The build folder repeats it on the pinned 7 threads and gives the same
placement (worst slack 142.65 ps in both).

Outline
-------

The outline hook counts the synthesized cells with every plain flop as its
scan twin and sizes the core at 58% of that area, 1.6 times as wide as high.

::

  Outline: 46215 logic cells (9883 flops), 2357 buffers, 0 ties
  Outline: 7230 um2 of cells with scan flops, core 141.21 x 88.29 um (12467 um2), 327 rows
  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 143.370 90.450 ) um
  SLVT: 9820 of 48554 cells, 0 moved to LVT
  Scan: 9883 flops replaced by scan flops
  Pins: 123 on the south edge, on M5

Synthesis left SLVT on 20% of the cells, under the 28% at which the
floorplan hook starts moving cells back to LVT, so none moved.

Results
-------

==================================  ====================================
Figure                              After detailed placement
==================================  ====================================
Die                                 143.37 x 90.45 um
Core                                141.21 x 88.29 um, 12467 um2
Cells (no taps or fill)             47109
Cell area                           7363 um2, 59% of the core
Scan                                8 chains of 1236 flops
Setup at SS, flow constraints       worst +142.7 ps, no failing endpoint
Setup at SS, functional mode        worst +142.7 ps, no failing endpoint
SLVT share                          17.2% (8085 cells), limit 32%
==================================  ====================================

The worst path runs from the arbiter's stream select through the commit
logic to the enable register of one unit clock gate. Its last stages have
the slowest slews on the path, because the enable register sits with the
clock entry at the south centre and the arbiter lies further north::

  Startpoint: u_arbiter.stream_chain$_SDFFE_PP0P_
  Endpoint: clock_entry[5].unit_enable$_DFF_P_
     17   11.902  183.103   82.311  364.587 ^ _46611_/Y (AOI211x1_ASAP7_75t_SL)
      5    9.266  145.554  112.334  476.921 ^ _74901_/Y (AO21x1_ASAP7_75t_R)
                                   676.799   data arrival time
                                   142.652   slack (MET)

The worst endpoints of each unit stayed above 140 ps:

==================  ===========  ===========
Unit                Endpoints    Worst (ps)
==================  ===========  ===========
clock_entry         2            142.7
u_history0          12           162.4
u_output_stream     5            168.2
u_downconverter1    1            197.2
==================  ===========  ===========

The units landed in their bands of the floorplan (centres as fractions of
the core): the register file at x 0.20, y 0.20, the downconverters at x 0.35
in the south half, the 802.15.4 branch at x 0.23, y 0.71, both filters north
of y 0.6 and the output stream at x 0.67, y 0.22. The clock entry's 18 cells
sit at x 0.47 to 0.51, just north of the keep-out.

Not judged in this run: hold (the tree was not built), routing and
congestion.
