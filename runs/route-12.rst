route-12: the release layout of release 1.1
===========================================

route-12 is the layout of release 1.1. It was built in ``build/pnr`` by
``make place stitch finish`` from the netlist of synth-6 (RTL frozen at
8c831c0) with the flow of commit b34f50e, which differs from route-11's only in
the growth factor of the floorplan, 1.06 in place of 1.04.

Outline
-------

route-11 had measured the scanned netlist's growth at 3.5% at placement and
8.1% after routing, and came out at 51.8% placed and 53.04% routed. The
factor of 1.06 lies between the two growths, and it puts both the placed and
the routed design inside the utilization range of 51 to 53%, which the
floorplan check holds at placement in CI and the release checks hold on the
routed DEF.

=============================  ==================  ==================
Figure                         route-11            route-12
=============================  ==================  ==================
Growth factor                  1.04                1.06
Core (um)                      2150.40 x 1655.64   2161.44 x 1663.20
Die (um)                       2190.72 x 1701.00   2201.76 x 1708.56
Die area (um2)                 3,726,415           3,761,839
Region height (um)             468.72              468.72
Gateway (um)                   577.76              588.80
Placed utilization             51.8%               51.3%
Routed utilization             53.04%              52.68%
Aspect ratio, core             1.2988              1.2996
=============================  ==================  ==================

The core area is ((836,010 + 113,349) x 1.06 + 862,186) / 0.52 = 3,593,282 um2,
rounded to the site and the row. The die is 4.3% smaller than route-10's
3,932,244 um2. The SRAMs stand where the floorplan script puts them from their
instance names, on the same edges as in route-10 and route-11.

Timing in the flow
------------------

=================================  ===========  ===========
Slow corner setup, func (ns)       route-11     route-12
=================================  ===========  ===========
Placement                          +0.630       +0.389
Global route, before repair        +0.019       +0.640
Global route, after repair         +0.364       +0.640
Final, extracted                   +0.207       +0.559
Final hold, fast corner            +0.059       +0.057
=================================  ===========  ===========

The worst placed path runs from the stage 5 delay line into the input
register of the engine's third multiplier (``u_line5/line[7][0]`` to
``u_multiply3/a_im_q[0]``). Placement moves by a few tenths of a nanosecond
between the two outlines, and both are well inside the 5% of the period
(-0.375 ns) that placed timing may miss by. The tree added 637 hold cells and
global route 76, global route left no overflow (two edges over their adjusted
capacity), the router added 29 antenna diodes and left no violation. The
flow's final setup figure is again a reset recovery path, from the reset
synchronizer to ``u_out/fill_count[6]``.

Sign-off full7
--------------

The whole sign-off ran on route-12 with ``--record`` (``signoff run
signoff/nopal_fde.toml --out build/signoff/full7 --record``, 50 minutes, most
of them in the DRC with the kit's extra rules) and passed:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 30 passed; not applicable: frozen, levels, faults, record
   PASS  slack        setup 0.6292 ns, u_it/u_det/u_fwdmet/u_macro/A_DOUT[11] to rdata[11]
                      hold 0.057094 ns, u_est/capture_index[3] to u_est/u_weights/u_macro/A_ADDR[3]
   PASS  mutants      28 of 30 caught (2 others proved equivalent), 17 of 20 caught
   PASS  ir           VDD 0.55175 %, VSS 0.46458 %, VDD_IT 0.082083 % (at most 1.6)
   PASS  drc          ran 862 KLayout rules
   PASS  goals        die_area_um2 3.7618e+06 (at most 3.94e+06)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

==========================================  ====================  ====================  ====================
Figure                                      full5 (route-10)      full6 (route-11)      full7 (route-12)
==========================================  ====================  ====================  ====================
Setup, slow corner, func and func_off (ns)  +0.521 and +0.559     +0.320 and +0.320     +0.629 and +0.659
Hold, fast corner, every mode (ns)          +0.069                +0.060                +0.057
Workload power, typical corner (mW)         99.1                  96.1                  96.2
Static drop VDD, VSS, VDD_IT                0.49%, 0.50%, 0.08%   0.55%, 0.47%, 0.08%   0.55%, 0.46%, 0.08%
Clock latency, slow corner (ns)             1.645                 1.635                 1.775
Cells placed and routed                     72,443                65,499                66,069
Utilization, routed                         52.1%                 53.0%                 52.7%
Coverage, lines and branches                98.9% and 98.3%       99.0% and 98.3%       99.0% and 98.3%
==========================================  ====================  ====================  ====================

Setup at sign-off is now limited by an SRAM read (fwdmet into its capture
flops), and the engine's multipliers, which limited route-11 at +0.320 ns,
meet with more. The flow's last setup figure, +0.559 ns, is again a reset
recovery path, and sign-off times recovery on its own (+2.786 ns). The flow's
hold figure of +0.057 ns equals sign-off's. The rtl check again notes 596 of
26,116 compare points in the equalizer's first product that rest on random
cycles, while the project's equivalence check proved the synthesized netlist
equal to the RTL.

The static drop with VDD_IT off was taken by two partial runs of the sign-off
command on route-12: ``--only power,ir`` with the defaults (ir-func) and with
``-D power_mode=func_off -D power_workload=test=sbs`` (ir-func-off), which
takes the symbol-by-symbol workload with the region off:

==============================  ==============  ==============
Figure                          func, workload  func_off, sbs
==============================  ==============  ==============
Power, typical corner (mW)      96.25           80.08
Drop VDD                        0.552%          0.564%
Drop VSS                        0.465%          0.411%
Drop VDD_IT                     0.082%          0.001%
==============================  ==============  ==============

The VDD drop is slightly higher with the region off, because the always-on
logic passes symbol-by-symbol blocks faster than two-pass ones. Both states
stay a third of the limit of 1.6%. Mode shift has no workload in the bench,
and no drop was taken in it.

Own checks
----------

On the final netlist and GDS of route-12 the view read-back passed (every
model within -0.8 and +2.9 ps of flat timing), the scan shift passed 18 of
18, the isolation run 8 of 8 (954 and 1,066 of 1,528 region flops unknown
when the clamps open, 6,281 always-on flop outputs), the four-state reset
check 9 of 9 on the RTL and on the netlist. The density check found no layer
above its maximum, and Metal1 to Metal5 and TopMetal1 under the kit's minimum,
open for the chip's fill. The scan negative run
detected all three bad inputs, once its chain cut was made to reach a buffered
scan input.

Antennas
--------

The stricter copy of the kit's antenna deck, derived at run time as for
route-10 and route-11, ran on the GDS of route-12 in 21 minutes on one thread
(it read a design area of 3,761,839.07 um2) and reported no net at a ratio of
200 or more. The router added 29 diodes at global route.
