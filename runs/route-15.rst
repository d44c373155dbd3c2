route-15: the first layout at 6.667 ns
======================================

route-15 is the first layout of the 150 MHz grade. It was built by ``make
place finish`` in a clean checkout of commit 7f65a49 (``build/pnr`` there),
with the flow of release 1.5 unchanged: the RTL of the first step (SRAM
capture rows behind their gates, the multipliers' a pre-add ahead of the
input registers, the and-or select of the ACS), the old ports, and the
constraints at 6.667 ns. The netlist has 56,286 cells and 1,702,819 um2,
and the floorplan made the same outline as release 1.5 within 2 um
(2212.80 by 1716.12 um), since the netlist is no larger.

Placed timing with ideal clocks was +0.045 ns, the worst path from
``m_axis_tready`` to ``u_out/fifo_read[2]``. The layout routed with no
overflow and no violation. Its own timing after routing:

=========  ======  ======  ==========  ==========  =======
Mode       Check   Corner  WNS (ns)    TNS (ns)    Failing
=========  ======  ======  ==========  ==========  =======
func       setup   slow    -0.040      -0.087      5
func       hold    fast    +0.031      0           0
func_off   setup   slow    -0.040      -0.040      1
shift      setup   slow    +32.526     0           0
=========  ======  ======  ==========  ==========  =======

The failing endpoints (``flow/path_classes.tcl`` on the final database):

.. code-block:: text

   class_func -0.040 decoder_port m_axis_tready -> u_out/m_axis_tvalid
   class_func -0.019 sram_read u_it/u_det/u_fwdmet/u_macro/A_DOUT[10] -> u_it/u_det/u_fwdmet/rdata[10]
   class_func -0.017 sram_read u_it/u_det/u_fwdmet/u_macro/A_DOUT[6] -> u_it/u_det/u_fwdmet/rdata[6]

The fwdmet read path shows what was still wrong with the plan's fix. The
macro is clocked at 2.52 ns and answers at 8.09 ns, five single-fanout
``rebuffer`` cells follow (0.50 ns) before the capture flop, and the flop is
clocked at 2.30 ns, that is 0.22 ns ahead of its macro, because its gate
hangs on a shallower branch of the region tree than the macro's leaf. The
buffers were already in the placed database, so timing-driven placement put
them there. Across the block 568 such buffers and inverters stood on the
read data of the twelve macros. Hold repair put two delay cells (1.30 ns)
on the address of fwdmet, since the macro was clocked after the flops that
drive it.

Fix (route-16): placement moves every capture flop to its macro pin and
takes the buffers out, and the tree clocks every macro ahead of its capture
row. The ACS loop and the multipliers, which failed on release 1.5's layout
at the new period, met here without further change.
