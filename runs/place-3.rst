place-3: layout stages on the netlist of 08:42
==============================================

The block was synthesized again at 08:42 (synth-3, RTL of commit 110ab21,
still at one component), with 70,174 cells. The floorplan, scan, grid and
placement stages ran on it with the fixed grid of grid-2, in a stage folder of
their own (``PNR_DIR=build/pnr-place3``) with a copy of the netlist, and were
followed by the floorplan check, the picture and a trial global route. The
core came out 2340.96 um wide, 1.92 um wider than for synth-2 and within the
range covered by the perturbation runs of grid-2. The grid stage connected
VDD, VSS and VDD_IT with no via left unmade, and every item of the floorplan
check passed:

.. code-block:: text

   PASS aspect_ratio: 1.301, target 1.30
   PASS utilization: 47.7% of the core, allowed 45 to 54% before the clock tree
   PASS macro_supply: 36 supply pins, 0 with stripes off the grid
   PASS gateway: 771.68 um, at least 400.0 um
   PASS cell_supply: 13314 cells on VDD_IT, 62849 on VDD, 0 pins wrong
   floorplan check: 0 failed

Timing
------

Placement meets the 7.5 ns clock at the slow corner in mode func with
0.54 ns to spare, with ideal clocks and wires estimated from placement. The
second twiddle multiplier of the engine, which set the worst paths in place-1
and place-2, is no longer among the five worst. They now lie in the
equalizer's weight multiplier, the engine's first and third twiddle
multipliers and the capture row of rxspec:

.. code-block:: text

   wns 0.540
   tns 0.000
   path   0.540 u_eq/u_weight_mul/b_im_q[2]$_DFF_P_/Q -> u_eq/u_weight_mul/im_low[24]$_DFF_P_/D
   path   0.600 u_fft/u_multiply3/a_im_q[7]$_DFF_P_/Q -> u_fft/u_multiply3/re_high[23]$_DFF_P_/D
   path   0.601 u_eq/u_weight_mul/b_re_q[10]$_DFF_P_/Q -> u_eq/u_weight_mul/re_high[23]$_DFF_P_/D
   path   0.605 u_fft/u_multiply1/a_im_q[3]$_DFF_P_/Q -> u_fft/u_multiply1/im_high[24]$_DFF_P_/D
   path   0.606 u_eq/u_rxspec/u_macro/A_DOUT[4] -> u_eq/u_rxspec/rdata[4]$_DFFE_PP_/D

=========================================  =========  =========  =========
Figure                                     place-1    place-2    place-3
=========================================  =========  =========  =========
Netlist                                    synth-1    synth-2    synth-3
Core width (um)                            2340.00    2339.04    2340.96
Utilization (cells and macros)             47.7%      47.7%      47.7%
Cells in the fence on VDD_IT               13,280     13,431     13,314
Cells outside on VDD                       62,657     62,425     62,849
Buffers added by repair                    596        645        621
Global placement overflow                  0.099      0.099      0.098
Cells moved over 50 um by legalization     7          5          7
Largest move (um)                          112        111        127
WNS (ns)                                   +0.523     +0.415     +0.540
TNS (ns)                                   0          0          0
=========================================  =========  =========  =========

A second placement from the same grid database wrote the same DEF.

Congestion
----------

A trial global route of the placed design, outside the flow, with signals and
clocks on Metal2 to Metal5 and no layer adjustment, ended without overflow
after one extra iteration. The first routes had overflowed 2,721 tracks on
2,242 gcell edges.

======  ==========  =======  =====
Layer   Direction   Demand   Usage
======  ==========  =======  =====
Metal2  vertical    78,136   8.8%
Metal3  horizontal  120,138  10.6%
Metal4  vertical    102,803  11.6%
Metal5  horizontal  100,082  7.7%
Total               401,159  9.5%
======  ==========  =======  =====

The densest window, from (1584.0, 576.0) to (1612.8, 604.8) um, sits at the
east end of weights where the gateway begins, and needs 105% of what detailed
routing can use there. 0.1% of the die is above 100%.

Not checked
-----------

No clock tree, hold repair, detailed routing or DRC was run in this record,
and the early sign-off run was not started. IR drop was not analysed. The
trial global route is not a stage of the flow and its result is not kept
beside the stage databases. The spot at the east end of weights should be
looked at again after the clock tree.
