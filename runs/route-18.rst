route-18: the layout of release 1.6
===================================

route-18 is route-17 with the engine's multipliers in the four-product form
(commit 1c82095), built by ``make synth place stitch finish`` in
``build/pnr``. It was the first candidate for release 1.6, and its views,
record (record-3) and layout picture went into commit c030d91. The floorplan
check then failed on it (below), so the release is route-19.

The netlist has 58,097 cells, 7,981 registers and 1,725,558 um2, 1.2% more
area than release 1.5's synthesis at 7.5 ns (1,705,015 um2). The synthesis
estimate misses the clock by 0.02 ns on the port path of ``m_axis_tdata``,
which the layout's port budget reads differently. The floorplan made a core
of 2204.64 by 1697.22 um and a die of 2244.96 by 1742.58 um (3,912,021 um2,
inside the window of 3,550,000 to 4,100,000 um2), and the routed
utilization is 51.87%. The region band came out 464.94 um high, a row lower
than before, as the region's cells shrank a little with the four-product
engine's netlist.

Every SRAM clock pin stands 0.350 to 0.501 ns ahead of the mean clock of
its capture row at the slow corner (``build/pnr/reports/cts.txt``):

.. code-block:: text

   u_eq/u_rxspec/u_macro                A_CLK     2.491    2.048    0.443
   u_fft/u_fftdl0/u_macro               B_CLK     2.511    2.010    0.501
   u_fft/u_fftdl1/u_macro               B_CLK     2.539    2.123    0.415
   u_it/u_det/u_fwdmet/u_macro          A_CLK     2.482    2.105    0.378
   u_it/u_det/u_llr/u_macro             A_CLK     2.459    2.110    0.350

=========  ======  ======  ============  ============  ============
Mode       Check   Corner  route-17      route-18      route-18,
                           (flow, ns)    (flow, ns)    sign-off (ns)
=========  ======  ======  ============  ============  ============
func       setup   slow    +0.013        +0.140        +0.2445
func       hold    fast    +0.059        -0.0003       +0.0030
func_off   setup   slow    +0.013        +0.140        in the above
shift      setup   slow    +32.558       +32.462       in the above
=========  ======  ======  ============  ============  ============

Sign-off's figures are those of run slack-18 (``--only slack,electrical`` on
the final DEF, 63 and 28 items passed). The layout routed with no overflow
and no violation.

Hold is thin. The worst hold endpoint is the enable of the smean SRAM
(``u_it/u_det/u_smean/u_macro/A_MEN`` from ``u_soft/word_ready``), followed
by its address bits: the SRAM asks 0.35 ns of hold at the fast corner, and
its clock pin, moved up the tree for the lead, is reached over a long wire
(0.10 ns, slew 0.25 ns) at 0.93 ns, the same time as its launching flop.
The lead is sized at the slow corner, where the macro is 0.398 ns ahead,
but at the fast corner the wire keeps it level with the flops. Hold repair
after global routing left the path 3 ps over at sign-off and 0.3 ps under in
the flow's own extraction. The fill adds capacitance to data nets and none
to clock nets inside their halo, which moves hold the right way.

The clock figures of the flow split the registers into those behind a bank
gate and the others by tracing each gate's tree, and compare the names with
the timer's. The trace turns the dot of a generate block name
(``g_four.re_re``, ``g_one.squaring``) into a slash, so those flops are
counted with the ungated ones: the netlist has 6,456 flops behind gates,
and the tables of the flow show 4,127 of them as gated. The arrival figures
of each group are right for the flops counted in it.

The outline failed the floorplan check. With the growth factor at 1.09 the
placed design holds 50.47% of the core, under the 51% that ``make
pnr-check`` (in CI) allows before the clock tree, while the routed one holds
51.87%:

.. code-block:: text

   FAIL utilization: 50.5% of the core, allowed 51 to 53% before the clock tree

The release run of c030d91 was stopped in its routing stage, and CI on the
same commit in its first steps. At 6.667 ns placement grows the scanned
cells by 3.3% and the finished layout by 8.7%. A factor between 1.051 and
1.071 puts both designs inside 51% to 53%, and 1.06 leaves the same margin
on each side, so the factor went back to 1.06 (commit fc9d586) and the
layout was built again as route-19.
