release-6: make signoff of release 1.3 from a clean checkout
============================================================

release-6 is ``make signoff`` in a fresh clone checked out at commit
9487519, release 1.3, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release6-build``). 9487519 differs from f6db8dd,
which release-5 signed off, only in ``eco/symmetric_range/function.mk``:
``make eco-model`` runs pytest on a copy of ``pytest.ini`` inside the
patched copy. CI in a fresh clone, where ``build/`` is a folder inside the
repository, failed on f6db8dd, since pytest then took the repository's
``pytest.ini`` as its root and imported the frozen model ahead of the
patched one (``test_range.py``: 1 failed, 1 error). release-5 and the
earlier CI runs had ``build/`` as a link to a folder outside the
repository, where the copy has no ``pytest.ini`` above it.
``make signoff`` does not run ``eco-model``. The target synthesized the frozen
RTL, built the release 1.2 layout to GDS, applied the patch to a copy of the
sources, ran the ECO round on the layout, wrote the netlist that the round
is proved against, wrote the hand-off views from the round, ran
``signoff run signoff/nopal_fde_eco.toml --release`` and then the own checks
on the round's netlist, DEF and GDS. It took 106 minutes and ended with these
lines:

.. code-block:: text

   verdict PASS, exit code 0, accepted PASS
   density: every layer measured, none above its maximum, 6 layers under their minimum, open for the chip's fill: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   signoff passed: signoff-run shift-drop handoff-check antenna-margin utilization scan-sim isolation reset-check mask-diff scan-negative eco-reach eco-before eco-after eco-mutant

The synthesized netlist is that of synth-6 byte for byte (sha256
8da9391ffa01b530...), and the rebuilt ``6_final.def`` is route-13's byte for
byte (sha256 6524a9582ffff9d8...), so its components, nets, special nets and
pins are those of release 1.2. The round's DEF (sha256 33b8912968fae89c...),
its database (c73a9ffd66015c9e...) and the spliced netlist equal those of
release-5 and of the working tree's round, symmetric-range-1. The LEF and
the six Liberty models are byte for byte those of release-5 under
``views/``; the hand-off GDS differs from release-5's in its bytes only, as
each stream-out writes its date into the file: read record by record with
the date records of the library and its cells set aside, the two files are
equal (8,767,198 records). Every figure of
``report.json`` equals release-5's; only the checks' times and the build
folder's name in the texts differ.

======================================  ============  =======================
Part                                    Time          Started (UTC)
======================================  ============  =======================
synthesis, layout to ``6_final``,       6 min 16 s    04:44:33
round, patched copy and its synthesis
hand-off views of the round             1 min 16 s    04:50:49
sign-off of ``nopal_fde_eco``           32 min 52 s   04:52:05
own checks                              65 min 15 s   05:24:57
======================================  ============  =======================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nopal_fde_eco: 32 passed; not applicable: levels, faults
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed

The goals hold the frozen check's figures (0 cells added, removed, resized
and moved, 43 nets rerouted) and ``bench_floor_words`` at 4, besides the
block's locked goals. The record check compared 18 figures with the rows of
``nopal_fde_eco`` that eco-full1 wrote.

======================================  ===============================
Figure                                  release-6
======================================  ===============================
Setup slack, slow corner                +0.657 ns func and func_off
Hold slack, fast corner                 +0.032 ns func and shift,
                                        +0.054 ns func_off
Workload power, typical corner          97.0 mW
Static drop                             0.57% VDD, 0.49% VSS,
                                        0.08% VDD_IT
Cells, compared netlist and placed      56,341 and 67,189
cycles_per_block, loop_cycles           2,037 and 1,081
floor_words of the ``sbs`` run          4
======================================  ===============================

Own checks
----------

===========================  ====================================================
Check                        Result on the round's netlist, DEF and GDS
===========================  ====================================================
``shift-drop``               taps 4, 4 and 4 fed, chain check of the shift run
                             with delays 16 of 16 chains, shift power 28.74 mW,
                             drop in shift 0.161% VDD, 0.141% VSS, 0.029%
                             VDD_IT after scaling, at most 1.6% (8.0 min)
``handoff-check``            manifest of 16 views, flat timing in 7 runs, GDS,
                             ``func`` and ``func_off`` views passed (11.7 min)
``density``                  every layer measured, none above its maximum, six
                             layers (Metal1 to Metal5 and TopMetal1) under
                             their minimum, open for the chip's fill
``antenna-margin``           highest cumulative ratio 169.3, 181 nets above
                             100, 28 above 150, none at 180 or more (27.3 min)
``utilization``              52.80% of the core, within 51 to 53%, aspect
                             ratio 1.3012
``scan-sim``                 18 passed, 7,885 flops on the chains, 7,809 of the
                             function and 76 spare
``isolation``                8 passed, 0 failed (5.7 min)
``reset-check``              9 passed on the RTL and 9 on the final netlist
``mask-diff``                Metal2 to Metal5 and Via1 to Via4 changed against
                             the rebuilt ``6_final.gds``, the other 30 layers
                             unchanged (8.5 min)
``scan-negative``            3 bad inputs on the round's netlist, 3 detected
``eco-reach``                4 words at 0x8000 on the release 1.2 model, 0 at
                             0x8000 and 4 at 0x8001 on the patched model
``eco-before``               the patched ``sbs`` run on the rebuilt
                             ``6_final.v`` fails with 4 words at 0x8000
``eco-after``                the patched ``sbs`` run on ``6_1_eco.v`` passes,
                             ``floor_words`` 4
``eco-mutant``               the patched ``sbs`` run without the RTL fix fails
                             at block 8, word 0
===========================  ====================================================

Not run here
------------

The kit's extra DRC rules (eco-full1 ran them on the round), the drop with
VDD_IT off (ir-func-off-13 on route-13, whose cells and supply grid the round
keeps) and the whole sign-off of ``nopal_fde`` on the rebuilt release 1.2
layout (release-4 on the same DEF) are not part of ``make signoff``.
CI (``.ci/run`` with an empty home folder) passed on 9487519 in 789 seconds
from a fresh clone whose ``build/`` is a folder inside the repository, as
CI makes it, before release-6 started.
