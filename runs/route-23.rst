route-23: the layout of release 1.7
===================================

route-23 is the netlist of commit 565cfaf (synth-11), in which the held
configuration words of the estimator load through clock gates of their own,
laid out by the release flow in ``build/pnr``: ``make synth place stitch
finish eco fill``, with the ECO round of ``flow/eco_margin.tcl`` on the
routed database. It is the layout of release 1.7.

Synthesis gave 57,982 cells, 8,124 of them registers, and ``make counts``
868,074 um2 of cells (synth-10: 874,316 um2), 0.5% above release 1.6's
synth-9 and 3.0% above release 1.5's. The floorplan made a core of 2191.68
by 1685.88 um and a die of 2232.00 by 1731.24 um (3,864,128 um2, 1.289:1),
3.36 um wider and 3.78 um taller than route-20's. Every one of the 187 pins
keeps its edge and its order along the edge, the 175 signal pins keep their
coordinate along it, and the region's first VDD_IT tap moved from x =
420.16 to 480.16 um with the outline. The placed design holds 51.3% of the
core (``make pnr-check`` passes every item). The spares take 1.47% of the
always-on cells and 1.70% of the region's, with every row within 182 and
209 um of a group, and every SRAM clock pin stands 0.19 to 0.38 ns ahead of
its capture row at the slow corner (the two ports of fftdl0 the least).

Placement met timing with ideal clocks at +0.174 ns. The layout routed with
no overflow and no violation, and the ECO round found one cell to resize:

=========  ======  ======  ===========  ===========  ===========
Mode       Check   Corner  Routed       After the    With the
                           (flow, ns)   round (ns)   fill (ns)
=========  ======  ======  ===========  ===========  ===========
func       setup   slow    +0.409       +0.409       +0.396
func       hold    fast    +0.065       +0.067       +0.077
func_off   setup   slow    +0.383       +0.383       +0.372
func_off   hold    fast    +0.065       +0.070       +0.077
shift      setup   slow    +32.496      +32.496      not listed
=========  ======  ======  ===========  ===========  ===========

The worst setup path with the fill is the decoder port from
``m_axis_tready`` into the output slice, and the fill took 0.013 ns from it;
the engine's twiddle paths that lost up to 0.14 ns on route-22 keep more
than 0.2 ns here. The clock-gating checks keep +2.971 ns of setup and
+0.224 ns of hold with the fill.

record-7
--------

record-7 ran sign-off with ``--record`` on the round's layout in the working
tree, with every group but rtl, drc and lvs, and renewed
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PARTIAL nopal_fde (not signed off): 27 passed; not applicable: record;
     not run: rtl, frozen, drc, lvs, levels, faults
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 synth_cells=57970
     die_area_um2=3.8641e+06 power_mw=61.167 setup_slack_ns=0.37517 hold_slack_ns=0.062644

=================================  ============  ============  ============
Figure                             record-5      record-6      record-7
                                   (route-20)    (route-22)    (route-23)
=================================  ============  ============  ============
setup, func, slow corner           +0.295 ns     +0.277 ns     +0.375 ns
hold, fast corner                  +0.045 ns     +0.058 ns     +0.063 ns
workload power, func               61.65 mW      62.94 mW      61.17 mW
drop VDD, VSS, VDD_IT              0.38, 0.35,   0.41, 0.37,   0.38, 0.33,
                                   0.06%         0.05%         0.06%
mutants, general and control draw  90%, 75%      90%, 75%      90%, 75%
coverage, lines and branches       99.491%,      99.49%,       99.49%,
                                   98.73%        98.652%       98.65%
=================================  ============  ============  ============

With its configuration banks gated, release 1.7 draws 0.48 mW less than
release 1.6 on the workload. The worst setup path at sign-off is the decoder
port from ``m_axis_tready`` into the output slice, and the worst hold path
the detector's metric into the fwdmet SRAM's data input.

In the same working tree ``make power-off`` read 42.01 mW with VDD_IT off
(bar 44.6 mW; route-22 43.86 mW, release 1.6 42.27 mW), ``make filled-power``
61.44 mW and 42.24 mW with the fill (bars 65.6 and 44.6 mW),
``make filled-timing`` passed as above, ``make filled-negative`` ended with
"every check failed on its bad input, as it must", and ``make
handoff-update`` read every view back against flat timing. The other own
checks run in the release run.
