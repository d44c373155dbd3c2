ir-1: static drop of VDD and VSS over the limit
===============================================

The first whole sign-off run, on the layout of the netlist of 08:42 (synth-3),
found the static drop of VDD and VSS over the specification's 1.6% at the
workload's power (145 mW in all, 26 mW of it in the SRAMs):

.. code-block:: text

   fail drop/VDD: 2.0967 % (at most 1.6), 25.2 mV at u_fft/u_line5/line[7][7] (2224.75, 933.168)
   fail drop/VSS: 1.7339 % (at most 1.6), 20.8 mV at clkbuf_leaf_943_clk (2153.46, 1489.01)

Cause
-----

Sign-off feeds each net only at its taps. The drop was nearly uniform over the
die: on VDD it was 15.5 mV at the cell closest to a tap and 22.4 mV on
average, so most of it was spent before the current reached the grid. The
segment currents of the analysis show where:

.. code-block:: text

   TopMetal1 x 1560.16  y 1817.1 to 1839.6  43.5 mA   (north VDD tap)
   TopMetal1 x  760.16  y 1817.1 to 1839.6  40.5 mA   (north VDD tap)
   TopMetal1 x 1560.16  y    5.0 to  502.6   8.0 mA   (south VDD tap, carried over the region)
   TopMetal1 x  760.16  y    5.0 to  502.6   7.8 mA   (south VDD tap, carried over the region)

Each tap fed a single 4 um TopMetal1 strap (5.3 mohm per um), and the first
150 um of the strap below a north tap alone dropped 14 to 15 mV on VDD and 13
to 14 mV on VSS. The current left these straps at 4 by 4 um crossings with
four TopVia2 cuts each (0.55 ohm). On VDD the south taps took only 16% of
the current, because the 500 um carried straps across the region were as
narrow as the rest, so the north taps carried the remainder. The stacked
vias from the Metal1 rails carried at most 0.14 mA each, about 1.3 mV across
a stack of ten-cut vias.

Fix
---

The TopMetal1 straps, the upright macro straps included, are now 8 um wide
and the TopMetal2 straps 14 um. A crossing then holds 28 TopVia2 cuts. The
pieces that carry the south VDD taps over the region, and their pins, are
24 um wide. The widths are derived in the specification, section Grid sizing.
The pitch, the offsets and the taps (number, edge and strap) are unchanged.

The grid stage also removes a TopMetal1 remnant that the grid generator left
at the top rail where a VSS core strap ends by the halo of in0. It was a via
cover of 1.26 um, below the 1.64 um minimum width, and was the single
violation left by the detailed route of the first layout (and of the 10 um
trial below).

Candidates were compared by building the grid on the placement of the first
layout and analysing it as sign-off does (same layer resistances, sources on
the tap pins, per-instance power of the first sign-off run):

=====================================  ========  ========  ========
TopMetal1 / TopMetal2 width (um)       VDD (%)   VSS (%)   VDD_IT
                                                           (%)
=====================================  ========  ========  ========
4 / 4 (first layout)                   2.10      1.73      0.26
8 / 8                                  1.04      0.89      0.13
10 / 10                                0.83      0.72      0.10
12 / 12                                0.69      0.61      0.09
10 / 10, carried straps 24             0.72      0.72      0.10
6 / 14, carried straps 24              0.91      0.98      0.15
8 / 14, carried straps 24 (chosen)     0.77      0.76      0.13
=====================================  ========  ========  ========

The layout was then rebuilt from the same netlist with the new grid
(``make place stitch finish``, 8 threads) in ``build/ir/pnr``.

Results
-------

=================================  ==================  ==================
Figure                             First layout        ir-1
=================================  ==================  ==================
Own analysis, VDD                  2.10% (25.2 mV)     0.73% (8.8 mV)
Own analysis, VSS                  1.73% (20.8 mV)     0.73% (8.8 mV)
Own analysis, VDD_IT               0.26% (3.2 mV)      0.13% (1.5 mV)
Sign-off, VDD                      2.10% (25.2 mV)     0.53% (6.4 mV)
Sign-off, VSS                      1.73% (20.8 mV)     0.52% (6.3 mV)
Sign-off, VDD_IT                   0.26% (3.2 mV)      0.08% (1.0 mV)
Detailed route violations          1                   0
Global route edges over capacity   3                   13
Signal wire length                 3,055,351 um        3,379,663 um
Signal vias                        538,731             601,321
Setup WNS, routed, slow corner     +0.587 ns           +0.659 ns
Hold WNS, routed, fast corner      +0.040 ns           +0.058 ns
Floorplan check                    0 failed            0 failed
=================================  ==================  ==================

The own analysis of ir-1 uses the per-instance power of the first layout,
so the few buffers that the second layout added draw nothing in it.
Sign-off's figures use the power of ir-1 itself, which it finds at 100.5 mW
instead of 145 mW. The SRAMs and the clock tree draw the same in both runs,
but the flops draw 48 mW instead of 94 mW. The likely cause is that the
first layout was finished without its scan chains stitched, which left 16,614
scan inputs of its flops undriven, while ir-1 was stitched. The own analysis
at 145 mW is therefore the fair comparison of the two grids. The router needs 11% more
signal wire. The wider via stacks from the rails block more tracks on Metal2
to Metal5, and the trial with 10 um straps needed 12% more.

Not checked
-----------

No DRC deck was run on the new grid. The spacing of the TopMetal1 and
TopMetal2 shapes was read from the final DEF instead. The closest shapes of
different nets are 2.12 um apart on TopMetal1 (1.64 um required) and 6 um on
TopMetal2 (5 um required for lines over 5 um wide), and no line is wider than
24 um, below the 30 um at which slits are needed. TopMetal1 covers about 23%
of the die and TopMetal2 about 34%, against 11% and 10% before. The kit asks
for at least 25% on each, so TopMetal1 still needs fill or wider straps
before the DRC run.

The grid generator reports 17 places where a core strap overlaps the edge
of a flat macro by less than 2 um and no TopVia1 fits onto the Metal5 macro
strap below (PDN-0110, at x = 1082.40 um by fftdl1 and x = 616.16 um by
fwdmet). Every Metal4 stripe of the macros still takes a via, as the
floorplan check requires.

The layout was built from a copy of the committed flow with the new grid
files, because the place and stitch scripts in the working tree were being
changed at the same time and stitching failed on them. Current density is
not judged, and the south VDD taps still carry a third as much current as
the north ones.
