route-16: capture rows at the macro pins, macros clocked ahead
==============================================================

route-16 is route-15's netlist and floorplan with the flow of commit
141e086. Placement moves each of the 376 capture flops out from its macro
output pin, past the halo, and takes out the 568 buffers and inverters that
timing-driven placement had put on the read data. The clock tree stage then
moves each SRAM clock pin up its tree to 0.40 ns ahead of the mean clock of
its capture row.

A first try chose, for each pin, the tree net within 300 um whose driver was
clocked nearest the goal, and took no account of the wire to the pin. In
the region the tree is sparse near fwdmet, so the nets within reach were
either leaves at 2.27 to 2.33 ns or upper nets at 1.35 ns, and the leads came
out between -0.051 ns (fwdmet) and +0.597 ns (fftdl1 port A); two pins were
still clocked after their rows. The flow then looked within 700 um and timed
the four nearest candidates with their wire, and every lead came out between
0.334 and 0.481 ns:

.. code-block:: text

   sram clock lead at the slow corner: capture row mean, macro clock pin, lead (ns)
   u_eq/u_rxspec/u_macro                A_CLK     2.256    1.896    0.360
   u_fft/u_fftdl1/u_macro               B_CLK     2.293    1.812    0.481
   u_it/u_det/u_fwdmet/u_macro          A_CLK     2.293    1.884    0.408
   u_it/u_ic/u_smspec/u_macro           A_CLK     2.281    1.948    0.334

================================  ==========  ==========  ==========
Figure                            route-15    first try   route-16
================================  ==========  ==========  ==========
func setup WNS, slow (ns)         -0.040      +0.072      +0.114
func hold WNS, fast (ns)          +0.031      +0.025      +0.035
func_off setup WNS, slow (ns)     -0.040      +0.093      +0.144
hold cells at the tree stage      817         544         337
edges over capacity after         7           3           1
global route
detailed route violations         0           0           0
utilization (own check)           not run     not run     52.91%
================================  ==========  ==========  ==========

Sign-off's slack and electrical groups alone (run slack-1, ``--only
slack,electrical`` on the final DEF) passed: 63 of 63 slack items and 28 of
28 electrical items, setup +0.128 ns and hold +0.033 ns.

The routed utilization of 52.91% lies 0.09 points under the top of the own
range. The layout stages grew the standard cells by 9.4% over the scanned
netlist at 6.667 ns, against 6% allowed by the outline's growth factor, so
route-17 and route-18 were built with a factor of 1.09. That took the placed
design under the range (``runs/route-18.rst``), and the factor went back to
1.06.

Not run on route-16: the whole sign-off, the fill and the own checks, since
the port slices and the schedule checks were not yet in its RTL.
