# Nopal-FDE

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG, built as one flat block in IHP SG13G2
at 133 MHz. It removes the cyclic prefix of each 128-symbol block, transforms
the block with a shared 256-point engine, equalizes it per bin pair against a
channel estimate made once per frame from a pilot block, and detects it in two
passes of a max-log SISO detector with soft interference cancellation between
them. The canceller and detector sit in a region on the switched rail VDD_IT;
with that rail off the block sends the equalizer's symbol-by-symbol decisions.

Every word that the block sends to the decoder lies in -32,767 to +32,767.
Release 1.4 is a new revision of every layer with the function of release
1.3: 28 clock gates stop the banks of registers that are idle for part of each
block, and the engine's delay-line SRAMs run only while their stage holds
data, which brings the workload's power from 97.03 mW to 55.49 mW.

<img src="doc/layout.png" alt="Layout of route-14" width="450">

The picture shows the routed cells of route-14 coloured by unit, with the
spare cell groups in magenta. The switched region is the band along the
south edge, the SRAMs stand on the edges and along the region boundary, and
[doc/floorplan.rst](doc/floorplan.rst) describes the floorplan and how
`make pnr-picture` draws the picture.

## Targets and results

Each figure comes from the release and the run named beside it. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded
figures of the sign-off runs. record-1 is the whole sign-off run of route-14
in the working tree that wrote those figures, and release-7 is `make signoff`
of commit `a879018` from a clean clone, which rebuilt route-14 and
signed it off with `--release`. The power row gives release 1.3's figure
beside release 1.4's.

| Target | Specification | Measured | Release | Run |
|---|---|---|---|---|
| power, `workload` run, mode func, typical corner | at most 77.6 mW, 80% of release 1.3's | 55.49 mW (release 1.3: 97.03 mW) | 1.4 (1.3) | record-1, release-7 (release-6) |
| power with VDD_IT off, `sbs` run, mode func_off | at most 64.33 mW, 80% of release 1.3's | 37.79 mW (release 1.3: 80.41 mW) | 1.4 (1.3) | `make power-off` in release-7 (budget-1) |
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.380 ns (func), +0.395 ns (func_off), +34.73 ns (shift) | 1.4 | record-1, release-7 |
| hold, every mode and corner | 0 ns | slack +0.025 ns (func, func_off and shift, fast corner) | 1.4 | record-1, release-7 |
| clock-gating checks | met in every mode and corner | worst setup +4.244 ns (func, slow), worst hold +0.214 ns (func and shift, fast) | 1.4 | route-14 (`make gating-paths`) |
| throughput | at most 2,400 cycles a block | 2,037, as release 1.3 | 1.4 | bench `workload`, release-7 |
| loop turn | at most 1,100 cycles | 1,081, as release 1.3 | 1.4 | bench `workload`, release-7 |
| decoder port range | every word in -32,767 to +32,767 | no word at 0x8000 in any of the 12 runs; 4 decisions floored to 0x8001 in `sbs` | 1.4 | release-7 (`bench_floor_words` 4) |
| function against release 1.3 | bit-exact on the locked bench | 12 of 12 runs on the RTL, the synthesized and the final netlist; random starts 96 of 96 | 1.4 | release-7, CI |
| timed bench events | in the same schedule step as before | 112 of 112, same step and cycle as the ungated RTL | 1.4 | events-2 |
| cells, always-on and switched | about 22,000 and 11,000 | 46,641 and 10,273 (56,914) | 1.4 | synth-7 |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 778,591 um2 (94.6%), missed | 1.4 | synth-7 |
| switched area, same count | not above synth-5's 190,392 um2 | 179,060 um2 | 1.4 | synth-7 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 56,914 | 1.4 | record-1 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | 1.1 | synth-6 RTL at 2 components, synthesized only |
| spare cells for metal fixes | 1% to 2% of each domain's cells, a group within about 200 um of every row, and a spare flop on `hclk` by the register file | 60 always-on and 16 region groups and 4 spare clamps, 1.39% and 1.70% at insertion, reach 190 and 206 um; `spare_hclk_flop` at the register file's centroid | 1.4 | route-14 |
| outline | 1.3:1 at 52% with the spares, die 3,550,000 to 3,840,000 um2 | 1.290:1, 51.4% placed, 53.00% routed, 3,799,078 um2 | 1.4 | route-14, release-7 |
| pins | on release 1.3's edges in the same order | 175 of 175 on the same edge, in the same order, at the same position along it | 1.4 | route-14 |
| static IR drop at the workload's power | 1.6% per rail | 0.35% VDD, 0.31% VSS, 0.05% VDD_IT | 1.4 | record-1, release-7 |
| same, VDD_IT off (`sbs` run) | 1.6% per rail | 0.28% VDD, 0.24% VSS, VDD_IT off (37.8 mW) | 1.4 | `make power-off` in release-7 |
| same, mode shift (own check) | 1.6% per rail | 0.16% VDD, 0.15% VSS, 0.03% VDD_IT (28.4 mW) | 1.4 | `make shift-drop` in release-7 |
| antenna ratio, stricter copy of the kit's deck | under 180 (the kit's limit 200) | highest 169.1, none at 180 or more | 1.4 | `make antenna-margin` in release-7 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 1.4 | route-14 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | 1.4 | route-14 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS of `nopal_fde`, 31 checks with `--release` | 1.4 | release-7 |
| own checks on the final netlist and GDS | pass | power with VDD_IT off, drop in shift, views read back, antenna margin, utilization, scan 18 and its negative, isolation 8, reset 9 and 9 | 1.4 | release-7 |
| metal density | the kit's minimum and maximum per layer | none above its maximum, Metal1 to Metal5 and TopMetal1 under their minimum, open for the chip's fill | 1.4 | release-7 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

The figures are those of release 1.4, commit `a879018`, whose run
release-7 rebuilt route-14 from a clean clone and signed it off with
`--release` after record-1 had recorded its figures. Release 1.3 stays
buildable from its own commit, `9487519`.

Closed:

- The function of release 1.3 is in the main line's RTL, model and cases,
  and a full synthesis of that RTL is proved equal to it, which closes
  release 1.3's item on the spliced netlist. The RTL without the range
  fails the locked `sbs` run (`runs/release-7.rst`).
- Power: the workload draws 55.49 mW against the bar of 77.6 mW, and
  37.79 mW with VDD_IT off against the bar of 64.33 mW, from a budget of
  release 1.3 by unit and kind (`runs/budget-1.rst`), a plan of gates
  (`doc/clocks.rst`) and tables before and after (`runs/release-7.rst`).
- The locked bench passes bit for bit in all 12 runs on the RTL, the
  synthesized and the final netlist, with 2,037 cycles a block and a loop
  turn of 1,081, random starts pass 96 of 96, and the timed events land in
  the same steps and cycles as on the ungated RTL. Coverage and the mutant
  bars hold. Assertions bound to the RTL hold every gate's window in every
  run, and each of the 29 mutations of `tests/gating` fails its run.
- The layout keeps release 1.3's pins, floorplan structure and spares, adds
  a spare flop on `hclk`, and builds the clock tree through the gates with
  gated and ungated sinks balanced together (`runs/route-14.rst`).

Open:

- The always-on area bar of release 1.1 is missed. Always-on area, with
  every register at its scan flop's area, is 778,591 um2 against the 658,488
  um2 that 80% of synth-5's figure allows (`runs/synth-7.rst`). Gating added
  6,702 um2 of it, since no bank dropped its hold multiplexers.
- Sign-off's register check proves most registers against the RTL and rests
  734 of 7,828 registers and 9 of 2,668 macro inputs on random cycles, the inputs of the engine's second delay-line
  SRAM among them, whose write enable now follows a window.
- The routed utilization is 53.00%, at the top of the range of 51% to 53%
  that the own check allows.
- Metal1 to Metal5 and TopMetal1 are under the kit's minimum density
  (`make density`), so the chip must add fill over the block, as the
  integration notes say.
- Sign-off takes no drop in mode shift, so the project's own check stands
  in for it (`make shift-drop`).
- The register file's configuration registers stay ungated: they have a
  reset, and gating them would change the reset of the configuration for
  about 0.4 mW (`doc/clocks.rst`).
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

Each release is built again from its own commit, in a clean clone beside the
locked files, with an empty `build/`:
`git clone REPOSITORY nopal-fde && cd nopal-fde && git checkout COMMIT && make signoff`.
Releases 1.0 to 1.2 and 1.4 sign off `nopal_fde` on `6_final`; release 1.3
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
| `make synth counts` | synthesis, cells per unit and domain |
| `make place stitch finish` | layout to the final database, netlist, SPEF and GDS |
| `make pnr-check utilization clock-skew gating-paths` | floorplan, utilization, clock and clock-gating checks |
| `make scan-sim isolation reset-check` | scan shift, isolation and reset checks |
| `make equiv early` | equivalence with the RTL, early sign-off |
| `make handoff` | GDS, LEF, Liberty per power state and corner, netlist, SPEF, SDC, UPF, read back |
| `make density` | metal density of the final GDS against the kit's rules |
| `make antenna-margin` | highest antenna ratio of the final GDS by a stricter copy of the kit's deck |
| `make shift-drop` | static drop of each net in scan shift, from a shift simulation with delays |
| `make power-off` | power and static drop with VDD_IT off on the `sbs` run, held to 64.33 mW |
| `make power-table` | power of a sign-off run by unit and kind (`POWER_TABLE_RUN=DIR`) |
| `make eco` | an ECO round on the routed database from `PNR_ECO_EDITS=FILE`, with its own GDS and reports |
| `make mask-diff` | the masks that a round changed, against the GDS before it |
| `make -C tests/events record compare BEFORE=DIR AFTER=DIR` | schedule step of every timed bench event, compared between two trees |
| `make signoff` | the layout from a clean checkout, its views, the release sign-off of `nopal_fde` and the own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)
- [Releases](doc/releases.rst)
