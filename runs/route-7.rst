route-7: rows and macros clear of foreign wells
===============================================

The DRC of the first whole sign-off (full1, on route-1) failed three rules on
wells of different nets:

=======  ======================================================  ============  ========
Rule     Minimum PWell width                                     Value (um)    Findings
=======  ======================================================  ============  ========
NBL.c    between nBuLay regions of different nets                3.2           37
NBL.d    between nBuLay and an NWell of a different net          2.2           125
NW.b1    between NWell regions of different nets                 1.8           224
=======  ======================================================  ============  ========

The deck treats the wells inside a macro as a net of their own, so the wells
of the cell rows beside a macro, and those of a neighbouring macro, count as
a different net. The deck's report of full1 places the findings as follows:

- 33 of the NBL.c and 121 of the NBL.d markers lie in a strip at most 1.2 um
  wide along the east edge of a flat macro (fftdl0, fftdl1, detin, smspec,
  fwdmet, llr and weights), where the rows, cut 1 um from every macro,
  started again. The two-port delay lines carry the most, 25 each. The
  other four of each rule lie in the 0.32 um joint between chest and weights.
- About four fifths of the NW.b1 markers touch the facing edges of chest and
  weights above the boundary (VDD) and of fwdmet, smean and llr below it
  (VDD_IT), which stood back to back 2.18 um apart. The rest lie along the
  east and west edges of the flat macros.

Fix
---

The floorplan stage of commit 7a00b85 makes two changes:

- The rows are cut 4 um around every macro instead of 1 um, which is more
  than 3.2 um, the largest of the three rules.
- fwdmet, smean and llr stand two rows (7.56 um) lower, so the macros of the
  two supplies are 9.74 um apart across the boundary. The floorplan check
  accepts this gap, which would otherwise fail its channel rule.

route-7 was built with this flow and the growth factor of route-6.

====================================  =================  =================
Figure                                route-6            route-7
====================================  =================  =================
Row cut around every macro            1 um               4 um
Region macros under the boundary      y 362.88 um        y 355.32 um
Gap between the supplies' macros      2.18 um            9.74 um
Row sites after the cut               1,691,676          1,668,396
Utilization, placed                   50.8%              50.8%
Utilization, routed                   51.9%              52.0%
Setup WNS, placed                     +0.505 ns          +0.584 ns
Setup WNS, routed, slow corner        +0.687 ns          +0.492 ns
Hold WNS, routed, fast corner         +0.055 ns          +0.060 ns
Global route edges over capacity      5                  2
Detailed route violations             0                  0
Signal wire                           3,384,753 um       3,449,162 um
Cells and macros                      80,073             80,592
Floorplan check                       not run            0 failed
====================================  =================  =================

The wider cut takes 1.4% of the row sites. The worst placed paths are now
the capture rows of smspec and detin, and the multiplier of the channel
estimate (``u_est/u_h_mul``):

.. code-block:: text

   wns 0.584
   tns 0.000
   path   0.584 u_it/u_ic/u_smspec/u_macro/A_DOUT[0] -> u_it/u_ic/u_smspec/rdata[0]$_DFFE_PP_/D
   path   0.591 u_it/u_ic/u_smspec/u_macro/A_DOUT[8] -> u_it/u_ic/u_smspec/rdata[8]$_DFFE_PP_/D
   path   0.606 u_est/u_h_mul/a_re_q[2]$_DFF_P_/Q -> u_est/u_h_mul/im_high[23]$_DFF_P_/D

After routing:

.. code-block:: text

   global route overflow 0, edges over the adjusted capacity 2
   detailed route violations 0
   routed       setup slow  wns    0.492  tns      0.000  failing      0
   routed       hold  fast  wns    0.060  tns      0.000  failing      0
   routed       hold  slow  wns    0.182  tns      0.000  failing      0

Sign-off
--------

A whole sign-off run, ``build/signoff/full2``, was started on route-7. It was
stopped after 983 s, once the RTL check had passed, and reached neither LVS
nor DRC, so it gave no verdict. Every check it finished passed: lock, design,
size, bench, placement, structure, antenna, grid, equivalence, crossings,
parasitics, electrical, slack, corners, macros, gate simulation,
constrained, clocks, exceptions, sdc, mutants, power, routing, ir and rtl.

The well changes were first seen by a DRC in the next whole sign-off,
``build/signoff/full3``, on the layout in ``build/snap8``. That layout uses
the same floorplan rules on the netlist with the reduced estimator of commit
30b3025. Its DRC found ten well violations, all at x = 804.80 um between
y = 531 and 606 um, in the 0.32 um joint between chest and weights:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 2886 s
           fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different
             net) is 3.2 um' at (804.80, 596.86) in nopal_fde, (804.80, 605.26) in nopal_fde, ...
           fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different
             net) is 2.2 um' at (804.80, 605.26) in nopal_fde, (804.80, 588.46) in nopal_fde, ...
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
             net) is 1.8 um' at (804.80, 592.55) in nopal_fde, (804.80, 531.85) in nopal_fde

The findings along the east edges of the flat macros and between the two
macro rows are gone. Chest and weights still abut, and the deck sees the
wells of the two macros as different nets, so the joint needs the same
clearance as any other macro edge.

Not checked
-----------

No DRC was run on route-7 itself, and the DRC that saw the change was on a
different netlist. The joint between chest and weights still fails. The
floorplan check measures neither the row cut nor the gap at the boundary.
The routed setup margin fell by 0.195 ns against route-6, and the routed
paths were not compared. The stages up to stitching were run a second time
in the same folder after routing, for the picture and the floorplan check,
so the floorplan, placement and scan chain reports come from that second
run. 96% of its stitched cells stand exactly where the routed layout has
them. The clock tree and hold repair move cells after stitching, so the rest
were not compared.
