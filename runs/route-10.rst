route-10: the flow times every mode as sign-off does
====================================================

route-10 is the release layout. It was built with the flow of commit
11a32cd (``make place stitch finish PNR_DIR=build/pnr-a``) from the netlist
of synth-5, and the RTL is that of 30b3025. The floorplan, grid, scan and
routing settings are those of route-9. What changed is how the layout stages
time the design.

Hold at sign-off against the flow
---------------------------------

The whole sign-off full4 on route-9 found its worst hold in mode shift at the
fast corner, +0.015 ns from ``scan_in[12]`` into the scan input of
``u_it/u_det/u_fwdmet/rdata[4]``, the first flop of its chain. The flow's last
report on that layout gave +0.057 ns, in func, and func at sign-off was
+0.0825 ns. Three causes were found by timing route-9 again with each of them
removed in turn:

- The layout stages read only the func constraints. In func the scan ports'
  hold is cut and ``scan_en`` is held at 0, so the paths from the scan inputs
  were never timed or repaired, and the clamped paths of func_off were timed
  only as func paths.
- The stages read the kit's own Liberty, while sign-off reads the flow
  platform's copies where they exist. About a sixth of the standard cells'
  timing tables differ between the two.
- The platform's ``setRC.tcl`` writes its estimate figures into the
  database's layers, vias at 2 ohm against the LEF's 20 ohm, and the
  extraction took the vias from there. Sign-off extracts from the LEF's
  figures.

The late stages now read the three modes of the sign-off configuration and
time each at both corners in a scene of its own, so that repair and every
report see the shift and func_off paths. Liberty is chosen as sign-off
chooses it, and the extraction restores the technology LEF's layer figures
first. The capacitance scaling of the slow and fast corners (1.12 and 0.88)
was already the same.

============================  ==============  ==========  ==============  ============
Hold, fast corner (ns)        route-9, flow   full4       route-10, flow  full5
============================  ==============  ==========  ==============  ============
func                          +0.057          +0.0825     +0.070          +0.0692
func_off                      not timed       +0.0825     +0.070          +0.0692
shift                         not timed       +0.0149     +0.070          +0.0692
============================  ==============  ==========  ==============  ============

On route-9 the new timing gave +0.086 ns in func, +0.084 ns in func_off and
+0.006 ns in shift, each within 9 ps of full4. On route-10 the flow's last
hold figure lies within 1 ps of sign-off's in every mode. The shift paths
were repaired with the rest (669 hold cells at the tree, 70 at global route,
against 692 and 48 for route-9), and the worst hold path of every mode is now
the same func path.

The sign-off figures of route-10 were first read in a partial run,
``signoff run --only slack`` into ``build/signoff/slack-a`` (setup +0.521 ns,
hold +0.0692 ns, 63 of 63 items passed), which full5 then repeated exactly.
The re-timing of route-9 above was done in scratch sessions of the router on
route-9's final database, with full4's SPEF and then with the flow's own
extraction, and is not a layout run of its own.

Setup reads 60 ps more pessimistic in the flow than at sign-off (+0.461 ns
against +0.521 ns). The router's own extractor gives about 5% more wire
capacitance than the one that sign-off runs (median 7% over 72,871 nets, on
the same layout and rules). Hold is not affected at the fast corner, so the
difference was left as margin.

Antennas at the SRAMs
---------------------

The sign-off antenna check reads the router's view, and the kit's KLayout
antenna deck counts a driver that only a higher metal joins. The stricter copy
of that deck, derived at run time and not committed, was run on the GDS of
route-10 (22 minutes, one thread):

=======================================  ==========================
Deck                                     Nets at a ratio of 200 or more
=======================================  ==========================
stricter copy of the kit's antenna deck  0
same, with the Ant.b limit set to 50     1,706 (highest 199.7)
=======================================  ==========================

The second run only shows that the deck sees the nets. 453 nets have a
cumulative ratio over 100 and 154 over 150, and the highest, 199.7, is where
the router's own repair stops. No net is above 220, so no diodes were added
beside the SRAM pins. The same deck on route-9 also found none.

Density
-------

``make density`` on the GDS of route-10 measured every metal layer over the
die. Metal1 to Metal5 and TopMetal1 lie under the kit's minimum (M1.j to
M5.j at 35%, TM1.c at 25%), and every window of Metal2 to Metal5 under the
windowed minimum of 25%. No layer is above a maximum.

=========  =======  =======  ==========================
Layer      Density  Minimum  Windows under 25% (of 48)
=========  =======  =======  ==========================
Metal1     25.13%   35%      12
Metal2     12.92%   35%      48
Metal3     14.78%   35%      48
Metal4     14.19%   35%      48
Metal5     9.58%    35%      48
TopMetal1  23.15%   25%      not a windowed rule
TopMetal2  33.85%   25%      not a windowed rule
=========  =======  =======  ==========================

Results
-------

=======================================  ==============  ==============
Figure                                   route-9         route-10
=======================================  ==============  ==============
Utilization, routed                      52.1%           52.1%
Setup WNS, placed                        +0.487 ns       +0.481 ns
Setup WNS, routed, flow                  +0.551 ns       +0.461 ns
Setup WNS, sign-off                      +0.709 ns       +0.521 ns
Hold WNS, routed, flow                   +0.057 ns       +0.070 ns
Hold WNS, sign-off                       +0.015 ns       +0.069 ns
Hold cells (tree, global route)          692, 48         669, 70
Global route edges over capacity         5               15
Detailed route violations                0               0
Antenna diodes                           33              31
=======================================  ==============  ==============

The flow's setup on route-10 is read by the stricter timing, so its routed
figure is not comparable with route-9's. At sign-off route-10 has 0.19 ns
less setup slack than route-9. The worst setup path at sign-off is now the
read of the fwdmet SRAM into ``rdata[5]`` (+0.521 ns), and the engine's
twiddle multipliers follow at +0.56 ns.

Sign-off
--------

The whole sign-off ``build/signoff/full5`` read the final DEF, GDS and netlist
of route-10 with ``--record`` and ended with ``SIGNOFF FAIL`` after 50
minutes: 28 checks passed and mutants failed to start its bench (``prlimit:
failed to execute .../mutants/bench0/test=workload.sh: Text file busy``). An
earlier start of full5 had been stopped after a minute, and the error did not
come back. ``signoff run --only mutants`` into ``build/signoff/full5-mut`` on
the same sources then passed, with 27 of 30 and 16 of 20 caught and the
survivors of full4. full5 wrote the figures below to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           drop/VDD 0.48867 %, drop/VSS 0.49958 %, drop/VDD_IT 0.081833 % (at most 1.6)
   PASS  power        total 99.11 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          3 of 3 items passed, 2973 s (862 KLayout rules)
   PASS  lvs          compared 226722 instances, 73094 nets and 187 ports
   PASS  goals        die_area_um2 3.9322e+06 (at least 3.86e+06, at most 3.94e+06)
   figures: setup_slack_ns=0.521023 hold_slack_ns=0.069211 power_mw=99.1123
            synth_cells=62557 cell_area_um2=1.09674e+06 wire_length_um=3.02958e+06

The workload's power rose from 97.5 mW (full4) to 99.1 mW, most of it in the
clock tree (16.2 mW against 14.5 mW), whose latency at the slow corner is
1.65 ns against 1.52 ns.
