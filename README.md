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
add-compare-select are rebalanced within their cycles.

<img src="doc/layout.png" alt="Layout of route-20" width="450">

The picture shows the routed cells of route-20, the layout of release 1.6,
coloured by unit, with the spare cell groups in magenta; the fill is not
drawn. The switched region is the band along the
south edge, the SRAMs stand on the edges and along the region boundary, and
[doc/floorplan.rst](doc/floorplan.rst) describes the floorplan and how
`make pnr-picture` draws the picture.

## Targets and results

Each figure comes from the release and the run named beside it. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded
figures of the sign-off runs. record-2 is the whole sign-off run of the
filled layout in the working tree that wrote those figures, and release-8 is
`make signoff` of the release commit from a clean clone, which rebuilds
route-14, fills it and signs it off with `--release`. Sign-off extracts the
DEF, which holds no fill, so the rows of timing and power give the
project's own figures with the fill beside sign-off's (filled-1, and the
own checks of release-8).

| Target | Specification | Measured | Release | Run |
|---|---|---|---|---|
| power, `workload` run, mode func, typical corner | at most 58.3 mW, release 1.4's 55.49 mW and 5% for the fill | 55.49 mW at sign-off, 55.83 mW with the fill | 1.5 | record-2; filled-1 |
| power with VDD_IT off, `sbs` run, mode func_off | at most 39.7 mW, release 1.4's 37.79 mW and 5% | 37.79 mW (`make power-off`), 38.06 mW with the fill | 1.5 | filled-1 |
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.380 ns (func), +0.395 ns (func_off), +34.73 ns (shift) at sign-off; +0.363, +0.378 and +31.31 ns with the fill | 1.5 | record-2; filled-1 |
| hold, every mode and corner | 0 ns | slack +0.025 ns at sign-off (fast corner, every mode); +0.039 ns with the fill (SRAM data inputs) | 1.5 | record-2; filled-1 |
| clock-gating checks | met in every mode and corner | worst setup +4.244 ns, worst hold +0.214 ns; +4.153 and +0.216 ns with the fill | 1.5 | route-14; filled-1 |
| metal and Activ density, the kit's rules | every layer and window within the kit's minimum and maximum | drc with the density and extra rules passes; Metal3 35.99% the lowest against 35%, every window 28.71% or more | 1.5 | drc-1; fill-1 (`make density`) |
| layout unchanged from release 1.4 | every layer of route-14's database | frozen check, 22 items against release 1.4 built from its commit | 1.5 | record-2 |
| throughput | at most 2,400 cycles a block | 2,037, as release 1.3 | 1.5 | bench `workload`, record-2 |
| loop turn | at most 1,100 cycles | 1,081, as release 1.3 | 1.5 | bench `workload`, record-2 |
| decoder port range | every word in -32,767 to +32,767 | no word at 0x8000 in any of the 12 runs; 4 decisions floored to 0x8001 in `sbs` | 1.5 | record-2 (`bench_floor_words` 4) |
| function against release 1.4 | bit-exact on the locked bench | 12 of 12 runs on the RTL, the synthesized and the final netlist, the RTL and netlists unchanged | 1.5 | record-2 |
| timed bench events | in the same schedule step as before | 112 of 112, same step and cycle as the ungated RTL | 1.4 | events-2 |
| cells, always-on and switched | about 22,000 and 11,000 | 46,641 and 10,273 (56,914) | 1.4 | synth-7 |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 778,591 um2 (94.6%), missed | 1.4 | synth-7 |
| switched area, same count | not above synth-5's 190,392 um2 | 179,060 um2 | 1.4 | synth-7 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 56,914 | 1.5 | record-2 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | 1.1 | synth-6 RTL at 2 components, synthesized only |
| spare cells for metal fixes | 1% to 2% of each domain's cells, a group within about 200 um of every row, and a spare flop on `hclk` by the register file | 60 always-on and 16 region groups and 4 spare clamps, 1.39% and 1.70% at insertion, reach 190 and 206 um; `spare_hclk_flop` at the register file's centroid | 1.4 | route-14 |
| outline | 1.3:1 at 52% with the spares, die 3,550,000 to 3,840,000 um2 | 1.290:1, 51.4% placed, 53.00% routed, 3,799,078 um2 | 1.4 | route-14, record-2 |
| pins | on release 1.3's edges in the same order | 175 of 175 on the same edge, in the same order, at the same position along it | 1.4 | route-14 |
| static IR drop at the workload's power | 1.6% per rail | 0.35% VDD, 0.31% VSS, 0.05% VDD_IT | 1.5 | record-2 |
| same, VDD_IT off (`sbs` run) | 1.6% per rail | 0.28% VDD, 0.24% VSS, VDD_IT off | 1.5 | `make power-off` (power-off-5) |
| same, mode shift (own check) | 1.6% per rail | 0.16% VDD, 0.15% VSS, 0.03% VDD_IT (28.4 mW) | 1.4 | `make shift-drop` in release-7 |
| antenna ratio, stricter copy of the kit's deck | under 180 (the kit's limit 200) | highest 169.1, none at 180 or more | 1.4 | `make antenna-margin` in release-7 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 1.4 | route-14 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | 1.4 | route-14 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS of `nopal_fde`, 32 checks with `--release`; the kit's extra rules on the same fill passed (drc-1) | 1.5 | release-8, drc-1 |
| own checks on the final netlist and filled GDS | pass | power with VDD_IT off, drop in shift, views read back, fill check and its negative, timing and power with the fill and their negatives, antenna margin on the filled GDS, utilization, scan 18 and its negative, isolation 8, reset 9 and 9 | 1.5 | release-8 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

Release 1.6 is route-20 at the release commit named in the release table of
[doc/releases.rst](doc/releases.rst). In the working tree its layout passed
sign-off's groups other than drc, lvs and the netlist checks in run record-5
(setup +0.295 ns, hold +0.045 ns at 6.667 ns, workload power 61.65 mW,
recorded in `runs/signoff.csv`), and its whole sign-off is the release run
of that commit (`runs/`). The table below gives release 1.5's figures until
that run is recorded.

Release 1.5 is route-14, the layout of release 1.4, with its fill, at commit
`19385b0`. Its run release-8 rebuilt it from a clean clone, the filled GDS
byte for byte, and signed it off with `--release` (32 checks, the density
rules and the frozen table among them), and every own check passed
(`runs/release-8.rst`). The other figures are those of record-2, a whole
sign-off of the filled layout with `--record` and the kit's extra DRC
rules, whose drc found fill shapes too close on Metal2 to Metal5, of drc-1,
its drc on the corrected fill, and of the project's own runs fill-1 and
filled-1, made in the working tree on the layout and fill of that commit.
Every earlier release stays buildable from its own commit.

Closed:

- The block's own GDS is filled and meets the kit's density rules in
  sign-off's drc, Activ among them: every layer within its minimum and
  maximum and every window within 25% to 75% (Activ 25% to 65%). The fill
  stays inside each layer's obstruction in the abstract, out of the SRAMs and
  away from clock wires, and `make fill-check` holds it there
  (`runs/fill-1.rst`).
- The database and DEF are release 1.4's byte for byte, and sign-off's
  frozen check proves every layer against release 1.4 built again from its
  own commit.
- With the fill's parasitics every slack stays positive in every mode and
  corner (setup +0.363 ns, hold +0.039 ns), the clock-gating checks hold,
  and the workload draws 55.83 mW and 38.06 mW with VDD_IT off, within the
  bars of 58.3 and 39.7 mW (`runs/filled-1.rst`). The SPEF and the six timing
  models of the hand-off are written from that extraction.
- An ECO round draws the Metal1 to Metal5 fill again, and a spare round on
  the filled layout passed drc with the density rules, lvs and the mask
  comparison (`runs/eco-rehearsal-3.rst`).

Open:

- Timing and power with the fill rest on the project's own extraction,
  since sign-off extracts the DEF, which holds no fill. The project's check
  stands in for a fill-aware sign-off.
- The always-on area bar of release 1.1 is missed. Always-on area, with
  every register at its scan flop's area, is 778,591 um2 against the 658,488
  um2 that 80% of synth-5's figure allows (`runs/synth-7.rst`).
- Sign-off's register check proves most registers against the RTL and rests
  600 of 26,206 compare points on random cycles (record-2), all of them
  product registers of the complex multipliers and of the estimator.
- The routed utilization is 53.00%, at the top of the range of 51% to 53%
  that the own check allows.
- Metal3 and Metal2 meet their density minimum of 35% by about a point
  (35.99% and 36.13%), since the SRAMs and the ring take 27% of the outline
  from their fill.
- Sign-off takes no drop in mode shift, so the project's own check stands
  in for it (`make shift-drop`).
- The register file's configuration registers stay ungated (about 0.4 mW,
  `doc/clocks.rst`).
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

Each release is built again from its own commit, in a clean clone beside the
locked files, with an empty `build/`:
`git clone REPOSITORY nopal-fde && cd nopal-fde && git checkout COMMIT && make signoff`.
Releases 1.0 to 1.2 and 1.4 sign off `nopal_fde` on `6_final`, and release
1.5 on `6_final` with its filled GDS; release 1.3
makes its ECO round on the rebuilt release 1.2 layout and signs off
`nopal_fde_eco`, both from its own commit. [doc/releases.rst](doc/releases.rst)
describes what each release changed and the items that stay listed with it.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the unit
testbenches (among them the complex multiplier's corner operands, the
engine with transforms at random spacing, and the estimator and equalizer
bench), the bench runs from random starts, the bench runs with the
clock-gating assertions bound in, the sign-off command's lock, design,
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
| `make eco` | an ECO round on the routed database from `PNR_ECO_EDITS=FILE`, with its own GDS and reports |
| `make mask-diff` | the masks that a round changed, against the filled GDS of the release |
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
