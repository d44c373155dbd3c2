route-22: the mended netlist, and the ECO round for the fill
============================================================

route-22 is the netlist of the mended RTL (commits 69b68fc, 5108784 and
e8b4daf, synth-10) laid out by ``make synth place stitch finish`` in
``build/pnr`` with release 1.6's flow, then taken through an ECO round
(``make eco``, commit 2ea1a99) that closes setup for the fill. record-6
signed it off in the working tree. Its power showed the held configuration
words clocked in every cycle, so they got clock gates (565cfaf), and
route-23 is the layout of release 1.7.

Synthesis gave 58,506 cells, 8,124 of them registers. The floorplan made a
die of 2235.84 by 1735.02 um (3,879,227 um2, 1.289:1), 7.20 um wider and
7.56 um taller than route-20's, since the netlist's cell area grew by 1.5%
at the same growth factor. The placed design holds 51.3% of the core
(``make pnr-check`` passes every item) and the routed one 52.78% after the
round (``make utilization``). Every one of the 187 pins keeps its edge and
its order along the edge, and 186 keep their coordinate; the region's first
VDD_IT tap moved with the wider outline. The spares take 1.46% of the
always-on cells and 1.70% of the region's, with every row within 184 and
207 um of a group, and every SRAM clock pin stands 0.345 to 0.423 ns ahead of
its capture row at the slow corner.

Placement met timing with ideal clocks at +0.094 ns, on the engine's path
from the lead tracker into the first twiddle multiplier's input register.
The layout routed with no overflow and no violation, with setup +0.071 ns
inside the second twiddle multiplier (``a_im_q`` into ``g_four.im_re``) and
hold +0.039 ns.

The fill
--------

With the fill, setup failed by -0.000 ns at one endpoint in func and
func_off:

.. code-block:: text

   func      setup  slow     0.071   -0.000  -0.071        1    -0.000
     u_fft/u_multiply1/p_re[1]$_DFF_P_/Q -> u_fft/u_multiply2/a_im_q[2]$_DFF_P_/D

Timing the routed database with the flow's extraction and with the filled
one side by side, endpoint by endpoint, showed 74 setup endpoints within
0.3 ns before the fill and 111 after, and the fill taking up to 0.137 ns from
one (``a_im_q[2]``: +0.136 ns to -0.000 ns; ``a_im_q[3]`` +0.167 to +0.030,
the stage-4 delay line's inputs about 0.13 ns each). These are the engine's
long nets between the twiddle multipliers; route-20 lost 0.089 ns and
route-21 0.020 ns at their worst paths.

The ECO round
-------------

The fill is drawn after the routed database is written, so the flow cannot
see its coupling. The release layout now ends with the ECO stage on the
routed database, whose edit file ``flow/eco_margin.tcl`` repairs setup on the
routed extraction to a margin of 0.2 ns, above the largest loss seen, and
hold only where that repair broke it. A first try also repaired hold to a
margin of 0.1 ns: it added 753 cells, nearly all hold buffers, which the fill
does not need since it only adds delay, so the round now keeps hold as it is.
The round resized 27 cells and added 2, rewired the nets on them, and
routed with no violation and no antenna:

=========  ======  ======  ===========  ===========  ===========
Mode       Check   Corner  Routed       After the    With the
                           (flow, ns)   round (ns)   fill (ns)
=========  ======  ======  ===========  ===========  ===========
func       setup   slow    +0.071       +0.182       +0.127
func       hold    fast    +0.039       +0.067       +0.078
func_off   setup   slow    +0.071       +0.182       +0.127
func_off   hold    fast    +0.039       +0.067       +0.084
shift      hold    fast    +0.039       +0.067       +0.078
=========  ======  ======  ===========  ===========  ===========

The round's SPEF numbered its two new cells in the order in which it made
them, so the filled checks' extraction, which compares its own unfilled SPEF
with the flow's line by line, failed on the name map although the resolved
files are equal in all 3,359,004 lines. The comparison now resolves the
names (``flow/fill_extract.tcl``), and ``make filled-timing`` passed. Since
the round closes timing before any mask exists, its fill is drawn whole and
the mask comparison, kept for a round after mask, does not apply
(``PNR_ECO_NEW_MASKS`` in the Makefile).

record-6
--------

record-6 ran sign-off with ``--record`` on the round's layout in the working
tree, with every group but rtl, drc and lvs, and renewed
``runs/signoff.csv``: setup +0.277 ns, hold +0.058 ns, the workload at
62.94 mW (release 1.6: 61.65 mW), drop 0.41% VDD, 0.37% VSS, 0.05% VDD_IT,
mutants 90% and 75% of the two draws, coverage 99.49% of lines and 98.652%
of branches. ``make power-off`` then read 43.86 mW with VDD_IT off against
the bar of 44.6 mW (release 1.6: 42.27 mW). ``make power-table`` of the two
sign-off runs put the difference in the estimator's flops (0.87 to 1.33 mW
of clock pins, 1.32 to 1.80 mW of flop data, for 119 flops more) and the
clock tree (11.77 to 12.19 mW): the 160 flops that hold the configuration
words were clocked every cycle with a hold multiplexer for banks that load
once a frame or once an initialization.
