Design review
=============

The plan was reviewed against the requirements before design work began, and
again later against the specification, by working concrete cases through it.
Rows S5 and L1 to L3 come from a review of the landed design after the
sign-off run full4, S5 from its mutation check and L1 to L3 from its layout.
Rows A1 to A5 come from working the area changes of release 1.1 through the
cases that their new assumptions admit. Rows K1 to K4 are findings of the
review of release 1.0 that release 1.1 left open, and rows B1 to B5 come
from the review of the plan of release 1.2 (spare cells, the drop in mode
shift and those findings). Rows C1 to C4 come from the review of the plan of
release 1.3, the symmetric range of the decoder port as a metal-only change,
rows D1 to D4 from the review of the plan of release 1.4, power recovery
by clock gating, rows E1 to E5 from the review of the plan of release
1.5, the filled block, and rows F1 to F4 from the review of the plan of
release 1.6, the 150 MHz grade (rows K1 to K4 were named F1 to F4 up to
release 1.5). Each row gives the failing case, its severity, the fix taken or the reason for none,
and the test or run that covers it. Bench runs are named by their
``+test`` argument (``doc/testbench.rst``), model tests by their pytest file.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - L = 1, H = 1, noise 20 dB below the peak of abs(P0)^2. The folded
       pair response has a centre tap of 0.944, but mu taken as the mean over
       256 bins is 0.472, so a confident soft mean re-enters pass 2 6 dB low.
     - serious
     - mu_k = (1/128) sum over 256 bins of Wk Gk.
     - ``model/tests/test_est.py`` (mu equals the centre tap of the folded
       response); bench ``workload`` bit-exact against the model
   * - R2
     - Block b+1 starts at about 2,120 while block b's pass 2 and drain run
       until about 2,810. Stopping the region at that block boundary loses
       block b's 128 LLRs.
     - serious
     - Each block's mode is fixed when its pass-1 sweep starts. After a
       power-down request later blocks go symbol-by-symbol, and the region
       stops only once the output stage has taken the last iterative block's
       final LLR.
     - bench ``power``; the isolation run on the final netlist
   * - R3
     - The pilot's weight sweep reads Rp and writes H in the single-port chest,
       two cycles a bin, and Yp must be read before the next spectrum
       overwrites it. Counting output blocks only, K = 4 averaged 2,650
       cycles a block.
     - serious
     - The pilot has its own slot. Throughput counts every block of the
       stream, pilots included, and a new mu is loaded only when the sweep
       ends.
     - bench ``workload`` (cycles_per_block over whole frames), bench
       ``one_block``
   * - R4
     - rst_n pulses while the region is on. The sequencer resets with
       pctl_req low, the controller removes VDD_IT, the sequencer raises
       pctl_req again, sees the old pctl_ack high and opens the clamps on a
       collapsing rail.
     - serious
     - The sequencer resets to the off state and raises pctl_req only after
       the synchronized pctl_ack has been seen low. A fall of pctl_ack while
       on clamps at once and raises an error.
     - bench ``reset_clk`` against a power-controller model with a rail
       delay
   * - R5
     - The master starts a NONSEQ transfer in the first cycle after hresetn
       rises. Behind a release synchronizer the slave is still in reset and
       drops the write while answering OKAY.
     - serious
     - hresetn resets the hclk domain directly. Its synchronous release is
       timed by recovery and removal.
     - bench ``reset_hclk`` (write and read-back in the first cycle after
       each reset; hclk reset alone in mid-traffic)
   * - R6
     - After power-up the region's reset is released, then the clamps. A
       crossing register without a reset still holds X and passes it into
       the always-on registers.
     - serious
     - Every region flop whose output leaves the region is reset by
       rst_it_n. Always-on boundary registers load only on a clamped valid.
       Per-frame values used by the region are held on the always-on side.
     - the isolation run (X check on every always-on flop through a power
       cycle, first block after power-up bit-exact)
   * - R7
     - in0/in1, fftdl0, fftdl1, chest, weights and rxspec on the north edge
       need 3,212 um on a 2,083 um core, and the AHB pins had no window.
     - serious
     - chest and weights lie along the always-on side of the region boundary
       west of the gateway, pins north. The north edge keeps a 200 um AHB
       window.
     - floorplan check in CI (macro positions, orientations, pin sides,
       gateway width); first placement's run record and picture
   * - R8
     - 862,186 um^2 of macros and 872,850 um^2 of cells over a 2,000 by
       1,540 um core is 56% utilization.
     - serious
     - The core is derived from the synthesized area at 52% and 1.3:1, and
       fixed at RTL freeze.
     - floorplan check in CI (utilization and aspect ratio)
   * - R9
     - With no full-adder cell in the kit, the engine's three twiddle
       multipliers and the equalizer's, canceller's and estimator's products
       alone need about 27,400 cells at L = 2, against 19,500 planned.
     - serious
     - Lower bounds restated (about 40,000 cells at L = 2, 33,000 at L = 1).
       The first synthesis sets L and the floorplan.
     - cell count per unit and domain in ``runs/``
   * - R10
     - The cell limit of 66,000 is twice the estimate, so with the size
       check's factor of 1.5 a netlist of 99,000 cells passes.
     - minor
     - No change. The limit is a ceiling against a runaway netlist. The
       estimate is held by the project's own count per unit and domain at
       every synthesis.
     - that count in ``runs/`` and the README's target table
   * - R11
     - llr is single-port, so a half cannot be drained and written at once.
     - minor
     - Pass-2 writes have priority over the drain. A block's received
       transform starts only after the block before the previous one has
       been drained, so pass 2 always finds its half free.
     - bench ``stalls``
   * - R12
     - At f' = 64 the per-bin denominator gave a pair response of 0.772
       against 0.557 for the exact LMMSE.
     - minor
     - One denominator per bin pair, summed over both bins.
     - ``model/tests/test_est.py`` (pair weights against the exact LMMSE
       for L = 1)
   * - R13
     - pctl_req followed the scan pattern during shift.
     - minor
     - A gate after the flop holds pctl_req high while scan_mode is 1, and
       pctl_ack is ignored.
     - scan shift simulation (pctl_req high through every shift)
   * - R14
     - A two-entry output buffer is shallower than the tready round trip to
       the llr reader, about six words.
     - minor
     - The output stage holds a FIFO of the round-trip depth.
     - bench ``stalls`` with its scoreboard
   * - R15
     - SRAM input hold is about 1 ns at the slow corner (0.85 ns on
       addresses).
     - minor
     - Masks are tied high except on chest, and one or two delay cells a pin
       are budgeted beside the capture rows.
     - hold slack at both corners at sign-off, with the hold-cell count in
       the run records
   * - R16
     - On an upright macro the Metal4 supply stripes run horizontally, like
       Metal5, so Metal5 straps cannot cross them.
     - minor
     - TopMetal1 straps reach them through stacked vias.
     - sign-off checks macros, grid and ir
   * - S1
     - L = 2, negligible noise, one pair with G0 = (1, 0) and G1 = (1, 1).
       The scalar denominator gives W0 = (1/3, 0), so component 1 leaks into
       A0 as strongly as the wanted one. The MMSE solution is W0 = (1, -1).
     - serious
     - For L = 2 the weights are G^H (G G^H + sigma^2 I)^-1 per pair, by the
       adjugate and the reciprocal of the real determinant. The scalar form
       stays for L = 1, where it is exact.
     - ``model/tests/test_est.py`` (the case above, and random pairs against
       a floating-point MMSE solution)
   * - S2
     - After a decoder stall of two block times, the last block of a frame
       would run pass 2 after the next pilot's sweep had loaded a new mu,
       adding the new mu to residuals made with the old weights.
     - serious
     - Pass 2 never waits: a block's received transform starts only once the
       block before the previous one has been drained, so its llr half is
       free when pass 2 comes. The sequencer asserts that a new mu follows
       the previous frame's last pass 2.
     - bench ``long_stall``; sequencer assertion
   * - S3
     - pctl_ack falls while an iterative block has sent 60 of its LLRs. The
       clamped LLR valid stays low, the output waits forever, and the
       power-down that software requests waits for an LLR that never comes.
     - serious
     - On that fall the sequencer enters the off state (pctl_req low), the
       output stage completes every iterative block in flight with zero
       words and tlast, and later blocks go symbol-by-symbol.
     - bench ``ack_fall``
   * - S4
     - The next received transform starting about 530 cycles after a pilot's
       writes rxspec from about 794 while the pilot's sweep still reads Yp
       until about 1,040.
     - serious
     - The block after a pilot starts only when the pilot's sweep has
       finished. A frame of K data blocks then takes about 2,120 K + 1,050
       cycles, within 2,400 a block for every K of 1 or more.
     - bench ``workload`` (input back to back behind every pilot); sequencer
       assertion that rxspec is not written while a sweep reads it
   * - S5
     - Surviving mutants reachable from the ports. Three mutants of the
       register crossings passed every run of full4: the status load held
       enabled, ``need_refresh`` without reset and the first stage of the
       snapshot acknowledge synchronizer without reset. No run read the
       status fields while ``clk`` was held in reset, asserted ``rst_n``
       at its latest phase against ``hclk``, or gave ``hresetn`` for less
       than one cycle.
     - minor
     - No RTL change. Directed checks were added to the bench, and the
       working run mutM catches the first two. The third loads the same
       snapshot one cycle earlier, which the register section of the
       specification and the interface allow.
     - bench ``registers`` (both reset orders, ``rst_n`` alone at its
       latest phase), ``reset_clk`` (no event from the reset),
       ``reset_hclk`` (short ``hresetn``)
   * - L1
     - Hold at sign-off against the flow. full4's worst hold was +0.015 ns
       in mode shift at the fast corner (``scan_in[12]`` into the first flop
       of its chain), while the flow's last figure was +0.057 ns in func. The
       flow timed func alone, where the scan inputs' hold is cut, and read the
       kit's Liberty and setRC's via resistance, a tenth of the LEF's.
     - serious
     - The layout stages time and repair func, func_off and shift at both
       corners, read Liberty as sign-off does and extract with the LEF's
       layer figures.
     - run route-10 (flow +0.070 ns in each mode, sign-off full5 +0.069 ns)
   * - L2
     - Antennas into the SRAMs. The sign-off antenna check reads the
       router's view, and the kit's deck passes a gate whose driver only a
       higher metal joins, so an SRAM pin could exceed the ratio unseen.
     - serious
     - The stricter copy of the kit's deck was run on the GDS of route-10.
       No net is at or above a ratio of 200 (the highest is 199.7), so no
       diodes were added at the SRAMs.
     - stricter antenna deck on route-10 (``runs/route-10.rst``)
   * - L3
     - Metal density is not judged by the sign-off DRC. Metal1 to Metal5
       and TopMetal1 lie under the kit's minimum density on route-10.
     - moderate
     - No change in the block. ``make density`` measures every layer, and
       the integration notes give the fill that the chip must add.
     - ``make density`` in ``make signoff``; ``doc/integration.rst``
   * - A1
     - The engine now tracks a transform at stage 2 and at the output only,
       and every point between takes one of the two. A transform whose first
       word follows the previous first word by fewer than 138 cycles (a
       soft-mean transform cut short by a lost region, then a new transform)
       would overwrite the stage 2 tracker before the output tracker is armed.
     - serious
     - No change needed. The sequencer starts no transform within 256 cycles
       of the last first word, also after a lost region, and asserts it.
     - sequencer assertion on a transform entering while another enters;
       bench ``ack_fall``; ``tests/unit/fft`` engine runs
   * - A2
     - The equalizer holds only the halves of the interference word still
       needed. Words in consecutive cycles, for example flush pulses right
       behind the last real word, would lose the upper half of the first pair.
     - serious
     - No change needed. The canceller sends a word every two cycles, and the
       flush after a lost region starts two cycles after the last word. An
       assertion in ``nopal_eq`` fails on words in consecutive cycles.
     - ``nopal_eq`` assertion in every bench run; bench ``ack_fall``;
       ``tests/unit/est_eq``
   * - A3
     - The three-multiplier form adds before it multiplies. A pre-add one bit
       too narrow wraps at corner operands (-32768 + -32768) and changes the
       rounded product.
     - serious
     - Every pre-add and product width is derived from the parameters, with
       one bit of growth, so the sums are exact.
     - complex multiplier test (corner and random operands) at the widths of
       every instance
   * - A4
     - The timing models are written by the router's timer, which lets gate
       inputs that carry one signal switch together. At ``s_axis_tlast`` that
       made the hold model 39 ps pessimistic against flat timing.
     - minor
     - The model sessions time such inputs one by one, as sign-off does.
     - view read-back in ``make handoff`` (route-12: -0.8 to +2.9 ps)
   * - A5
     - An area change that moves the schedule by a few cycles can move a
       timed event of the bench into another step, where its run still
       passes but tests less.
     - moderate
     - Every unit port keeps its cycle behaviour, and the event logs of
       release 1.0 and release 1.1 are compared.
     - ``make -C tests/events record`` and ``compare`` (112 events in the
       same steps and cycles)
   * - K1
     - A clone of the landed repository has no tags, while the release table
       named release tags and said that release 1.0 stays buildable from its
       tag.
     - moderate
     - Tags made in a working checkout do not land. Releases are named by
       commit and run only, in the README, ``doc/releases.rst`` and
       ``runs/``.
     - ``git tag -l`` in a fresh clone prints nothing, and no document
       names a tag
   * - K2
     - With every variable drawn at random (seeds 2, 3, 4 and 8), checks of
       six units fire at the first ``clk`` edge. ``rst_n`` is low from time
       zero, so the simulator sees no falling edge, and the synchronizer's
       flops keep a random 1 until that edge, where the checks sample their
       enable.
     - minor
     - A fault of the checks' enable, not of the design: each check block
       waits for ``rst_n`` sampled low (``reset_seen``). The synthesized
       netlist is byte-identical (sha256 8da9391f...).
     - ``make random-start`` in ``make ci`` (twelve runs, seeds 1 to 8);
       ``runs/random-start-1.rst``
   * - K3
     - The stricter antenna deck with its limit lowered to 50 found a
       highest cumulative ratio of 199.7 on route-10, right at the router's
       own limit of 200.
     - moderate
     - After detailed routing every net above 85% of the limit gets a
       diode and is routed again. The router's ratio equals the deck's
       (169.3 on both in route-13).
     - ``make antenna-margin`` in ``make signoff`` (no net at 180 or more)
   * - K4
     - ``make signoff`` listed density as passed while Metal1 to Metal5
       and TopMetal1 are under the kit's minimum.
     - minor
     - The density step lists each layer under its minimum as open for the
       chip's fill, and density leaves the passed line while one remains.
     - ``make density`` (fails on a layer above a maximum, exit 2 on a GDS
       it cannot read)
   * - B1
     - A held, tied spare flop stops the stitch (its clock traced to a tie),
       the scan count or the tree builder, and spares added after the stitch
       leave the placed DEF and the outline.
     - serious
     - Spares are inserted after global placement and counted in the
       outline. Spare flops are ordinary sinks of their domain's clock with
       the domain's synchronized reset and tied data, stitched into a chain
       of their domain. Only spare gates and ties are held.
     - stitch report and ``make scan-sim`` (7,885 flops, 76 of them spare,
       18 passed); sign-off clocks and equiv on route-13
   * - B2
     - Region spares outside ``u_it`` would be always-on to the power
       intent and the isolation run, and no spare clamp exists for a missed
       clamp.
     - serious
     - Region spares are ``u_it/spare_*`` inside the fence on VDD_IT, and
       four spare clamps (``u_iso/spare_clamp_*``) stand in the clamp band.
     - floorplan check (cell supply, region membership, clamps); isolation
       run on route-13 (8 passed)
   * - B3
     - A rerouted net to a spare 200 um away breaks the antenna rule, and
       the router's repair adds diodes, which the frozen check's base layers
       reject. The ECO stage only printed the antenna check and made no GDS.
     - serious
     - Every spare group holds two antenna diodes, and a round that changes
       no cell repairs antennas in metal alone. The stage fails on an
       antenna or routing violation, writes its own GDS, and reports every
       other net that the router moved, clock nets named, with setup and
       hold in every mode before and after.
     - ``runs/eco-rehearsal-1.rst`` (two spare inverter pairs on route-13,
       8 nets rewired, none moved, frozen, drc, lvs and timing passed)
   * - B4
     - A zero-delay simulation of a netlist with a clock tree lets data race
       through flops on the tree's buffers, so its toggles are not a
       shift's; and a stand-in that reads 10% below sign-off would pass a
       true drop of 1.76%.
     - serious
     - The shift activity comes from a simulation of the final netlist with
       the SDF of the final database, whose chain checks pass in the same
       run. The same computation at the functional workload is set beside
       sign-off's func drop, and the shift figure is scaled up by their
       ratio where the stand-in reads lower.
     - ``make shift-drop`` in ``make signoff``; ``make shift-drop-negative``
       (a tap left out, a chain one flop longer)
   * - B5
     - The random-start finding could not close under an unchanged RTL and
       a full set of twelve sign-off runs.
     - minor
     - The enable of the checks changes, with the finding as its reason, and
       the netlist stays byte-identical. The random starts are a make target
       outside the sign-off runs.
     - ``make random-start``; synthesized netlist sha256 before and after in
       ``runs/random-start-1.rst``
   * - C1
     - The bench already has twelve runs, the most that sign-off takes, so a
       thirteenth run for the new case would fail the sign-off design
       check, and the change would go untested at sign-off.
     - serious
     - The reaching block joins the patched copy of the ``sbs`` case as a
       third frame, with the region off, and every one of the twelve runs
       fails on a port word of 0x8000.
     - sign-off lock, design and bench of ``nopal_fde_eco`` in CI (12 of
       12 runs); ``make eco-bench``
   * - C2
     - No existing case reaches -32,768: iterative LLRs stay within about
       18,400, and the ``sbs`` case's SIGMA2 (0x897f) bounds the decision
       sum at 15,037, so a missing or wrong fix would pass every run.
     - serious
     - A third frame with a weak flat-channel pilot, SIGMA2 0x0352 written
       between frames, and shaped full-scale blocks gives four decisions
       that saturate low. The release 1.2 model and the release 1.2
       netlist send them as 0x8000, the patched RTL and the round's netlist
       as 0x8001.
     - ``make eco-reach`` (4 words at 0x8000 on the release 1.2 model);
       ``make eco-before`` on ``6_final.v`` (4 errors); ``make eco-after``
       and the sign-off goal ``bench_floor_words`` (4); ``make eco-mutant``
   * - C3
     - A configuration of its own for the change could carry limits of its
       own, looser than the block's.
     - serious
     - ``signoff/nopal_fde_eco.toml`` includes the locked
       ``nopal_fde_eco.limits.toml``, which includes the block's limits
       unchanged; the change adds only goals.
     - sign-off lock check of ``nopal_fde_eco`` (CI and ``make signoff``)
   * - C4
     - A fix at the output stage would sit on its write data, which loads
       all eight entries of the output FIFO, or on the register-to-port
       path, which holds the 4.9 ns port budget with the output mux and
       clamp, or on the ``m_axis_tready`` path.
     - serious
     - The fix is made in the equalizer, at the D input of ``dec_data``
       after the hold, which no path from ``m_axis_tready`` reaches
       (``dec_ready`` is a register), ahead of the output stage and after
       the rxspec read.
     - path groups of the round (``runs/symmetric-range-1.rst``): no path
       from ``m_axis_tready``, to the east port or from the rxspec SRAM
       through the fix; sign-off equiv and rtl on the round
   * - D1
     - Gated on its 1,024 input cycles, the engine stops 256 cycles into
       each transform, its outputs at cycles 267 to 522 never come and the
       workload run ends at the watchdog. The plan as first written
       recovered about 16 to 17 mW against the 19.4 mW that the bar needs,
       since the engine holds data for about 87% of a block and the
       delay-line SRAMs were left running.
     - serious
     - A budget by unit and kind before any RTL (``runs/budget-1.rst``).
       Each delay line and multiplier stage of the engine has a gate of its
       own, opened from the lead tracker and closed from the output tracker
       around its own busy edges, and the two delay-line SRAMs are written
       and read only in their stages' windows. No SRAM clock is stopped. The
       plan of gates expects 29.0 mW (``doc/clocks.rst``).
     - ``make gating``: the engine's assertions hold each enable high at
       every busy edge of every transform in flight and low away from its
       window, in all 12 runs; ``make gating-negative`` (7 engine
       mutations caught); bench ``workload`` bit-exact; ``tests/unit/fft``
       with transforms at random spacing; sign-off ``power_mw`` (56.25 mW
       in the run pre-1)
   * - D2
     - A gate cannot replace the hold multiplexer of a bank that loads on a
       same-cycle handshake: in the ``stalls`` run the output register
       would change under a stalled word, and a write-enabled gate on the
       register file would freeze ``BLOCK_COUNT`` and ``STATUS``.
     - serious
     - No bank drops its multiplexers unless its enable is exactly its
       load condition, and none does. The output register, the input FIFO
       control, the status snapshots and every register behind a
       synchronizer stay ungated. The output buffer's entries and the input
       sample register keep their multiplexers under coarser gates. The
       banks left ungated are listed with their reasons in the clock plan.
     - ``make gating``: the output buffer's word never changes under a
       stall and the input sample register changes only on an accepted
       sample (runs ``stalls``, ``long_stall``, ``framing``), each seen
       failing on a mutated copy; bench ``registers`` and ``stalls``
       bit-exact
   * - D3
     - Closing a gate with its bank's last busy edge leaves a valid flag
       set: ``eo_valid`` is never clocked back to 0, the detector counts a
       valid in every cycle and the workload run fails.
     - serious
     - Every enable stays high until its bank holds its idle values, and
       valid, start and done flags and every register with a reset stay on
       the free-running clock, so no gated bank holds a flag.
     - ``make gating``: ``eo_valid`` beside the engine's gated output bank
       is high only after an output word to the region (negative run with
       a held ``eo_valid``), and the output bank is open through edge 522
       of each transform; bench ``workload`` bit-exact
   * - D4
     - The target with VDD_IT off was release 1.2's 80.74 mW on the
       two-frame ``sbs`` case, while the locked case adds a third frame
       after the block goes idle, so the ratio would measure the case's
       change rather than the gating.
     - serious
     - Release 1.3's power in mode ``func_off`` was measured on the locked
       ``sbs`` run on release 1.3's database, 80.41 mW, and the bar is 80% of
       it, 64.33 mW.
     - ``runs/budget-1.rst``; ``make power-off`` among the own checks of
       ``make signoff``
   * - E1
     - The kit's fill macros fill only the inside of a seal ring (layer
       EdgeSeal), and the block's GDS has none, so every layer would stay as
       empty as in release 1.4, and a seal ring added for them would sit
       inside the chip's die.
     - serious
     - The project's own fill stage (``flow/fill.py``, ``make fill``), with
       the kit's limits typed in: metal 35% to 60% over the block and 25% to
       75% in every window of 800 um stepped by 400 um, TopMetal1 25% to
       70%, Activ 35% to 55%, and the kit's fill datatypes.
     - sign-off's drc with the kit's density rules on the filled GDS
       (``runs/fill-1.rst``, drc-1, release-8); ``make density``
   * - E2
     - Fill held in the database breaks the proof that route-14 is
       unchanged: ``[frozen]`` compares wires, vias and fill on every layer
       that it lists, so fill in the DEF fails every listed layer.
     - serious
     - Fill is drawn in the GDS alone, in the top cell. ``6_final.def`` and
       the database stay route-14's byte for byte, and ``[frozen]`` lists
       every layer against release 1.4's database built again from its own
       commit (``make frozen-start``).
     - sign-off's frozen check, 22 items (``runs/fill-1.rst``, release-8)
   * - E3
     - The abstract obstructs Metal1 to TopMetal1 only from 20.16 um inside
       the outline, and TopMetal2 only between y = 35.68 and 1,669.68 um.
       Fill drawn to the edge lies under chip wires that the block's
       sign-off never sees.
     - serious
     - Each layer's fill stays 0.5 um inside its obstruction, TopMetal2 gets
       none, and the integration notes say that the ring and the strips are
       the chip's.
     - ``make fill-check`` and ``make fill-check-negative`` (a Metal3 shape
       moved into the ring fails), in ``make signoff``
   * - E4
     - Sign-off's extraction reads the DEF, which holds no fill, so
       ``power_mw`` stays near 55.49 mW and passes the 58.3 mW goal with
       the fill unmeasured, and the six Liberty models go to the chip
       without the fill's capacitance on the binding port path
       (``m_axis_tready`` to ``u_out/fifo_count[3]``, +0.380 ns) and on
       every hold arc.
     - serious
     - The project's own extraction loads the same fill into a scratch copy
       of the database and gives timing in every mode and corner, power in
       ``func`` and ``func_off``, the hand-off SPEF and the six Liberty
       models. The README gives the filled figures beside sign-off's.
     - ``make fill-extract``, ``make filled-timing`` and ``make
       filled-power`` in ``make signoff`` (``runs/filled-1.rst``,
       release-8)
   * - E5
     - Fill streams to datatype 22, and the mask comparison allowed changes
       on datatype 0 of Metal1 to Metal5 and Via1 to Via4 only, so redrawn
       fill fails as Metal1.22 to Metal5.22. Fill held in the GDS alone is
       invisible to the router, so new wires can land on old fill.
     - serious
     - A round starts from the unfilled database, routes, and draws the
       Metal1 to Metal5 fill again with the same stage, taking the TopMetal1
       and Activ fill over unchanged. The comparison allows the fill
       datatype of Metal1 to Metal5 and holds TopMetal1 and TopMetal2,
       drawing and fill, and the Activ fill.
     - ``runs/eco-rehearsal-3.rst`` on the release's fill (and
       ``runs/eco-rehearsal-2.rst`` on the first fill); ``make
       mask-diff-negative``
   * - F1
     - At 6.667 ns the slowest SRAMs (two-port 256x32, 256x48) answer in
       5.57 ns, 5.85 ns with OCV, and every wrapper captures read data
       through an enable multiplexer. Read paths that had 0.56 to 0.90 ns
       at 7.5 ns lose 0.808 ns each, and the region's macros were clocked
       24 ps after their flops.
     - serious
     - The capture rows are clocked through a gate on exactly
       ``read_pending`` and take the macro outputs at their D pins;
       placement moves them to the macro pins and takes out the buffers
       on the read data; the tree clocks each macro 0.40 ns ahead of its
       row, derived in ``doc/clocks.rst`` from the read budget of the
       slowest macros, the enable setup and the fast-corner hold.
     - ``runs/period-1.rst`` (fwdmet -0.267 ns on release 1.5 at the new
       period), ``runs/route-15.rst``, ``runs/route-16.rst`` (leads 0.33 to
       0.48 ns), the lead table in ``build/pnr/reports/cts.txt`` and
       sign-off's slack in the release run
   * - F2
     - One stage more in the estimator's Yp Rp or P Z product moves the H
       write at ``due[7]`` into slot 0 of the next pair, where the sweep's
       read wins the single chest port and the write is dropped without an
       error, so G, W and mu are wrong for the whole frame.
     - serious
     - No fix of release 1.6 adds a stage to the estimator, so the writes
       keep slots 3 and 2. A check bound into the locked bench fails on any
       chest write that meets a stream or sweep read, and the sweep's done
       cycle (539), the release of rxspec (511), the H and Rp write slots
       and the last Rp write (536) are measured again on the ``workload``
       run and given in ``doc/units/est_eq.rst``.
     - ``make schedule`` (12 runs) and ``make schedule-negative`` (the
       write moved to ``due[8]`` fails the check)
   * - F3
     - LOOP_CYCLES ends at detin half 1 complete, a fixed ``WRITE_DELAY``
       of 3 after the engine's index 255, so a register added on the
       engine-out path would lengthen the true loop unseen and start the
       detector and the channel pass a cycle before the last write.
     - serious
     - ``WRITE_DELAY`` is derived from the package constants that count the
       registers between the engine and each write. Checks bound into the
       bench hold each memory full at its completion flag and every detin
       and smspec read to a word written in its block, and the monitor
       measures every row of the loop-turn table, the two write rows
       included (3 cycles each, LOOP_CYCLES 1,081).
     - ``make schedule`` and ``make schedule-negative`` (an uncounted
       register, smspec and detin half 1 a cycle early, and each reader
       started without its input, each failing); ``doc/units/schedule.rst``
   * - F4
     - Release 1.5 routed at 53.00%, the top of the own range, so any added
       flop or larger cell at 6.667 ns would take its outline above the
       range.
     - moderate
     - The outline is planned from the new netlist at 52% and 1.3:1 with a
       growth factor set from the growth measured at the new period
       (3.3% at placement, 8.7% after routing in route-18), which keeps
       1.06 as the factor that puts both inside 51% to 53%. A factor of
       1.09 taken from the routed growth alone put the placed design at
       50.47% and failed the floorplan check. The pins keep their edges
       and order, and the integration notes give the new outline, pins
       and LEF. Cell area per unit is counted at each synthesis.
     - ``runs/route-18.rst``, ``runs/synth-8.rst``; ``make pnr-check`` in
       CI; ``make utilization`` in ``make signoff``; the release run
