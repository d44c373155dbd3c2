release-4: make signoff of release 1.2 from a clean checkout
============================================================

release-4 is ``make signoff`` in a fresh clone checked out at commit
eba11b9, release 1.2, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release4-build``). The target synthesized the RTL,
built the layout to GDS with the spare groups, wrote the hand-off views, ran
``signoff run signoff/nopal_fde.toml --release`` and then the own checks on
the final netlist, DEF and GDS. It took 40 minutes and ended with these
lines:

.. code-block:: text

   verdict PASS, exit code 0, accepted PASS
   density: every layer measured, none above its maximum, 6 layers under their minimum, open for the chip's fill: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   signoff passed: signoff-run shift-drop handoff-check antenna-margin utilization scan-sim isolation reset-check

The synthesized netlist is that of synth-6 byte for byte (sha256
8da9391ffa01b530...). The rebuilt layout is route-13, unchanged: the DEF's
components, nets, special nets and pins equal those of ``build/pnr``, and the
LEF and the six Liberty models equal the committed files under ``views/``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         0 of 33 locked files are missing or changed
   PASS  rebuilt      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      28 of 30 caught, 17 of 20 caught
   PASS  drc          ran 590 KLayout rules (the kit's extra rules are left out at a release
                      of over 10,000 cells; full8 ran them, 862 rules, on the same layout)
   PASS  goals        die_area_um2 3.7833e+06 (at least 3.72e+06, at most 3.84e+06)
   PASS  record       17 of 17 items passed, against the figures of full8

======================================  ===============================
Figure                                  release-4
======================================  ===============================
Setup slack, slow corner                +0.657 ns func and func_off
Hold slack, fast corner                 +0.032 ns func and shift,
                                        +0.054 ns func_off
Workload power, typical corner          97.0 mW
Static drop                             0.57% VDD, 0.49% VSS,
                                        0.08% VDD_IT
Cells, synthesized and placed           56,327 and 67,189
Utilization, routed                     52.8%
cycles_per_block, loop_cycles           2,037 and 1,081
======================================  ===============================

Own checks
----------

===========================  ====================================================
Check                        Result on the final netlist, DEF and GDS
===========================  ====================================================
``shift-drop``               taps 4, 4 and 4 fed, chain check of the shift run
                             with delays 16 of 16 chains, drop in shift 0.161%
                             VDD, 0.141% VSS, 0.029% VDD_IT after scaling, at
                             most 1.6%
``handoff-check``            manifest of 16 views, flat timing in 7 runs, GDS,
                             ``func`` and ``func_off`` views passed
``density``                  every layer measured, none above its maximum, six
                             layers (Metal1 to Metal5 and TopMetal1) under
                             their minimum, open for the chip's fill
``antenna-margin``           highest cumulative ratio 169.3, 181 nets above
                             100, 28 above 150, none at 180 or more
``utilization``              52.80% of the core, within 51 to 53%, aspect
                             ratio 1.3012
``scan-sim``                 18 passed, 7,885 flops on the chains, 7,809 of the
                             function and 76 spare
``isolation``                8 passed, 0 failed
``reset-check``              9 passed on the RTL and 9 on the final netlist
===========================  ====================================================

Not run here
------------

The kit's extra DRC rules (full8 ran them on route-13), the drop with VDD_IT
off (ir-func-off-13 on route-13), the ECO rehearsal (eco-rehearsal-1 on
route-13) and the event logs (events-1, on release 1.1's RTL, whose function
release 1.2 keeps) are not part of ``make signoff``.
CI (``.ci/run`` with an empty home folder) passed on commit 1c9be37, which
adds only documents and records to eba11b9, in 373 seconds from a fresh
clone.
