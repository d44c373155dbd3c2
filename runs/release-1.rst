release-1 and release-2: make signoff from a clean checkout
===========================================================

Both runs are ``make signoff`` in a fresh clone checked out at commit
a69cb95, release 1.0, with an empty build folder. The target synthesizes the frozen RTL,
builds the layout to GDS, writes the hand-off views, runs ``signoff run
signoff/nopal_fde.toml --release`` and then the own checks on the final
netlist. release-1 ran in a clone outside the project's workspace, where the
sign-off command found no locked files to compare and judged the lock check
not applicable. release-2 ran the same commit in a clone beside them, so that
the lock check compared the copies. Both passed.

The rebuilt layout is route-10, unchanged. The DEF's components, nets,
special nets and pins equal those of ``build/pnr-a``, the GDS equals the one
that the stricter antenna deck read apart from its time stamps, and the LEF
and the six Liberty models equal the committed files under ``views/``.

Sign-off
--------

.. code-block:: text

   release-1  SIGNOFF PASS nopal_fde: 30 passed; not applicable: lock, frozen, levels, faults
   release-2  SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      7 of 7 items passed
   PASS  mutants      28 of 30 caught, 17 of 20 caught (2 others proved equivalent in each)
   PASS  drc          ran 590 KLayout rules (the kit's extra rules are left out at a release
                      of over 10,000 cells; full5 ran them, 862 rules, on the same layout)
   PASS  goals        die_area_um2 3.9322e+06 (at least 3.86e+06, at most 3.94e+06)
   PASS  record       17 of 17 items passed, against the figures of full5

======================================  ===============================
Figure                                  release-1 and release-2
======================================  ===============================
Setup slack, slow corner                +0.521 ns func, +0.559 ns
                                        func_off, +32.14 ns shift
Hold slack, fast corner                 +0.069 ns in each mode
Workload power, typical corner          99.1 mW
Static drop                             0.49% VDD, 0.50% VSS,
                                        0.08% VDD_IT
Cells, synthesized and placed           62,557 and 72,443
Utilization                             52.1%
Coverage, lines and branches            98.9% and 98.3%
cycles_per_block, loop_cycles           2,037 and 1,081
======================================  ===============================

Own checks
----------

===========================  ====================================================
Check                        Result on the final netlist and GDS
===========================  ====================================================
``handoff-check``            manifest of 16 views, flat timing in 7 runs, GDS,
                             ``func`` and ``func_off`` views passed
``density``                  every layer measured, none above its maximum, six
                             layers (Metal1 to Metal5 and TopMetal1) under
                             their minimum, open for the chip's fill
``scan-sim``                 18 passed, 0 failed (16 chains of 353 to 508 flops,
                             7,941 flops)
``isolation``                8 passed, 0 failed (590 cycles with the rail off,
                             6,441 always-on flop outputs)
``reset-check``              9 passed, 0 failed on the RTL and the netlist
===========================  ====================================================

release-1 took 32 minutes in all and release-2 31, about 16 of them in the
sign-off command.

``make handoff-check-damaged`` in the clone of release-2 then ran the view
check on the two damaged copies, and both failed, as they must:

.. code-block:: text

   FAIL func slow_1p08V_125C late m_axis_tdata[0] model 1.8472 ns, flat 2.3084 ns, optimistic
   FAIL func views, 2 failures
   FAIL lef lacks port s_axis_tdata[0] of the netlist
   FAIL func slow_1p08V_125C model has no setup s_axis_tdata[0] arc against clk (flat -0.5254 ns)
   FAIL func views, 8 failures
   damaged views failed the check, as they must
