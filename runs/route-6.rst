route-6: outline from the measured growth
=========================================

Every outline up to route-5 was sized with a growth factor of 1.20 for the
clock tree, hold cells and repair buffers, an allowance taken before any
layout had been routed. The routed layouts of the same netlist show a growth
of 8%. The floorplan stage measures the netlist after the scan swap at
1,108,424 um2 of standard cells (987,846 um2 plus 120,578 um2 of scan
growth), and the routed layouts hold the following standard-cell area,
counted without fill and decap cells:

=======  ======================  ===========
Layout   Standard cells (um2)    Growth
=======  ======================  ===========
ir-1     1,193,628               7.7%
route-4  1,196,029               7.9%
route-5  1,199,257               8.2%
=======  ======================  ===========

With 1.20 the core allowed 11% more standard-cell area than the layout used,
and route-5 ended at 48.9% utilization against the specification's 52%.

Fix
---

The growth factor in the floorplan settings is now 1.08, the figure of
route-5. The core is sized by the same rule as before:

  core area = ((987,846 + 120,578) x 1.08 + 862,186) / 0.52 = 3,960,161 um2

This gives a core of 2268.96 by 1746.36 um (462 rows) and a die of 2309.28 by
1791.72 um. The region shrinks from 123 to 122 rows. route-6 was built with
this setting and otherwise the flow of 678ef7f, so the macros still stood
against the region boundary as before.

====================================  =================  =================
Figure                                route-5            route-6
====================================  =================  =================
Growth factor                         1.20               1.08
Core (um)                             2340.96 x 1799.28  2268.96 x 1746.36
Die area (mm2)                        4.39               4.14
Region height                         123 rows           122 rows
Gateway (um)                          771.68             699.68
Utilization, placed                   47.8%              50.8%
Utilization, routed                   48.9%              51.9%
Setup WNS, placed                     +0.451 ns          +0.505 ns
Setup WNS, routed, slow corner        +0.419 ns          +0.687 ns
Hold WNS, routed, fast corner         +0.017 ns          +0.055 ns
Global route edges over capacity      19                 5
Detailed route violations             0                  0
Signal wire                           3,483,479 um       3,384,753 um
Cells and macros                      80,973             80,073
====================================  =================  =================

The routed utilization of 51.9% falls short of 52% because route-6 grew by
7.7% rather than the 8.2% of route-5. The smaller core shortened the wiring by
3%, and timing and congestion came out better than in route-5.

Not checked
-----------

No sign-off run and no floorplan check were made on route-6, which was
replaced by route-7 a few minutes later. The setting was an uncommitted edit
at the time and was committed with the changes of route-7. The factor holds
for this netlist and flow. A netlist that needs more repair will need the
growth measured again before the outline is fixed at RTL freeze.
