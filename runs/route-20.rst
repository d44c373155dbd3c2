route-20: the layout of release 1.6
===================================

route-20 is the netlist of synth-9 (commit 78b495b, the estimator's upper H
products registered apart) laid out with the flow of route-19, built by
``make synth place stitch finish`` in ``build/pnr``. It is the layout of
release 1.6.

The floorplan made a core of 2188.32 by 1682.10 um and a die of 2228.64 by
1727.46 um (3,849,886 um2), 14.88 um wider and 11.34 um taller than release
1.5's. The placed design holds 51.29% of the core (``make pnr-check``
passes every item) and the routed one 52.68% (``make utilization``). The
region is 464.94 um high. The spares take 1.35% of the always-on cells and
1.70% of the region's, with every row within 186 and 208 um of a group, and
the sixteen chains hold 513 or 514 flops on ``clk``, 520 or 521 on
``clk_it`` and 354 on ``hclk``.

Every SRAM clock pin stands 0.284 to 0.413 ns ahead of the mean clock of its
capture row at the slow corner:

.. code-block:: text

   sram clock lead at the slow corner: capture row mean, macro clock pin, lead (ns)
   u_eq/u_rxspec/u_macro                A_CLK     2.034    1.633    0.401
   u_fft/u_fftdl0/u_macro               B_CLK     2.059    1.652    0.408
   u_fft/u_fftdl1/u_macro               B_CLK     2.066    1.655    0.411
   u_it/u_det/u_fwdmet/u_macro          A_CLK     2.057    1.669    0.388
   u_it/u_det/u_llr/u_macro             A_CLK     2.034    1.750    0.284

=========  ======  ======  ============  ============
Mode       Check   Corner  route-19      route-20
                           (flow, ns)    (flow, ns)
=========  ======  ======  ============  ============
func       setup   slow    +0.015        +0.237
func       hold    fast    +0.063        +0.063
func_off   setup   slow    +0.015        +0.237
shift      setup   slow    +31.996       +32.854
shift      hold    fast    +0.063        +0.049
=========  ======  ======  ============  ============

The layout routed with no overflow and no violation. With the H products
apart, the estimator's worst path (``g_one.hu_r1[9]`` into
``g_one.hu_im_high[23]``) has +0.252 ns, and the worst paths of the block
are now the engine's input registers behind the butterflies (+0.237 ns) and
the decoder port from ``m_axis_tready`` into the slice (+0.241 ns). 30
endpoints lie under +0.35 ns in ``func``.
