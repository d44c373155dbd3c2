Runs
====

This table lists the synthesis and layout runs of ``nopal_fde`` in order. All
runs are at ``NUM_COMPONENTS`` = 1. Timing is setup in mode func at the slow
corner (1.08 V, 125 C). For synthesis it is the synthesis estimate, with ideal
clocks and wires by fan-out, before any repair, and for placement it is taken
with ideal clocks and wires estimated from placement. Overflow is that of
global placement. Cells count every instance, macros included, and area is
that of cells and macros.

=======  ==========  ====================  ==============  =========  =========  =======  ========  =======  ======  =========
Run      Date        Commit or netlist     Stage reached   WNS (ns)   TNS (ns)   Hold     Overflow  DRC      Cells   Area
                                                                                                                     (um2)
=======  ==========  ====================  ==============  =========  =========  =======  ========  =======  ======  =========
synth-1  2026-12-21  netlist of 08:04      synthesis       not kept   not kept   not run  not run   not run  70,092  1,847,979
                     (after af2ac71)
place-1  2026-12-21  synth-1, flow of      placement       +0.523     0          not run  0.099     not run  75,937  not kept
                     5c2d588
synth-2  2026-12-21  netlist of 08:14      synthesis       -1.196     -470.8     not run  not run   not run  70,042  1,846,782
                     (edf1355)
grid-2   2026-12-21  synth-2, flow of      grid (failed)   not run    not run    not run  not run   not run  70,042  not run
                     31605a0
place-2  2026-12-21  synth-2, fixed grid   placement       +0.415     0          not run  0.099     not run  75,856  2,006,966
synth-3  2026-12-21  netlist of 08:42      synthesis       -1.072     -388.6     not run  not run   not run  70,174  1,849,740
                     (110ab21)
place-3  2026-12-21  synth-3, fixed grid   placement       +0.540     0          not run  0.098     not run  76,163  2,010,145
ir-1     2026-12-21  synth-3, flow of      routed layout   +0.659     0          +0.058   0.098     0        80,208  not kept
                     7d1bcb6, wider grid
=======  ==========  ====================  ==============  =========  =========  =======  ========  =======  ======  =========

Records
-------

The runs that decided something have a record of their own:

- ``synth-1.rst``: the first synthesis, with its cells by unit and by supply
  domain against the plan.
- ``place-1.rst``: the first placement, which set the floorplan and showed
  the engine's multipliers as the worst paths.
- ``grid-2.rst``: the grid stage cut off from rxspec after a change of core
  width, its cause, the upright macro straps that fix it (place-2) and the
  runs with the core width perturbed.
- ``place-3.rst``: the layout stages on the netlist of 08:42, with timing,
  floorplan check and a trial global route.
- ``ir-1.rst``: the static drop of VDD and VSS over the limit in the first
  sign-off run, its cause at the taps and the wider straps that fix it.
