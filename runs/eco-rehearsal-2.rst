eco-rehearsal-2: a metal-only ECO round on the filled layout
============================================================

eco-rehearsal-2 puts two inverter pairs of spare cells into route-14, the
layout that is handed over filled, in an ECO round of ``flow/eco.tcl``. The
round then draws the fill again, is compared mask by mask with the filled GDS
of route-14, and is signed off with the checks drc (density rules included),
lvs, frozen, routing and antenna. It is a rehearsal on a scratch copy, not a
release.

The start is a copy of ``build/pnr`` made at 22:48 UTC on 2026-12-22 into
``build/eco-rehearsal-2/pnr``: route-14's database, DEF, netlist, SPEF files,
GDS and stamps, and ``6_final_filled.gds`` as ``make fill`` had written it at
22:47. ``6_final.def`` has the SHA-256 ``6574e190...0554`` and
``6_final_filled.gds`` has ``b9b6bed1...2fff``. The edit file and the
configuration stay in ``build/eco-rehearsal-2``.

Edit
----

Each pair goes into a net with one load, no port and over 2 ns of setup slack
in ``func`` at the slow corner (a query of route-14's database on its own
SPEF), whose driver and load lie within 10 um of a spare group's ``inv_a``:

=========================  ================================  ========  =============
Net                        Driver and load                   Distance  Setup slack
=========================  ================================  ========  =============
``u_est/_04206_``          ``sg13g2_nand2_1`` to the B1 of   5.7 um    5.398 ns
                           ``u_est/_17383_`` (o21ai)
``u_it/u_det/_01440_``     ``sg13g2_nor2b_1`` to the A of    8.1 um    5.886 ns
                           ``u_it/u_det/_06553_`` (xnor2)
=========================  ================================  ========  =============

The first net is next to group 14 at (550.56, 790.02) in VDD and the second
next to region group 6 at (686.40, 340.20) in VDD_IT. The edit file
``build/eco-rehearsal-2/edits.tcl`` holds eco-rehearsal-1's procedure
``spare_pair`` unchanged, and then:

.. code-block:: tcl

   spare_pair {u_est\/_04206_} spare_14
   spare_pair {u_it\/u_det\/_01440_} {u_it\/spare_6}

Commands
--------

The options ``-o`` keep make from rebuilding the copied layout, and from
writing the abstract in ``build/handoff`` again from the round's database,
since the abstract rule follows the round's stem. The fill read that abstract
as it was, the same bytes as ``views/nopal_fde.lef``.

.. code-block:: text

   make eco fill mask-diff PNR_DIR=build/eco-rehearsal-2/pnr PNR_THREADS=4 FILL_THREADS=4 \
     PNR_ECO_EDITS=build/eco-rehearsal-2/edits.tcl -o build/eco-rehearsal-2/pnr/finish.sum \
     -o build/eco-rehearsal-2/pnr/6_final.odb -o build/handoff/nopal_fde.lef \
     FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Activ" FILL_COPY_LAYERS=

The two fill settings on the command line replace the copy of the TopMetal1
and Activ fill, which failed at first (see the last section), with a new
drawing of those layers. The mask comparison holds them to route-14's. Once
the fill stage was corrected, ``make fill`` with the round's own settings
(Metal1 to Metal5 drawn, TopMetal1 and Activ copied) wrote the same bytes
again in 2 min 25 s on four processes:

.. code-block:: text

   make fill PNR_DIR=build/eco-rehearsal-2/pnr FILL_THREADS=4 PNR_ECO_EDITS=build/eco-rehearsal-2/edits.tcl \
     -o build/eco-rehearsal-2/pnr/finish.sum -o build/eco-rehearsal-2/pnr/6_final.odb -o build/handoff/nopal_fde.lef \
     -o build/eco-rehearsal-2/pnr/6_1_eco.odb -o build/eco-rehearsal-2/pnr/eco.sum

   TopMetal1     13305      332625      8.76%  copied
   Activ         13489      142210      3.74%  copied
   31c321d744eae7d8ff5a2dc5a862f1e9a3de492baca56e9fa5e2c36596ae96a1  build/eco-rehearsal-2/pnr/6_1_eco_filled.gds

What moved
----------

The round's report (``reports/eco.txt``):

.. code-block:: text

   cells added by the edits 0
   cells resized by the edits 0
   cells moved by the edits 0
   cells removed by the edits 0
   metal only yes
   nets rewired 8
   cells added by the router 0
   detailed route violations 0
   antenna nets after detailed route 0
   nets moved by the router 2, clock nets among them 0

The rewired nets are the two edited nets, the four new nets of the pairs and
the tie nets ``spare_14_tie_a_net`` and ``u_it/spare_6_tie_a_net``. The router
also moved the wires of two signal nets beside them, ``u_est/_04204_`` and
``u_it/u_det/_01391_``. The round's report gives the same worst slack of
every mode before and after the round: setup +0.378 ns (``func``), +0.393 ns
(``func_off``) and +31.516 ns (``shift``) at the slow corner, hold +0.026 ns
at the fast corner and +0.175 ns at the slow one.

Fill
----

The fill report of route-14 from fill-1 (``make fill`` on ``build/pnr``,
eight processes) and that of the round (four processes):

==========  ===============================  ===============================
Layer       route-14, shapes / um2           eco-rehearsal-2, shapes / um2
==========  ===============================  ===============================
Metal1      73,493 / 587,944                 73,493 / 587,944
Metal2      104,738 / 849,971                104,738 / 849,971
Metal3      97,714 / 787,857                 97,714 / 787,857
Metal4      123,179 / 1,033,489              123,180 / 1,033,491
Metal5      157,101 / 1,462,101              157,101 / 1,462,101
TopMetal1   13,305 / 332,625                 13,305 / 332,625
Activ       13,489 / 142,210                 13,489 / 142,210
==========  ===============================  ===============================

The round's ``6_1_eco_filled.gds`` has the SHA-256 ``31c321d7...96a1``.

Masks
-----

``make mask-diff`` compared route-14's ``6_final_filled.gds`` with the round's
``6_1_eco_filled.gds``. Layers without a name in the flow's layer map print
as ``layerN`` (``layer1.22`` is the Activ fill):

.. code-block:: text

   layer            gds        xor_um2 result
   layer1          1/0           0.000 unchanged
   layer1.22       1/22          0.000 unchanged
   layer5          5/0           0.000 unchanged
   layer6          6/0           0.000 unchanged
   Metal1          8/0           0.000 unchanged
   Metal1.2        8/2           0.000 unchanged
   Metal1.22       8/22          0.000 unchanged
   Metal1.25       8/25          0.000 unchanged
   Metal1.29       8/29          0.000 unchanged
   Metal2         10/0           7.530 changed
   Metal2.2       10/2           0.000 unchanged
   Metal2.22      10/22          0.000 unchanged
   Metal2.25      10/25          0.000 unchanged
   Metal2.29      10/29          0.000 unchanged
   layer14        14/0           0.000 unchanged
   layer16        16/0           0.000 unchanged
   Via1           19/0           0.165 changed
   layer25        25/0           0.000 unchanged
   Via2           29/0           0.614 changed
   Metal3         30/0           5.528 changed
   Metal3.2       30/2           0.000 unchanged
   Metal3.22      30/22          0.000 unchanged
   Metal3.25      30/25          0.000 unchanged
   Metal3.29      30/29          0.000 unchanged
   layer31        31/0           0.000 unchanged
   Via3           49/0           0.144 changed
   Metal4         50/0           1.880 changed
   Metal4.2       50/2           0.000 unchanged
   Metal4.22      50/22         34.432 changed
   Metal4.25      50/25          0.000 unchanged
   NAME           63/0           0.000 unchanged
   Via4           66/0           0.000 unchanged
   Metal5         67/0           0.000 unchanged
   Metal5.2       67/2           0.000 unchanged
   Metal5.22      67/22          0.000 unchanged
   Metal5.25      67/25          0.000 unchanged
   layer99.31     99/31          0.000 unchanged
   TopVia1       125/0           0.000 unchanged
   TopMetal1     126/0           0.000 unchanged
   TopMetal1.2   126/2           0.000 unchanged
   TopMetal1.22  126/22          0.000 unchanged
   TopMetal1.25  126/25          0.000 unchanged
   TopVia2       133/0           0.000 unchanged
   TopMetal2     134/0           0.000 unchanged
   COMP.4        189/4           0.000 unchanged
   masks changed: Metal2 Via1 Via2 Metal3 Via3 Metal4 Metal4.22
   PASS only allowed masks changed (7 of 45 layers)

Only the Metal4 fill was drawn differently. The new wires on Metal2 and
Metal3 lay where no fill of route-14 had stood.

The round left the Metal3 fill unchanged, so a negative run that relied on
the round to change it would not fail. ``make mask-diff-negative`` therefore
moves one Metal3 fill shape in a copy of the round's GDS, and fails on it as
it must:

.. code-block:: text

   layer            gds        xor_um2 result
   Metal3.22      30/22          8.000 changed, not allowed
   TopMetal1.22  126/22          0.000 unchanged
   masks changed: Metal3.22
   FAIL masks outside the allowed list changed: Metal3.22
   the comparison failed on a changed mask outside its list, as it must

Sign-off
--------

The configuration ``build/eco-rehearsal-2/eco.toml`` is
``signoff/nopal_fde.toml`` with the changes below. Its modes, macros and the
``[[inserted]]``, ``[[allow]]``, ``[[crossing]]`` and ``[[coverage.exclude]]``
tables are copied unchanged. The ``[[rebuilt]]`` tables and ``[power]`` are
left out. The density rules come from ``[decks]`` of the included limits.

.. code-block:: toml

   include = "signoff/nopal_fde.limits.toml"
   name = "nopal_fde-eco-rehearsal-2"
   design = "design.json"
   patience = 4

   [vars]
   synth_dir = "build/synth"
   layout_dir = "build/eco-rehearsal-2/pnr"

   [files]
   synth = "$layout_dir/6_1_eco.v"
   def = "$layout_dir/6_1_eco.def"
   gds = "$layout_dir/6_1_eco_filled.gds"

   [frozen]
   start = "$layout_dir/6_final.def"
   keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline", "logic"]
   reason = "a metal-only ECO round on spare cells of the filled release"

   [decks]
   extra_rules = false

``signoff run build/eco-rehearsal-2/eco.toml -j 4 --only
drc,lvs,frozen,routing,antenna --out build/eco-rehearsal-2/signoff``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 424 s
   PASS  routing      6 of 6 items passed, 732 s
   PASS  lvs          14 of 14 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2168 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PARTIAL nopal_fde-eco-rehearsal-2 (not signed off): 5 passed; not run: lock, design, bench,
     coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power,
     ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
     goals, faults, record

The drc deck item reads "ran 590 KLayout rules, density" with no marker, so
the filled GDS of the round meets the density rules. lvs compared 210,665
instances, 68,667 nets and 187 ports. Each of the seven frozen items reads
0 changes, and frozen counts 0 cells added, removed, resized or moved and
10 nets rerouted, the 8 that the round rewired and the 2 that the router
moved.

Run times
---------

==================================================  =========  ==============
Step of eco-rehearsal-2                             Threads    Time
==================================================  =========  ==============
ECO round (``flow/eco.tcl``, its own report)        4          52 s
GDS merge of the round                              1          21 s
fill with the copy, failed                          4          151 s
fill with the copy, corrected stage                 4          2 min 25 s
fill of all seven layers                            4          5 min 33 s
``make mask-diff``                                  4          9 min 41 s
``make mask-diff-negative``                         4          20 s
sign-off, five checks                               4          36 min 18 s
==================================================  =========  ==============

The mask comparison and the sign-off run ran at the same time as each other
and with other runs.

Failures and what was not run
-----------------------------

The first ``make eco fill mask-diff``, with the round's own fill settings
(Metal1 to Metal5 drawn, TopMetal1 and Activ copied from
``6_final_filled.gds``), stopped in ``flow/fill.py`` after the drawing, when
it took the fill over:

.. code-block:: text

   File "/work/main/flow/fill.py", line 332, in main
     boxes.append((box.left, box.bottom, box.right, box.top))
   AttributeError: 'builtin_function_or_method' object has no attribute 'left'

``Shape.bbox`` is a method in the KLayout module, so the line had to read
``box = shape.bbox()``, which the stage now does. The corrected stage filled
the round again with the copy, and its GDS is the same bytes as the one that
was signed off (``31c321d7...96a1``), so the sign-off below holds for the
round as the flow makes it.

The rehearsal was made with the first fill of fill-1. Its drc left out the
kit's extra rules, as a release run does, and so did not see the 104 pairs
of fill shapes closer than the fill spacing that record-2 then found on the
same fill (``runs/fill-1.rst``); the round's redrawn Metal4 fill came from
the same stage. The stage was corrected afterwards, and the rehearsal was not
repeated with the corrected fill.

Not run on the round: the timing group, the other groups of the sign-off
command, and the project's own checks (fill check, density, stricter antenna
deck, scan shift, isolation, equivalence of ``6_1_eco.v``). The hand-off views
were not written from the round. The frozen check did not list the metal
layers, which the round changes by design.
