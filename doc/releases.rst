Releases
========

A release of ``nopal_fde`` is a commit from which ``make signoff`` in a
clean clone with an empty build folder rebuilds the recorded layout, ends
the release sign-off with SIGNOFF PASS and passes the project's own checks
on the final netlist and GDS. The sign-off is ``signoff run
signoff/nopal_fde.toml --release`` on ``6_final`` for releases 1.0 to 1.6
but 1.3, whose commit signs off ``signoff/nopal_fde_eco.toml`` on the ECO
round ``6_1_eco`` that make builds on the unchanged release 1.2 layout, and
on the layout's own ECO round ``6_1_eco`` from release 1.7 on. A release
signs off against the limits of its own commit, which ``signoff/`` holds, so
an earlier release is built again from its own commit by ``git checkout
COMMIT && make signoff`` in a clean clone that has no later limits beside it.
Release 1.5 and earlier are signed off at 7.5 ns by their own limits, and
releases 1.6 and 1.7 at 6.667 ns.

=======  =========  ======================  ==========  ==========================================
Release  Commit     Run                     Layout      Verdict
=======  =========  ======================  ==========  ==========================================
1.0      a69cb95    release-1, release-2    route-10    SIGNOFF PASS, 31 checks, own checks passed
1.1      9745ca8    release-3               route-12    SIGNOFF PASS, 31 checks, own checks passed
1.2      eba11b9    release-4               route-13    SIGNOFF PASS, 31 checks, own checks passed
1.3      9487519    release-6 (release-5    route-13    SIGNOFF PASS of ``nopal_fde_eco``, 32
                    on f6db8dd, where CI    with the    checks, own checks passed
                    failed)                 round
1.4      a879018    release-7               route-14    SIGNOFF PASS, 31 checks, own checks passed
1.5      19385b0    release-8               route-14    SIGNOFF PASS, 32 checks with density and
                                            filled      frozen, own checks passed
1.6      22e6be8    release-10 (release-9   route-20    SIGNOFF PASS, 31 checks with density,
                    on 3e48939, where       filled      own checks passed
                    filled-negative
                    failed)
1.7      1d4b02c    release-11              route-23    SIGNOFF PASS, 31 checks with density,
                                            with its    own checks passed
                                            ECO round,
                                            filled
=======  =========  ======================  ==========  ==========================================

The commits of releases 1.0 and 1.1 print density on the line
``signoff passed:`` of ``make signoff``, although Metal1 to Metal5 and
TopMetal1 are under the kit's minimum on both layouts. Their density step found no layer above its
maximum and left those six layers open for the chip's fill. Later commits
print density on a line of its own (``doc/integration.rst``).


Release 1.7
-----------

Release 1.7 mends seven function faults at the ports that release 1.6
shows against the interface document and the specification, at the same
grade of 150 MHz on a new revision of every layer. The function on the
locked bench is release 1.6's, bit for bit, and every target stands as
before (``runs/faults-1.rst``):

- A fall of ``pctl_ack`` whose synchronized edge met the push of an
  iterative block to the output stage, or the start of a pass-2 sweep, hung
  the stream until ``rst_n``, and one answered at once with REGION_ON 0 and
  1 let the region come back while the sequencer was still aborting. The
  output stage now voids a block pushed in the flush cycle, the sequencer
  flushes a pass-2 sweep started at the loss edge, and power-up waits for
  the abort to end. ``make loss`` aims falls at these cycles and sweeps them
  across a frame at one and two components.
- An initialization in a frame in progress overwrote the weights, since the
  estimator parked the pilot spectrum in the weights memory; it is now
  stored in rxspec, and the solve flag no longer outlives the solve.
- SIGMA2, DELTA and PILOT_BITS were read during the operations; they are now
  held from the start of each.
- A sample with ``s_axis_tuser`` and ``s_axis_tlast`` started a hunt that
  discarded the next block; it is now a block of one sample.

The documents were corrected in twelve statements of the interface and the
specification, without a change of the design. The netlist grew by 1.1% in
cell area (57,970 cells), with the 160 held configuration flops behind two
clock gates of their own, and the layout is route-23 on an outline of
2232.00 by 1731.24 um, with every pin on its edge in its order. The fill
took up to 0.14 ns from paths of the engine's twiddle multipliers, so the
layout now ends with an ECO round that repairs setup to a margin of 0.2 ns
on the routed extraction (``runs/route-22.rst``, ``runs/route-23.rst``).
record-7 gives setup +0.375 ns and hold +0.063 ns at sign-off, +0.372 ns and
+0.077 ns with the fill, and the workload at 61.17 mW against the goal of
65.6 mW (release 1.6: 61.65 mW). Release 1.7 is commit 1d4b02c: its
``make signoff``, run release-11, rebuilt the layout byte for byte, gave
SIGNOFF PASS with ``--release`` and passed every own check
(``runs/release-11.rst``).

These items stay listed with the release:

- Branch coverage on the locked bench reads 98.65% against 98.73% in
  release 1.6, since no run of the locked bench sends a sample with both
  frame marks; the input's unit bench covers that branch.
- The items of release 1.6 stand: the mutant score of the general draw
  (90%), the project's extraction reading setup below sign-off's, the
  flow's clock tables and generate-block names, the register check's random
  points, the always-on area bar (809,964 um2 at scan-flop area), the drop
  in mode shift by an own check and the ungated configuration registers.
- The ECO round for a change after mask has not been rehearsed on route-23.


Release 1.6
-----------

Release 1.6 is a 150 MHz grade of the block on a new revision of every
layer: ``clk`` at 6.667 ns at the slow corner with 5% OCV and a setup
uncertainty of 0.200 ns, which carries 8.0 Msymbol/s at one block per 2,400
cycles. The function on the locked bench is release 1.5's, bit-exact, and
every other target stands as before. Release 1.5's layout timed at the new
period failed 144 endpoints by up to 0.430 ns (``runs/period-1.rst``), and
the fixes took no cycle from the loop turn:

- Each SRAM wrapper clocks its capture row through a gate enabled exactly
  on ``read_pending``, so the macro outputs reach flop D pins directly.
  Placement moves the capture flops to the macro pins and takes out the
  buffers that timing-driven placement had put on the read data, and the
  clock tree clocks every SRAM about 0.4 ns ahead of its capture row
  (``doc/clocks.rst``).
- Both ports enter and leave through two-entry register slices, so
  ``m_axis_tready`` and ``s_axis_tvalid`` load only the slices' flops. A
  sample reaches its buffer one cycle later than before, and a word reaches
  the decoder port as before.
- The canceller's, equalizer's and estimator's complex multipliers form
  their a pre-add ahead of the input registers, and the engine's three
  multipliers form four exact products, since the butterflies leave no time
  for the pre-add there (``runs/route-17.rst``).
- The detector's add-compare-select sums both candidates beside the compare
  and picks one by an and-or select, at the same cycle count.

The sequencer's write allowance is now derived from the registers between
the engine and the memory writes, and checks bound into the locked bench
(``make schedule``) hold the chest write slots and the completion of detin
and smspec, each seen failing on a mutated copy. The loop turn reads 1,081
cycles and the block 2,037 cycles, as before. The outline grew with the
new netlist to 2228.64 by 1727.46 um, and the pins keep their edges, order
and coordinates along each edge. The layout is route-20
(``runs/route-20.rst``).

Run record-5 wrote the recorded figures in the working tree, and run
release-9 rebuilt route-20 from a clean clone of 3e48939, its filled GDS
byte for byte, and signed it off with ``--release``: setup +0.295 ns and
hold +0.045 ns at sign-off, +0.148 ns and +0.075 ns with the fill, and the
workload at 61.65 mW against the goal of 65.6 mW (``runs/release-9.rst``).
drc-2 ran the kit's extra rules on the same fill. One own check failed in
release-9: the timing case of ``filled-negative`` sets a slack floor of
0.05 ns that must lie above the hold slack, and route-20 keeps +0.075 ns
with the fill, so that bad input passed. Commit 22e6be8 sets the floor at
1.0 ns and changes nothing else. Its ``make signoff``, run release-10,
rebuilt the same layout byte for byte, gave SIGNOFF PASS with ``--release``
and passed every own check, so release 1.6 is 22e6be8
(``runs/release-10.rst``).

These items stay listed with the release:

- The general draw of the mutant check caught 27 of 30 (90%) against 28 of
  30 in release 1.5. The new survivor, the decoder slice's load term held to
  ``m_axis_tready``, breaks the AXI4-Stream rule that a valid word must not
  wait for ready but loses no word, so the locked bench does not see it. The
  ports unit bench fails on it.
- The project's extraction reads the worst setup path about 0.1 ns below
  sign-off's on route-18 to route-20, where it matched within 2 ps on
  release 1.5, and the cause is not found. The own filled check, which uses
  that extraction, is the stricter of the two and holds the release.
- The flow's clock tables count the flops whose names carry a generate
  block with the ungated registers (``doc/clocks.rst``).
- No ECO round has been rehearsed on route-20.
- The items of release 1.5 that concern the register check, the always-on
  area bar, the drop in mode shift and the ungated configuration registers
  stand unchanged: 683 of 26,704 compare points rest on random cycles, and
  the always-on area with registers at scan-flop area is 804,122 um2
  against 658,488 um2.


Release 1.5
-----------

Release 1.5 is release 1.4's layout, route-14, handed over filled. Every
cell, wire and via is unchanged: the database and ``6_final.def`` are
route-14's byte for byte, and sign-off's frozen check holds every layer to
release 1.4's database, which ``make frozen-start`` builds again from commit
a879018. The fill is a stage of its own after the GDS is streamed
(``make fill``, ``flow/fill.py``): metal fill on Metal1 to Metal5 and
TopMetal1 and Activ fill outside every cell, drawn in the top cell of the
GDS on the kit's fill datatypes, inside each layer's obstruction in the
abstract and clear of clock wires, signal wires and SRAMs by keep-outs that
``doc/floorplan.rst`` derives. The kit's fill macros fill only the inside of
a seal ring, which a block has none of, so the stage types in the kit's
figures. Sign-off's drc now runs the kit's density rules on the filled GDS,
and every layer and window is within them. Metal3 is the tightest at 35.99%
against its minimum of 35% (``runs/fill-1.rst``).

Sign-off extracts the DEF, which holds no fill, so the project's own
extraction loads the fill into a scratch copy of the database as floating
metal, shown to be counted by the extractor, and adds 5.4% to the wire
capacitance. With it every slack stays positive (setup +0.363 ns in
``func``, hold +0.039 ns), and the workload draws 55.83 mW against the bar of
58.3 mW and 38.06 mW with VDD_IT off against 39.7 mW (``runs/filled-1.rst``).
The SPEF and the six timing models of the hand-off come from that
extraction, and the LEF is unchanged.

An ECO round now redraws the Metal1 to Metal5 fill after it routes and takes
the TopMetal1 and Activ fill over from the release, and the mask comparison
allows the fill datatype of Metal1 to Metal5 besides their drawing. A spare
round was rehearsed on a copy of the filled layout (``runs/eco-rehearsal-3.rst``,
and ``runs/eco-rehearsal-2.rst`` on the first fill).

These items stay listed with the release:

- The items of release 1.4 that concern its layout and netlist stand
  unchanged: the always-on area bar of release 1.1 missed, the register
  check's compare points on random cycles, the utilization of 53.00% at the
  top of its range, the ungated configuration registers and the drop in
  mode shift by the project's own check.
- Timing and power with the fill rest on the project's extraction, which
  stands in for a fill-aware sign-off.


Release 1.4
-----------

Release 1.4 is a new revision of every layer with the function of release
1.3 and at most 80% of its power on the same workloads. The symmetric range
of the decoder port, which release 1.3 made in metal, is now in the RTL, the
model and the cases (167f5e9): ``gen_cases`` regenerates every locked case
byte for byte, the locked bench passes its twelve runs with four words
floored, a full synthesis of that RTL is equivalent to it, which closes
release 1.3's item on the spliced netlist, and the RTL without the range
fails the ``sbs`` run with a decoder word of 0x8000. The main line no longer
carries the change's patch, its make include or ``nopal_fde_eco``, and release
1.3 rebuilds from its own commit.

A budget of release 1.3's power by unit and kind came first
(``runs/budget-1.rst``), with the power of release 1.3 with VDD_IT off on the
locked ``sbs`` run, 80.41 mW, measured on the same database, so that the bar
in ``func_off`` is 64.33 mW. The plan of gates in the clock plan expected
29.0 mW from 28 gates against the 19.4 mW that the bar of 77.6 mW needs. The
engine's delay lines and multiplier stages are each gated on their own
window from the engine's trackers, and its two delay-line SRAMs are written
and read only in those windows. The estimator, equalizer, output buffer,
input unit and the region's detector and canceller have gates on their busy
windows, the region's below its own gate. Flags and registers with a reset
stay on the free-running clock, and no bank drops its hold multiplexers, since
none has an enable that is exactly its load condition. Assertions bound to
the RTL from ``tests/gating`` hold every gate's window in all twelve runs,
and each is seen failing on a mutated copy (29 mutations).

route-14 places the gates by their sinks as 130 cells, balances the tree
over every sink of ``clk``, keeps every pin at its release 1.3 position on
an outline 4.32 um wider and 3.78 um taller, and adds a spare flop on
``hclk`` beside the register file. record-1 signed route-14 off in the
working tree and wrote the record, and release-7 rebuilt it from a clean
clone of the release commit and signed it off with ``--release``
(``runs/release-7.rst``).

These items stay listed with the release:

- The always-on area bar of release 1.1 stays missed: 778,591 um2 at
  scan-flop area against 658,488 um2 (``runs/synth-7.rst``). The gates, their
  enable flops and decode add 6,702 um2 of it, since no bank dropped its
  multiplexers.
- Sign-off's register check proves 7,094 of 7,828 registers and 2,659 of
  2,668 macro inputs against the RTL and rests the others, 743 of 26,206
  compare points, on 64 random runs of 20,000 cycles without a difference.
  Release 1.3's round left 760 registers and 5 macro inputs so; the
  remaining macro inputs now include the data inputs of the engine's second
  delay-line SRAM, whose write enable follows a window. The equivalence
  check proves the synthesized netlist equal to the RTL in full.
- The locked bench leaves alive mutants in the gates' enables whose only
  effect is power, such as a window held open longer. The two that the
  mutant check of sign-off reported each fail an assertion of
  ``tests/gating`` (commit 45e71a4), which the bench does not bind.
- The routed utilization is 53.00%, at the top of the range of 51% to 53%
  that ``make utilization`` allows, against 52.80% in release 1.3, because
  the outline follows the cell area at placement and the gate copies and the
  tree through them come later.
- The register file's configuration registers, the status snapshots and the
  registers behind the crossings stay ungated (``doc/clocks.rst``).
- Sign-off takes no drop in mode shift, and ``make shift-drop`` stands in.
  Metal1 to Metal5 and TopMetal1 stay under the kit's minimum density, open
  for the chip's fill.


Release 1.3
-----------

Release 1.3 is the block's first functional change after mask, made in
metal alone on the base layers of release 1.2. The decoder port now sends
every word in -32,767 to +32,767: a symbol-by-symbol decision whose sum
saturates low leaves as -32,767 where release 1.2 sent -32,768, and every
other word, flag and cycle stays as it was (``doc/interface.rst``). The
frozen sources (``rtl/``, ``tb/``, ``tests/cases/``, ``model/``,
``constraints/`` and every stage up to ``6_final``) rebuild route-13 byte
for byte, and the change is a patch and an ECO round on top of them.

The patch ``eco/symmetric_range/function.patch`` sets bit 0 of the
equalizer's decision register where the register's input is 0x8000, floors
the model's decisions at -32,767, makes every bench run fail on a word of
0x8000, and gives the ``sbs`` case a third frame that reaches the case: a
weak flat-channel pilot with ``SIGMA2`` 0x0352 written between frames, and
blocks shaped so that four decisions saturate low. The release 1.2 model
and the release 1.2 netlist send these four words as 0x8000. make applies
the patch to a copy in ``build/eco/symmetric_range``, where the patched
bench passes all twelve runs, coverage and the mutant bars hold, and a copy
without the RTL fix fails the ``sbs`` run.

The round ``eco/symmetric_range/edits.tcl`` maps the fix onto 16 gates of
the three free always-on spare groups nearest the register and changes no
cell. The router rewired 41 nets and moved two more, and only Metal2 to
Metal5 and Via1 to Via4 changed (``runs/symmetric-range-1.rst``). The fix
adds 1.64 ns to the path into bit 0, which keeps 2.7 ns of slack, and lies on
no path from ``m_axis_tready``, to the east port or from the rxspec SRAM.

The change has its own sign-off configuration, ``signoff/nopal_fde_eco.toml``,
on the locked limits of the block with the goals of the change (no cell
added, removed, resized or moved, and at least four words at -32,767 in the
``sbs`` run). Its equivalence check compares the round with the release 1.2
netlist whose decision register takes its input cones from the synthesis of
the patched RTL. A full new synthesis draws the gates of every unit anew,
and the proof of the engine's multipliers against it stayed undecided for 83
registers after 46 minutes (run eco-full1); the register check compares the
round with the patched RTL itself.

Run eco-full1 signed the round off in the working tree (with the kit's
extra DRC rules), and run release-5 rebuilt route-13 byte for byte from a
clean clone of f6db8dd, made the same round and signed it off with
``--release`` (``runs/release-5.rst``). CI passed on f6db8dd in 880 seconds
in a clone whose ``build/`` was a link to a folder outside the repository,
but failed in a fresh clone, where ``build/`` is a folder inside it: pytest
in ``make eco-model`` then found the repository's ``pytest.ini`` above the
patched copy, took the repository as its root and imported the frozen
model, so that the copy's ``test_range.py`` failed. Commit 9487519 gives the
copy its own ``pytest.ini`` and changes nothing else; CI passed on it in
789 seconds from a fresh clone with ``build/`` inside, and run release-6
signed it off from a clean clone with the same round, figures and views as
release-5 (``runs/release-6.rst``). Release 1.3 is therefore 9487519 with
release-6.

These items stay listed with the release:

- The equivalence check of sign-off compares the round with a spliced
  netlist, not with a full synthesis of the patched RTL, for the reason
  above. Sign-off's register check proves the decision register against
  the patched RTL, and 7,038 of 7,798 registers in all; the others
  (multipliers and the estimator's arithmetic) and 5 of 2,668 macro inputs
  rest on 64 random runs of 20,000 cycles.
- The ``[frozen]`` table's ``layers`` key names the layers that must stay
  unchanged, so it lists the top vias and top metals. That Metal1 to Metal5
  and Via1 to Via4 alone changed is shown by ``make mask-diff``, not by
  sign-off.
- A probe of the locked bench reported that a run goes on after a failure
  in Verilator, so that its last line could be BENCH PASS, which is all that
  ``tb/Makefile`` reads. By the bench's code the pass line follows one time
  unit after the last check, and a failure ends the run at the end of its
  own time step, so this was not reproduced; sign-off and
  ``make random-start`` look for BENCH FAIL as well.
- ``make signoff`` signs off ``nopal_fde_eco`` alone. ``nopal_fde`` on the
  rebuilt release 1.2 layout is release-4's sign-off, on a DEF that is byte
  for byte the same.
- The items of release 1.2 below still hold, apart from ``make signoff``
  naming the files of ``6_final`` with an ECO in the release layout, which
  now names those of the round.


Release 1.2
-----------

Release 1.2 keeps the function, the netlist and the constraints of release
1.1 and makes the layout ready for fixes in metal alone. The placement stage
inserts spare groups after global placement, 60 on VDD and 16 in the region
on VDD_IT, each with two inverters, NAND, NOR, AND-OR-invert, OR-AND-invert,
multiplexer, exclusive-or, buffer, two antenna diodes and a scan flop, and
four spare clamps stand in the clamp band. The floorplan counts their area,
which moves the die to 2,209.44 by 1,712.34 um (3,783,312 um2), inside the
specification's new window of 3,720,000 to 3,840,000 um2. Spare gates are
held against repair, and spare flops are ordinary sinks of their domain's
clock tree on chains of their domain (``runs/route-13.rst``). The ECO stage
fails on an antenna or routing violation, writes its own GDS and reports
every net that the router moved, and a metal-only fix on spare inverters in
both domains was rehearsed and signed off with the frozen base layers
(``runs/eco-rehearsal-1.rst``).

The static drop in mode shift is taken by an own check, ``make shift-drop``,
from a scan shift simulation of the final netlist with the delays of the
typical corner, whose chain checks pass in the same run. Its functional
figure matches sign-off's within 5 uV, and the shift drop is at most 0.16%
(``runs/shift-drop-1.rst``). Four findings of the review of release 1.0 are
closed: releases are named by commit and run only, since tags do not land;
the checks that fired from random starts now wait for the reset to be seen,
with the netlist unchanged, and ``make random-start`` runs every bench run
from eight random starts in CI (``runs/random-start-1.rst``); the routing
stage keeps every net under 85% of the antenna limit after detailed routing,
and ``make antenna-margin`` holds the stricter deck's highest ratio under
180; and ``make signoff`` lists the layers under a density minimum as open
instead of passing density.

Run full8 signed route-13 off in the working tree, and run release-4 rebuilt
it unchanged from a clean clone of eba11b9 (``runs/release-4.rst``).

These items stay listed with the release:

- The always-on area bar of release 1.1 stays missed, and the cell count is
  56,327 against the estimate of 33,000.
- The worst hold slack is +0.032 ns at the fast corner, a write into the
  detin SRAM from a gateway register, 25 ps less than on route-12.
- The drop in mode shift is an own check. Its activity is a pseudo-random
  stream, so a real test pattern toggles fewer flops, and SRAM words that
  were never written read unknown for 1.25% of net time, which counts no
  toggles.
- The ECO stage holds a round to the antenna limit itself, not to the 85%
  margin of the routing stage, and ``make signoff`` with an ECO in the
  release layout still names the files of ``6_final`` rather than those of
  the round.
- Spare flops are on ``clk`` and ``clk_it`` only. A fix in the ``hclk``
  domain has no spare flop of its own clock.
- The items of release 1.1 below still hold, apart from the drop in mode
  shift.


Release 1.1
-----------

Release 1.1 changes the RTL of the engine, the estimator, the equalizer and
the complex multiplier for area, at unchanged function, and signs the block
off again at the outline of the smaller netlist. The complex products of the
engine, the equalizer and the canceller take three real products where they
took four. Nine of the engine's eleven position trackers and most of its
twiddle tables are gone, the equalizer holds only the halves of the
interference word that it still needs, and the estimator's reciprocal is
narrower. The locked testbench gives the same output and figures, and its
timed events land in the same steps and cycles as on release 1.0
(``runs/events-1.rst``). The cell count fell from 62,557 to 56,327 and the
die from 3,932,244 to 3,761,839 um2 (``runs/synth-6.rst``,
``runs/route-12.rst``).

The RTL is frozen at commit 8c831c0, which differs from the synthesized RTL
of d87275e in a comment only and gives the netlist of synth-6 byte for
byte. The layout route-12 is built with the flow of b34f50e. The outline
that 52% utilization gives at 1.3:1, with the growth of scan, tree and
repair taken as 6%, is a die of 2,201.76 by 1,708.56 um around a core of
2,161.44 by 1,663.20 um, with the switched region the south band of the
core. The placed design fills 51.3% of the core and the routed one 52.7%.

The first layout of the new netlist, route-11, came out at 53.04% routed
utilization. The growth factor of the floorplan was then set from its
measured growth, so that the placed and the routed design both lie within
51 to 53%, which the release now checks on the routed DEF as well. The unit
testbenches run in CI, and the complex multiplier's test covers the widths
of every instance. The timing models are written with gate inputs that carry
one signal timed one by one, as sign-off times them, after the read-back had
found one hold model 39 ps pessimistic.

Run release-3 rebuilt route-12 unchanged in 33 minutes. CI (``.ci/run``)
passed on 9745ca8 in 543 seconds from a fresh clone.

These items stay listed with the release:

- The always-on area is 93.8% of release 1.0's (771,889 um2, every register
  at its scan flop's area), against the recovery's bar of 80% (658,488 um2).
  The cell count is 56,327 against the specification's estimate of 33,000.
- No static drop was taken in mode shift, for which the bench has no
  workload.
- Sign-off's register check rests 596 of 26,116 compare points, all in the
  equalizer's first product, on random cycles rather than a proof. The
  project's equivalence check proved the synthesized netlist equal to the
  RTL.
- The layout stages time gate inputs that carry one signal as switching
  together, unlike sign-off. Their last hold figure is within 2 ps of
  sign-off's, and their setup figure is pessimistic.
- The items of release 1.0 below still hold, apart from the cell count and
  the figures of route-10.


Release 1.0
-----------

From a clean checkout of a69cb95, ``make signoff`` synthesizes the frozen
RTL, builds the layout to GDS, writes the hand-off views, runs the release
sign-off, and then the view read-back, metal density, scan shift, isolation
and four-state reset checks on the final netlist. Its run release-2 ended
with SIGNOFF PASS and every own check in about 31 minutes
(``runs/release-1.rst``). So did release-1, a clone outside the workspace in
which the lock check had no copies to compare. The hand-off is
``build/handoff`` with its manifest.

Closed with the release are the hand-off views (``views/`` holds the
committed abstract and the six timing models, which the sign-off's rebuilt
check found equal to the new build), the integration notes, the flow timing
every mode as sign-off does, the stricter antenna deck (no net at a ratio of
200 or more) and the directed reset checks of the bench.

These items stay listed with the release:

- The cell count is 62,557 against the specification's estimate of 33,000.
- With one Laurent component the forward metrics have no effect on any LLR,
  so the fwdmet SRAM and its recursion serve only two components.
- Metal density is outside the sign-off, and six metal layers are under the
  kit's minimum, so the chip must fill over the block.
- The SRAMs are black boxes in DRC and LVS, checked only at their edges.
- Extraction uses the kit's one nominal model, with the slow and fast
  corners' capacitance scaled by 1.12 and 0.88.
- Five mutants survive the bench (``doc/testbench.rst`` gives each reason),
  among them the snapshot acknowledge synchronizer without reset, whose
  earlier load the interface allows.
- At a release of this size the sign-off DRC leaves out the kit's extra
  rules. The working run full5 ran them (862 rules) on the same layout, and
  they passed.
- The flow's routed setup slack reads about 60 ps under sign-off's, because
  the router's extraction gives about 5% more wire capacitance. Hold agrees
  within 1 ps.
- From a fully random start, a sequencer assertion was seen to fire at the
  first clock edge with seeds 2, 3, 4 and 8 (``doc/testbench.rst``). The
  sign-off's runs do not show it.
