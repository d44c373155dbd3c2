eco-rehearsal-3: the spare round again, on the corrected fill
=============================================================

eco-rehearsal-3 repeats eco-rehearsal-2 on the layout as release 1.5 hands
it over: route-14 with the corrected fill of fill-1. It is a rehearsal on a
scratch copy, not a release. The start is a copy of ``build/pnr`` made at
01:25 UTC on 2026-12-23 into ``build/eco-rehearsal-3/pnr``, whose
``6_final.def`` has the SHA-256 ``6574e190...0554`` and whose
``6_final_filled.gds`` has ``aa301911...35a2``, the bytes that release-8
rebuilt from a clean clone. The edit file is eco-rehearsal-2's, two inverter
pairs of spare cells in ``u_est/_04206_`` (group 14, VDD) and
``u_it/u_det/_01440_`` (region group 6, VDD_IT), and the configuration is
eco-rehearsal-2's with the layout folder changed.

The round, the fill with the TopMetal1 and Activ fill taken over, and both
mask comparisons ran in one command in 631 s on four threads:

.. code-block:: text

   make eco fill mask-diff mask-diff-negative PNR_DIR=build/eco-rehearsal-3/pnr PNR_THREADS=4 FILL_THREADS=4 \
     PNR_ECO_EDITS=build/eco-rehearsal-3/edits.tcl -o build/eco-rehearsal-3/pnr/finish.sum \
     -o build/eco-rehearsal-3/pnr/6_final.odb -o build/handoff/nopal_fde.lef

What moved and the fill
-----------------------

The round changed no cell, rewired the same 8 nets as eco-rehearsal-2, and
the router moved the same two signal nets beside them (``u_est/_04204_``,
``u_it/u_det/_01391_``) and no clock net, with no router violation and no
antenna net. The fill stage drew Metal1 to Metal5 again and took the
TopMetal1 and Activ fill over from the release's filled GDS:

==========  ===============================  ===============================
Layer       release 1.5, shapes / um2        eco-rehearsal-3, shapes / um2
==========  ===============================  ===============================
Metal1      73,493 / 587,944                 73,493 / 587,944
Metal2      119,332 / 877,375                119,328 / 877,367
Metal3      103,471 / 793,837                103,471 / 793,837
Metal4      129,380 / 1,045,100              129,381 / 1,045,102
Metal5      161,260 / 1,470,700              161,260 / 1,470,700
TopMetal1   13,305 / 332,625, copied         13,305 / 332,625
Activ       13,655 / 142,373, copied         13,655 / 142,373
==========  ===============================  ===============================

The round's ``6_1_eco_filled.gds`` has the SHA-256 ``c23b52fd...2718``.

Masks
-----

``make mask-diff`` against the release's filled GDS:

.. code-block:: text

   Metal2         10/0           7.530 changed
   Metal2.22      10/22          8.000 changed
   Via1           19/0           0.165 changed
   Via2           29/0           0.614 changed
   Metal3         30/0           5.528 changed
   Via3           49/0           0.144 changed
   Metal4         50/0           1.880 changed
   Metal4.22      50/22         34.432 changed
   ...
   TopMetal1.22  126/22          0.000 unchanged
   TopMetal2     134/0           0.000 unchanged
   masks changed: Metal2 Metal2.22 Via1 Via2 Metal3 Via3 Metal4 Metal4.22
   PASS only allowed masks changed (8 of 45 layers)

TopMetal1 and TopMetal2, drawing and fill, the Activ fill (``layer1.22``)
and every front-end layer are unchanged. ``make mask-diff-negative`` moved
one Metal3 fill shape in a copy of the round's GDS and failed on
``Metal3.22``, as it must.

Sign-off
--------

``signoff run build/eco-rehearsal-3/eco.toml -j 4 --only
drc,lvs,frozen,routing,antenna --out build/eco-rehearsal-3/signoff`` took 33
minutes, beside the release run release-8:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 87 s
   PASS  frozen       7 of 7 items passed, 295 s
   PASS  routing      6 of 6 items passed, 958 s
   PASS  lvs          14 of 14 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 1999 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PARTIAL nopal_fde-eco-rehearsal-3 (not signed off): 5 passed; not run: lock, design, bench, ...

The drc deck item reads "ran 590 KLayout rules, density" with no marker, so
the round's filled GDS meets the density rules. Each frozen item reads 0
changes, with 0 cells added and 10 nets rerouted, the 8 rewired and the 2
moved.

What was not run
----------------

As in eco-rehearsal-2, the drc left out the kit's extra rules, as a release
run does, and the timing group, the other sign-off groups, the project's own
checks and the hand-off views were not run on the round.
