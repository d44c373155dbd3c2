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

The picture shows the routed cells of route-10 coloured by unit, with the key
below the die, and [doc/floorplan.rst](doc/floorplan.rst) describes how
`make pnr-picture` draws it. The switched region is the band along the south
edge. The SRAMs stand on the edges and along the region boundary, each with
its pins towards its logic, and the free east part of the boundary is the
gateway for the crossing buses.

## Targets and results

The block is signed off. `make signoff` from a clean checkout of commit
`a69cb95`, tagged `v1.0`, ended with SIGNOFF PASS in the release run
`release-2` (31 checks, the lock compared) and passed every own check on its
final netlist and GDS. Its layout is route-10 (flow of `11a32cd`, RTL of
`30b3025`), rebuilt unchanged, and every layout figure below comes from that
run and equals those of the working run `full5`. The runs are recorded in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.521 ns (func), +0.559 ns (func_off) | release-2 |
| hold, every mode and corner | 0 ns | slack +0.069 ns (func, func_off and shift, fast) | release-2 |
| throughput | at most 2,400 cycles a block | 2,037 | bench `workload`, release-2 (`a69cb95`) |
| loop turn | at most 1,100 cycles | 1,081 | bench `workload`, release-2 (`a69cb95`) |
| cells, always-on and switched | about 22,000 and 11,000 | 50,862 and 11,695 (62,557) | synth-5 (RTL `30b3025`) |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 62,557 | synth-5 (RTL `30b3025`) |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 114,965 cells) | synth-4 (RTL `110ab21`) |
| outline | rectangle 1.3:1 at 52%, die 3,860,000 to 3,940,000 um2 | 1.300:1, 52.1%, 3,932,244 um2 | release-2 |
| static IR drop at the workload's power (99.1 mW) | 1.6% per rail | 0.49% VDD, 0.50% VSS, 0.08% VDD_IT | release-2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | route-10 (flow `11a32cd`) |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | route-10 (flow `11a32cd`) |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS, 31 checks, with `--release` | release-2 |
| own checks on the final netlist and GDS | pass | views 7 flat runs, scan 18, isolation 8, reset 9 passed | release-2 |

The IR limit is the specification's 2% at 1.25 times the workload's power,
which is 1.6% at the workload's power, since the drop is proportional to the
current.

## Status

RTL is frozen at commit `30b3025`: every later change is in the layout flow,
the constraints, the tests or the documents. The outline that 52% utilization
gives at 1.3:1 is a die of 2,251.68 by 1,746.36 um (3,932,244 um2) around a
core of 2,211.36 by 1,701.00 um (3,761,523 um2), with the switched region the
south band of the core.

Closed: the RTL is bit-exact against the reference model in every testbench
run (twelve runs, on the RTL and on the synthesized and final netlists from
random starts); coverage is 98.9% of lines and 98.3% of branches, and the
mutant bars pass (28 of 30 and 17 of 20 caught in release-2, with the
directed reset checks); the final netlist is proved equal to the
synthesized one and matched to the RTL; timing, electrical rules, crossings,
routing, antennas, the grid, IR drop, DRC and LVS pass on route-10. The
layout stages time func, func_off and shift as sign-off does, and their last
hold figure lies within 1 ps of sign-off's in each mode (`runs/route-10.rst`).
The stricter antenna deck finds no net at a ratio of 200 or more on the GDS
of route-10. The hand-off views are committed under `views/` and read back
against flat timing of the final netlist.

Open: the cell count is nearly twice the specification's estimate (the engine
and the estimator alone are 39,000 cells, against 16,800 planned), which
`runs/synth-5.rst` records. Metal1 to Metal5 and TopMetal1 are under the
kit's minimum density (`make density`), so the chip must add fill over the
block, as the integration notes say. Further items are listed in the release
section. No item stands in a pending list.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the unit
testbenches (among them the complex multiplier's corner operands and the
estimator and equalizer bench), the sign-off command's lock, design, bench, mutant and coverage checks, synthesis, the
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
| `make signoff` | the whole level from a clean checkout, its views, the release sign-off and the own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)


## Release 1.0

Release 1.0 is commit `a69cb95`, tagged `v1.0`. From a clean checkout of it,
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
