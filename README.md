# Nopal-FDE

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG, built as one flat block in IHP SG13G2
at 133 MHz. It removes the cyclic prefix of each 128-symbol block, transforms
the block with a shared 256-point engine, equalizes it per bin pair against a
channel estimate made once per frame from a pilot block, and detects it in two
passes of a max-log SISO detector with soft interference cancellation between
them. The canceller and detector sit in a region on the switched rail VDD_IT;
with that rail off the block sends the equalizer's symbol-by-symbol decisions.

From release 1.3 every word that the block sends to the decoder lies in
-32,767 to +32,767, a change made in metal alone on the layout of release
1.2.

<img src="doc/layout.png" alt="Layout of route-13" width="450">

The picture shows the routed cells of route-13 coloured by unit, with the
spare cell groups in magenta. The ECO round of release 1.3 moved no cell,
so the picture of its layout is the same. The switched region is the band
along the south edge, the SRAMs stand on the edges and along the region
boundary, and [doc/floorplan.rst](doc/floorplan.rst) describes the
floorplan and how `make pnr-picture` draws the picture.

## Targets and results

Each figure comes from the release and the run named beside it. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded
figures of the sign-off runs. full8 is the whole sign-off run on route-13.
eco-full1 is the whole sign-off run of the change's configuration
`nopal_fde_eco` on the ECO round of release 1.3, and release-6 is
`make signoff` of commit `9487519` from a clean clone, which rebuilt
route-13 unchanged, made the round on it and signed the round off. Its
figures, database and views are those of release-5 on `f6db8dd`, the
commit before, on which CI failed in a fresh clone.

| Target | Specification | Measured | Release | Run |
|---|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.657 ns (func and func_off) | 1.3 | eco-full1, release-6 |
| hold, every mode and corner | 0 ns | slack +0.032 ns (func and shift, fast), +0.054 ns (func_off) | 1.3 | eco-full1, release-6 |
| throughput | at most 2,400 cycles a block | 2,037 | 1.3 | bench `workload`, release-6 |
| loop turn | at most 1,100 cycles | 1,081 | 1.3 | bench `workload`, release-6 |
| decoder port range | every word in -32,767 to +32,767 from release 1.3 | no word at 0x8000 in any of the 12 runs; the 4 decisions that release 1.2 sends as 0x8000 leave as 0x8001 | 1.3 | eco-full1, release-6 (`bench_floor_words` 4), `make eco-before eco-after` |
| change after mask | metal only: no cell added, removed, resized or moved | 0, 0, 0 and 0; 41 nets rewired and 2 moved by the router; Metal2 to Metal5 and Via1 to Via4 changed, every other mask kept | 1.3 | symmetric-range-1, eco-full1, release-6 |
| timed bench events | in the same schedule step as on release 1.0 | 112 of 112, same step and cycle | 1.1 | events-1 |
| cells, always-on and switched | about 22,000 and 11,000 | 46,142 and 10,185 (56,327) | 1.1 (netlist unchanged since) | synth-6 |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 771,889 um2 (93.8%), missed | 1.1 | synth-6 |
| switched area, same count | not above synth-5's 190,392 um2 | 178,090 um2 | 1.1 | synth-6 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 56,341 (release 1.2 netlist with the patched cones) | 1.3 | release-6 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | 1.1 | synth-6 RTL at 2 components, synthesized only |
| spare cells for metal fixes | 1% to 2% of each domain's cells, a group within about 200 um of every row | 60 always-on and 16 region groups and 4 spare clamps: 905 and 240 cells (1.23% and 1.55%); after the round 16 gates of 3 always-on groups used, 57 and 16 groups untouched | 1.3 | route-13, symmetric-range-1 |
| outline | rectangle 1.3:1 at 52% with the spares, die 3,720,000 to 3,840,000 um2 | 1.301:1, 51.4% placed, 52.8% routed, 3,783,312 um2 | 1.3 (layout of 1.2) | route-13, release-6 |
| static IR drop at the workload's power (97.0 mW) | 1.6% per rail | 0.57% VDD, 0.49% VSS, 0.08% VDD_IT | 1.3 | eco-full1, release-6 |
| same, VDD_IT off (symbol-by-symbol workload, 80.7 mW) | 1.6% per rail | 0.58% VDD, 0.43% VSS | 1.2 | ir-func-off-13 |
| same, mode shift (own check, 28.7 mW) | 1.6% per rail | 0.16% VDD, 0.14% VSS, 0.03% VDD_IT | 1.3 | `make shift-drop` on the round, release-6 |
| antenna ratio, stricter copy of the kit's deck | under 180 (the kit's limit 200) | highest 169.3, none at 180 or more | 1.3 | `make antenna-margin` on the round, release-6 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 1.3 | route-13, symmetric-range-1 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | 1.2 | route-13 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS of `nopal_fde_eco`, 32 checks with `--release` | 1.3 | release-6 |
| own checks on the final netlist and GDS | pass | views, drop in shift, antenna margin, utilization, scan 18 and its negative, isolation 8, reset 9, masks changed only Metal2 to Metal5 and Via1 to Via4, the reaching case before and after the round and without the fix | 1.3 | release-6 |
| random starts | every bench run passes | 96 of 96 (12 runs, seeds 1 to 8) | 1.3 | `make random-start` in CI |
| metal density | the kit's minimum and maximum per layer | none above its maximum, Metal1 to Metal5 and TopMetal1 under their minimum, open for the chip's fill | 1.3 | release-6 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

The figures are those of release 1.3, commit `9487519`, whose run release-6
rebuilt route-13 unchanged from a clean clone, made the ECO round on it and
signed the round off. Run release-5 signed the same round off from
`f6db8dd` with the same figures, but CI failed on that commit in a fresh
clone: `make eco-model` ran pytest on the repository's `pytest.ini` when
`build/` lay inside the repository, and so tested the frozen model.
`9487519` gives the patched copy its own `pytest.ini` and changes nothing
else. The RTL, the testbench, the cases, the model, the
constraints and every stage up to the release 1.2 layout are those of
release 1.2; the change is the patch and the round in
[eco/symmetric_range/](eco/symmetric_range).

Closed: the decoder port sends no word of -32,768, shown on a case that
reaches it. The release 1.2 model and the release 1.2 netlist send four
words of 0x8000 there, the patched RTL and the round's netlist send them as
0x8001, and a copy without the fix fails the bench. The change is metal only
on the release 1.2 base layers and top metal, wired from 16 spare gates,
and lies on no path from `m_axis_tready`, to the east port or from the
rxspec SRAM (`runs/symmetric-range-1.rst`). The change's own sign-off
configuration holds the block's locked limits, and its whole sign-off
passes with `--release`, the frozen check and the goals of the change among
them. The RTL is bit-exact against the reference model in every bench run
(on the RTL, the synthesized and the final netlist), coverage is 99.5% of
lines and 98.8% of branches on the patched copy, the mutant bars pass (28
of 30 and 17 of 20), and timing, electrical rules, crossings, routing, the
grid, DRC (with the kit's extra rules in eco-full1) and LVS pass on the
round. The hand-off views are committed under `views/` and read back
against flat timing of the round.

Open:

- The equivalence check compares the round with the release 1.2 netlist
  whose decision register takes its cones from the patched synthesis, not
  with a full synthesis of the patched RTL, whose multipliers it could not
  decide (`runs/symmetric-range-1.rst`). The register check compares the
  round with the patched RTL itself; it proves the decision register and
  7,038 of 7,798 registers in all, and rests the others (multipliers and the
  estimator's arithmetic) and 5 of 2,668 macro inputs on 64 random runs of
  20,000 cycles (eco-full1).
- The always-on area bar of release 1.1 is missed. Always-on area, with
  every register at its scan flop's area, is 771,889 um2 against the 658,488
  um2 that 80% of synth-5's figure allows (`runs/synth-6.rst`).
- Metal1 to Metal5 and TopMetal1 are under the kit's minimum density
  (`make density`), so the chip must add fill over the block, as the
  integration notes say.
- Sign-off takes no drop in mode shift, so the project's own check stands
  in for it (`make shift-drop`).
- The worst hold slack is +0.032 ns at the fast corner, a write into the
  detin SRAM, 25 ps below release 1.1's.
- The further items of each release are listed in
  [doc/releases.rst](doc/releases.rst). No item stands in a pending list.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `a69cb95` | release-2 (and release-1) | SIGNOFF PASS, 31 checks, own checks passed |
| 1.1 | `9745ca8` | release-3 | SIGNOFF PASS, 31 checks, own checks passed |
| 1.2 | `eba11b9` | release-4 | SIGNOFF PASS, 31 checks, own checks passed |
| 1.3 | `9487519` | release-6 (release-5 on `f6db8dd`, where CI failed) | SIGNOFF PASS of `nopal_fde_eco`, 32 checks, own checks passed |

A release is built again by `git checkout COMMIT && make signoff` in a clean
clone. [doc/releases.rst](doc/releases.rst) describes what each release
changed and the items that stay listed with it.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the unit
testbenches (among them the complex multiplier's corner operands and the
estimator and equalizer bench), the bench runs from random starts, the
sign-off command's lock, design, bench,
mutant and coverage checks, synthesis, the
layout through placement and scan stitching, the floorplan check, the scan
shift simulation, equivalence of the stitched netlist with the RTL, and the
early sign-off of the stitched design, and for the change of release 1.3 the
patched model's tests, the reaching case and the lock, design and bench
checks of `nopal_fde_eco` on the patched copy. `.ci/run` installs what these
need and calls `make test`.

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
| `make synth counts` | synthesis, cells per unit and domain |
| `make place stitch finish` | layout to the final database, netlist, SPEF and GDS |
| `make pnr-check utilization clock-skew` | floorplan, utilization and clock checks |
| `make scan-sim isolation reset-check` | scan shift, isolation and reset checks |
| `make equiv early` | equivalence with the RTL, early sign-off |
| `make handoff` | GDS, LEF, Liberty per power state and corner, netlist, SPEF, SDC, UPF, read back |
| `make density` | metal density of the final GDS against the kit's rules |
| `make antenna-margin` | highest antenna ratio of the final GDS by a stricter copy of the kit's deck |
| `make shift-drop` | static drop of each net in scan shift, from a shift simulation with delays |
| `make eco` | the ECO round of release 1.3 on the routed database (`PNR_ECO_EDITS=FILE` for another), with its own GDS and reports |
| `make eco-source eco-synth` | the patched copy of the sources, its synthesis and the netlist that the round is proved against |
| `make eco-model eco-reach eco-bench` | the patched model's tests, the reaching case on the release 1.2 and the patched model, the patched bench |
| `make eco-before eco-after eco-mutant` | the patched `sbs` run on the release 1.2 netlist (must fail), on the round's netlist, and without the fix (must fail) |
| `make mask-diff` | the masks that the round changed, against the release 1.2 GDS |
| `make -C tests/events record compare BEFORE=DIR AFTER=DIR` | schedule step of every timed bench event, compared between two trees |
| `make signoff` | the release 1.2 layout and the round from a clean checkout, the views of the round, the release sign-off of `nopal_fde_eco` and the own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)
- [Releases](doc/releases.rst)
