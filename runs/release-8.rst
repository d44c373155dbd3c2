release-8: make signoff of release 1.5 from a clean checkout
============================================================

release-8 is ``make signoff`` in a fresh clone checked out at commit
19385b0, release 1.5, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release8-build``). The target synthesized the RTL,
built route-14 to GDS, filled the GDS, built release 1.4 again from its own
commit as the start of the frozen check, wrote the hand-off views from the
filled extraction, ran ``signoff run signoff/nopal_fde.toml --release`` and
then the own checks on the final netlist, DEF and filled GDS. It took
133 minutes and ended with these lines:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 32 passed; not applicable: levels, faults
   verdict PASS, exit code 0, accepted PASS
   signoff passed: signoff-run power-off shift-drop handoff-check fill-check fill-check-negative filled-timing
     filled-power filled-negative density antenna-margin utilization scan-sim scan-negative isolation reset-check

The synthesized netlist is that of synth-7 byte for byte (sha256
15728d9ea9419f4b...), the rebuilt ``6_final.def`` is route-14's byte for byte
(sha256 6574e190b703816c...), and so is the DEF of release 1.4 built again
from a879018 in ``build/release-1.4``. The fill stage wrote
``6_final_filled.gds`` with the SHA-256
``aa301911418f668cd94b65bcdff68c4db0287a4523eae7bfa203ff8ec5ca35a2``, the
same 122,570,686 bytes as in the working tree (fill-1). The LEF and the six
Liberty models written by the run equal those committed under ``views/``
byte for byte. CI (``.ci/run`` in another fresh clone with an empty HOME)
passed on the same commit in 19 min 54 s, beside this run.

=====================================  ============  =======================
Part                                   Time          Started (UTC)
=====================================  ============  =======================
synthesis, layout to ``6_final``       6 min 21 s    00:36:56
fill                                   4 min 21 s    00:43:17
release 1.4 built again, frozen start  7 min 44 s    00:47:39
hand-off views, filled extraction      3 min 40 s    00:55:23
sign-off of ``nopal_fde``              36 min 51 s   00:59:03
own checks                             74 min 7 s    01:35:54
=====================================  ============  =======================

Sign-off
--------

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 686 s
   PASS  lvs          14 of 14 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 2190 s
   SIGNOFF PASS nopal_fde: 32 passed; not applicable: levels, faults
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 bench_floor_words=4 synth_cells=56914
     die_area_um2=3.7991e+06 core_area_um2=3.6313e+06 cell_area_um2=1.0634e+06 wire_length_um=2.8941e+06
     power_mw=55.491 period_ns=7.5 setup_slack_ns=0.38045 hold_slack_ns=0.025113 timed_endpoints=50729
     exceptions=23 excepted_endpoints=1792 max_delays_ns=57.5

The drc item of the deck reads "ran 590 KLayout rules, density" with no
marker, on the filled GDS, and the GDS holds every shape and cell of the
database. The kit's extra rules are left out at a release of this size, and
drc-1 ran them on the same fill (``runs/fill-1.rst``). The frozen check
passed all 22 items with 0 changes, every one of the 13 layers among them.
The record check compared the run with the rows of record-2 and passed 18
items. Every figure equals release-7's, since the database is route-14's:
setup +0.380 ns in ``func``, hold +0.025 ns, 55.49 mW on the workload and a
static drop of 0.351% on VDD.

Own checks
----------

=========================  ==========================================================  ======
Check                      Result                                                      Time
=========================  ==========================================================  ======
``power-off``              37.79 mW on the ``sbs`` run with VDD_IT off, bar 39.7 mW;   543 s
                           drop 0.28% VDD, 0.24% VSS
``shift-drop``             28.36 mW in shift; drop 0.16% VDD, 0.15% VSS, 0.03%         472 s
                           VDD_IT, at most 1.6%
``handoff-check``          the views against flat timing of the final netlist with     913 s
                           the filled SPEF, every state and corner, 16 views in the
                           manifest, and the filled GDS against the abstract
``fill-check``             600,241 fill shapes inside their obstructions, none in an   29 s
                           SRAM or on TopMetal2
``fill-check-negative``    a Metal3 shape moved into the ring fails the check          34 s
``filled-timing``          every slack with the fill at 0 ns or more                   67 s
``filled-power``           55.83 mW (bar 58.3) and 38.06 mW (bar 39.7) with the        114 s
                           fill, within 0.4% of sign-off without it
``filled-negative``        every filled check fails on its bad input                   80 s
``density``                figures only: every layer and window within the kit's       187 s
                           limits, as in fill-1
``antenna-margin``         highest cumulative ratio 169.1, 29 nets above 150, none     1774 s
                           at 180 or more, on the filled GDS
``utilization``            53.00% routed (51% to 53%)                                  3 s
``scan-sim``               18 passed on 16 chains                                      2 s
``scan-negative``          3 bad inputs detected, 0 missed                             7 s
``isolation``              8 passed on the final netlist                               220 s
``reset-check``            9 passed on the RTL and 9 on the final netlist              1 s
=========================  ==========================================================  ======

Timing and power with the fill
------------------------------

``make filled-timing`` and ``make filled-power`` gave the figures of
filled-1 again, on this run's own activity:

.. code-block:: text

   mode       sign-off  unfilled     gap    filled  change     bar  (mW)
   func          55.49     55.66  +0.31%     55.83  +0.29%   58.30
   func_off      37.79     37.94  +0.39%     38.06  +0.31%   39.70

   func      setup  slow     0.378    0.363  -0.015        0     0.000  m_axis_tready -> u_out/fifo_count[3]$_DFF_PN0_/D
   func      hold   fast     0.026    0.039  +0.012        0     0.000  u_it/eo_data_q[10]$_DFF_P_/Q -> u_it/u_det/u_detin/u_macro/A_DIN[10]
   func_off  hold   fast     0.026    0.041  +0.015        0     0.000  u_in/write_sample[1]$_DFFE_PP_/Q -> u_in/u_in1/u_macro/A_DIN[1]
   shift     setup  slow    31.516   31.314  -0.202        0     0.000  rst_n -> spare_12_flop/RESET_B
   PASS every slack after the fill at 0.000 ns or more
   PASS 600241 fill shapes loaded, 63961 nets beside them, capacitance +5.403% floating and +10.483% grounded

What was not run
----------------

The release run leaves out the kit's extra DRC rules (drc-1 ran them on this
fill), and it does not run the ECO round, which eco-rehearsal-3 rehearsed on
a copy of this layout.
