route-17: the whole RTL of the 150 MHz grade on the new outline
================================================================

route-17 is the first layout of the complete RTL of release 1.6 (commit
eef62fe): route-16's RTL with the register slices of both ports and the
derived write allowance, and the flow of route-16 with the outline's growth
factor at 1.09. It was built by ``make synth place stitch finish`` in
``build/pnr``.

The netlist has 56,791 cells, 7,945 registers and 1,711,218 um2. The
floorplan made a core of 2195.04 by 1689.66 um and a die of 2235.36 by
1735.02 um (3,878,443 um2), 22.56 um wider and 18.90 um taller than release
1.5's, with the region's height unchanged at 468.72 um. The routed
utilization is 52.06% (``make utilization``), the middle of the own range.
Every SRAM clock pin came out 0.299 to 0.428 ns ahead of its capture row.

=========  ======  ======  ==========  =======
Mode       Check   Corner  WNS (ns)    Failing
=========  ======  ======  ==========  =======
func       setup   slow    +0.013      0
func       hold    fast    +0.059      0
func_off   setup   slow    +0.013      0
func_off   hold    fast    +0.083      0
shift      setup   slow    +32.558     0
=========  ======  ======  ==========  =======

The layout routed with no overflow and no violation. Every mode met, but
with 13 ps on the paths that decide the grade. ``flow/path_classes.tcl``
with a limit of 0.150 ns listed 17 endpoints in func:

.. code-block:: text

   0.013 multiplier   u_fft/u_multiply2/a_re_q[1] -> u_fft/u_multiply2/k1[31]
   0.037 multiplier   u_fft/u_multiply2/a_re_q[1] -> u_fft/u_multiply2/k1[30]
   0.066 decoder_port m_axis_tready -> u_out/u_slice/m_axis_tdata[15]
   0.083 decoder_port m_axis_tready -> u_out/u_slice/m_axis_tdata[1]
   0.146 multiplier   u_eq/u_weight_mul/a_im_q[2] -> u_eq/u_weight_mul/k3[31]

The k1 stages of all three engine multipliers were the worst (+0.013,
+0.191 and +0.209 ns), against +0.39 to +0.49 ns for k2 and k3. k1 holds the
pre-add of a and a 17 by 16 product. The paths from the butterflies into the
input registers have only +0.42 to +0.60 ns, too little for the pre-add
ahead of the registers as in the other multipliers. The fill adds about 5%
of wire capacitance and took 17 ps of setup from release 1.5, so 13 ps left
no margin for it.

Fix (route-18): the engine's three multipliers form four exact products
(``FOUR_PRODUCTS``), so no stage carries a pre-add on a, and their cycle
counts stay. The four-product form takes a fourth product and 12 more flops
per instance.
