release-9: make signoff of release 1.6 from a clean checkout
============================================================

release-9 is ``make signoff`` in a fresh clone checked out at commit
3e48939, the release commit of release 1.6, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release9-build``). The target synthesized the RTL,
built route-20 to GDS, filled the GDS, wrote the hand-off views from the
filled extraction, ran ``signoff run signoff/nopal_fde.toml --release`` and
then the own checks on the final netlist, DEF and filled GDS. Sign-off passed
and every own check passed but one, ``filled-negative``, the check that the
filled checks fail on bad inputs. It ended with these lines:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   verdict PASS, exit code 0, accepted PASS
   signoff failed: filled-negative
   bad inputs passed a check: timing

The synthesized netlist is synth-9's byte for byte (sha256
980e80b75eca75ea...), the rebuilt ``6_final.def`` is route-20's byte for byte
(sha256 4b52b59af113e234...), and the fill stage wrote ``6_final_filled.gds``
with the same 125,273,354 bytes as in the working tree (sha256
b5a28642819800a6...). The LEF and the six Liberty models written by the run
equal those committed under ``views/`` byte for byte. CI (``.ci/run`` in
another fresh clone with an empty HOME) passed on the same commit in
20 min 47 s, beside this run, the extra-rules drc of drc-2 and the gating
negatives.

=====================================  ============  =======================
Part                                   Time          Started (UTC)
=====================================  ============  =======================
synthesis, layout to ``6_final``       8 min 33 s    07:21:40
fill                                   3 min 55 s    07:30:13
hand-off views, filled extraction      3 min 11 s    07:34:09
sign-off of ``nopal_fde``              37 min 53 s   07:37:20
own checks                             77 min 14 s   08:15:13
=====================================  ============  =======================

Sign-off
--------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1529 s
   PASS  lvs          14 of 14 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 bench_floor_words=4 synth_cells=58119
     die_area_um2=3.8499e+06 core_area_um2=3.681e+06 cell_area_um2=1.078e+06 wire_length_um=3.0328e+06
     power_mw=61.65 period_ns=6.667 setup_slack_ns=0.29534 hold_slack_ns=0.045355 timed_endpoints=52017
     exceptions=23 excepted_endpoints=1792 max_delays_ns=56.667

The figures equal record-5's, which the record check holds within 2%. The
drc item reads "ran 590 KLayout rules, density" with no marker on the filled
GDS; the kit's extra rules are left out at a release of this size, and drc-2
ran them on the same fill. lvs compared 213,982 instances, 69,526 nets and
187 ports with no open, short or port fault. The frozen check is not
applicable, since release 1.6 is a new revision of every layer.

The mutant check passed at 90% of the general draw (27 of 30, bar 85%) and
75% of the control draw (15 of 20, bar 70%), against 93.3% and 75% in
release-8. The new survivor is the decoder slice's load term stuck to
``m_axis_tready`` alone, which the locked bench does not see and the ports
unit bench fails (``tests/unit/ports/negative.sh``). Coverage passed at
99.491% of lines and 98.73% of branches (99.482% and 98.726% in release-8).
The register check rests 683 of 26,704 compare points on 20,000 random
cycles, all in product registers of the complex multipliers and the
estimator (600 of 26,206 in release-8).

Own checks
----------

=====================  =========  ==========================================================
Check                  Time (s)   Result
=====================  =========  ==========================================================
power-off              679        42.27 mW with VDD_IT off (bar 44.60 mW); drop 0.33% VDD,
                                  0.27% VSS
shift-drop             510        28.60 mW in shift; drop 0.169% VDD, 0.153% VSS,
                                  0.030% VDD_IT
handoff-check          936        every view read back against flat timing
fill-check             34         every fill shape inside its layer's obstruction
fill-check-negative    41         fails on a Metal3 shape moved into the ring, as it must
filled-timing          90         every slack with the fill at 0 ns or more: setup +0.148 ns,
                                  hold +0.075 ns
filled-power           141        61.92 mW (bar 65.6) and 42.50 mW (bar 44.6) with the fill,
                                  and within 1% of sign-off without it
filled-negative        105        FAILED: the timing case did not fail
density                193        figures only; Metal3 36.03% the lowest
antenna-margin         1689       highest ratio 168.9, none at 180 or more
utilization            3          52.68% (51% to 53%)
scan-sim               3          18 passed
scan-negative          7          3 bad inputs detected
isolation              202        8 passed
reset-check            1          passed
=====================  =========  ==========================================================

The failing case of ``filled-negative`` runs the filled timing check with a
slack floor of 0.05 ns, which must fail because it lies above the fast hold
slack. It did on release 1.5 (+0.039 ns), but route-20 keeps +0.075 ns of
hold with the fill, so the check passed on that input and the negative
failed. The checks themselves, and every other bad input (a shape moved
onto a wire, an unknown layer, Activ alone, an empty list, power bars and a
calibration set too low), behaved as they must. Commit 22e6be8 puts the
floor at 1.0 ns, above any hold slack, and ``make filled-negative`` in the
working tree then ended with "every check failed on its bad input, as it
must". Release 1.6 is therefore not signed off by this run: the release
commit becomes 22e6be8, whose ``make signoff`` is run release-10.
