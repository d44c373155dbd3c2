route-13: the release layout of release 1.2, with spare groups
==============================================================

route-13 is the layout of release 1.2. It was built in ``build/pnr`` by
``make synth place stitch finish`` at commit 92175e2, from the netlist of
synth-6, which the random-start change of the checks leaves byte for byte
(sha256 8da9391f...). It differs from route-12 in three ways: the placement
stage puts spare groups into the design after global placement, the
floorplan counts their area in the outline, and the routing stage repairs
antennas with a margin after detailed routing. A first build of the same
flow in ``build/pnr-s1`` gave the same DEF, component for component and net
for net.

Spare groups
------------

The floorplan plans the groups that 1.3% of each domain's grown cell area
buys, 58 always-on and 14 region groups of 185.07 um2, and adds their area
to the core. The placement stage then places the sparsest regular array
that holds those counts, which came out one column wider in each domain:

.. code-block:: text

   domain     groups  planned    spare um2    cells um2   share  reach um
   always-on      60       58        11148       798937   1.40%       186  at (1737, 495)
   region         16       14         2961       174046   1.70%       208  at (1917, 491)
   group area um2 185.07, width um 26.40, spare clamps 4

The areas here are those at insertion, diodes included, against the cells
placed so far. On the routed DEF the spares, diodes left out, are 1.23% of
the always-on function's cells (10,494 of 853,617 um2) and 1.55% of the
region's (2,787 of 180,208 um2). The farthest row point from its domain's
nearest group lies in both domains in the rows next to the boundary under
the gateway, where no group may stand.

The 76 spare flops joined the chains of their domains. The stitch put 10
into each of six clk chains and 8 into each of two region chains, and the
chain lengths became 499 (clk), 515 and 514 (clk_it) and 353 (hclk). The
scan shift simulation of the stitched netlist passed 18 of 18 and found
7,885 scan flops on the chains, 7,809 of the function and 76 spare. The tree
took the spare flops as ordinary sinks, and sign-off's port skew in shift
names one of them (``spare_57_flop``) as the earliest of 1,243 port
registers, 53 ps before the mean.

Outline
-------

The core is ((836,010 + 113,349) x 1.06 + 13,368 + 862,186) / 0.52 =
3,618,989 um2, rounded to the site and the row.

=============================  ==================  ==================
Figure                         route-12            route-13
=============================  ==================  ==================
Spare area in the outline      none                13,368 um2
Core (um)                      2161.44 x 1663.20   2169.12 x 1666.98
Die (um)                       2201.76 x 1708.56   2209.44 x 1712.34
Die area (um2)                 3,761,839           3,783,312
Region height (um)             468.72              468.72
Gateway (um)                   588.80              596.48
Placed utilization             51.31%              51.40%
Routed utilization             52.68%              52.80%
Aspect ratio, core             1.2996              1.3012
=============================  ==================  ==================

The die lies inside the specification's window of 3,720,000 to 3,840,000
um2, and both utilizations inside 51 to 53%. The SRAMs stand where the
floorplan script puts them, shifted with the core's edges.

Timing in the flow
------------------

=================================  ===========  ===========
Slow corner setup, func (ns)       route-12     route-13
=================================  ===========  ===========
Placement                          +0.389       +0.452
Global route, before repair        +0.640       +0.725
Global route, after repair         +0.640       +0.639
Final, extracted                   +0.559       +0.567
Final hold, fast corner            +0.057       +0.036
=================================  ===========  ===========

The tree added 599 hold cells and global route 72. Global route left no
overflow (one edge over its adjusted capacity), and the router added 42
diodes at global route beside the 152 of the spare groups. The worst placed
path runs from the rxspec read to the equalizer's input register
(``u_eq/u_rxspec/rdata[2]`` to ``u_eq/r_re[2]``).

Antenna margin
--------------

After detailed routing the stage now repairs every net above 85% of the
antenna limit, with the fillers taken out for the diodes and put back
before the changed nets are routed again. On route-13 the router's highest
cumulative ratio was 169.3 against its limit of 200, so no net needed a
diode. ``make antenna-margin``, the kit's antenna deck made stricter at run
time with its Ant.b limit lowered to 50, ran on the GDS in 13 minutes and
gave the same highest ratio:

.. code-block:: text

   8006 gate items of 6 Ant.b layers, 795 nets at a ratio of 50 or more
   highest cumulative ratio 169.3
   nets above 100: 181
   nets above 150: 28
   PASS antenna margin: no net at 180 or more

The same script on the report of route-10 gives a highest ratio of 199.7,
219 nets above 100, 73 above 150 and 13 at 180 or more, and fails. Its
record counted 154 above 150, which were gate items of one layer's rule: the
script counts nets, taking gates with equal ratios on every layer as one
net. The router's own figure equals the deck's on both layouts, so the
margin that the stage takes on its own figure holds on the deck's.

Sign-off full8
--------------

The whole sign-off ran on route-13 with ``--record`` (``signoff run
signoff/nopal_fde.toml --out build/signoff/full8 --record``, 35 minutes) and
passed:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 30 passed; not applicable: frozen, levels, faults, record
   slack setup/func/slow_1p08V_125C   0.65731 ns, u_fft/u_multiply1/a_re_q[1] to u_fft/u_multiply1/k1[23]
   slack hold/func/fast_1p32V_m40C    0.031657 ns, u_it/eo_data_q[7] to u_it/u_det/u_detin/u_macro/A_DIN[7]
   ir drop/VDD 0.56533 %, drop/VSS 0.48825 %, drop/VDD_IT 0.083167 % (at most 1.6)
   goals die_area_um2/min 3.7833e+06 (at least 3.72e+06), die_area_um2/max (at most 3.84e+06)
   lvs top/nopal_fde compared 211489 instances, 67829 nets and 187 ports

==========================================  ====================  ====================
Figure                                      full7 (route-12)      full8 (route-13)
==========================================  ====================  ====================
Setup, slow corner, func and func_off (ns)  +0.629 and +0.659     +0.657 and +0.657
Hold, fast corner, func and shift (ns)      +0.057                +0.032
Hold, fast corner, func_off (ns)            +0.057                +0.054
Workload power, typical corner (mW)         96.2                  97.0
Static drop VDD, VSS, VDD_IT                0.55%, 0.46%, 0.08%   0.57%, 0.49%, 0.08%
Clock latency, slow corner (ns)             1.775                 1.733
Cells placed and routed                     66,069                67,189
Cell area (um2)                             1,031,844             1,048,163
Wire length (um)                            2,796,282             2,903,486
Coverage, lines and branches                99.0% and 98.3%       99.0% and 98.4%
Mutants caught                              28 of 30, 17 of 20    28 of 30, 17 of 20
==========================================  ====================  ====================

The worst hold is now a write into the detin SRAM from the gateway register
``u_it/eo_data_q[7]``, 25 ps tighter than route-12's worst. The flow read
+0.036 ns for it, 4 ps more than sign-off. Setup at sign-off is limited by
the engine's first multiplier. The equivalence check proved the final
netlist equal to the synthesized one with the 76 spare flops in, and the
project's equivalence check proved the placed netlist equal to the RTL
(``make equiv``, 16 s). The wire length grew by 3.8%.

Drop with VDD_IT off, and in shift
----------------------------------

The partial run ir-func-off-13 (``signoff run ... --only power,ir -D
power_mode=func_off -D power_workload=test=sbs``) took the drop with the
region off, and ``make shift-drop`` (``runs/shift-drop-1.rst``) the drop in
mode shift, with the activity of a shift simulation of the final netlist
with delays and its func figure beside full8's:

==============================  ==============  ==============  ==============
Figure                          func, workload  func_off, sbs   shift
==============================  ==============  ==============  ==============
Power, typical corner (mW)      97.03           80.74           28.73
Drop VDD                        0.565%          0.578%          0.161%
Drop VSS                        0.488%          0.433%          0.141%
Drop VDD_IT                     0.083%          0.001%          0.029%
==============================  ==============  ==============  ==============

The shift figures are scaled by the ratio of sign-off's func drop to the own
check's (1.001 to 1.002). Every chain check of the simulation with delays
passed, all 7,885 scan flops toggled in the window, 0.501 times a shift
cycle on average, and all 12 SRAMs were clocked on every shift cycle. The
ten single-port SRAMs had their memory enable high for 41% to 89% of the
window, following the shifting flops, and read or wrote at random. The two
two-port delay lines wrote on port A and read on port B in every cycle.

Own checks
----------

On route-13 the scan shift simulation passed 18 of 18, the isolation run
8 of 8 on the final netlist, the utilization check 52.80% on the routed DEF,
and the view read-back every model within -0.8 and +2.7 ps of flat timing.
``make shift-drop`` passed in 3 minutes. The release run of commit eba11b9
(``runs/release-4.rst``) repeats them all on route-13 rebuilt from a clean
checkout.
