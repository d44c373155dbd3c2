# Nopal-FDE

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG, built as one flat block in IHP SG13G2
at 133 MHz. It removes the cyclic prefix of each 128-symbol block, transforms
the block with a shared 256-point engine, equalizes it per bin pair against a
channel estimate made once per frame from a pilot block, and detects it in two
passes of a max-log SISO detector with soft interference cancellation between
them. The canceller and detector sit in a region on the switched rail VDD_IT;
with that rail off the block sends the equalizer's symbol-by-symbol decisions.

![Layout](doc/layout.png)

The picture shows the routed cells of route-12 coloured by unit, with the key
below the die, and [doc/floorplan.rst](doc/floorplan.rst) describes how
`make pnr-picture` draws it. The switched region is the band along the south
edge. The SRAMs stand on the edges and along the region boundary, each with
its pins towards its logic, and the free east part of the boundary is the
gateway for the crossing buses.

## Targets and results

Release 1.1 recovers always-on area at unchanged function and is signed off
again at the smaller outline: `make signoff` from a clean checkout of its
commit (run release-3) rebuilt route-12 unchanged, ended with SIGNOFF PASS
(31 checks with `--release`), and every own check passed on its final netlist
and GDS. The always-on area fell to 93.8% of release 1.0's, which misses the
recovery's bar of 80% (see Status). The figures below are those of route-12
(flow of `b34f50e`, RTL frozen at `8c831c0`) and of full7, and the release
run is named in the release table. The runs are recorded in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.629 ns (func), +0.659 ns (func_off) | full7 |
| hold, every mode and corner | 0 ns | slack +0.057 ns (func, func_off and shift, fast) | full7 |
| throughput | at most 2,400 cycles a block | 2,037 | bench `workload`, full7 |
| loop turn | at most 1,100 cycles | 1,081 | bench `workload`, full7 |
| timed bench events | in the same schedule step as on release 1.0 | 112 of 112, same step and cycle | events-1 |
| cells, always-on and switched | about 22,000 and 11,000 | 46,142 and 10,185 (56,327) | synth-6 (RTL `d87275e`) |
| always-on area, registers at scan-flop area | at most 80% of synth-5's 823,110 um2 | 771,889 um2 (93.8%), missed | synth-6 |
| switched area, same count | not above synth-5's 190,392 um2 | 178,090 um2 | synth-6 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 56,327 | synth-6 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 105,963 cells) | synth-6 RTL at 2 components, synthesized only |
| outline | rectangle 1.3:1 at 52%, die at most 3,940,000 um2 | 1.300:1, 51.3% placed, 52.7% routed, 3,761,839 um2 | route-12, full7 |
| static IR drop at the workload's power (96.2 mW) | 1.6% per rail | 0.55% VDD, 0.46% VSS, 0.08% VDD_IT | full7 |
| same, VDD_IT off (symbol-by-symbol workload, 80.1 mW) | 1.6% per rail | 0.56% VDD, 0.41% VSS | ir-func-off on route-12 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | route-12 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | route-12 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks | full7 |
| own checks on the final netlist and GDS | pass | views 7 flat runs, scan 18, isolation 8, reset 9 passed, density open (no layer above its maximum, six under their minimum) | route-12 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

RTL is frozen at commit `8c831c0`, which differs from the synthesized RTL of
`d87275e` in a comment only and gives the netlist of synth-6 byte for byte.
Every unit port of that RTL behaves cycle for cycle as in release 1.0, and
the timed events of the bench land in the same schedule steps and cycles
(`make -C tests/events`). The outline that 52% utilization gives at 1.3:1,
with the growth of scan, tree and repair taken as 6%, is a die of 2,201.76 by
1,708.56 um (3,761,839 um2) around a core of 2,161.44 by 1,663.20 um, with the
switched region the south band of the core. The placed design fills 51.3% of
the core and the routed one 52.7%.

Closed: the RTL is bit-exact against the reference model in every testbench
run (on the RTL, the synthesized and the final netlist), the rewritten
arithmetic units pass their unit tests at every instance's widths, coverage
is 99.0% of lines and 98.3% of branches, and the mutant bars pass (28 of 30
and 17 of 20 caught in full7). The synthesized netlist is proved equal to
the RTL, and timing, electrical rules, crossings, routing, antennas, the
grid, IR drop, DRC with the kit's extra rules and LVS pass on route-12. The
hand-off views are committed under `views/` and read back within -0.8 and
+2.9 ps of flat timing.

Open: the always-on area bar of the recovery is missed. Always-on area,
with every register at its scan flop's area, is 771,889 um2 against the
658,488 um2 that 80% of synth-5's figure allows. Half of it is registers, of
which the engine's flop delay lines alone are 2,016 flops (128,042 um2),
and the estimator's four-cycle pair keeps products worth six multipliers
busy. A slower weight sweep would move the bench's timed events
(`runs/synth-6.rst` gives the breakdown, and the specification's size table
the corrected planned sizes). Metal1 to Metal5 and TopMetal1 are under the
kit's minimum density (`make density`), so the chip must add fill over the
block, as the integration notes say. Further items are listed in the release
sections. No item stands in a pending list.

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
for IHP SG13G2 in `$FLOW_HOME`, Verilator, OpenROAD, KLayout, Icarus Verilog,
and the sign-off command `signoff`, which judges every result and is not part
of this repository. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/](tools/README.rst), which holds everything that names them.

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


## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `a69cb95` | release-2 | SIGNOFF PASS, 31 checks, own checks passed |
| 1.1 | `9745ca8` | release-3 | SIGNOFF PASS, 31 checks, own checks passed |

Each release is built by `git checkout COMMIT && make signoff` in a clean
clone ([runs/release-1.rst](runs/release-1.rst),
[runs/release-3.rst](runs/release-3.rst)), so the RTL, flow and views of
release 1.0 stay buildable from commit `a69cb95`.

### Release 1.1

Release 1.1 changes the RTL of the engine, the estimator, the equalizer and
the complex multiplier for area, at unchanged function, and signs the block
off again at the outline of the smaller netlist. The complex products of the
engine, the equalizer and the canceller take three real products where they
took four, nine of the engine's eleven position trackers and most of its
twiddle tables are gone, the equalizer holds only the halves of the
interference word that it still needs, and the estimator's reciprocal is
narrower. The locked testbench gives the same output and figures, and its
timed events land in the same steps and cycles as on release 1.0. The cell
count fell from 62,557 to 56,327 and the die from 3,932,244 to 3,761,839 um2
([runs/synth-6.rst](runs/synth-6.rst), [runs/route-12.rst](runs/route-12.rst)).
The first layout of the new netlist, route-11, came out at 53.04% routed
utilization, and the growth factor of the floorplan was set from its
measured growth so that the placed and the routed design both lie within 51
to 53%, which the release now checks on the routed DEF as well.
The unit testbenches now run in CI, and the complex multiplier's test covers
the widths of every instance. The timing models are written with gate inputs
that carry one signal timed one by one, as sign-off times them, after the
read-back had found one hold model 39 ps pessimistic.

These stay listed in the release:

- The always-on area is 93.8% of release 1.0's, against the recovery's bar of
  80%, and the cell count is 56,327 against the specification's estimate of
  33,000.
- No static drop was taken in mode shift, for which the bench has no
  workload.
- Sign-off's register check rests 596 of 26,116 compare points, all in the
  equalizer's first product, on random cycles rather than a proof. The
  project's equivalence check proved the synthesized netlist equal to the RTL.
- The layout stages time gate inputs that carry one signal as switching
  together, unlike sign-off. Their last hold figure is within 2 ps of
  sign-off's, and their setup figure is pessimistic.
- The items of release 1.0 below still hold, apart from the cell count and
  the figures of route-10.

### Release 1.0

Release 1.0 is commit `a69cb95`. From a clean checkout of it,
`make signoff` synthesizes the frozen RTL, builds the layout to GDS, writes
the hand-off views, runs `signoff run signoff/nopal_fde.toml --release`, and
then the view read-back, metal density, scan shift, isolation and four-state
reset checks on the final netlist. Its run `release-2` passed all of them in
about 31 minutes ([runs/release-1.rst](runs/release-1.rst)), and so did
`release-1`, a clone outside the workspace in which the lock check had no
copies to compare. Closed with the release are the hand-off views (`views/`
holds the committed abstract and the six timing models, which the sign-off's
rebuilt check found equal to the new build), the integration notes, the flow
timing every mode as sign-off does, the stricter antenna deck (no net at a
ratio of 200 or more) and the directed reset checks of the bench. The
hand-off is `build/handoff` with its manifest.

These stay listed in the release:

- The cell count is 62,557 against the specification's estimate of 33,000.
- With one Laurent component the forward metrics have no effect on any LLR,
  so the fwdmet SRAM and its recursion serve only two components.
- Metal density is outside the sign-off, and six metal layers are under the
  kit's minimum, so the chip must fill over the block.
- The SRAMs are black boxes in DRC and LVS, checked only at their edges.
- Extraction uses the kit's one nominal model, with the slow and fast
  corners' capacitance scaled by 1.12 and 0.88.
- Five mutants survive the bench (`doc/testbench.rst` gives each reason),
  among them the snapshot acknowledge synchronizer without reset, whose
  earlier load the interface allows.
- At a release of this size the sign-off DRC leaves out the kit's extra
  rules. The working run full5 ran them (862 rules) on the same layout, and
  they passed.
- The flow's routed setup slack reads about 60 ps under sign-off's, because
  the router's extraction gives about 5% more wire capacitance. Hold agrees
  within 1 ps.
- From a fully random start, a sequencer assertion was seen to fire at the
  first clock edge with seeds 2, 3, 4 and 8 (`doc/testbench.rst`). The sign-off's
  runs do not show it.
