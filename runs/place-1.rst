place-1: first placement
========================

The first run of the layout stages (floorplan, scan swap, grid and placement)
took the netlist of synth-1 with the flow of commit 5c2d588. The outline was
derived from the netlist at 52% final utilization: a core of 2340.00 by
1799.28 um and a die of 2380.32 by 1844.64 um (4.39 mm2), with the switched
band 123 rows high and its boundary at y = 487.62 um. Every macro stood on the
edge or boundary side planned for it, and the floorplan check passed.

Placement met the clock of 7.5 ns at the slow corner with 0.52 ns to spare,
with ideal clocks and wires estimated from placement. The worst paths all lie
in the engine's second twiddle multiplier, from its input registers to its
partial-product registers:

.. code-block:: text

   wns 0.523
   tns 0.000
   path   0.523 u_fft/u_multiply2/a_re_q[2]$_DFF_P_/Q -> u_fft/u_multiply2/re_low[20]$_DFF_P_/D
   path   0.540 u_fft/u_multiply2/a_re_q[2]$_DFF_P_/Q -> u_fft/u_multiply2/re_low[24]$_DFF_P_/D
   path   0.542 u_fft/u_multiply2/a_re_q[2]$_DFF_P_/Q -> u_fft/u_multiply2/re_low[23]$_DFF_P_/D
   path   0.550 u_fft/u_multiply2/b_im_q[3]$_DFF_P_/Q -> u_fft/u_multiply2/im_low[24]$_DFF_P_/D
   path   0.561 u_fft/u_multiply2/a_re_q[2]$_DFF_P_/Q -> u_fft/u_multiply2/re_low[22]$_DFF_P_/D

====================================  ===================
Figure                                Value
====================================  ===================
Utilization (cells and macros)        47.7%
Cells in the fence on VDD_IT          13,280
Cells outside on VDD                  62,657
Buffers added by repair               596
Global placement overflow             0.099
Cells moved over 50 um by legalizing  7 (largest 112 um)
WNS, func, slow corner                +0.523 ns
TNS                                   0 ns
Floorplan check                       0 failed
====================================  ===================

A trial global route of the placed design, outside the flow, ended without
overflow and used 8 to 12% of the tracks on Metal2 to Metal5.

The run showed that the floorplan holds the macros of the first netlist with a
gateway of 771 um, and that the engine's multipliers set the placed timing.
The seven cells that legalization moved far are all repair buffers and
inverters.

Not checked
-----------

No clock tree, hold repair, routing or DRC was run. The grid passed its
connectivity check, but its reach to the upright macros rested on where the
80 um strap pitch happened to fall (see grid-2).
