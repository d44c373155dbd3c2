fill-1: the fill of route-14 and its density
============================================

fill-1 is route-14, the layout of release 1.4, with the fill of release 1.5
drawn into its GDS by ``make fill`` (``flow/fill.py``). The database, the DEF
and the unfilled GDS stay route-14's. The runs were made in the working tree
on 2026-12-22 in ``build/pnr``, whose ``6_final.def`` has the SHA-256
``6574e190...0554`` of release-7.

Before the fill
---------------

``make density`` on route-14's GDS, with the kit's Activ and GatPoly rules
added to the script for this release:

.. code-block:: text

   layer      GDS    fill (um2)  total (um2)  density  minimum  maximum  rules            against the rules
   Activ      1/0    0           1239540      32.63%   35.00%   55.00%   AFil.g, AFil.g1  under the minimum
   GatPoly    5/0    0           901895       23.74%   15.00%   none     GFil.g           within
   Metal1     8/0    0           964230       25.38%   35.00%   60.00%   M1.j, M1.k       under the minimum
   Metal2     10/0   0           495223       13.04%   35.00%   60.00%   M2.j, M2.k       under the minimum
   Metal3     30/0   0           573443       15.09%   35.00%   60.00%   M3.j, M3.k       under the minimum
   Metal4     50/0   0           554002       14.58%   35.00%   60.00%   M4.j, M4.k       under the minimum
   Metal5     67/0   0           366368       9.64%    35.00%   60.00%   M5.j, M5.k       under the minimum
   TopMetal1  126/0  0           878326       23.12%   25.00%   70.00%   TM1.c, TM1.d     under the minimum
   TopMetal2  134/0  0           1277983      33.64%   25.00%   70.00%   TM2.c, TM2.d     within

   layer   lowest  at x, y (um)     highest  at x, y (um)     minimum  maximum  under  over  rules
   Activ   29.84%  1413.76, 0.00    35.64%   1013.76, 800.00  25.00%   65.00%   0      0     AFil.g2, AFil.g3
   Metal1  18.36%  1413.76, 0.00    30.73%   400.00, 0.00     25.00%   75.00%   8      0     M1Fil.h, M1Fil.k
   Metal2  5.49%   1413.76, 116.12  20.10%   213.76, 0.00     25.00%   75.00%   48     0     M2Fil.h, M2Fil.k
   ...
   Metal5  5.27%   1413.76, 516.12  16.99%   613.76, 0.00     25.00%   75.00%   48     0     M5Fil.h, M5Fil.k

The abstract obstructs 95.9% to 96.2% of the outline on Metal1 to TopMetal1
(3,642,251 to 3,653,480 um2 of 3,799,078) and 93.5% on TopMetal2. Activ was
under its global minimum as well, so the release needs front-end fill, which
can stand only outside every cell: the ring between the die and the core and
the channels around the SRAMs, 247,811 um2 in all.

The baseline of sign-off's drc with the density rules was a run of the drc
check alone on the unfilled GDS, ``--only drc`` with the kit's extra rules
left out as at a release (density-base). It took 2,339 s, against 1,410 s
for the drc check of release-7 without the density rules. The density deck
alone ran 1,669 s on one thread. It failed only on density, on the rules
that the script shows:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2339 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' ...
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...
           fail rule/M2.j ... rule/M5Fil.h (20 windows each on Metal2 to Metal5)
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' ...

The drc check took 1.66 times as long with the density deck, so the
configuration's ``patience`` went from 4 to 8.

Three fills
-----------

Each attempt filled route-14's GDS on eight processes in about three
minutes. The first two missed Metal2 and Metal3:

==========================================  ========  ========  ========  ========  ========  =========  ========
Attempt                                     Metal1    Metal2    Metal3    Metal4    Metal5    TopMetal1  Activ
==========================================  ========  ========  ========  ========  ========  =========  ========
1. grid of 2 um squares at 2.8 um, 1 um     40.00%    23.42%    24.44%    25.88%    27.77%    36.41%     34.98%
   from signal wires, 2 um clock halo on
   the clock's layer and those beside it
2. passes of 4, 2 and 1 um squares, bars    40.76%    33.98%    35.08%    40.47%    47.59%    31.88%     36.37%
   of 4 by 1 um, 0.6 um from signal wires,
   clock halo 1.5 um, 0.5 um on the layers
   beside; Activ outside the cells only
3. bars of 2 by 1 um added, 0.5 um from     40.86%    35.41%    35.83%    41.79%    48.13%    31.87%     36.37%
   signal wires
==========================================  ========  ========  ========  ========  ========  =========  ========

A fixed grid of squares that had to fit whole into the room left most of it
empty, because the room on Metal2 and Metal3 is a net of narrow strips
between wires and pins: 29% of the area of Metal2 was room at 1 um from the
wires, and the grid filled 10.4% of the outline. Squares placed pass by pass
and aligned to the room that the pass before left, with bars of the minimum
width for the strips, took that to 20.9%. The last step came from the
spacing to signal wires, whose coupling is derived in
``doc/floorplan.rst``. The SRAMs and the ring take 27% of the outline from
Metal2, so the layer stays the tightest, 0.41 points over its minimum.

The fill
--------

``make fill`` read the abstract that ``make handoff`` writes (the same bytes
as ``views/nopal_fde.lef``) and the DEF's 1,812 clock nets. The third fill
above met every density rule, but the whole sign-off run record-2, the first
with the kit's extra rules on a filled GDS, found 104 pairs of fill shapes
closer than the kit's fill spacing of 0.42 um (60 on Metal2, 20 on Metal3,
19 on Metal4 and 5 on Metal5):

.. code-block:: text

   'M2Fil.b' edge-pair: (535.877,261.06;535.88,261.06)|(536.288,261.16;536.285,261.16)
   'M2Fil.b' edge-pair: (1160.956,935.305;1162.89,935.305)|(1163.179,935.61;1161.245,935.61)

Within one pass the placement aligns its shapes to each piece of the room
separately, and spaces them only by their own boxes, so two pieces of room a
narrow keep-out apart could take shapes 0.1 to 0.4 um apart. The stage now
places each shape with a halo of half the spacing and grows the room by that
halo, so every pair of shapes stands the spacing apart, also across tile
edges, while the distance to the wires stays as before. A copy of the kit's
fill spacing, width and separation rules run by KLayout on the GDS (in the
build folder, not part of the flow) found the same 104 pairs on the first
fill and none on the corrected one. The corrected fill:

.. code-block:: text

   nopal_fde: 414 tiles of 100 um, 12 SRAMs, 1812 clock nets, prepared in 16 s, filled in 180 s
   layer        shapes  fill (um2) of outline  pattern
   Metal1        73493      587944     15.48%  4.0 by 2.0 um at 4.6 by 3.78 um
   Metal2       119332      877375     23.09%  4x4, 2x2, 4x1, 1x4, 2x1, 1x2, 1x1 um, 0.45 um apart
   Metal3       103471      793837     20.90%  4x4, 2x2, 4x1, 1x4, 2x1, 1x2, 1x1 um, 0.45 um apart
   Metal4       129380     1045100     27.51%  4x4, 2x2, 4x1, 1x4, 2x1, 1x2, 1x1 um, 0.45 um apart
   Metal5       161260     1470700     38.71%  4x4, 2x2, 4x1, 1x4, 2x1, 1x2, 1x1 um, 0.45 um apart
   TopMetal1     13305      332625      8.76%  5.0 by 5.0 um at 10.0 by 10.0 um
   Activ         13655      142373      3.75%  5x5, 2x2, 1x1 um, 0.5 um apart

The stage took 3 min 49 s with make on eight processes, and 3 min 1 s alone
on ten. Both wrote the same bytes: ``6_final_filled.gds`` has the SHA-256
``aa301911418f668cd94b65bcdff68c4db0287a4523eae7bfa203ff8ec5ca35a2`` and
122,570,686 bytes, against 83,281,342 for route-14's GDS. The GDS is
written without time stamps, so the stage gives the same bytes again on the
same layout. ``make density`` on it:

.. code-block:: text

   Activ      1/0    142373      1381913      36.37%   35.00%   55.00%   AFil.g, AFil.g1  within
   GatPoly    5/0    0           901895       23.74%   15.00%   none     GFil.g           within
   Metal1     8/0    587944      1552174      40.86%   35.00%   60.00%   M1.j, M1.k       within
   Metal2     10/0   877375      1372598      36.13%   35.00%   60.00%   M2.j, M2.k       within
   Metal3     30/0   793837      1367280      35.99%   35.00%   60.00%   M3.j, M3.k       within
   Metal4     50/0   1045100     1599102      42.09%   35.00%   60.00%   M4.j, M4.k       within
   Metal5     67/0   1470700     1837068      48.36%   35.00%   60.00%   M5.j, M5.k       within
   TopMetal1  126/0  332625      1210951      31.87%   25.00%   70.00%   TM1.c, TM1.d     within
   TopMetal2  134/0  0           1277983      33.64%   25.00%   70.00%   TM2.c, TM2.d     within

   layer   lowest  at x, y (um)     highest  at x, y (um)     minimum  maximum  under  over  rules
   Activ   32.48%  1413.76, 116.12  38.19%   0.00, 0.00       25.00%   65.00%   0      0     AFil.g2, AFil.g3
   Metal1  37.75%  400.00, 0.00     47.88%   1413.76, 116.12  25.00%   75.00%   0      0     M1Fil.h, M1Fil.k
   Metal2  29.64%  800.00, 516.12   48.38%   1413.76, 116.12  25.00%   75.00%   0      0     M2Fil.h, M2Fil.k
   Metal3  28.71%  800.00, 516.12   47.32%   1413.76, 116.12  25.00%   75.00%   0      0     M3Fil.h, M3Fil.k
   Metal4  33.67%  800.00, 516.12   49.91%   1413.76, 0.00    25.00%   75.00%   0      0     M4Fil.h, M4Fil.k
   Metal5  36.36%  800.00, 516.12   54.06%   0.00, 916.12     25.00%   75.00%   0      0     M5Fil.h, M5Fil.k

Obstructions and frozen layout
------------------------------

``make fill-check`` holds every fill shape to its layer's obstruction in the
abstract and out of the SRAMs on Metal1 to Metal4, and TopMetal2 to no fill:

.. code-block:: text

   layer      fill shapes  outside in SRAMs
   Metal1           73493        0        0
   ...
   TopMetal1        13305        0        0
   TopMetal2            0
   PASS fill check: 600241 fill shapes, each inside its layer's obstruction and outside the SRAMs

``make fill-check-negative`` moved one Metal3 shape of the first fill to x = 5
um, in the open ring, and the check failed on it:

.. code-block:: text

   Metal3 fill at (5,859.08;9,860.08) um outside the obstruction
   FAIL fill check: 1 faults
   the fill check failed on a shape moved outside the obstruction, as it must

``make frozen-start`` built release 1.4 again from commit a879018 in
``build/release-1.4`` in 7 min 29 s. Its ``6_final.def`` and database are
route-14's byte for byte. A first run of sign-off's frozen check with that
DEF as the start stopped with "frozen.start is the final layout itself",
since sign-off refuses a start that is the same file as the final DEF, so the
start became release 1.4's DEF read into a database by the open router
(``flow/start_db.tcl``). ``--only frozen`` (frozen-1) then passed 22 of 22
items in 165 s, with every layer listed.

Sign-off's drc of the corrected fill
------------------------------------

drc-1 ran sign-off's drc check alone on the corrected fill, with the kit's
density and extra rules, as a run without ``--release`` does (``signoff run
signoff/nopal_fde.toml --record --only drc``). The check passed in 4,098 s.
The run itself ended in FAIL, because ``--record`` with the drc check alone
had no figure to record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4098 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The record itself was written by record-2 (16 figures, the same values as
record-1's), whose checks other than drc do not read the fill.

What was not run here
---------------------

The density figures are the project's script. The release run's drc leaves
the kit's extra rules out, so drc-1 is the only run of them on the corrected
fill. The timing and power with the fill are in ``filled-1.rst``.
