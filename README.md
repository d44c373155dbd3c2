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

The switched region is the band along the south edge. The SRAMs stand on the
edges and along the region boundary, each with its pins towards its logic, and
the free east part of the boundary is the gateway for the crossing buses.

## Targets and results

The block is signed off: the whole sign-off run `full4` on the layout of
route-9 (flow of commit `708835b`, RTL of `30b3025`) ended with SIGNOFF PASS
in the modes func, func_off and shift, and the project's own checks pass on
its final netlist. Figures below name their run; the runs are recorded in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, slow corner with 5% OCV, setup | 7.5 ns | slack +0.709 ns (func), +0.760 ns (func_off) | full4 |
| hold, every mode and corner | 0 ns | slack +0.015 ns (shift, fast), +0.083 ns (func, fast) | full4 |
| throughput | at most 2,400 cycles a block | 2,037 | bench `workload` |
| loop turn | at most 1,100 cycles | 1,081 | bench `workload` |
| cells, always-on and switched | about 22,000 and 11,000 | 50,862 and 11,695 (62,557) | synth-5 |
| cell ceiling of the limits | 66,000, netlist up to 1.5 times | 62,557 | synth-5 |
| Laurent components | planned 2, accepted 1 to 3 | 1 built (2 gives 114,965 cells) | synth-4 |
| outline | rectangle 1.3:1 at 52% | 1.300:1, 52.1% | route-9 |
| static IR drop at the workload's power (97.5 mW) | 1.6% per rail | 0.48% VDD, 0.52% VSS, 0.08% VDD_IT | full4 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | route-9 |
| supply taps | 2 VDD and 2 VSS north and south, 4 VDD_IT south | as specified | route-9 |
| sign-off in func, func_off and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks | full4 |

## Status

RTL is frozen at commit `30b3025`: every later change is in the layout flow,
the constraints, the tests or the documents. The outline that 52% utilization
gives at 1.3:1 is a die of 2,251.68 by 1,746.36 um (3,932,244 um2) around a
core of 2,211.36 by 1,701.00 um (3,761,523 um2), with the switched region the
south band of the core (route-8, route-9).

Closed: the RTL is bit-exact against the reference model in every testbench
run (twelve runs, on the RTL and on the synthesized and final netlists from
random starts); coverage is 98.9% of lines and 98.3% of branches, and the
mutant bars pass (27 of 30 and 16 of 20 caught); the final netlist is proved equal to the synthesized one
and matched to the RTL; timing, electrical rules, crossings, routing,
antennas, the grid, IR drop, DRC and LVS pass on route-9. The scan shift
simulation (18 passed), the isolation run (8 passed) and the four-state reset
check (9 passed) pass on route-9's final netlist.

Open: the cell count is nearly twice the specification's estimate (the engine
and the estimator alone are 39,000 cells, against 16,800 planned), which
`runs/synth-5.rst` records; metal density, which the sign-off's DRC leaves
out, and the stricter antenna deck have not been run. `make signoff` from a
clean checkout of commit `1539462` rebuilt the level to the same figures as
full4 and passed its own checks (scan 18, isolation 8, reset 9 passed); its
sign-off ended SIGNOFF FAIL on the record check alone, because that checkout
still held the figures of full3 (power 99.5 mW against 97.5 mW), which
`runs/signoff.csv` has since been updated from. No item stands in a pending
list.

## Building and testing

`make test` runs what CI runs: the reference model's tests, the sign-off
command's lock, design, bench, mutant and coverage checks, synthesis, the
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
| `make handoff` | GDS, LEF, Liberty per power state and corner, netlist, SPEF, SDC, UPF |
| `make signoff` | the whole level from a clean checkout, then the sign-off and own checks |

## Documents

- [Specification](doc/specification.rst), with the unit sections, floorplan,
  scan and clocks
- [Interface](doc/interface.rst): ports, registers, resets and the power
  handshake
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Testbench](doc/testbench.rst) and [own checks](doc/verification.rst)
