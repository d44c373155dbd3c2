release-3: make signoff of release 1.1 from a clean checkout
============================================================

release-3 is ``make signoff`` in a fresh clone checked out at commit
9745ca8, release 1.1, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release3-build``). The target synthesized the frozen
RTL, built the layout to GDS, wrote the hand-off views, ran ``signoff run
signoff/nopal_fde.toml --release`` and then the own checks on the final
netlist and DEF. It took 33 minutes and ended with these lines:

.. code-block:: text

   verdict PASS, exit code 0, accepted PASS
   signoff passed: signoff-run handoff-check density utilization scan-sim isolation reset-check

Density in that line did not pass on every rule. It measured every layer and
found none above its maximum, and six layers (Metal1 to Metal5 and TopMetal1)
under their minimum, open for the chip's fill. ``make signoff`` at a later
commit keeps density off the passed line and prints it on a line of its own.

The rebuilt layout is route-12, unchanged. The DEF's components, nets,
special nets and pins equal those of ``build/pnr``, the GDS equals the one of
route-12 record for record apart from its time stamps, and the LEF and the
six Liberty models equal the committed files under ``views/``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      28 of 30 caught, 17 of 20 caught
   PASS  drc          ran 590 KLayout rules (the kit's extra rules are left out at a release
                      of over 10,000 cells; full7 ran them, 862 rules, on the same layout)
   PASS  goals        die_area_um2 3.7618e+06 (at most 3.94e+06)
   PASS  record       17 of 17 items passed, against the figures of full7

======================================  ===============================
Figure                                  release-3
======================================  ===============================
Setup slack, slow corner                +0.629 ns func, +0.659 ns
                                        func_off, +33.47 ns shift
Hold slack, fast corner                 +0.057 ns in each mode
Workload power, typical corner          96.2 mW
Static drop                             0.55% VDD, 0.46% VSS,
                                        0.08% VDD_IT
Cells, synthesized and placed           56,327 and 66,069
Utilization, routed                     52.7%
Coverage, lines and branches            99.0% and 98.3%
cycles_per_block, loop_cycles           2,037 and 1,081
======================================  ===============================

Own checks
----------

===========================  ====================================================
Check                        Result on the final netlist, DEF and GDS
===========================  ====================================================
``handoff-check``            manifest of 16 views, flat timing in 7 runs, GDS,
                             ``func`` and ``func_off`` views passed, every model
                             within -0.8 and +2.9 ps of flat timing
``density``                  every layer measured, none above its maximum, six
                             layers (Metal1 to Metal5 and TopMetal1) under
                             their minimum, open for the chip's fill
``utilization``              52.68% of the core, within 51 to 53%, aspect
                             ratio 1.2996
``scan-sim``                 18 passed, 0 failed
``isolation``                8 passed, 0 failed (590 cycles with the rail off,
                             6,281 always-on flop outputs)
``reset-check``              9 passed on the RTL and 9 on the final netlist
===========================  ====================================================

Not run here
------------

The kit's extra DRC rules (full7 ran them on route-12), the stricter antenna
deck (run on route-12's GDS, no net at a ratio of 200 or more), the drop with
VDD_IT off (ir-func-off on route-12) and the event logs (events-1) are not
part of ``make signoff``. CI (``.ci/run``) passed on 9745ca8 in 543 seconds
from a fresh clone with an empty home folder.
