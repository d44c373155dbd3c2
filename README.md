# Nopal-FDE

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG, built as one flat block in IHP SG13G2
at 133 MHz. It removes the cyclic prefix of each 128-symbol block, transforms
the block with a shared 256-point engine, equalizes it per bin pair against a
channel estimate made once per frame from a pilot block, and detects it in two
passes of a max-log SISO detector with soft interference cancellation between
them. The canceller and detector sit in a region on the switched rail VDD_IT;
with that rail off the block sends the equalizer's symbol-by-symbol decisions.

<img src="doc/layout.png" alt="Layout of route-12" width="450">

The picture shows the routed cells of route-12 coloured by unit. The switched
region is the band along the south edge, the SRAMs stand on the edges and
along the region boundary, and [doc/floorplan.rst](doc/floorplan.rst)
describes the floorplan and how `make pnr-picture` draws the picture.

## Targets and results

Each figure comes from the release and the run named beside it. The runs are
recorded in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded
figures of the sign-off runs.

| Target | Specification | Measured | Release | Run |
|---|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.629 ns (func), +0.659 ns (func_off) | 1.1 | full7 |
| hold, every mode and corner | 0 ns | slack +0.057 ns (func, func_off and shift, fast) | 1.1 | full7 |
| throughput | at most 2,400 cycles a block | 2,037 | 1.1 | bench `workload`, full7 |
| loop turn | at most 1,100 cycles | 1,081 | 1.1 | bench `workload`, full7 |
| timed bench events | in the same schedule step as on release 1.0 | 112 of 112, same step and cycle | 1.1 | events-1 |
| cells, always-on and switched | about 22,000 and 11,000 | 46,142 and 10,185 (56,327) | 1.1 | synth-6 (RTL `d87275e`) |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 771,889 um2 (93.8%), missed | 1.1 | synth-6 |
| switched area, same count | not above synth-5's 190,392 um2 | 178,090 um2 | 1.1 | synth-6 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 56,327 | 1.1 | synth-6 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | 1.1 | synth-6 RTL at 2 components, synthesized only |
| outline | rectangle 1.3:1 at 52%, die 3,720,000 to 3,840,000 um2 (release 1.1 was held to at most 3,940,000) | 1.300:1, 51.3% placed, 52.7% routed, 3,761,839 um2 | 1.1 | route-12, full7 |
| static IR drop at the workload's power (96.2 mW) | 1.6% per rail | 0.55% VDD, 0.46% VSS, 0.08% VDD_IT | 1.1 | full7 |
| same, VDD_IT off (symbol-by-symbol workload, 80.1 mW) | 1.6% per rail | 0.56% VDD, 0.41% VSS | 1.1 | ir-func-off on route-12 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 1.1 | route-12 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | 1.1 | route-12 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 1.1 | full7 |
| own checks on the final netlist and GDS | pass | views 7 flat runs, scan 18, isolation 8, reset 9 | 1.1 | route-12 |
| metal density | the kit's minimum and maximum per layer | none above its maximum, Metal1 to Metal5 and TopMetal1 under their minimum, open for the chip's fill | 1.1 | route-12 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

The figures are those of release 1.1, commit `9745ca8`, whose run release-3
rebuilt route-12 unchanged (RTL frozen at `8c831c0`, flow of `b34f50e`).

Closed: the RTL is bit-exact against the reference model in every testbench
run (on the RTL, the synthesized and the final netlist), and every unit port
behaves cycle for cycle as in release 1.0, with the timed bench events in the
same schedule steps and cycles (`make -C tests/events`). The rewritten
arithmetic units pass their unit tests at every instance's widths, coverage
is 99.0% of lines and 98.3% of branches, and the mutant bars pass (28 of 30
and 17 of 20 caught in full7). The synthesized netlist is proved equal to
the RTL, and timing, electrical rules, crossings, routing, antennas, the
grid, IR drop, DRC with the kit's extra rules and LVS pass on route-12. The
hand-off views are committed under `views/` and read back within -0.8 and
+2.9 ps of flat timing.

Open:

- The always-on area bar of the recovery is missed. Always-on area, with
  every register at its scan flop's area, is 771,889 um2 against the 658,488
  um2 that 80% of synth-5's figure allows. Half of it is registers, of which
  the engine's flop delay lines alone are 2,016 flops (128,042 um2), and the
  estimator's four-cycle pair keeps products worth six multipliers busy. A
  slower weight sweep would move the bench's timed events
  (`runs/synth-6.rst` gives the breakdown, and the specification's size
  table the corrected planned sizes).
- Metal1 to Metal5 and TopMetal1 are under the kit's minimum density
  (`make density`), so the chip must add fill over the block, as the
  integration notes say.
- The further items of each release are listed in
  [doc/releases.rst](doc/releases.rst). No item stands in a pending list.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `a69cb95` | release-2 (and release-1) | SIGNOFF PASS, 31 checks, own checks passed |
| 1.1 | `9745ca8` | release-3 | SIGNOFF PASS, 31 checks, own checks passed |

A release is built again by `git checkout COMMIT && make signoff` in a clean
clone. [doc/releases.rst](doc/releases.rst) describes what each release
changed and the items that stay listed with it.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the unit
testbenches (among them the complex multiplier's corner operands and the
estimator and equalizer bench), the sign-off command's lock, design, bench,
mutant and coverage checks, synthesis, the
layout through placement and scan stitching, the floorplan check, the scan
shift simulation, equivalence of the stitched netlist with the RTL, and the
early sign-off of the stitched design. `.ci/run` installs what these need and
calls `make test`.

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
| `make synth counts` | synthesis, cells per unit and domain |
| `make place stitch finish` | layout to the final database, netlist, SPEF and GDS |
| `make pnr-check utilization clock-skew` | floorplan, utilization and clock checks |
| `make scan-sim isolation reset-check` | scan shift, isolation and reset checks |
| `make equiv early` | equivalence with the RTL, early sign-off |
| `make handoff` | GDS, LEF, Liberty per power state and corner, netlist, SPEF, SDC, UPF, read back |
| `make density` | metal density of the final GDS against the kit's rules |
| `make -C tests/events record compare BEFORE=DIR AFTER=DIR` | schedule step of every timed bench event, compared between two trees |
| `make signoff` | the whole level from a clean checkout, its views, the release sign-off and the own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)
- [Releases](doc/releases.rst)
