release-10: make signoff of release 1.6 from a clean checkout
=============================================================

release-10 is ``make signoff`` in a fresh clone checked out at commit
22e6be8 beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release10-build``), on a new machine whose own
``build/`` held nothing. 22e6be8 differs from 3e48939, the commit of
release-9, only in the slack floor of the timing case of ``filled-negative``
(1.0 ns in place of 0.05 ns). The run ended with these lines:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   verdict PASS, exit code 0, accepted PASS
   signoff passed: signoff-run power-off shift-drop handoff-check fill-check fill-check-negative
     filled-timing filled-power filled-negative density antenna-margin utilization scan-sim
     scan-negative isolation reset-check

Release 1.6 is signed off by this run. The synthesized netlist (sha256
980e80b75eca75ea...), ``6_final.def`` (4b52b59af113e234...) and the filled
GDS (125,273,354 bytes, b5a28642819800a6...) are those of release-9 and of
route-20 byte for byte, the LEF and the six Liberty models equal those
committed under ``views/``, and every figure of sign-off and of the own
checks equals release-9's.

=====================================  ============  =======================
Part                                   Time          Started (UTC)
=====================================  ============  =======================
synthesis, layout to ``6_final``,      5 min 55 s    22:49:34
fill
hand-off views, filled extraction      1 min 10 s    22:55:29
sign-off of ``nopal_fde``              23 min 10 s   22:56:39
own checks                             45 min 23 s   23:19:49
=====================================  ============  =======================

Sign-off
--------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 986 s
   PASS  lvs          14 of 14 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 bench_floor_words=4 synth_cells=58119
     die_area_um2=3.8499e+06 power_mw=61.65 period_ns=6.667 setup_slack_ns=0.29534
     hold_slack_ns=0.045355 timed_endpoints=52017 exceptions=23

Own checks
----------

=====================  =========  ==========================================================
Check                  Time (s)   Result
=====================  =========  ==========================================================
power-off              362        42.27 mW with VDD_IT off (bar 44.60 mW)
shift-drop             291        28.60 mW in shift; drop 0.169% VDD, 0.153% VSS,
                                  0.030% VDD_IT
handoff-check          557        every view read back against flat timing
fill-check             19         every fill shape inside its layer's obstruction
fill-check-negative    23         fails on a Metal3 shape moved into the ring, as it must
filled-timing          48         every slack with the fill at 0 ns or more: setup +0.148 ns,
                                  hold +0.075 ns
filled-power           75         61.92 mW (bar 65.6) and 42.50 mW (bar 44.6) with the fill
filled-negative        56         every check failed on its bad input, the timing case at
                                  the 1.0 ns floor among them
density                122        figures only; Metal3 36.03% the lowest
antenna-margin         1051       highest ratio 168.9, none at 180 or more
utilization            2          52.68% (51% to 53%)
scan-sim               2          18 passed
scan-negative          6          bad inputs detected
isolation              108        8 passed
reset-check            1          passed
=====================  =========  ==========================================================

The run shared the machine with synthesis, layout and simulation runs of
the next release's working tree.
