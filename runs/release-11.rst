release-11: make signoff of release 1.7 from a clean checkout
=============================================================

release-11 is ``make signoff`` in a fresh clone checked out at commit
1d4b02c, the release commit of release 1.7, beside the locked files, with an
empty build folder (``/var/cache/nopal-fde/release11-build``). The target
synthesized the RTL, built route-23 with its ECO round, filled the GDS,
wrote the hand-off views from the filled extraction, ran ``signoff run
signoff/nopal_fde.toml --release`` on the round's DEF and filled GDS, and
then the own checks. It ended with these lines:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   verdict PASS, exit code 0, accepted PASS
   signoff passed: signoff-run power-off shift-drop handoff-check fill-check fill-check-negative
     filled-timing filled-power filled-negative density antenna-margin utilization scan-sim
     scan-negative isolation reset-check

Release 1.7 is signed off by this run. The synthesized netlist (sha256
69ff48e7772e4e65...), ``6_final.def`` (e7bfe30ecda8104d...), the round's
``6_1_eco.def`` (898a1f2255a45609...) and its filled GDS (126,629,484 bytes,
3c85ed5c67b124d1...) are those of route-23 in the working tree byte for
byte, and the LEF and the six Liberty models equal those under ``views/``.
CI (``.ci/run`` in another fresh clone with an empty HOME) passed on the
same commit in 757 s, run alone before this run.

=====================================  ============  =======================
Part                                   Time          Started (UTC)
=====================================  ============  =======================
synthesis, layout, ECO round, fill     5 min 34 s    01:46:26
hand-off views, filled extraction      1 min 10 s    01:52:00
sign-off of ``nopal_fde``              18 min 39 s   01:53:10
own checks                             42 min 2 s    02:11:49
=====================================  ============  =======================

Sign-off
--------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 778 s
   PASS  lvs          14 of 14 items passed, 930 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 bench_floor_words=4 synth_cells=57970
     die_area_um2=3.8641e+06 power_mw=61.167 period_ns=6.667 setup_slack_ns=0.37517
     hold_slack_ns=0.062644 timed_endpoints=53276 exceptions=23

The figures equal record-7's. The drc ran 590 KLayout rules with the density
rules on the filled GDS and found no marker; the kit's extra rules are left
out at a release of this size and were not run on this fill. lvs compared
217,153 instances, 69,971 nets and 187 ports with no fault. The register
check proved 7,429 of 8,113 registers' next states and rests the other 684,
product registers of the multipliers and the estimator, on 64 random runs of
20,000 cycles (683 of 26,704 compare points in release-10). The frozen
check is not applicable, since release 1.7 is a new revision of every layer.
Mutants caught 90% of the general draw and 75% of the control draw, and
coverage read 99.49% of lines and 98.65% of branches, as in record-7.

Own checks
----------

=====================  =========  ==========================================================
Check                  Time (s)   Result
=====================  =========  ==========================================================
power-off              298        42.01 mW with VDD_IT off (bar 44.60 mW); drop 0.32% VDD,
                                  0.25% VSS
shift-drop             312        drop 0.170% VDD, 0.145% VSS, 0.033% VDD_IT
handoff-check          581        every view read back against flat timing
fill-check             22         every fill shape inside its layer's obstruction
fill-check-negative    21         fails on a Metal3 shape moved into the ring, as it must
filled-timing          47         every slack with the fill at 0 ns or more: setup +0.372 ns
                                  (func_off), hold +0.077 ns
filled-power           68         61.44 mW (bar 65.6) and 42.24 mW (bar 44.6) with the fill
filled-negative        57         every check failed on its bad input
density                116        figures only; Metal3 35.61% the lowest, every window
                                  26.85% or more
antenna-margin         880        highest ratio 169.9, none at 180 or more
utilization            2          52.76% (51% to 53%)
scan-sim               2          18 passed
scan-negative          4          bad inputs detected
isolation              111        8 passed
reset-check            0          passed
=====================  =========  ==========================================================

Metal3 and Metal2 now meet their density minimum of 35% by 0.61 and 0.85
points (route-20: 1.03 and 1.21), and the lowest window lies 1.85 points
above 25%.
