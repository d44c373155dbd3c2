# Nopal-FDE

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG, built as one flat block in IHP SG13G2
at 150 MHz (133 MHz up to release 1.5). It removes the cyclic prefix of each 128-symbol block, transforms
the block with a shared 256-point engine, equalizes it per bin pair against a
channel estimate made once per frame from a pilot block, and detects it in two
passes of a max-log SISO detector with soft interference cancellation between
them. The canceller and detector sit in a region on the switched rail VDD_IT;
with that rail off the block sends the equalizer's symbol-by-symbol decisions.

Every word that the block sends to the decoder lies in -32,767 to +32,767.
Release 1.4 is a new revision of every layer with the function of release
1.3: 28 clock gates stop the banks of registers that are idle for part of each
block, and the engine's delay-line SRAMs run only while their stage holds
data, which brings the workload's power from 97.03 mW to 55.49 mW. Release
1.5 hands the same layout over filled: metal and Activ fill in the GDS alone
bring every layer within the kit's density rules, which sign-off now checks,
and timing, power and the timing models are taken with the fill. Release
1.6 is a 150 MHz grade of the same function on a new revision of every layer
(8.0 Msymbol/s): the SRAMs are clocked ahead of capture rows at their pins,
both ports have register slices, and the multipliers and the detector's
add-compare-select are rebalanced within their cycles. Release 1.7 mends
seven function faults at the ports (hangs after a lost region, an
initialization that overwrote the frame's weights, configuration read during
an operation, and a sample with both frame marks), on a new revision of
every layer whose layout ends with an ECO round that closes setup for the
fill.

<img src="doc/layout.png" alt="Layout of route-23" width="450">

The picture shows the routed cells of route-23 after its ECO round, the
layout of release 1.7,
coloured by unit, with the spare cell groups in magenta; the fill is not
drawn. The switched region is the band along the
south edge, the SRAMs stand on the edges and along the region boundary, and
[doc/floorplan.rst](doc/floorplan.rst) describes the floorplan and how
`make pnr-picture` draws the picture.

## Targets and results

Each figure comes from the release and the run named beside it. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded
figures of the sign-off runs. record-7 is the sign-off run of route-23
after its ECO round in the working tree that wrote those figures (every
group but rtl, drc and lvs), route-23 names the project's own checks run on
the same layout in the working tree, and release-11 is `make signoff` of the
release commit from a clean clone, which rebuilds the layout, fills it and
signs it off with `--release`. Sign-off extracts the DEF, which holds no
fill, so the rows of timing and power give the project's own figures with
the fill beside sign-off's. Rows that release 1.7 did not change name the
release that measured them.

| Target | Specification | Measured | Release | Run |
|---|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 6.667 ns (150 MHz), uncertainty 0.200 ns | slack +0.375 ns at sign-off (func), +0.394 ns (func_off); +0.396 ns (func) and +0.372 ns (func_off) with the fill | 1.7 | record-7, route-23 |
| hold, every mode and corner | 0 ns, uncertainty 0.05 ns | slack +0.063 ns at sign-off (fast corner); +0.077 ns (fast corner) with the fill | 1.7 | record-7, route-23 |
| clock-gating checks | met in every mode and corner | worst setup +2.971 ns, worst hold +0.224 ns with the fill | 1.7 | route-23 (`make filled-timing`) |
| SRAMs clocked ahead of their capture rows | a lead derived from the read path (0.40 ns) | 0.19 to 0.38 ns at the slow corner | 1.7 | route-23 |
| power, `workload` run, mode func, typical corner | at most 65.6 mW, release 1.5's 55.49 mW at 150 MHz and 5% | 61.17 mW at sign-off (61.44 mW with the fill); 830.7 nJ a block against 837.2 nJ in release 1.6 | 1.7 | record-7; route-23 |
| power with VDD_IT off, `sbs` run, mode func_off | at most 44.6 mW, release 1.4's 37.79 mW at 150 MHz and 5% | 42.01 mW (`make power-off`), 42.24 mW with the fill | 1.7 | route-23 |
| throughput | at most 2,400 cycles a block, 8.0 Msymbol/s at 150 MHz | 2,037 cycles, as before | 1.6 | bench `workload`, record-5 |
| loop turn | at most 1,100 cycles | 1,081, each stage as in release 1.5, measured row by row | 1.6 | `make schedule`, record-5 |
| function against release 1.6 | bit-exact on the locked bench | 12 of 12 runs on the RTL, the synthesized and the final netlist | 1.7 | record-7 |
| function faults of release 1.6 at the ports | the interface document | `make loss` 10 of 10 runs at one and two components; `tb_out`, `tb_in` and the estimator bench pass, each failing on release 1.6's RTL | 1.7 | faults-1 |
| schedule checks | chest writes clear of reads, memories full when taken, no early read | 12 of 12 runs pass, 7 of 7 mutations fail | 1.7 | `make schedule schedule-negative` |
| decoder port range | every word in -32,767 to +32,767 | no word at 0x8000 in any of the 12 runs; 4 decisions floored to 0x8001 in `sbs` | 1.7 | record-7 (`bench_floor_words` 4) |
| latency, last sample of a data block to its first decoder word | none given | 3,493 cycles (23.3 us), as release 1.6 | 1.7 | `make schedule` |
| metal and Activ density, the kit's rules | every layer and window within the kit's minimum and maximum | drc with the density rules passes; Metal3 35.61% the lowest against 35%, every window 26.85% or more; the kit's extra rules not run on this fill (drc-2 passed them on release 1.6's) | 1.7 | release-11 (`make density`) |
| cells, always-on and switched | about 22,000 and 11,000 | 47,984 and 9,986 (57,970) | 1.7 | synth-11 |
| cell area against release 1.5 | at most 14% more, the die ceiling | +3.0% (868,074 um2), +0.5% against release 1.6 | 1.7 | synth-11 |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 809,964 um2 (98.4%), missed | 1.7 | synth-11 |
| cell ceiling of the limits | 66,000 | 57,970 | 1.7 | record-7 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | 1.1 | synth-6 RTL at 2 components, synthesized only |
| spare cells for metal fixes | 1% to 2% of each domain's cells, a group within about 200 um of every row, and a spare flop on `hclk` by the register file | 66 always-on and 16 region groups and 4 spare clamps, 1.47% and 1.70%, reach 182 and 209 um; `spare_hclk_flop` at the register file's centroid | 1.7 | route-23 |
| outline | 1.3:1 at 52% of the new netlist, die 3,550,000 to 4,100,000 um2 | 1.289:1, 51.3% placed, 52.76% routed, 3,864,128 um2 | 1.7 | route-23, record-7 |
| pins | on release 1.6's edges in the same order | 175 of 175 on the same edge, in the same order, at the same coordinate along it | 1.7 | route-23 |
| static IR drop at the workload's power | 1.6% per rail | 0.38% VDD, 0.33% VSS, 0.06% VDD_IT | 1.7 | record-7 |
| same, VDD_IT off (`sbs` run) | 1.6% per rail | 0.32% VDD, 0.25% VSS, VDD_IT off | 1.7 | `make power-off` in release-11 |
| same, mode shift (own check) | 1.6% per rail | 0.17% VDD, 0.15% VSS, 0.03% VDD_IT | 1.7 | `make shift-drop` in release-11 |
| antenna ratio, stricter copy of the kit's deck | under 180 (the kit's limit 200) | highest 169.9, none at 180 or more | 1.7 | `make antenna-margin` in release-11 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 1.7 | route-23 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | 1.7 | route-23 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS of `nopal_fde`, 31 checks with `--release` and the density rules (release-11 on `1d4b02c`) | 1.7 | release-11 |
| own checks on the final netlist and filled GDS | pass | every own check passed in release-11: power with VDD_IT off, drop in shift, views read back, fill check and its negative, timing and power with the fill and their negatives, density figures, antenna margin, utilization, scan 18 and its negative, isolation 8, reset check | 1.7 | release-11 |
| CI | within about 20 minutes | passed in 12 min 37 s (757 s), run alone | 1.7 | .ci/run on the release commit |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

Release 1.7 is route-23 after its ECO round: release 1.6's 150 MHz grade
with seven function faults at the ports mended, on a new revision of every
layer, and it is signed off. Run release-11, `make signoff` of `1d4b02c`
from a clean clone, rebuilt the layout byte for byte, gave SIGNOFF PASS
with `--release` (31 checks, the density rules among them; setup
+0.375 ns, hold +0.063 ns, 61.17 mW) and passed every own check
(`runs/release-11.rst`). record-7 wrote the recorded figures in the working
tree. Every earlier release stays buildable from its own commit and signs
off against its own limits; release 1.6 is `22e6be8`, signed off by
release-10.

Closed:

- A fall of `pctl_ack` no longer stops the stream: the output stage voids a
  block pushed in the flush cycle, the sequencer flushes a pass-2 sweep
  started at the loss edge, and power-up waits for the abort to end. `make
  loss` aims falls at those cycles and sweeps them across a frame at one and
  two components; 8 of its 10 runs fail on release 1.6's RTL and all pass
  now (`runs/faults-1.rst`).
- An initialization in a frame in progress changes Rp alone, since the
  pilot spectrum now waits in rxspec; SIGMA2, DELTA and PILOT_BITS are held
  from the start of the operation that reads them; a sample with both
  frame marks is a block of one sample. Each has a unit-bench test that
  fails on release 1.6's RTL.
- Twelve statements of the interface document and the specification were
  made true of the design.
- `clk` at 6.667 ns in func, func_off and shift, with setup +0.372 ns and
  hold +0.077 ns with the fill. The layout ends with an ECO round that
  repairs setup to a margin of 0.2 ns for the fill, which took up to
  0.14 ns from route-22's engine paths (`runs/route-22.rst`,
  `runs/route-23.rst`); the loop turn reads 1,081 cycles and the block
  2,037, as before.
- The configuration words that the estimator holds load through clock
  gates of their own; the workload draws 61.17 mW, below release 1.6.

Open:

- Timing and power with the fill rest on the project's own extraction,
  since sign-off extracts the DEF, which holds no fill. That extraction
  reads the worst setup path about 0.1 ns below sign-off's since route-18,
  where it matched within 2 ps on release 1.5, and the cause is not found;
  the own check is the stricter and holds the release.
- Branch coverage on the locked bench reads 98.65% (98.73% in release
  1.6), since no run of the locked bench sends a sample with both frame
  marks; `tb_in` covers that branch.
- The general draw of sign-off's mutant check caught 90% against release
  1.5's 93.3%: the survivor added in release 1.6, the decoder slice's load
  term held to `m_axis_tready`, loses no word, so the locked bench cannot
  see it. The ports unit bench fails on it.
- The always-on area bar of release 1.1 is missed: 809,964 um2 with every
  register at its scan flop's area against 658,488 um2.
- Sign-off's register check rests some compare points of the multipliers'
  and the estimator's product registers on random cycles (684 of 8,113
  registers' next states in release-11).
- Metal3 and Metal2 meet their density minimum of 35% by 0.61 and 0.85
  points, and the kit's extra rules were not run on route-23's fill.
- Sign-off takes no drop in mode shift, so `make shift-drop` stands in. The
  register file's configuration registers stay ungated. The ECO round for a
  change after mask has not been rehearsed on route-23.
- The further items of each release are listed in
  [doc/releases.rst](doc/releases.rst). No item stands in a pending list.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `a69cb95` | release-2 (and release-1) | SIGNOFF PASS, 31 checks, own checks passed |
| 1.1 | `9745ca8` | release-3 | SIGNOFF PASS, 31 checks, own checks passed |
| 1.2 | `eba11b9` | release-4 | SIGNOFF PASS, 31 checks, own checks passed |
| 1.3 | `9487519` | release-6 (release-5 on `f6db8dd`, where CI failed) | SIGNOFF PASS of `nopal_fde_eco`, 32 checks, own checks passed |
| 1.4 | `a879018` | release-7 | SIGNOFF PASS of `nopal_fde`, 31 checks with `--release`, own checks passed |
| 1.5 | `19385b0` | release-8 | SIGNOFF PASS of `nopal_fde`, 32 checks with `--release`, density rules and frozen table included, own checks passed |
| 1.6 | `22e6be8` | release-10 (release-9 on `3e48939`, where `filled-negative` failed) | SIGNOFF PASS of `nopal_fde`, 31 checks with `--release`, density rules included, own checks passed |
| 1.7 | `1d4b02c` | release-11 | SIGNOFF PASS of `nopal_fde` on its ECO round, 31 checks with `--release`, density rules included, own checks passed |

Each release is built again from its own commit, with an empty `build/`:
`git clone REPOSITORY nopal-fde && cd nopal-fde && git checkout COMMIT && make signoff`.
A release signs off against the limits of its own commit, so an earlier
release is built in a clone that has no later limits beside it: releases
1.0 to 1.5 at 7.5 ns and releases 1.6 and 1.7 at 6.667 ns.
Releases 1.0 to 1.2 and 1.4 sign off `nopal_fde` on `6_final`, releases
1.5 and 1.6 on `6_final` with its filled GDS, and release 1.7 on its own ECO
round `6_1_eco` with its filled GDS; release 1.3
makes its ECO round on the rebuilt release 1.2 layout and signs off
`nopal_fde_eco`, both from its own commit. [doc/releases.rst](doc/releases.rst)
describes what each release changed and the items that stay listed with it.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the unit
testbenches (among them the complex multiplier's corner operands, the
engine with transforms at random spacing, and the estimator and equalizer
bench), the bench runs from random starts, the bench runs with the
clock-gating assertions bound in, the losses of the switched region, the sign-off command's lock, design,
bench, mutant and coverage checks, synthesis, the layout through placement
and scan stitching, the floorplan check, the scan shift simulation,
equivalence of the stitched netlist with the RTL, and the early sign-off of
the stitched design. `.ci/run` installs what these need and calls
`make test`.

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform
for IHP SG13G2 in `$FLOW_HOME`, Verilator, OpenROAD, KLayout and Icarus
Verilog. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/](tools/README.rst),
which holds everything that names them. The project also needs the sign-off
command `signoff`, which is not part of this repository and judges every
result. Only its verdict SIGNOFF PASS counts as signed off.

| Target | What it does |
|---|---|
| `make model` | reference model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | unit testbenches |
| `make bench` | every run of the top-level testbench |
| `make random-start` | every bench run from random starts, seeds 1 to 8 |
| `make gating gating-negative` | every bench run with the clock-gating assertions bound in, and each assertion on a mutated copy of the RTL (must fail) |
| `make loss loss-negative` | losses of the switched region aimed at chosen cycles and swept across a frame, at one and two components, and the bench on a damaged expected word (must fail) |
| `make schedule schedule-negative` | every bench run with the schedule checks and the loop-turn and latency monitors bound in, and each check on a mutated copy of the RTL (must fail) |
| `make synth counts` | synthesis, cells per unit and domain |
| `make place stitch finish` | layout to the final database, netlist, SPEF and GDS |
| `make pnr-check utilization clock-skew gating-paths` | floorplan, utilization, clock and clock-gating checks |
| `make scan-sim isolation reset-check` | scan shift, isolation and reset checks |
| `make equiv early` | equivalence with the RTL, early sign-off |
| `make handoff` | GDS, LEF, Liberty per power state and corner, netlist, SPEF, SDC, UPF, read back |
| `make fill fill-check` | the fill of the final GDS, and every fill shape held to its layer's obstruction |
| `make fill-extract filled-timing filled-power` | extraction with the fill, timing in every mode and corner and power in func and func_off with it |
| `make density` | density of the filled GDS by layer and window, with the abstract's obstructions (figures only) |
| `make antenna-margin` | highest antenna ratio of the final GDS by a stricter copy of the kit's deck |
| `make shift-drop` | static drop of each net in scan shift, from a shift simulation with delays |
| `make power-off` | power and static drop with VDD_IT off on the `sbs` run, held to 44.6 mW |
| `make power-table` | power of a sign-off run by unit and kind (`POWER_TABLE_RUN=DIR`) |
| `make eco` | the layout's ECO round on the routed database (`flow/eco_margin.tcl`, or `PNR_ECO_EDITS=FILE`), with its own GDS and reports |
| `make mask-diff` | the masks that a round after mask changed (`PNR_ECO_NEW_MASKS=`), against the filled GDS of the release |
| `make -C tests/events record compare BEFORE=DIR AFTER=DIR` | schedule step of every timed bench event, compared between two trees |
| `make signoff` | the layout from a clean checkout, its fill and views, the release sign-off of `nopal_fde` and the own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)
- [Releases](doc/releases.rst)
