Floorplan and clocking
----------------------

The block is one flat rectangle, 1.3 times as wide as it is high, with the
switched region as a band along the whole south edge. Twelve SRAMs stand on
the edges and along the region boundary, placed by data flow so that each pin
edge faces the logic that uses it. The boundary's east part carries no macro on
either side and serves as the gateway for every signal that crosses between
the domains. All sizes below are derived from the synthesized netlist by
``flow/floorplan.tcl``, which finds every macro by its instance name and every
region cell by the ``u_it`` prefix.

The layout stages run through detailed placement from ``make place`` and on
through routing and the merged GDS from ``make finish``. The stage commands
are in ``flow/``. The make include in ``tools/`` runs them,
names the router and keeps one database per stage in ``build/pnr``. A stage is
run again only when the content of one of its inputs changes.


Outline
~~~~~~~

The core is sized for 52% utilization, counted as standard cells and macros
over the core. The standard-cell area is taken from the netlist and then grown
in two steps:

- every flop is later swapped for its scan twin (``sg13g2_dfrbpq_1`` at
  48.99 um2 becomes ``sg13g2_sdfrbpq_1`` at 63.50 um2), and the growth is
  summed flop by flop from the cell outlines;
- the cells that the layout stages add (port buffers, tie cells, repair
  buffers, the clock tree, hold cells and antenna diodes) are allowed for by
  multiplying the scanned area by 1.06.

The spare groups (see Spare cells below) are then added at their own area.

The floorplan check holds the placed design to a utilization of 51 to 53%,
and the release holds the routed design to the same range. The clock tree,
hold cells and diodes come after placement, so the growth factor is chosen
between the growth at placement and the growth after routing, and both
designs then fall inside the range. In route-11, the first layout of the
netlist of synth-6, the placed standard cells took 3.5% more area than the
scanned netlist and the routed ones 8.1% more. Its factor of 1.04, the growth
at placement alone, left it at 51.8% placed and 53.04% routed, just above the
range. The earlier factor of 1.08
had been measured on the routed layouts of release 1.0 (8.2% in route-5, 7.7%
in ir-1 and 7.9% in route-4), and with it the first placement of synth-6
(place-11) came out at 50.8%, under the range.

In route-13 the placed standard cells take 996,378 um2 and the routed ones
1,047,107 um2 (fill, decap and antenna cells left out). Without the 13,281
um2 of spares, they are 3.6% and 8.9% above the scanned netlist, against
3.5% and 8.7% in route-12.

=================================  =======================================
Quantity                           Value
=================================  =======================================
Netlist cells                      56,327
Netlist standard-cell area         836,010 um2
Flops swapped for scan             7,809
Scan growth                        113,349 um2
Growth factor                      1.06
Spare groups planned               58 always-on and 14 region
Spare area                         13,368 um2
Macro area (12 SRAMs)              862,186 um2
Core area target                   3,618,989 um2
Core width by height               2169.12 by 1666.98 um (441 rows)
Die width by height                2209.44 by 1712.34 um
Die area                           3.78 mm2
Utilization after placement        51.40%
Utilization after routing          52.80%
=================================  =======================================

The figures are those of run route-13 (see the run records), on the netlist
of synth-6. The core area is ((836,010 + 113,349) x 1.06 + 13,368 + 862,186)
/ 0.52, where 13,368 um2 is the area of the planned spare groups and spare
clamps. Its width is the square root of 1.3 times the area (2169.03 um),
rounded to the 0.48 um site, and its height is the area over the width
(1668.41 um), rounded to the 3.78 um row. The core then spans x from 20.16 to
2189.28 um and y from 22.68 to 1689.66 um, with an aspect ratio of 1.301. The
die margin is
the smallest multiple of the site and the row above 20 um (20.16 um at the
sides, 22.68 um at the top and bottom), which leaves room for the pins and the
strap ends of the supply taps. The die area is 3,783,312 um2. The outline
follows from the RTL frozen for release 1.1 (commit 8c831c0) and the spare
groups of release 1.2, and sign-off holds the die area to the
specification's window of 3,720,000 to 3,840,000 um2.


Release 1.6 keeps the rule and the factor of 1.06. At 6.667 ns placement
grows the scanned cells by 3.3% and the finished layout by 8.7%
(route-18), against 3.6% and 8.9% at 7.5 ns, so a factor between 1.051 and
1.071 keeps both designs inside 51% to 53%, and 1.06 leaves the same margin
at either end. A factor of 1.09, taken from the routed growth alone,
placed route-18 at 50.47% and failed the floorplan check. On the netlist of
synth-9 (864,868 um2 of cells and 116,194 um2 of scan growth, 60 always-on
and 14 region spare groups of 13,739 um2 with the spare clamps) the core
is 3,680,973 um2, 2188.32 by 1682.10 um, and the die 2228.64 by 1727.46 um
(3,849,886 um2, 1.290:1). route-20 holds 51.29% after placement and 52.68%
after routing. Release 1.7's netlist (synth-11, 868,352 um2 of cells and the
same scan growth, 61 and 14 spare groups) gives a core of 2191.68 by
1685.88 um and a die of 2232.00 by 1731.24 um (3,864,128 um2, 1.289:1), and
route-23 holds 51.3% after placement and 52.76% after its ECO round.


Switched region
~~~~~~~~~~~~~~~

The canceller and detector (``u_it``) sit in an exclusive fence along the whole
south edge. Its height follows the same rule as the core, applied to the
region alone, so that both domains have the same utilization:

  height = ((155,777 + 22,179) x 1.06 + 2,591 + 334,827) / (0.52 x 2169.12) = 466.38 um

where 2,591 um2 is the area of the 14 planned region spare groups. This lies
just above 123 rows and is rounded up to 124 rows (468.72 um), so the
boundary lies at y = 491.40 um. In route-13 the always-on part of the core
holds 51.6% at placement and the region 50.8%. The region's standard cells are
smaller than planned (155,777 um2 against about 250,000), which is why the
band is lower than the 600 um first estimated. The fence box ends 0.7 um above
the boundary row edge, because the grid generator leaves the first always-on
rail without vias when a domain ends exactly on a row edge. The first
always-on row above the boundary shares its supply rail with the region's top
row, and the fence's extra 0.7 um keeps it free of cells.

Every cell whose name starts with ``u_it/`` is a member of the fence and is
powered from VDD_IT. Buffers that placement and repair add carry no unit name,
so they are assigned by the side they serve. A buffer driven by a region cell
joins the fence and VDD_IT, because its input floats while the region is off.
A buffer that drives region cells only joins the fence if it was placed inside
it, and otherwise stays always-on, where it may drive into the region. Every
other buffer is always-on and is kept outside the fence. The assignment is
repeated after each step that adds cells, before the next legalization.


Macro placement
~~~~~~~~~~~~~~~

In a flat macro, Metal1 to Metal4 are blocked and the Metal4 supply stripes run
vertically, so a row of flat macros blocks all vertical routing below Metal5.
Flat macros therefore stand against the north and south edges or on the region
boundary, which no signal crosses outside the gateway, and a macro on the
core's west or east edge is turned upright so that Metal5 crosses it. All pins
of these SRAMs lie on one long edge.

===================  ======  =========  ========================  ============================
Macro                Orient  Pins face  Lower-left corner (um)    Rule
===================  ======  =========  ========================  ============================
u_in/u_in0           R90     east       20.16, 1270.08            west edge, top
u_in/u_in1           R90     east       20.16, 850.50             below in0
u_fft/u_fftdl0       R0      south      339.36, 1549.80           north edge
u_fft/u_fftdl1       R0      south      1082.40, 1549.80          north edge
u_eq/u_rxspec        R270    west       2070.24, 1270.08          north-east corner
u_est/u_chest        MX      north      20.16, 491.40             on the boundary
u_est/u_weights      MX      north      808.32, 491.40            on the boundary, well gap
u_it/u_det/u_fwdmet  R0      south      20.16, 362.88             two rows under the boundary
u_it/u_det/u_smean   R0      south      656.64, 362.88            two rows under the boundary
u_it/u_det/u_llr     R0      south      1113.60, 362.88           two rows under the boundary
u_it/u_det/u_detin   MX      north      20.16, 22.68              south edge
u_it/u_ic/u_smspec   MX      north      844.80, 22.68             south edge
===================  ======  =========  ========================  ============================

The positions are those of run route-13 (``reports/floorplan.txt``). The
floorplan script derives them from the core edges and the boundary. On a new
outline rxspec follows the north-east corner, the delay lines and the input
buffers follow the top of the core, and the macros at the boundary follow the
region height, while the x positions of the others stay.

The input buffers in0 and in1 stand upright in the north-west corner, facing
the input logic. The delay lines fftdl0 and fftdl1 face the engine from the
north edge, east of a 200 um window for the AHB pins beside in0. rxspec stands
upright in the north-east corner, facing the equalizer and the output stage.
chest and weights lie flat on the always-on side of the boundary, with their
pins towards the estimator and equalizer, one well gap apart. They start at the
west edge when the input buffers end above the chest row with a channel to
spare (as they do here), and east of the input buffers otherwise. In the
region, detin and smspec lie on the south edge facing north, and fwdmet, smean
and llr stand under chest and weights, two rows below the boundary, facing
south into the detector.

Each macro is snapped to the site in x and to the row in y. The rows are cut
4 um around every macro, a hard placement blockage 6 um deep runs along every
pin edge so that the pins stay reachable, and a soft blockage fills each
channel between two macros to keep the placer out of its mouth.


Wells at macro edges
~~~~~~~~~~~~~~~~~~~~

The DRC deck treats the wells inside an SRAM as a net of their own. The wells
of the cell rows beside a macro, and those of any neighbouring macro, are
therefore wells of a different net, and three rules set the least PWell width
between them:

=======  =======================================  ============
Rule     Between wells of different nets          Minimum (um)
=======  =======================================  ============
NBL.c    two nBuLay regions                       3.2
NBL.d    nBuLay and NWell                         2.2
NW.b1    two NWell regions                        1.8
=======  =======================================  ============

The rows are cut 4 um around every macro, which is more than the largest of
these. At the boundary, chest and weights on VDD face fwdmet, smean and llr
on VDD_IT. The region's macros stand two rows (7.56 um) below the boundary,
which leaves 9.74 um between the two macro rows.

Both chest and weights are on VDD, but the deck still treats the wells of each
macro as a net of its own, so the two must not abut. The weights macro is
placed 3.36 um (seven sites, ``macro_well_gap``) east of chest, and the site
grid rounds this up to 3.68 um, because chest is not a whole number of sites
wide. The gap is wider than the 3.2 um of NBL.c and narrower than a row, so no
cell row starts in it.

With a row cut of 1 um and the region's macros against the boundary, 2.18 um
below chest and weights, the first sign-off DRC found 37 NBL.c, 125 NBL.d
and 224 NW.b1 violations along the east edges of the flat macros and between
the two macro rows (runs route-1 and route-7). With the present cut and
supply gap, the DRC of route-8 found only ten, all in the 0.32 um joint where
chest and weights then abutted. With the well gap, the DRC found no violation
on route-9, nor in sign-off runs full7 on route-12 and full8 on route-13.


Channels and gateway
~~~~~~~~~~~~~~~~~~~~

Two macros that face each other are either abutted (less than one row apart)
or at least 40 um apart, and the same holds between a macro and the core edge.
The well gap between chest and weights is less than a row, so it counts as
abutted. The only exception is the supply gap between the two macro rows at
the boundary.

==================================  ==========
Gap                                 Width (um)
==================================  ==========
in0 to in1                          abutted
chest to weights                    3.68 (well gap)
in1 to the chest row                240
AHB window (in0 to fftdl0)          200
fftdl0 to fftdl1                    40
fftdl1 to rxspec                    285
fwdmet to smean, smean to llr       40
detin to smspec                     40
chest and weights to the row below  9.74 (supply gap)
gateway                             596
==================================  ==========

The gateway is the stretch of the boundary east of the last macro within
200 um of it on either side. On the always-on side that is weights (ending at
x = 1592.80 um), and on the region side llr (ending at x = 1350.40 um), so the
gateway spans 596.48 um of the core's 2169.12 um. It must be at least 400 um
wide. The widths are those of run route-13.

The clamps in ``u_iso`` are held in an inclusive band on the always-on side of
the gateway, from 40 um east of weights to the east edge and from one row
above the boundary to 150 um above it. The registers at both ends of the four
crossing buses and of the LLR bus are pulled towards them by placement.

Every clamp must stay the ``sg13g2_and2_1`` cell that the power intent names,
so the placement stage holds each one against repair. It finds them by their
names with the escape characters of the database removed, because a match on
the raw names found none (route-8). The three clamps on the region's scan
outputs are added and held when the chains are stitched. In the final netlist
of route-13 all 137 clamps are ``sg13g2_and2_1`` cells, and four spare clamps
of the same cell stand tied off in the band (see Spare cells).


Pins
~~~~

Signal pins stand on Metal5 on the west and east edges and on Metal4 on the
north edge. No signal pin is on the south edge, because a net from there to
always-on logic would cross the region, where it cannot be buffered.

======================================================  =====  ===============================
Ports                                                   Edge   Window (um from the die origin)
======================================================  =====  ===============================
clk, rst_n, s_axis_*, pctl_req, pctl_ack, scan_*        west   y 620.18 to 1679.66
m_axis_*                                                east   y 531.40 to 791.40
hclk, hresetn, AHB-Lite ports, irq                      north  x 138.94 to 338.94
======================================================  =====  ===============================

The windows are those of run route-13. The west window runs from 10 um above
chest to 10 um below the top of the core, and the east window, 260 um long,
starts 40 um above the boundary. The north window is the AHB window east of
in0 and does not depend on the outline.

The west pins begin above the chest row. Where they lie in front of in0 and
in1, their Metal5 wires pass over the upright macros, which block only Metal1
to Metal4. The decoder port sits just north of the gateway, next to the output
stage and the end of the LLR bus.


Power grid and taps
~~~~~~~~~~~~~~~~~~~

VDD and VDD_IT are both 1.2 V with a common VSS. The grid is built by
``flow/grid.tcl`` in two passes. The first builds the domain grids together
with the grids of the upright macros, and the second builds the grids of the
flat macros on top of them, because the grid generator builds macro grids
ahead of a region domain and would find no straps to join there.

=========================  ==========  ==================  =========================================
Layer                      Direction   Width, pitch (um)   Nets
=========================  ==========  ==================  =========================================
Metal1 rails               horizontal  0.44, one row       VDD and VSS, in the region VDD_IT and VSS
Metal5 macro straps        horizontal  2.0, 15             the supplies of each flat macro
TopMetal1 straps           vertical    8.0, 80             VDD at 20 and VSS at 40, VDD_IT at 60 and
                                                           80 in the region
TopMetal1 upright straps   vertical    8.0, 40             VDD at 12 and VSS at 32 over each upright
                                                           macro
TopMetal2 straps           horizontal  14.0, 80            VDD at 20 and VSS at 40, in the region
                                                           VDD_IT at 20 and VSS at 40
=========================  ==========  ==================  =========================================

Offsets give the centre line of a strap. Those of the core straps are
measured from the core's lower-left corner, and those of the upright straps
from the macro's west edge. Metal1 rails reach TopMetal1 by stacked vias.
The Metal5 straps over each flat macro cross its vertical Metal4 supply
stripes and join TopMetal1 above them. Where a core strap ends by the halo
of an upright macro, the grid generator can leave the via stack of the top
row's rail with a TopMetal1 piece no larger than the via, which is below the
layer's minimum width and feeds nothing. The grid stage removes such pieces
with the vias and Metal5 beneath them, and keeps the rail.

On an upright macro the Metal4 stripes run horizontally, parallel to Metal5,
so they can only be reached from TopMetal1 by stacked vias. The core straps
cannot be relied on for this, because their 80 um pitch is counted from the
core corner and lands on a macro at the east edge wherever the core width puts
it. Each upright macro carries TopMetal1 straps of its own instead, placed
from its outline and joined to the TopMetal2 straps above it, and the core
straps stop 1 um short of the macro.

Upright, a single-port SRAM of 256 words is 118.78 um wide. VDD! covers the
38.8 um next to the pin edge, apart from four stripes across the whole width,
VDDARRAY! covers the far 73.3 um (from 45.5 um off the pin edge), and VSS!
runs across the whole width. Both VDD pins are on net VDD. The upright straps
lie at 12, 52 and 92 um (VDD) and at 32, 72 and 112 um (VSS) from the west
edge, so each VDD pin takes a strap whichever way the macro faces:

===========  ================  ======================
Orientation  VDD! strap (um)   VDDARRAY! straps (um)
===========  ================  ======================
R270         12                52, 92
R90          92                12, 52
===========  ================  ======================

Every region macro lies flat, so VDD_IT has no upright straps.

The region's TopMetal1 VSS straps lie in line with the always-on ones and are
joined across the boundary, so VSS is one net in metal. VDD_IT straps use
positions that always-on straps never take, so no VDD strap ends against a
VDD_IT strap at the boundary. The domain grids are left untrimmed so that
their straps reach the macros along the boundary.

The only supply pins are the taps, 10 um long pieces of TopMetal1 straps at
the die edge. The south VDD taps use two always-on VDD straps that are carried
over the region, where no other strap takes their place. The carried pieces,
from the die edge to the boundary, and their pins are 24 um wide. Between the
neighbouring VDD_IT and VSS straps, 40 um apart from centre to centre, this
leaves 4 um to each. Taps are chosen on straps at least 200 um long, nearest to
equal spacing along the edge.

======  =====  =====  ======================
Net     Edge   Count  x of the straps (um)
======  =====  =====  ======================
VDD     north  2      760.16, 1480.16
VSS     north  2      780.16, 1500.16
VDD     south  2      760.16, 1480.16
VSS     south  2      780.16, 1500.16
VDD_IT  south  4      420.16, 880.16, 1300.16, 1780.16
======  =====  =====  ======================

The tap positions are those of run route-13. The targets of equal spacing are
taken from the die width, so a new outline can move the taps: against
route-12 the west VSS taps moved from 700.16 to 780.16 um and the east VDD_IT
tap from 1760.16 to 1780.16 um.

The grid stage ends with a connectivity check of every supply net.


Grid sizing
~~~~~~~~~~~

At the power estimated for the workload when the grid was sized (145 mW,
against 97.0 mW measured in sign-off run full8 on route-13) the block draws
about 100 mA from VDD, the SRAMs included, and 21 mA from VDD_IT. All of it
returns through VSS. The static drop may reach 1.6% of 1.2 V (19.2 mV) on each
net. The grid is sized for 1.2% (14.4 mV) so that a later netlist or workload
has room.

Each net is fed only at its four taps, so nearly all of the drop lies in the
top metals. Almost half of the VDD current enters at each north tap, because
the south taps reach the always-on grid only through the two carried straps.
In the first grid, whose straps were 4 um wide on both layers, the first
150 um of the strap below a north tap dropped 13 to 15 mV. A crossing of two
such straps held four TopVia2 cuts (0.55 ohm). The table compares the first
layout (netlist of 08:42) with the layout of run ir-1 on the same netlist, both
at the per-instance power that sign-off found for the first layout.

===================================  =============  =============
Quantity                             4 um straps    Present grid
===================================  =============  =============
TopMetal1 strap (mohm per um)        5.3            2.6
TopMetal2 strap (mohm per um)        3.6            1.0
TopVia2 cuts at a crossing           4              28
Current of a north VDD tap (mA)      40.5, 43.5     34.6, 36.4
Current of a south VDD tap (mA)      7.8, 8.0       12.3, 12.8
Worst drop VDD (mV)                  25.2           8.8
Worst drop VSS (mV)                  20.8           8.8
Worst drop VDD_IT (mV)               3.2            1.5
===================================  =============  =============

The TopMetal2 straps carry no vias to the rails, so they are as wide as the
spacing allows. TopMetal2 lines wider than 5 um need 5 um of space over a
parallel run of more than 50 um, and the VDD and VSS straps are 20 um apart
from centre to centre, which gives 14 um with 6 um of space. The TopMetal1
straps are limited by routing instead. Every Metal1 rail reaches them through
a via stack as wide as the strap, and these stacks block the vertical tracks
of Metal2 and Metal4 under every strap. At 8 um the VDD and VSS straps take
20% of those tracks in the always-on part, against 10% at 4 um. Global
routing then finds 13 edges over their adjusted capacity, against 3 at 4 um
and 37 at 10 um, and the detailed route closes. On the first layout's
placement, straps of 10 um lowered the worst drop only from 0.77% to 0.72%.
The carried straps have no vias to the rails below them, so they are made as
wide as the neighbouring region straps allow.

Every strap stays below 30 um, the widest TopMetal1 or TopMetal2 line that
needs no slits. In the final DEF of route-12 the closest shapes of different
nets on TopMetal1 are 3.40 um apart (1.64 um required), where a VSS strap runs
beside a VDD_IT strap in the channel between detin and smspec, and on
TopMetal2 they are 6 um apart. This was not measured again on route-13,
whose grid passed the sign-off DRC in full8.

The static drop check of sign-off passed on route-13 in full8, whose grid is
built by the same rules on a slightly larger core. The figures of each net are given
in the integration notes.


Scan
~~~~

Right after the floorplan, ``flow/scan.tcl`` replaces every flop by its scan
twin in the same place and under the same name (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, and likewise for the ``_2`` and ``dfrbp`` cells). The
library's twins have extra pins, so the flop is rebuilt and reconnected
rather than given a new master. SCD and SCE stay open until the chains are
stitched by location after a first global placement, together with
``scan_en`` and ``scan_mode``. The clock gate in ``u_seq`` is the kit's
test-enabled gate already and is left alone.


Placement
~~~~~~~~~

``flow/place.tcl`` runs timing-driven global placement at a target density of
0.60, electrical repair and detailed placement, with signal and clock routing
limited to Metal2 to Metal5. Placed timing is reported in mode ``func`` at the
slow corner (1.08 V, 125 C) from ``constraints/nopal_fde_func.sdc``, with ideal
clocks, 5% early and late derates and the SDC's setup uncertainty of 3% of the
period. The stage writes the database and a DEF of the placed design, which
the early sign-off run and the floorplan check read.


Spare cells
~~~~~~~~~~~

A fix after tape-out is made in metal alone, from cells that the layout
already holds. ``flow/spares.tcl``, sourced by the placement stage right
after global placement, puts spare groups into the placed design, so the
placed DEF, the clock tree, the scan chains and the outline all hold them. A
group is 26.4 um wide on two rows and 185.07 um2 in all:

==========================  ===============================  ======
Cell                        Kind                             Count
==========================  ===============================  ======
``sg13g2_inv_2``            inverter                         2
``sg13g2_nand2_1``          two-input NAND                   1
``sg13g2_nor2_1``           two-input NOR                    1
``sg13g2_a21oi_1``          AND-OR-invert                    1
``sg13g2_o21ai_1``          OR-AND-invert                    1
``sg13g2_mux2_1``           two-input multiplexer            1
``sg13g2_xor2_1``           exclusive-or                     1
``sg13g2_buf_2``            buffer                           1
``sg13g2_antennanp``        antenna diode                    2
``sg13g2_sdfrbpq_1``        scan flop with reset             1
``sg13g2_tielo``            tie cell                         3
==========================  ===============================  ======

Each domain gets the groups that 1.3% of its grown cell area buys, and the
floorplan adds their area to the outline (58 always-on and 14 region groups
at the netlist of synth-6). The groups stand on a regular array over the
domain: the domain is split into equal columns and rows of about square
cells, and a group is placed at the centre of each. The array is the
sparsest whose points hold the planned count, so it may hold a few more. A
point that falls on a macro and its halo, on a blockage (the soft blockages
cover every macro channel under 80 um), within three rows of the fence edge,
in the clamp band or under the gateway (from 150 um below the boundary to the
top of the clamp band, east of the gateway's west edge) is moved to the
nearest place in steps of 10 um, up to a third of the pitch, and is dropped
where there is none. The stage reports the groups, their share of the
domain's placed cell area and the reach, the distance from the farthest point
of any row segment to its domain's nearest group, in
``reports/spares.txt``.

Always-on groups are named ``spare_N_KIND`` and stand outside the fence and
the clamp band. Region groups are named ``u_it/spare_N_KIND``, so the power
intent, the fence, the isolation run and every query by hierarchy take them
as switched, and their tie cells sit inside the fence. Four spare clamps of
the clamp's own cell (``u_iso/spare_clamp_0`` to ``3``, ``sg13g2_and2_1``) and
their tie stand in the clamp band, for a clamp added in metal.

Spare gates have every input on a tie cell of their group, each tie driving
at most eight inputs, and their outputs open. Gates, ties and their nets are
placed FIRM and marked do-not-touch, so resizing, buffering, repair and the
legalizer leave them alone. The spare flop is not held, because the tree
builder stops on a held flop. Its clock is its domain's free-running clock
(``clk``, or ``clk_it`` behind the region gate), its reset the domain's
synchronized reset (the reset net that most flops of the domain share, tie
cells left out), and its data input is tied. The stitch takes it into a chain
of its own domain like any flop, so a fix that uses it rewires only D and Q.
The stitch report, the scan shift simulation and the utilization report count
spares apart from the function's cells.

=====================================  ==================  ==================
Quantity (route-13)                    Always-on           Region
=====================================  ==================  ==================
Groups planned by the floorplan        58                  14
Groups placed                          60                  16
Spare cells, diodes included           905                 240
Spare area, diodes left out            10,494 um2          2,787 um2
Share of the domain's routed cells     1.23%               1.55%
Reach                                  186 um              208 um
=====================================  ==================  ==================

The always-on figures include the four spare clamps and their tie. In both
domains the reach is longest in the rows next to the boundary under the
gateway (at x = 1737 um always-on and 1917 um in the region), where no group
may stand.

A fix uses a spare as an ECO on the routed database: the spare's inputs are
taken off their tie and joined to the nets of the fix, its output drives the
new loads, and only the changed nets are routed again (see the integration
notes).


Clocking
~~~~~~~~

``clk`` enters on the west edge and feeds the always-on logic. ``clk_it`` is
``clk`` behind the test-enabled gate ``u_seq/u_it_gate/u_icg``, which stays on
the always-on side and drives only region flops and region macros. ``hclk``
enters with the AHB pins on the north edge and clocks ``u_regs``, which the
placer puts next to the AHB window.

The clock tree is built after placement. The kit's Liberty limits fanout to
8, so clusters hold at most 8 sinks. Tree buffers on ``clk_it`` drive region
loads only, so by the rule above those placed in the fence join it and VDD_IT,
and those outside it stay always-on. No always-on buffer may stay inside the
fence.


Fill
~~~~

The block is handed over filled. Fill is drawn by ``flow/fill.py`` into the
top cell of the merged GDS, after the GDS is streamed and ahead of the views
(``make fill``), and never into the database, so the routed DEF and database
stay as the router left them and a later base-layer revision is filled by the
same stage. The shapes are floating rectangles on the kit's fill datatype
(22) of Metal1 to Metal5 and TopMetal1, and of Activ. TopMetal2 meets its
minimum without fill and GatPoly meets its own (15%) with the cells alone,
so neither gets any. Every shape also lies inside its layer's obstruction in
the block's abstract, 0.5 um in from its edge, because the ring of 20.16 um
along the die edge and the open strips of TopMetal2 belong to the chip's
wires. The kit's figures that the stage types in are those of the kit's
layout rules for SG13G2, sections 5.6 (Activ:Filler), 5.18 (Metal(n):Filler)
and 5.23 (TopMetal1:Filler):

=======================  ==========================  ==============================================
Layer                    Kit's limits (um)           Shapes of the stage
=======================  ==========================  ==============================================
Metal1                   width 1 to 5, space 0.42,   4 by 2 um at a pitch of 4.6 um along each row,
                         0.42 to Metal1              centred between the rails
Metal2 to Metal5         as Metal1                   squares of 4 and 2 um, bars of 4 by 1 and 2 by 1
                                                     um both ways, squares of 1 um, in passes of
                                                     falling size, 0.45 um apart
TopMetal1                width 5 to 10, space 3,     5 um squares at a pitch of 10 um
                         3 to TopMetal1
Activ                    width 1 to 5, space 0.42,   squares of 5, 2 and 1 um, 0.5 um apart, outside
                         1.1 to Cont and GatPoly,    every cell and SRAM and 1.1 um in from the die
                         1 to NWell                  edge
=======================  ==========================  ==============================================

Each pass of the metal layers fills the room that the one before it left,
aligned to that room, so narrow room between parallel wires takes bars where
squares would not fit. Every shape is placed with a halo of half the spacing
around it, and the room grows by that halo, so shapes stand the spacing apart
however a pass aligns them, also across the edges of the stage's tiles of
100 um. The stage runs on eight processes, and gives the same bytes on any
number of them.

Keep-outs
^^^^^^^^^

The fill adds capacitance only where it stands near a wire, and the
keep-outs bound that. The plate term of the coupling between two parallel
edges of 0.45 um thick metal (Metal2 to Metal5, oxide of relative
permittivity about 4.1) is 0.0163 fF/um divided by their spacing in um. A
Metal2 wire of 0.2 um has 0.093 fF/um to the substrate by the technology
LEF (0.0181 fF/um2 of area and 0.0447 fF/um of edge on each side), and a
neighbour at the minimum spacing of 0.21 um adds 0.078 fF/um.

====================  =========  ================================================================
Keep-out              Distance   Reason
====================  =========  ================================================================
signal wires, pins    0.5 um     0.033 fF/um at most beside a wire, two fifths of a neighbour at
and cell shapes                  the minimum spacing, and about a third of the wire's own edge
                                 capacitance, which the fill partly takes over. The kit's
                                 minimum is 0.42 um.
supply wires          0.6 um     no timing weight; the margin keeps Metal1 fill between the rails
                                 of a row
clock wires, own      1.5 um     0.011 fF/um at most, a tenth of the wire's own capacitance, so
layer                            the tree's skew and the gating checks stay as built
clock wires, layers   0.5 um     no fill over or under a clock wire, whose area capacitance to a
above and below                  plate beneath would be 0.0181 fF/um2
SRAMs, Metal1 to      1.0 um     the SRAMs' own metal meets the windows, and fill inside them
Metal4                           would stand beside wires that the block's views do not show
abstract's            0.5 um     inside every layer's obstruction with room to spare
obstruction
====================  =========  ================================================================

The fill is floating and joins no net, so the supply grid, the static drop
and the antenna ratios are unchanged by it. Its effect on timing and power
is measured by the project's own extraction with the fill loaded
(``make fill-extract``, ``doc/integration.rst``).

Density
^^^^^^^

Sign-off's DRC runs the kit's density rules on the filled GDS. ``make
density`` gives the figures over the outline and in windows of 800 by 800
um stepped by 400 um, with the obstruction of each layer:

==========  ==========  ==========  ==============  ===============  ============
Layer       Unfilled    Filled      Fill (um2)      Lowest window    Kit's limits
                                                    (filled)
==========  ==========  ==========  ==============  ===============  ============
Activ       32.63%      36.37%      142,373         32.48%           35 to 55%,
                                                                     windows 25 to
                                                                     65%
GatPoly     23.74%      23.74%      none            not judged       15% at least
Metal1      25.38%      40.86%      587,944         37.75%           35 to 60%,
                                                                     windows 25 to
                                                                     75%
Metal2      13.04%      36.13%      877,375         29.64%           as Metal1
Metal3      15.09%      35.99%      793,837         28.71%           as Metal1
Metal4      14.58%      42.09%      1,045,100       33.67%           as Metal1
Metal5      9.64%       48.36%      1,470,700       36.36%           as Metal1
TopMetal1   23.12%      31.87%      332,625         not judged       25 to 70%
TopMetal2   33.64%      33.64%      none            not judged       25 to 70%
==========  ==========  ==========  ==============  ===============  ============

The figures are those of route-14 and its fill (``runs/fill-1.rst``).
Metal2 and Metal3 are the tightest layers: the SRAMs and the ring take 27%
of the outline from their fill, and their own pins and wires are spread over
the rest, so they reach 36.13% and 35.99% against the minimum of 35%.


Floorplan check
~~~~~~~~~~~~~~~

``flow/checks/floorplan_check.tcl`` reads the placed DEF in a fresh session
and fails on any item below. ``make pnr-check`` runs it. Its limits are read
from ``flow/settings.tcl``.

==================  ============================================================
Item                Rule
==================  ============================================================
aspect ratio        core width over height 1.30 within 0.02
utilization         cells and macros over the core from 51% to 53% at placement,
                    before the clock tree
macro count         12 macros
macro pins          each macro's signal pins face the side in the table above
macro place         each macro stands within four rows of its edge, corner or
                    boundary side
macro domain        region macros inside the fence, the others outside
macro supply        every Metal4 stripe of every macro supply pin takes a via
                    of its own net from the grid above
channels            facing macros, and macro to core edge, abutted or at least
                    40 um apart, apart from a gap of less than three rows
                    between the macro rows across the boundary
gateway             at least 400 um
clamps              every ``u_iso`` cell in the band at the gateway
keep-outs           no cell on a macro or a hard blockage
region membership   every ``u_it`` cell inside the fence, every other unit's
                    cell outside it, every cell inside a member of it, and no
                    standard cell across the fence edge
cell supply         every cell inside the fence on VDD_IT, every other on VDD
pins                signal pins on their edge, on Metal2 to Metal5
supply taps         exactly the taps in the table above, on TopMetal1 or
                    TopMetal2
routing layers      the placement stage limits signals and clocks to Metal2 to
                    Metal5
signal wires        no signal wire lies above Metal5
scan flops          no flop without its scan twin
==================  ============================================================

The macro supply item is stricter than the connectivity check of the grid
stage, which passes as soon as one stripe of each pin is joined to the grid.
The check does not measure the 4 um row cut, the well gap between chest and
weights or the supply gap at the boundary. Those are verified by the DRC of
sign-off.

On the placed design of run route-13 every item passes (one line per macro
and item left out):

.. code-block:: text

   PASS aspect_ratio: 1.301, target 1.30
   PASS utilization: 51.4% of the core, allowed 51 to 53% before the clock tree
   PASS macro_count: 12 macros
   PASS macro_place:u_est/u_weights: boundary-above, at (808.32 491.40)
   PASS macro_place:u_it/u_det/u_fwdmet: boundary-below, at (20.16 362.88)
   PASS macro_supply: 36 supply pins, 0 with stripes off the grid
   PASS channels: 0 below 40.0 um
   PASS gateway: 596.48 um, at least 400.0 um
   PASS clamps: 159 cells of u_iso, 0 outside the gateway band
   PASS keep_outs: 0 cells on a macro or a hard blockage
   PASS region_membership: 0 cells on the wrong side
   PASS cell_supply: 12095 cells on VDD_IT, 50456 on VDD, 0 pins wrong
   PASS pins: 0 on a wrong side or layer
   PASS supply_taps: {VDD_IT south} 4 {VDD north} 2 {VDD south} 2 {VSS north} 2 {VSS south} 2
   PASS routing_layers: signals and clocks on Metal2 to Metal5
   PASS signal_wires: 0 signal wire shapes above Metal5
   PASS scan_flops: 7885 scan flops, 0 plain
   floorplan check: 0 failed

The 159 cells of ``u_iso`` at placement are 134 clamps, 20 buffers on the
clamp enable, and the four spare clamps with their tie. The three scan output
clamps come later, with the chains. The scan flops include the 76 spare
flops.


Figures at placement
~~~~~~~~~~~~~~~~~~~~

These figures come from run route-13, on the netlist of synth-6 at
``NUM_COMPONENTS`` = 1, with ideal clocks and wires estimated from placement.
Placement was repeatable at a fixed thread count in run place-3 (the same DEF
in two runs), and in route-9 a second run of the stages up to stitching gave
the same stitched database, byte for byte.

=========================================  ===================
Figure                                     Value
=========================================  ===================
Utilization (cells and macros)             51.4%
Cells in the fence on VDD_IT               12,095
Cells outside on VDD                       50,456
Buffers added by repair                    389 on 320 nets
Global placement overflow                  0.098
Cells moved over 50 um by legalization     10 (largest 134 um)
WNS, func, slow corner                     +0.452 ns
TNS                                        0 ns
Floorplan check                            0 failed
=========================================  ===================

The global route of the same layout ended without overflow, with one gcell
edge over its adjusted capacity. Cells that legalization moves more than
50 um are listed in ``reports/place_moves.txt`` of the layout folder. The 10
in route-13 are port buffers (five inputs and ``scan_mode``) and repair
buffers and inverters, and no flop moved that far.

The worst setup paths at placement run from the capture row of rxspec into
the equalizer's input register:

=========  ======================================  ==============================
Slack, ns  Startpoint                              Endpoint
=========  ======================================  ==============================
0.452      u_eq/u_rxspec/rdata[2]                  u_eq/r_re[2]
0.470      u_eq/u_rxspec/rdata[2]                  u_eq/r_re[7]
0.491      u_eq/u_rxspec/rdata[2]                  u_eq/r_re[4]
0.492      u_eq/u_rxspec/rdata[2]                  u_eq/r_re[6]
0.493      u_eq/u_rxspec/rdata[2]                  u_eq/r_re[0]
=========  ======================================  ==============================

.. image:: layout.png
   :width: 100%

The picture is drawn from the routed DEF of run route-13 by ``flow/picture.py``
(``make pnr-picture PICTURE_DEF=build/pnr/6_final.def``).
Without ``PICTURE_DEF`` the target reads the placed DEF of ``build/pnr``. Every
standard cell is filled in the colour of its unit, the top-level instance that
its name starts with, and the region's cells are split into the detector, the
canceller and the gateway registers of ``u_it`` itself. Other cells, such as
the clock tree, hold, repair and scan buffers and the two flops of the reset
synchronizer, are grey, the spare groups and spare clamps are magenta, and
fill and antenna cells are left out. Each SRAM is
drawn in a darker shade of its unit's colour and carries its instance name. The
fence of ``it_region`` is outlined, the clamp band ``gateway_clamps`` is
dashed, and the gateway is the white bar on the boundary. The key is drawn
below the die.

The data flow can be followed from the west edge. The input logic stands beside
in0 and in1, the engine fills most of the north half under its delay lines, and
the equalizer lies south of the engine, between it and the gateway. The
estimator fills the west half above chest and weights, and the registers sit at
the AHB window in the north-west corner. Across the boundary, the detector
spreads between the three boundary macros and detin, and the canceller lies
east of it, beside smspec and under the gateway. The output stage sits at the
east pins, just above the clamp band.
