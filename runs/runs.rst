Runs
====

This table lists the synthesis and layout runs of ``nopal_fde`` in order. All
runs are at ``NUM_COMPONENTS`` = 1. Timing is setup in mode func at the slow
corner (1.08 V, 125 C). For synthesis it is the synthesis estimate, with ideal
clocks and wires by fan-out, before any repair, and for placement it is taken
with ideal clocks and wires estimated from placement. For a routed layout it
is that of the final database with extracted parasitics, and hold is the
worst hold slack at the fast corner (1.32 V, -40 C). Overflow is that of
global placement. DRC counts the violations left by the detailed router, and
sign-off DRC the findings of the DRC in a whole sign-off run of that layout
(full1 on route-1, full3 on route-8, full4 on route-9, full5 on route-10,
full6 on route-11, full7 on route-12, full8 on route-13, eco-full1 on
the round symmetric-range-1, record-1 on route-14, record-2 on route-14
with its fill, drc-2, release-9 and release-10 on route-20 with its fill, and release-11 on route-23 with its fill), whose
other results are in the records. The timing of
filled-1 is the project's own, with the fill's parasitics. Cells count every instance, macros included,
apart from fill and decap cells, and area is that of cells and macros. The
routed layouts route-1 to route-9 were each made by ``make finish`` in a
folder of their own (``build/snap1`` to ``build/snap9``), route-10 in
``build/pnr-a``, route-11 in ``build/pnr`` (kept as ``build/pnr-route11``)
route-12 and route-13 in ``build/pnr``, route-14 in ``build/pnr2``, route-15 and route-16 in a separate checkout of 7f65a49 (route-16 with the flow files of 141e086), and route-17 to route-23 in ``build/pnr``. The netlists of
synth-3 and synth-4 are the same file, and so are those of synth-5 and of
the synthesis repeated for route-9.

=================  ==========  ====================  ==============  =========  =========  =========  ========  =======  ========  =========  ============
Run                Date        Commit or netlist     Stage reached   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC      Cells     Area       Sign-off
                                                                                                                                   (um2)      DRC
=================  ==========  ====================  ==============  =========  =========  =========  ========  =======  ========  =========  ============
synth-1            2026-12-21  netlist of 08:04      synthesis       not kept   not kept   not run    not run   not run  70,092    1,847,979  not run
                               (after af2ac71)
place-1            2026-12-21  synth-1, flow of      placement       +0.523     0          not run    0.099     not run  75,937    not kept   not run
                               5c2d588
synth-2            2026-12-21  netlist of 08:14      synthesis       -1.196     -470.8     not run    not run   not run  70,042    1,846,782  not run
                               (edf1355)
grid-2             2026-12-21  synth-2, flow of      grid (failed)   not run    not run    not run    not run   not run  70,042    not run    not run
                               31605a0
place-2            2026-12-21  synth-2, fixed grid   placement       +0.415     0          not run    0.099     not run  75,856    2,006,966  not run
synth-3            2026-12-21  netlist of 08:42      synthesis       -1.072     -388.6     not run    not run   not run  70,174    1,849,740  not run
                               (110ab21)
place-3            2026-12-21  synth-3, fixed grid   placement       +0.540     0          not run    0.098     not run  76,163    2,010,145  not run
route-1            2026-12-21  synth-3, flow of      routed layout   +0.587     0          +0.040     0.098     1        78,797    2,040,966  387
                               26fb3a8, chains
                               not stitched
route-2            2026-12-21  synth-3, flow of      routed layout   +0.693     0          +0.060     0.098     1        80,213    2,056,054  not run
                               6d97f1b
synth-4            2026-12-21  netlist of 09:25      synthesis       -1.072     -388.6     not run    not run   not run  70,174    1,849,740  not run
                               (RTL of 110ab21)
route-3            2026-12-21  synth-4, flow of      routed layout   +0.812     0          +0.038     0.098     1        80,208    2,060,004  not run
                               6649c22
route-4            2026-12-21  synth-4, flow of      routed layout   +0.731     0          +0.067     0.098     1        80,216    2,058,215  not run
                               ebd8aa2, 10 um
                               grid
ir-1               2026-12-21  synth-3, flow of      routed layout   +0.659     0          +0.058     0.098     0        80,208    2,055,815  not run
                               7d1bcb6, wider grid
route-5            2026-12-21  synth-4, flow of      routed layout   +0.419     0          +0.017     0.097     0        80,973    2,061,443  not run
                               678ef7f
route-6            2026-12-21  synth-4, flow of      routed layout   +0.687     0          +0.055     0.099     0        80,073    2,055,588  not run
                               678ef7f, growth
                               1.08
route-7            2026-12-21  synth-4, flow of      routed layout   +0.492     0          +0.060     0.098     0        80,592    2,060,467  not run
                               7a00b85
synth-5            2026-12-21  netlist of 10:14      synthesis       -1.165     -423.4     not run    not run   not run  62,569    1,759,378  not run
                               (30b3025)
route-8            2026-12-21  synth-5, flow of      routed layout   +0.381     0          +0.062     0.100     0        72,725    1,963,582  10
                               fcadfbf
route-9            2026-12-21  synth-5, flow of      routed layout   +0.551     0          +0.057     0.099     0        72,431    1,959,760  0
                               708835b
route-10           2026-12-21  synth-5, flow of      routed layout   +0.461     0          +0.070     0.096     0        72,443    1,958,926  0
                               11a32cd, every mode
                               timed
release-1          2026-12-21  a69cb95, release 1.0  routed layout   +0.461     0          +0.070     0.096     0        72,443    1,958,926  0
                               clean clone,
                               route-10 rebuilt
release-2          2026-12-21  a69cb95, release 1.0  routed layout   +0.461     0          +0.070     0.096     0        72,443    1,958,926  0
                               clean clone beside
                               the locked files
synth-6            2026-12-21  netlist of 17:24      synthesis       -1.231     -498.7     not run    not run   not run  56,339    1,697,945  not run
                               (d87275e)
place-11           2026-12-21  synth-6, flow of      placement       +0.542     0          not run    not kept  not run  not kept   not kept  not run
                               46d8b96, growth
                               1.08 (50.8%)
route-11           2026-12-21  synth-6, flow of      routed layout   +0.207     0          +0.059     0.097     0        65,499    1,888,453  0
                               c522aef
route-12           2026-12-21  synth-6, flow of      routed layout   +0.559     0          +0.057     0.097     0        66,069    1,894,030  0
                               b34f50e, growth
                               1.06
release-3          2026-12-21  9745ca8, release 1.1  routed layout   +0.559     0          +0.057     0.097     0        66,069    1,894,030  0
                               clean clone beside
                               the locked files
route-13           2026-12-21  synth-6, flow of      routed layout   +0.567     0          +0.036     0.098     0        67,189    1,910,349  0
                               92175e2, spare
                               groups
release-4          2026-12-21  eba11b9, release 1.2  routed layout   +0.567     0          +0.036     0.098     0        67,189    1,910,349  0
                               clean clone beside
                               the locked files
symmetric-range-1  2026-12-22  route-13 rebuilt      ECO round       +0.567     0          +0.036     not run   0        67,189    1,910,349  0
                               after c7bd41d,
                               metal only
release-5          2026-12-22  f6db8dd, release 1.3  ECO round       +0.567     0          +0.036     0.098     0        67,189    1,910,349  0
                               clean clone beside
                               the locked files
release-6          2026-12-22  9487519, release 1.3  ECO round       +0.567     0          +0.036     0.098     0        67,189    1,910,349  0
                               clean clone beside
                               the locked files
synth-7            2026-12-22  RTL of be4380b,       synthesis       +0.16      0          not run    not run   not run  56,926    1,705,015  not run
                               clock gates
route-14           2026-12-22  synth-7, flow of      routed layout   +0.378     0          +0.026     0.098     0        68,038    1,925,629  0
                               77656a0, pins of
                               release 1.3
release-7          2026-12-22  a879018, release 1.4  routed layout   +0.378     0          +0.026     0.098     0        68,038    1,925,629  0
                               clean clone beside
                               the locked files
fill-1             2026-12-23  route-14, corrected   filled GDS      +0.378     0          +0.026     0.098     0        68,038    1,925,629  104 on the
                               fill stage                                                                                                     first fill
                                                                                                                                              (record-2)
filled-1           2026-12-23  route-14 with the     filled timing   +0.364     0          +0.038     0.098     0        68,038    1,925,629  not run
                               fill of fill-1
eco-rehearsal-2    2026-12-22  copy of route-14      ECO round       +0.378     0          +0.026     0.098     0        68,038    1,925,629  0
                               with fill, two spare
                               pairs
release-8          2026-12-23  19385b0, release 1.5  filled GDS      +0.378     0          +0.026     0.098     0        68,038    1,925,629  0
                               clean clone beside
                               the locked files
eco-rehearsal-3    2026-12-23  copy of route-14      ECO round       +0.378     0          +0.026     0.098     0        68,038    1,925,629  0
                               with the corrected
                               fill, the same pairs
period-1           2026-12-23  route-14 timed with   timing only     -0.430     -16.932    not run    not run   not run  68,038    1,925,629  not run
                               the constraints of
                               7f65a49 (6.667 ns)
route-15           2026-12-23  RTL and flow of       routed layout   -0.040     -0.087     +0.031     0.097     0        68,135    1,930,271  not run
                               7f65a49
route-16           2026-12-23  RTL of 7f65a49, flow  routed layout   +0.114     0          +0.035     0.097     0        66,968    1,920,471  not run
                               of 141e086
route-17           2026-12-23  RTL and flow of       routed layout   +0.013     0          +0.059     0.098     0        67,743    1,930,838  not run
                               eef62fe (factor
                               1.09)
synth-8            2026-12-23  RTL of 1c82095        synthesis       -0.02      0          not run    not run   not run  58,097    1,725,558  not run
route-18           2026-12-23  synth-8, flow of      routed layout   +0.140     0          -0.0003    not kept  0        not kept  1,941,926  not run
                               1c82095 (factor
                               1.09)
route-19           2026-12-23  synth-8, flow of      routed layout   +0.015     0          +0.063     0.098     0        69,956    1,948,041  not run
                               bc62aca
synth-9            2026-12-23  RTL of 78b495b        synthesis       -0.08      0          not run    not run   not run  58,131    1,726,769  not run
route-20           2026-12-23  synth-9, flow of      routed layout   +0.237     0          +0.049     0.099     0        68,899    1,940,219  0 (drc-2,
                               78b495b, release 1.6                                                                                           release-9,
                                                                                                                                              release-10)
release-9          2026-12-23  3e48939, release 1.6  filled GDS      +0.237     0          +0.049     0.099     0        68,899    1,940,219  0
                               clean clone beside
                               the locked files
release-10         2026-12-23  22e6be8, release 1.6  filled GDS      +0.237     0          +0.049     0.099     0        68,899    1,940,219  0
                               clean clone beside
                               the locked files
route-21           2026-12-23  working tree of       routed layout   +0.104     0          +0.081     not kept  0        not kept  not kept   not run
                               9efe421 with the
                               first mends
synth-10           2026-12-23  RTL of e8b4daf        synthesis       -0.12      0          not run    not run   not run  58,506    1,736,502  not run
route-22           2026-12-23  synth-10, flow of     routed layout   +0.071     0          +0.039     0.099     0        not kept  not kept   not run
                               e8b4daf
route-22 ECO       2026-12-24  route-22, round of    ECO round       +0.182     0          +0.067     0.099     0        70,075    1,957,909  not run
                               2ea1a99
record-6           2026-12-24  route-22 ECO          sign-off        +0.277     0          +0.058     0.099     0        70,075    1,957,909  not run
synth-11           2026-12-24  RTL of 565cfaf        synthesis       -0.05      0          not run    not run   not run  57,982    1,730,261  not run
route-23           2026-12-24  synth-11, flow of     ECO round       +0.409     0          +0.067     0.099     0        69,137    1,949,485  0 (release-11)
                               2ea1a99, release 1.7
record-7           2026-12-24  route-23              sign-off        +0.375     0          +0.063     0.099     0        69,137    1,949,485  not run
release-11         2026-12-24  1d4b02c, release 1.7  filled GDS      +0.409     0          +0.067     0.099     0        69,137    1,949,485  0
                               clean clone beside
                               the locked files
=================  ==========  ====================  ==============  =========  =========  =========  ========  =======  ========  =========  ============

Records
-------

The runs that decided something have a record of their own:

- ``synth-1.rst``: the first synthesis, with its cells by unit and by supply
  domain against the plan.
- ``place-1.rst``: the first placement, which set the floorplan and showed
  the engine's multipliers as the worst paths.
- ``grid-2.rst``: the grid stage cut off from rxspec after a change of core
  width, its cause, the upright macro straps that fix it (place-2) and the
  runs with the core width perturbed.
- ``place-3.rst``: the layout stages on the netlist of 08:42, with timing,
  floorplan check and a trial global route.
- ``route-1.rst``: the first layout through routing and GDS, without scan
  chains, and the first whole sign-off on it, check by check, with what
  followed each failure.
- ``ir-1.rst``: the static drop of VDD and VSS over the limit in the first
  sign-off run, its cause at the taps and the wider straps that fix it.
- ``synth-4.rst``: the netlist of the layouts route-3 to route-7, its count
  against the plan and the count at two components, which is why one
  component is built.
- ``route-5.rst``: the stitched chains of route-2 to route-5, the scan input
  buffers that repair removed in route-4, and the sign-off runs that passed
  once they were held.
- ``route-6.rst``: the growth of scan, tree and repair measured on the routed
  layouts (8%, not 20%), and the outline sized from it.
- ``route-7.rst``: the well findings of the first sign-off DRC, the 4 um row
  cut around every macro, the two-row gap between the macros of the two
  supplies, and the joint between chest and weights that still fails.
- ``synth-5.rst``: the netlist of the estimator at one component, frozen
  with the RTL, and its count by unit against synth-4.
- ``route-8.rst``: the first layout of that netlist and the third whole
  sign-off, which failed DRC alone, at the joint between chest and weights.
- ``route-9.rst``: the release candidate, with chest and weights a well gap
  apart and every clamp held against repair, and the fourth whole sign-off,
  which passed.
- ``route-10.rst``: the release layout, with the flow timing func, func_off
  and shift as sign-off does, its hold against the fifth whole sign-off, the
  stricter antenna deck and the metal density of its GDS.
- ``release-1.rst``: ``make signoff`` from two clean checkouts of the release
  commit, with the release sign-off and every own check passing on route-10
  rebuilt unchanged.
- ``synth-6.rst``: the netlist of the always-on area recovery, frozen with
  the RTL of release 1.1, its area by unit, domain and submodule against
  synth-5, and the bar of 80% that it misses.
- ``route-11.rst``: the layout of that netlist at its own outline, the growth
  factor taken from its first placement (place-11), the sixth whole sign-off
  and the timing models timed as sign-off times the flat block.
- ``route-12.rst``: the release layout of release 1.1, with the growth
  factor of 1.06, the seventh whole sign-off and the drop with VDD_IT off.
- ``events-1.rst``: the timed events of the bench on release 1.0 and release
  1.1, each in the same schedule step and cycle.
- ``release-3.rst``: ``make signoff`` from a clean checkout of release 1.1,
  with the release sign-off and every own check passing on route-12 rebuilt
  unchanged.
- ``route-13.rst``: the release layout of release 1.2, with spare groups in
  the outline, the placement and the chains, the antenna margin, the eighth
  whole sign-off and the drop with VDD_IT off and in shift.
- ``release-4.rst``: ``make signoff`` from a clean checkout of release 1.2,
  with the release sign-off and every own check, the drop in shift and the
  antenna margin among them, passing on route-13 rebuilt unchanged.
- ``shift-drop-1.rst``: the own check of the static drop in mode shift, from
  a shift simulation of the final netlist with delays, on route-12.
- ``random-start-1.rst``: the bench's checks failing from random starts at
  the first ``clk`` edge, traced to their enable, the fix that leaves the
  netlist unchanged, and the runs of ``make random-start``.
- ``eco-rehearsal-1.rst``: a metal-only ECO round on the spare layout, two
  spare inverter pairs rerouted with no cell changed and no other net moved,
  and its partial sign-off (timing, routing, antenna, drc, lvs and frozen).
- ``symmetric-range-1.rst``: the metal-only round of release 1.3 on route-13,
  the fix on 16 spare gates of three always-on groups, what moved, the masks
  that changed, the paths near the fix before and after, and its sign-off in
  eco-full1.
- ``release-5.rst``: ``make signoff`` from a clean checkout of f6db8dd,
  route-13 rebuilt byte for byte, the round made on it, the release sign-off
  of ``nopal_fde_eco`` and every own check passing on the round's outputs;
  CI in a fresh clone failed on that commit.
- ``release-6.rst``: ``make signoff`` from a clean checkout of 9487519,
  release 1.3, with CI mended; the same round, figures and views as
  release-5.
- ``budget-1.rst``: release 1.3's power by unit and kind with VDD_IT on and
  off, before any gate, and the bars of release 1.4 taken from it.
- ``synth-7.rst``: the gated netlist of release 1.4, its area by unit and
  domain against synth-6, and the always-on bar that it still misses.
- ``route-14.rst``: the release layout of release 1.4, with the pins of
  release 1.3, the spare flop on ``hclk``, the tree through the bank gates
  and the gating checks.
- ``events-2.rst``: the timed events of the bench on the gated RTL, each in
  the same step and cycle as before the gates.
- ``release-7.rst``: ``make signoff`` from a clean checkout of a879018,
  release 1.4, with the power tables before and after, gate by gate against
  the plan.
- ``fill-1.rst``: the density of route-14 before any fill, the baseline of
  sign-off's drc with the density rules, three fills and the one taken, the
  fill check and the frozen start built again from release 1.4's commit.
- ``filled-1.rst``: how the extractor counts fill, and timing in every mode
  and corner and power in ``func`` and ``func_off`` with the fill's
  parasitics, before and after.
- ``eco-rehearsal-2.rst``: a metal-only spare round on the filled layout,
  the fill drawn again, the masks compared, and its drc (density rules
  included), lvs, frozen, routing and antenna checks, and the fill stage's
  failure when it took the TopMetal1 fill over.
- ``eco-rehearsal-3.rst``: the same round on the corrected fill that
  release 1.5 hands over.
- ``release-8.rst``: ``make signoff`` from a clean checkout of 19385b0,
  release 1.5, with route-14 and its fill rebuilt byte for byte, the frozen
  start built from release 1.4's commit and every own check passing.
- ``period-1.rst``: release 1.5's layout timed at 6.667 ns, its failing
  endpoints sorted by path class, synthesis at the new period, and the fixes
  with their cost on the loop.
- ``route-15.rst``: the first layout at 6.667 ns, with the decoder port and
  the fwdmet read path failing, and why the read path still lost.
- ``route-16.rst``: capture rows moved to their macro pins and every SRAM
  clocked ahead of its row, with the first try of the clock lead.
- ``route-17.rst``: the whole RTL of the grade on a larger outline, with the
  engine's k1 products at +0.013 ns.
- ``synth-8.rst``: the netlists of the grade (synth-8, and synth-9 of
  release 1.6) by unit and domain against release 1.5's.
- ``route-18.rst``: the engine in the four-product form, the thin hold into
  the smean SRAM, and the outline that placed under the range.
- ``route-19.rst``: the second candidate, with the tree stage's guard
  against inverted clock nets, whose filled timing failed on the
  estimator's H product.
- ``route-20.rst``: the layout of release 1.6.
- ``energy-1.rst``: power and energy per block by unit, release 1.5 against
  release 1.6.
- ``release-9.rst``: ``make signoff`` from a clean checkout of 3e48939,
  release 1.6, with route-20 and its fill rebuilt byte for byte, and every
  own check but ``filled-negative`` passing.
- ``release-10.rst``: ``make signoff`` from a clean checkout of 22e6be8,
  which signs off release 1.6 with every own check passing.
- ``faults-1.rst``: the function faults at the ports of release 1.6, each
  test before and after the mends.
- ``route-21.rst``: the first layout of the mends.
- ``route-22.rst``: the mended netlist, the fill's loss on the engine's
  twiddle paths, the ECO round that closes setup for it, and record-6.
- ``route-23.rst``: the layout of release 1.7, with the configuration banks
  gated, and record-7.
- ``release-11.rst``: ``make signoff`` from a clean checkout of 1d4b02c,
  which signs off release 1.7 with every own check passing.

