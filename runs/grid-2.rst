grid-2: rxspec cut off from VDD
===============================

The netlist of synth-2 (08:14, RTL of commit edf1355) has slightly less cell
area than that of synth-1 (984,891 against 986,086 um2 as the floorplan stage
measures it), and the floorplan stage derived a core 0.96 um narrower, 2339.04
um instead of 2340.00 um. With the flow of commit 31605a0, the grid stage then
stopped in its connectivity check of VDD (PSM-0069). The array supply VDDARRAY!
of rxspec (``u_eq/u_rxspec/u_macro``, R270 in the north-east corner) had no
connection, and its horizontal Metal4 stripes from x = 2285.6 to 2358.9 um were
left without a via.

Cause
-----

An upright macro has its Metal4 supply stripes running horizontally, and the
grid reached them only where one of the core's TopMetal1 straps happened to
cross. The 80 um strap pitch is counted from the core's west edge, while
rxspec is placed against the east edge, so its place within the pitch moves
with the core width. At 2339.04 um the VDD straps lie at 2280.16 and
2360.16 um, one 3.5 um west of the array stripes and the other outside the
core. At 2340.00 um the second strap had overlapped the east end of the
stripes by 1.7 um.

in0 and in1 stand on the west edge, so the core width does not move them
within the pitch, but they were reached only because of the 20 um strap
offset. The periphery stripes of their VDD! take a strap only for offsets from
about 2 to 37 um. The VSS strap at x = 140.16 um covered the east 0.78 um of
both macros, too little for a via, and the grid stage reported those vias as
not made.

Fix
---

Each upright macro now carries TopMetal1 straps of its own, placed from its
west edge: VDD at 12, 52 and 92 um and VSS at 32, 72 and 112 um, 4 um wide,
joined to the TopMetal2 straps above by vias. Each VDD pin of the macro gets a
strap in either orientation (R90 or R270). The macro grid is built in the same
pass as the domain grids, so that the core straps stop 1 um outside the macro
instead of running over it. Over all the runs below, the smallest gap between
TopMetal1 shapes of different nets around an upright macro was 2.28 um, where a
core strap ends below the macro, against the TopMetal1 spacing of 1.64 um. The
derivation is in the specification, section Power grid and taps.

The floorplan check gained the item ``macro_supply``. It requires a via of the
pin's own net on every Metal4 stripe of every macro supply pin. This is
stricter than the connectivity check, which passes as soon as one stripe of a
pin is joined. The old grid on the synth-2 netlist was placed from a scratch
copy of the flow that let the grid stage go on past its connectivity check,
and the new item is the only one of the check that fails on it:

.. code-block:: text

   FAIL macro_supply: 36 supply pins, 2 with stripes off the grid
     {u_eq/u_rxspec/u_macro/VDD! 32 of 36 stripes}
     {u_eq/u_rxspec/u_macro/VDDARRAY! 32 of 32 stripes}
   floorplan check: 1 failed

and on the fixed grid it passes:

.. code-block:: text

   PASS macro_supply: 36 supply pins, 0 with stripes off the grid

Perturbation
------------

Both flows were run from the synth-2 netlist with the core width moved by a
scratch override of the floorplan script, which was not committed. Each run
took the floorplan, scan and grid stages, wrote a DEF of the grid and ran the
floorplan check on it, of which only the supply item applies before
placement. "Partly" means that only the four VDD! stripes that cross the whole
macro took vias.

============  ==========  ==========  =============  ===============  ==========  ==========
Width         Core width  rxspec x    Before: grid   Before: macro    After:      After:
change (um)   (um)        (um)        connected      supply           grid        macro
                                                                      connected   supply
============  ==========  ==========  =============  ===============  ==========  ==========
-38.40        2300.64     2201.76     yes            VDD! partly      yes         pass
-28.80        2310.24     2211.36     yes            VDD! partly      yes         pass
-19.20        2319.84     2220.96     yes            VDD! partly      yes         pass
-9.60         2329.44     2230.56     yes            VDD! partly      yes         pass
-4.80         2334.24     2235.36     yes            VDD! partly      yes         pass
-2.88         2336.16     2237.28     no (VDD)       VDD! partly,     yes         pass
                                                     VDDARRAY! none
-1.92         2337.12     2238.24     no (VDD)       as above         yes         pass
-0.96         2338.08     2239.20     no (VDD)       as above         yes         pass
0             2339.04     2240.16     no (VDD)       as above         yes         pass
+0.96         2340.00     2241.12     yes            pass             yes         pass
+1.92         2340.96     2242.08     yes            pass             yes         pass
+2.88         2341.92     2243.04     yes            pass             yes         pass
+4.80         2343.84     2244.96     yes            pass             yes         pass
+9.60         2348.64     2249.76     yes            pass             yes         pass
+19.20        2358.24     2259.36     yes            pass             yes         pass
+28.80        2367.84     2268.96     yes            pass             yes         pass
+38.40        2377.44     2278.56     yes            pass             yes         pass
============  ==========  ==========  =============  ===============  ==========  ==========

Two more runs at the synth-2 width moved the core strap offset from 20 um to
4 and 36 um. The old flow stayed connected in both but left VDD! of rxspec
partly strapped at 36 um. The fixed flow passed both.

The fixed flow was then run through placement on the synth-2 netlist as it
stands (place-2):

==========================  ==================  ==================
Figure                      Before (flow of     After (place-2)
                            31605a0)
==========================  ==================  ==================
Grid connectivity           VDD cut off         all nets connected
Vias not made at the grid   104                 0
Floorplan check             not reached         0 failed
WNS, func, slow corner      not reached         +0.415 ns
TNS                         not reached         0 ns
Global placement overflow   not reached         0.099
==========================  ==================  ==================

Not checked
-----------

No DRC was run on the new straps, since no stage up to placement writes a
layout that the DRC deck reads. The spacing above was read from the grid
database. IR drop was not analysed. The perturbation runs stopped after the
grid stage. At a width change of -28.80 um five TopMetal1 to TopMetal2 vias
were not made where a TopMetal2 strap only grazes the end of an upright strap,
and the other crossings of those straps carry the connection. With the strap
offset moved to 4 um, a south VDD tap touched a region VSS strap in both
flows. The offsets are fixed in the settings and the core width does not move
them, but the tap placement does not guard against it.
