route-11: the first layout of release 1.1
=========================================

route-11 is the first layout of the netlist of synth-6 (RTL of commit d87275e,
frozen again at 8c831c0, which changes a comment only and gives the same
netlist). It was built in ``build/pnr`` by ``make synth place`` and then
``make stitch finish`` with the flow of commit c522aef. The floorplan,
grid, scan, clock tree and routing scripts are those of route-10, and the
outline follows from the floorplan's own computation.

route-11 passed the whole sign-off (full6) but is not the release layout. Its
routed utilization of 53.04% lies just above the range of 51 to 53% that the
utilization check holds, which the release applies to the routed layout as
well. From its growth at placement (3.5%) and after routing (8.1%) the growth
factor was set to 1.06, and route-12 is the layout built with it.

Outline
-------

The first placement, with the growth factor of 1.08 that release 1.0 had
measured on routed layouts, came out at 50.8% utilization, under the
floorplan check's range of 51 to 53%. The scanned netlist of synth-6 has
949,359 um2 of standard cells, and the placed cells took 3.5% more, so the
factor was set to 1.04 and the floorplan and placement were run again.

=============================  ==================  ==================
Figure                         route-10            route-11
=============================  ==================  ==================
Netlist cells                  62,557              56,327
Scan growth (um2)              115,265             113,349
Growth factor                  1.08                1.04
Core (um)                      2211.36 x 1701.00   2150.40 x 1655.64
Die (um)                       2251.68 x 1746.36   2190.72 x 1701.00
Die area (um2)                 3,932,244           3,726,415
Region height (um)             472.50              468.72
Gateway (um)                   638.72              577.76
Placed utilization             not kept            51.8%
Routed utilization             52.1%               53.0%
=============================  ==================  ==================

The die is 5.2% smaller. The macros take 862,186 um2 in both, so the
standard cells' share of the core fell less than the netlist did. Aspect
ratio 1.2988 (core) and 1.2879 (die). Every SRAM was placed again by the
floorplan script from its instance name, on the same edges and facing the same
logic as in route-10, and the gateway of 577.76 um keeps above the 400 um
minimum. The floorplan check passes every item.

Timing in the flow
------------------

=================================  ===========  ===========
Slow corner setup, func (ns)       route-10     route-11
=================================  ===========  ===========
Placement                          +0.481       +0.630
Global route, before repair        +0.506       +0.019
Global route, after repair         +0.494       +0.364
Final, extracted                   +0.461       +0.207
Final hold, fast corner            +0.070       +0.059
=================================  ===========  ===========

Placed timing, with scan flops, OCV and uncertainty, is +0.630 ns, above the
period's 5% (-0.375 ns) before any routing run. The worst placed path runs
inside the engine's third multiplier (``a_re_q[1]`` to ``k2[31]``); on the
first placement with the factor of 1.08 it was ``a_im_q[0]`` to ``k1[31]``
(+0.542 ns). At global route
the worst endpoint before repair was ``u_out/m_axis_tdata[10]``, and repair
took it to +0.431 ns by its own estimate. The final setup
figure of the flow is the recovery check of ``u_out/dec_ready`` from the
reset synchronizer, through a buffer tree of 16 stages to the flops of the
output stage. Global route left no overflow (one edge over its adjusted
capacity), 90 hold cells were added there after the 832 of the tree, and the
detailed router left no violation. The clock arrives at the registers between
1.656 and 1.792 ns at the slow corner (mean 1.721 ns).

Sign-off full6
--------------

The whole sign-off ran on route-11 with ``--record`` (``signoff run
signoff/nopal_fde.toml --out build/signoff/full6 --record``, 45 minutes,
nearly all of them in the DRC with the kit's extra rules) and passed:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 30 passed; not applicable: frozen, levels, faults, record
   PASS  slack        63 of 63 items passed
   PASS  mutants      28 of 30 caught (2 others proved equivalent), 17 of 20 caught
   PASS  ir           VDD 0.55008 %, VSS 0.46933 %, VDD_IT 0.082167 % (at most 1.6)
   PASS  drc          ran 862 KLayout rules
   PASS  goals        die_area_um2 3.7264e+06 (at most 3.94e+06)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

==========================================  ====================  ====================
Figure                                      full5 (route-10)      full6 (route-11)
==========================================  ====================  ====================
Setup, slow corner, func and func_off (ns)  +0.521 and +0.559     +0.320 and +0.320
Hold, fast corner, every mode (ns)          +0.069                +0.060
Workload power, typical corner (mW)         99.1                  96.1
Clock power (mW)                            16.2                  15.8
Static drop VDD, VSS, VDD_IT                0.49%, 0.50%, 0.08%   0.55%, 0.47%, 0.08%
Clock latency, slow corner (ns)             1.645                 1.635
Cells placed and routed                     72,443                65,499
Wire length (m)                             3.03                  2.78
Coverage, lines and branches                98.9% and 98.3%       99.0% and 98.3%
==========================================  ====================  ====================

The worst setup path at sign-off runs inside the engine's second multiplier
(``u_multiply2/a_re_q[0]`` to ``k1[29]``), where the three-multiplier form
puts the a pre-add ahead of the product. The flow's last report on this
layout gave +0.207 ns, with a reset recovery path first (sign-off times
recovery on its own, +2.376 ns), so the flow remains pessimistic on setup.
Its hold figure of +0.059 ns lies within 2 ps of sign-off's +0.060 ns. The
static drop on VDD rose with the smaller core, whose straps are the same
rules on a narrower die, and stays a third of the limit. The rtl check notes
that 597 of 26,116 compare points, all in the equalizer's ``k1``, rest on
20,000 random cycles rather than a proof, since the three products have no
one-to-one match between RTL and netlist. The equivalence check of the
project proved the synthesized netlist equal to the RTL (synth-6), and
sign-off's own equivalence of the final netlist passed.

The same five mutants survive as in release 1.0, for the reasons that
``doc/testbench.rst`` gives.

Views
-----

The first read-back of the hand-off views (``make handoff-update``) failed on
one figure: the hold model of ``s_axis_tlast`` was 39 ps above the flat
timing at the slow corner (25 ps typical, 18 ps fast), against the check's
limit of 15 ps on the pessimistic side. Every other figure lay within 2.3 ps.
The port drives, through its input buffer, the B2 input of an AOI cell
(``u_in/_0809_``) whose A2 input carries the port's complement. The router's
timer, which writes the models, lets inputs that carry one signal switch
together and gave that arc 0.108 ns, where the open timer, like sign-off,
times each input alone and gives 0.148 ns. The model sessions now time such
inputs one by one (``tools/views_timer.tcl``), and the read-back passes with
every figure between -0.8 and +2.3 ps. The layout stages still let such inputs
switch together. Their hold figure lies within 2 ps of sign-off's on route-11,
as it did on route-10.

Antennas
--------

The stricter copy of the kit's antenna deck, derived at run time as for
route-10, ran on the GDS of route-11 in 21 minutes on one thread (it read a
design area of 3,726,414.72 um2). It reported no net at a ratio of 200 or more.
The sign-off antenna check found no net over a rule, and the router added
33 diodes at global route.
