route-14: the layout of release 1.4, with its clock tree through the bank gates
===============================================================================

route-14 is the layout of release 1.4. It was built by ``make place stitch
finish`` in ``build/pnr2`` from the netlist of synth-7, with the flow of
commit 77656a0: the floorplan, placement, spares and routing stages of
route-13, the pins at their release 1.3 positions, and the clock tree built
through the 28 bank gates. Every figure below is the flow's own, from the
reports in ``build/pnr2/reports``. The sign-off figures of the same layout,
rebuilt from a clean clone, are in the release run of release 1.4.

Outline and pins
----------------

The floorplan sizes the core from the netlist at 52% and 1.3:1, as before.
synth-7 has 843,079 um2 of cells before scan growth, and the outline grew by
4.32 um in x and 3.78 um in y against release 1.3's. The region keeps its height of 468.72 um along the south edge,
and every SRAM is placed by the same rules.

==============================  ====================  ====================
Abstract                        Release 1.3           Release 1.4
==============================  ====================  ====================
``SIZE``                        2209.44 by 1712.34    2213.76 by 1716.12
die area (um2)                  3,783,312             3,799,078
aspect ratio                    1.290                 1.290
signal pins                     175                   175, same edges, same
                                                      order, same position
                                                      along each edge
==============================  ====================  ====================

The pins are placed from ``flow/pin_positions.tsv``, which
``scripts/pin_positions.py`` generated from release 1.3's abstract. A first
build on the same netlist with the pin placer of the earlier releases
(``build/pnr``) moved 150 of the 175 signal pins and changed their order on
the north, east and west edges. On the new outline the west and south pins
keep their coordinates, and the north and east pins stand on the moved
edges at the same x and y as before. The supply pins follow the grid as
before. The LEF's other changes are the antenna figures of the pins, which
follow the new routing.

Spares
------

.. code-block:: text

   domain     groups  planned    spare um2    cells um2   share  reach um
   always-on      60       58        11218       805519   1.39%       190  at (1737, 495)
   region         16       14         2961       174614   1.70%       206  at (1917, 491)
   group area um2 185.07, width um 26.40, spare clamps 4
   hclk spare flop at 335.52 1470.42, 0.0 um from the middle of the register file's hclk flops

The spare flop ``spare_hclk_flop`` (``sg13g2_sdfrbpq_1`` with its data tied
through ``spare_hclk_tie``) is clocked by ``hclk`` and stands at the centroid
of the register file's 353 ``hclk`` flops. It joined the ``hclk`` chain,
which now holds 354 flops. The stitch found 77 spare flops in the chains:
60 on ``clk``, 16 on ``clk_it`` and the one on ``hclk``. The sixteen chains
are 501 or 502 flops on ``clk`` (twelve chains), 515 or 516 on ``clk_it``
(three) and 354 on ``hclk``. Each chain stays in one domain, and the flops
behind the bank gates join the chains of the clock above their gate.

Clock tree
----------

Before the tree is built each bank gate moves to the middle of its
registers, and a bank whose registers spread over more than 200 um is split
by location, each part getting a copy of the gate on the same enable,
clock and test enable. The 28 bank gates became 130 gates: 25 for the
estimator's sweep bank, 11 for the detector's pass bank, 10 for the
engine's output bank, 9 each for the engine's 32-word line, the second
multiplier and the equalizer's weight bank, and fewer for the others. The
tree is then balanced over every sink of ``clk`` together, gated and
ungated.

Arrival at the clock pins after routing (ns):

=====================  =====  =============  =============  ===============  ===============
Sinks of ``clk``       Pins   Slow, mean     Slow, spread   Fast, mean       Fast, spread
=====================  =====  =============  =============  ===============  ===============
always-on, ungated     2,647  2.011          0.136          0.857            0.067
always-on, gated       3,368  2.018          0.132          0.864            0.045
region, ungated        636    2.088          0.107          0.875            0.030
region, gated          911    2.089          0.161          0.879            0.093
SRAMs, always-on       9      2.022          0.122          0.864            0.060
SRAMs, region          5      2.112          0.057          0.884            0.015
=====================  =====  =============  =============  ===============  ===============

The gated and ungated sinks of each domain have the same insertion delay
within 7 ps at either corner. ``hclk`` reaches its 354 sinks at 0.705 ns
(slow, spread 0.026 ns).

Each gate's clock pin sits higher in the tree than its flops, so its gating
check has the period less the subtree below it. The worst checks at the 131
gate enable pins (the region's gate included) are met with room
(``make gating-paths``, ``build/pnr2/reports/gating.txt``):

=========  ======  ======  ======  ============================================
Mode       Corner  Check   Slack   Endpoint
=========  ======  ======  ======  ============================================
func       slow    setup   4.244   ``u_seq/u_it_gate/u_icg/GATE``
func       slow    hold    0.673   ``u_it/u_det/u_pass_gate/u_icg_copy6/GATE``
func       fast    setup   6.117   ``u_seq/u_it_gate/u_icg/GATE``
func       fast    hold    0.214   ``u_it/u_det/u_pass_gate/u_icg_copy6/GATE``
func_off   slow    setup   4.764   ``u_fft/u_line3_gate/u_icg_copy4/GATE``
func_off   slow    hold    0.737   ``u_fft/u_output_gate/u_icg_copy6/GATE``
func_off   fast    setup   6.353   ``u_fft/u_line3_gate/u_icg_copy4/GATE``
func_off   fast    hold    0.245   ``u_fft/u_output_gate/u_icg_copy6/GATE``
shift      slow    setup   45.469  ``u_seq/u_it_gate/u_icg/GATE``
shift      slow    hold    0.673   ``u_it/u_det/u_pass_gate/u_icg_copy6/GATE``
shift      fast    setup   47.342  ``u_seq/u_it_gate/u_icg/GATE``
shift      fast    hold    0.214   ``u_it/u_det/u_pass_gate/u_icg_copy6/GATE``
=========  ======  ======  ======  ============================================

Timing and routing
------------------

.. code-block:: text

   routed       func     setup slow  wns    0.378  tns      0.000  failing      0
   routed       func     hold  fast  wns    0.026  tns      0.000  failing      0
   routed       func     hold  slow  wns    0.175  tns      0.000  failing      0
   routed       func_off setup slow  wns    0.393  tns      0.000  failing      0
   routed       func_off hold  fast  wns    0.026  tns      0.000  failing      0
   routed       func_off hold  slow  wns    0.175  tns      0.000  failing      0
   routed       shift    setup slow  wns   31.516  tns      0.000  failing      0
   routed       shift    hold  fast  wns    0.026  tns      0.000  failing      0
   routed       shift    hold  slow  wns    0.175  tns      0.000  failing      0

The worst setup path in func is from ``m_axis_tready`` into the output
buffer's count ``u_out/fifo_count[3]`` (0.378 ns), then the canceller's
multiplier (``u_it/u_ic/g_component[0].u_cmul``, 0.443 ns). The worst hold
path at the fast corner runs from the input sample register
``u_in/write_sample[1]``, now behind its gate, into the input SRAM
``u_in/u_in1`` (0.026 ns). Global routing ended without overflow, and
detailed routing with no violation, before and after the antenna repair with
its margin.

The first build of the same netlist in ``build/pnr``, with the pins placed
by the placer, met timing with 0.102 ns of setup and 0.027 ns of hold slack
in a whole sign-off run (pre-1, not recorded, which failed only its record
check) and drew 56.25 mW in the workload run.
