Nopal-FDE integration notes
===========================

``nopal_fde`` is delivered as a hard block of 2232.00 by 1731.24 um in IHP
SG13G2. It is one flat level with twelve SRAMs, clocked by ``clk`` (150 MHz)
and ``hclk`` (66.7 MHz). The canceller and detector (``u_it``) sit in a band
along the south edge on the switched supply VDD_IT, and the rest of the block
is on VDD. Both supplies are 1.2 V and share VSS. The block holds no power
switch, so VDD_IT is switched outside the chip by a board regulator, under
the control of the chip's power controller through ``pctl_req`` and
``pctl_ack``.

Figures that depend on the layout name the run they come from. The layout of
release 1.7 is route-23 with its ECO round (``runs/route-23.rst``), and its
sign-off figures are those of record-7 in the working tree and of the
release run of release 1.7. The layout of release 1.6 is route-20
(``runs/route-20.rst``), signed off by record-5 and release-10. The layout of releases 1.4 and 1.5 is route-14, built on the netlist of
synth-7, and release 1.5 adds its fill (fill-1). Its sign-off figures are those of the
run record-2, a whole sign-off of the filled layout in the working tree, and
of release-8, ``make signoff`` of the release commit from a clean clone.
Sections that still give an earlier layout's figures say so. Those of
release 1.4 are in ``runs/release-7.rst`` and those of release 1.3 in
``runs/release-6.rst``.


Changes in release 1.7
----------------------

Release 1.7 mends seven function faults at the ports, on a new revision of
every layer at the same grade (150 MHz). The ports, registers, modes and
power states are those of release 1.6, and the locked bench passes bit for
bit. What the chip sees changes in four cases:

- A fall of ``pctl_ack`` in the cycle in which a block was pushed to the
  output stage or a pass-2 sweep started no longer stops the stream until
  ``rst_n``, and after a fall the region powers up again only once the
  equalizer has ended the sweep of the block that the loss cut short and the
  engine has been idle for 256 cycles. With REGION_ON written 0 and 1 at
  once and a controller that acknowledges within a few cycles, the region
  is back about 93 cycles after the fall, against about 47.
- An initialization written while a frame is in progress changes Rp alone:
  the rest of the frame keeps its weights and mu, where release 1.6
  overwrote the weights.
- SIGMA2 is taken when a pilot sweep starts and DELTA and PILOT_BITS when an
  initialization starts, as the interface document says. Release 1.6 used
  a word that landed during the operation from that cycle on.
- A sample with ``s_axis_tuser`` and ``s_axis_tlast`` is a pilot block of
  one sample: INPUT_ERROR is raised once and the next sample starts a new
  block, where release 1.6 discarded the next block.

=============================================  ===================  ===================
Figure                                         Release 1.6          Release 1.7
=============================================  ===================  ===================
setup slack at sign-off, ``func``              +0.295 ns            +0.375 ns
hold slack at sign-off, fast corner            +0.045 ns            +0.063 ns
``SIZE``                                       2228.64 by 1727.46   2232.00 by 1731.24
die area                                       3,849,886 um2        3,864,128 um2
power, ``workload`` run, ``func``, typical     61.65 mW             61.17 mW
energy per block, same run                     837.2 nJ             830.7 nJ
static drop at the workload's power            0.38% VDD,           0.38% VDD,
                                               0.35% VSS,           0.33% VSS,
                                               0.06% VDD_IT         0.06% VDD_IT
=============================================  ===================  ===================

The release 1.7 figures are those of record-7 on route-23 after its ECO
round. The netlist grew by 0.5% in cell area, mostly the 160 flops that hold
the configuration words behind two clock gates of their own, so the outline
grew with it at 52% and 1.3:1:

==========================  ==============================================================
Abstract                    Release 1.7 against release 1.6
==========================  ==============================================================
``SIZE``                    2232.00 by 1731.24 um (was 2228.64 by 1727.46), die area
                            3,864,128 um2 (was 3,849,886)
north pins                  at the same x, y moved up by 3.78 um
east pins                   at the same y, x moved right by 3.36 um
west and south signal pins  unchanged
supply taps                 VDD_IT_south_0 at x = 480.16 um (was 420.16), the others
                            unchanged
switched region             461.16 um high along the south edge (was 464.94)
antenna figures             changed on every pin with the new routing
==========================  ==============================================================

The layout now ends with an ECO round on the routed database, which
repairs setup on the routed extraction to a margin of 0.2 ns for the fill
that is drawn after it (``runs/route-22.rst``); on route-23 it resized one
cell. The six timing models are
written from the filled extraction of the round's layout. The ECO stage for
a change after mask, with the mask comparison, stays as before.


Changes in release 1.6
----------------------

Release 1.6 is a faster grade of the block on a new revision of every
layer: ``clk`` runs at 150 MHz (6.667 ns) at the slow corner, 1.08 V and
125 C, with 5% OCV and a setup uncertainty of 0.200 ns, and carries
8.0 Msymbol/s at one block per 2,400 cycles. The function, ports, modes,
power states, region and scan are those of release 1.5, and the block is
handed over filled as before. Every view is replaced, and the chip must
take the new outline, pin coordinates and supply taps.

=============================================  ===================  ===================
Figure                                         Release 1.5          Release 1.6
=============================================  ===================  ===================
``clk`` period, setup uncertainty              7.5 ns, 0.225 ns     6.667 ns, 0.200 ns
one-period bounds in the SDC (``pctl_req``,    7.5 ns               6.667 ns
``pctl_ack``, ``rst_n``, scan ports, the
``clk`` to ``hclk`` crossings)
setup slack at sign-off, ``func``              +0.380 ns            +0.295 ns
hold slack at sign-off, fast corner            +0.025 ns            +0.045 ns
``SIZE``                                       2213.76 by 1716.12   2228.64 by 1727.46
die area                                       3,799,078 um2        3,849,886 um2
power, ``workload`` run, ``func``, typical     55.49 mW             61.65 mW
energy per block, same run                     847.7 nJ             837.2 nJ
static drop at the workload's power            0.35% VDD,           0.38% VDD,
                                               0.31% VSS            0.35% VSS,
                                                                    0.06% VDD_IT
first decoder word after a data block's last   3,492 cycles         3,493 cycles
sample, least in the ``workload`` run          (26.2 us)            (23.3 us)
=============================================  ===================  ===================

The release 1.6 figures of timing, power and drop are those of record-4
on route-20 (``runs/route-20.rst``, ``runs/energy-1.rst``). The port budgets
stay in ns: the samples keep 3.0 ns outside the block and 3.667 ns inside,
and the decoder port 4.9 ns outside and 1.767 ns inside.

The decoder port leaves through a two-entry register slice. Its outputs come
straight from the port register as before, and ``m_axis_tready`` loads only
that register's enable and the slice's skid flag, so the path from
``m_axis_tready`` no longer reaches the output buffer. The port stays
AXI4-Stream under backpressure, and a word reaches the port two cycles after
the output buffer has taken it, as before. The sample port enters through a
register slice too, so ``s_axis_tready`` now comes from a flop and a sample
is written into its buffer two cycles after its transfer, one more than
before. With both input buffers full the port takes samples 33 and 34 of the
next block before ``s_axis_tready`` falls (``doc/interface.rst``). Through
both slices a data block's first decoder word leaves one cycle later than
in release 1.5, with the decoder always ready.

The outline follows the netlist at 52% and 1.3:1, with the growth factor of
1.06 checked against the growth of the layout stages at the shorter period
(``doc/floorplan.rst``). Every signal pin
keeps its edge, its order and its coordinate along the edge, so the west and
south pins keep their coordinates and the north and east pins move out with
their edges:

==========================  ==============================================================
Abstract                    Release 1.6 against release 1.5
==========================  ==============================================================
``SIZE``                    2228.64 by 1727.46 um (was 2213.76 by 1716.12), die area
                            3,849,886 um2 (was 3,799,078)
north pins                  at the same x, y moved up by 11.34 um
east pins                   at the same y, x moved right by 14.88 um
west and south signal pins  unchanged
supply taps                 VDD_IT_south_1 at x = 900.16 um (was 880.16), the
                            others unchanged
switched region             464.94 um high along the south edge (was 468.72)
antenna figures             changed on every pin with the new routing
==========================  ==============================================================

Each SRAM is clocked about 0.4 ns ahead of the flops that capture its read
data (0.28 to 0.41 ns at the slow corner in route-20, ``doc/clocks.rst``).
This is inside the block and needs nothing from the chip, but the timing
models carry it in the internal paths only, and the clock tree's insertion
delay at the ports is that of the registers, as before.

The six timing models are written from the filled extraction of route-20 at
6.667 ns, and the SDC views carry the new period and bounds. The chip's own
constraints must carry the exceptions of the port table below at the new
period.

The ECO stage, its fill and the mask comparison are those of release 1.5
(ECO rounds, below). No round has been rehearsed on route-20, so the
rehearsals of release 1.5 (``runs/eco-rehearsal-3.rst``) stand for the
stage, not for this layout.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4's layout, every cell, wire and via unchanged,
handed over filled. Its database and ``6_final.def`` are route-14's byte for
byte, and sign-off's frozen check holds every layer to release 1.4's
database, built again from its own commit. The chip replaces only the GDS,
the SPEF at each corner and the six timing models. The LEF, netlist, SDC
views and UPF are unchanged.

The GDS now holds fill in the block's top cell, on the kit's fill datatype
(22): metal fill on Metal1 to Metal5 and TopMetal1, and Activ fill outside
every cell. The Activ fill changes a front-end mask, so release 1.5 is a
revision of Activ and of the metal masks, but not of GatPoly or any other
front-end layer. TopMetal2 gets no fill. The block's own GDS now meets the
kit's density rules, which sign-off checks:

==========  =============  =============  ===============================
Layer       Release 1.4    Release 1.5    Kit's rule over the block
==========  =============  =============  ===============================
Activ       32.63%         36.37%         35% to 55%
Metal1      25.38%         40.86%         35% to 60%
Metal2      13.04%         36.13%         35% to 60%
Metal3      15.09%         35.99%         35% to 60%
Metal4      14.58%         42.09%         35% to 60%
Metal5      9.64%          48.36%         35% to 60%
TopMetal1   23.12%         31.87%         25% to 70%
TopMetal2   33.64%         33.64%         25% to 70%
==========  =============  =============  ===============================

Every window of 800 by 800 um is within 25% to 75% on Metal1 to Metal5, and
within 25% to 65% on Activ (``make density``, fill-1). Each layer's fill
stands inside that layer's obstruction in the abstract, 0.5 um in from its
edge. The ring of 20.16 um inside the outline on Metal1 to TopMetal1, and
the strips along the north and south edges that are open on TopMetal2, are
the chip's. The chip's fill must keep out of each layer's obstruction, as
its router does, and may fill the ring and the strips with the chip's
wires. On the front-end layers the block is filled inside its outline, so
the chip's Activ and GatPoly fill should keep out of the outline.

The fill adds capacitance that sign-off's extraction does not see, because
sign-off extracts the DEF. The project's own extraction with the fill loaded
(``runs/filled-1.rst``) adds 5.4% to the wire capacitance and gives:

=============================================  ===================  ===================
Figure                                         Sign-off, unfilled   With the fill
=============================================  ===================  ===================
setup, ``func``, slow corner                   +0.380 ns            +0.363 ns
setup, ``func_off``, slow corner               +0.395 ns            +0.378 ns
hold, fast corner                              +0.025 ns            +0.039 ns
clock-gating setup and hold                    +4.244, +0.214 ns    +4.153, +0.216 ns
power, ``workload`` run, ``func``              55.49 mW             55.83 mW
power, ``sbs`` run, ``func_off``               37.79 mW             38.06 mW
=============================================  ===================  ===================

The sign-off figures are those of release-8, and the filled ones those of
the same release run's own checks. Without the fill the project's extraction
gives +0.378 ns of setup in ``func``, 2 ps under sign-off's. The timing models and the SPEF of the
hand-off are written from the filled extraction. The fill joins no net, so
the static drop and the antenna ratios are those of release 1.4.

An ECO round now starts from the unfilled database, routes, and draws the
Metal1 to Metal5 fill again with the same stage, taking the TopMetal1 and
Activ fill over from the release's filled GDS (ECO rounds, below).


Changes in release 1.4
----------------------

Release 1.4 is a new revision of every layer. It keeps every port, clock,
mode and register of release 1.3, and every word and cycle on the ports: the
locked testbench passes bit for bit on the RTL, the synthesized netlist and
the final netlist. Banks of registers that are idle for part of each block
are stopped by 28 clock gates of their own, and the engine's two delay-line
SRAMs are written and read only while their stage holds data. The plan of
gates is in the clock plan of the specification (``doc/clocks.rst``).

=============================================  ===========  ===========  =========
Power, typical corner                          Release 1.3  Release 1.4  Run
=============================================  ===========  ===========  =========
``workload`` run, mode ``func``                97.03 mW     55.49 mW     release-7
``sbs`` run, mode ``func_off``, VDD_IT off     80.41 mW     37.79 mW     release-7
=============================================  ===========  ===========  =========

The outline grew with the netlist, which the floorplan sizes at 52% and
1.3:1 as before. Every pin keeps its edge, its order and its position along
the edge, so the west and south pins keep their coordinates and the north
and east pins move out with their edges:

==========================  ==============================================================
Abstract                    Release 1.4 against release 1.3
==========================  ==============================================================
``SIZE``                    2213.76 by 1716.12 um (was 2209.44 by 1712.34), die area
                            3,799,078 um2 (was 3,783,312)
north pins                  at the same x, y moved up by 3.78 um
east pins                   at the same y, x moved right by 4.32 um
west and south pins         unchanged
supply pins                 2 VDD and 2 VSS north and south, 4 VDD_IT south, at the
                            positions of the new supply grid
antenna figures             changed on every pin with the new routing
==========================  ==============================================================

Every view is replaced. The chip takes the GDS, LEF, netlist, SPEF at each
corner, the six Liberty models and the three mode SDC views of release 1.4
from ``make handoff`` at the release commit. The UPF is unchanged.

The gates are ``sg13g2_slgcp_1`` cells (``nopal_clock_gate``), 28 in the RTL
and 130 in the layout, since a bank whose registers spread is driven by
copies of its gate on the same enable. Each has ``scan_en`` as its test
enable, so every gate is open throughout shift, and the region's gate keeps
``scan_mode``. In capture the gates follow their enable flops, which are on
the scan chains like every other register. The chains are the sixteen of
release 1.3 in the same domains: twelve on ``clk`` of 501 or 502 flops, three
on ``clk_it`` of 515 or 516, and one on ``hclk`` of 354. The port budgets and
the constraints are unchanged. The timing models hold ``scan_en`` at 0, as
before, so the gates appear in them only through their clocks.

The spare groups are those of release 1.2 in both domains, 60 always-on and
16 region groups with four spare clamps, and one spare flop on ``hclk``
(``spare_hclk_flop``, with its tie ``spare_hclk_tie``) now stands at the
middle of the register file's ``hclk`` flops, clocked by ``hclk`` and reset by
``hresetn`` as the register file's flops are, on the ``hclk`` chain. A metal fix in
the register file uses it as the groups' flops are used
(``runs/route-14.rst``).


Changes in release 1.3
----------------------

Release 1.3 changes one thing at the ports: every word on ``m_axis_tdata``
lies in -32,767 to +32,767. A symbol-by-symbol decision that release 1.2 sent
as -32,768 (0x8000) is sent as -32,767 (0x8001), and every other word, its
``m_axis_tuser`` and ``m_axis_tlast``, the order and the cycle of every word
stay as they were (``doc/interface.rst``). Only a decision whose sum
saturates low is affected, which takes a ``SIGMA2`` value below 2^17.

The change is a metal-only ECO on the release 1.2 layout. Its cells, fill,
pins, outline and supply grid are those of release 1.2, so the chip keeps
the release 1.2 base layers and top metal:

==========================  ==============================================================
Masks                       Release 1.3 against release 1.2
==========================  ==============================================================
changed                     Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
unchanged                   every base layer, Metal1, TopVia1, TopMetal1, TopVia2,
                            TopMetal2 and every other layer of the GDS
==========================  ==============================================================

The fix sets bit 0 of the equalizer's decision register ``u_eq/dec_data``
where the register's input is 0x8000. It is wired from 16 gates of three
always-on spare groups within 211 um of the register (``spare_50``,
``spare_49`` and ``spare_44``): three nor2, three a21oi, three mux2,
three nand2, two inverters and two o21ai. After the round 57 of the 60
always-on groups and all 16 region groups are unused, the used groups keep
their XOR, buffer, flop and diodes, and the four spare clamps are unused
(``runs/symmetric-range-1.rst``).

The chip replaces these views with those of release 1.3:

==========================  ==============================================================
View                        Change
==========================  ==============================================================
GDS                         Metal2 to Metal5 and Via1 to Via4 around the fix
netlist                     16 spare gates connected, 41 nets rewired, no cell added
SPEF                        the rewired nets and two nets that the router moved
                            (``clknet_leaf_796_clk``, ``scan_en_main_0_634_net``)
Liberty, six models         about 2,450 table values changed, by at most 1.3 ps, from
                            the moved clock leaf
LEF                         unchanged, byte for byte
SDC, UPF                    unchanged
==========================  ==============================================================

The paths from ``m_axis_tready``, the paths to the east port and the read
path of the received-spectrum SRAM pass no gate of the fix, and their slack
is that of release 1.2 within 1 ps. The port budgets are unchanged.


Views
-----

``make handoff`` writes the views into ``build/handoff`` from the finished
layout in ``build/pnr`` and then checks them. ``HANDOFF_FROM`` names another
layout folder. Each view is written in a session of its own, about a minute
in all on two threads. ``manifest.txt`` records the commit, the layout and a
checksum of every view. The file names are set in ``tools/handoff.mk``.

===================================  ==========================================================
File                                 Content
===================================  ==========================================================
nopal_fde.gds                        merged GDS of the final layout, standard cells and SRAMs
                                     included, with the fill in the top cell
nopal_fde.lef                        abstract: outline, pins as placed, supply taps as pins,
                                     obstructions
nopal_fde.v                          final netlist, without filler cells
nopal_fde_<mode>.sdc                 constraints of ``func``, ``func_off`` and ``shift``,
                                     resolved on the final netlist
nopal_fde_<corner>.spef              parasitics of the final layout with its fill at each
                                     corner
nopal_fde_<state>_<corner>.lib       timing model for the power states ``func`` and
                                     ``func_off`` at each corner
nopal_fde.upf                        power intent, a copy of ``flow/nopal_fde.upf``
===================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no SRAM view at -40 C, so the fast corner
reads the SRAMs at ``fast_1p32V_m55C``.

Each mode belongs to one power state, and the two functional modes have a timing model
at each corner:

============  ===========  ================================  ========================================
Mode          Power state  Constraints                       Timing model
============  ===========  ================================  ========================================
``func``      func         ``nopal_fde_func.sdc``            ``nopal_fde_func_<corner>.lib``
``func_off``  func_off     ``nopal_fde_func_off.sdc``        ``nopal_fde_func_off_<corner>.lib``
``shift``     func         ``nopal_fde_shift.sdc``           none, the final netlist with its SPEF
============  ===========  ================================  ========================================

The chip uses the ``func`` model while VDD_IT is on and the ``func_off``
model while it is off. Both models hold ``scan_mode`` and ``scan_en`` at 0,
so they carry no shift arcs. Scan shift is timed at chip level on the final
netlist with the SPEF of the corner and ``nopal_fde_shift.sdc``.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written with a single corner loaded. A trial that wrote
the fast view with the slow and fast corners loaded together gave it the slow
corner's minimum period (6.807 ns against 2.926 ns). The views are written
from copies of the committed constraints without ``set_driving_cell``, which
``make handoff`` derives in ``build/handoff/model_constraints``, because a
driving cell would be counted into every input arc. The clock is propagated,
so every arc includes the block's clock tree, and the clock inputs carry that
tree as clock tree paths.

The model sessions time the inputs of a cell that carry one signal, such as a
port and its complement on one AOI cell, one at a time, as sign-off does.
Timed as switching together, such a pair passes through the cell faster. On
the first read-back of this netlist's views that made the hold requirement of
``s_axis_tlast`` more pessimistic than flat timing by more than the check's
limit of 15 ps.

The model leaves out path exceptions that are given with ``-to`` or
``-through``, and keeps only clocked arcs for the asynchronous ports. The chip
constraints must therefore carry the port exceptions listed under Ports and
budgets.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is extracted once with the platform's nominal rules and the
technology LEF's layer resistances, as the sign-off command extracts it, with
the fill of the GDS loaded as floating metal into a scratch copy of the
database (``make fill-extract``). The slow corner takes that wire capacitance
12% up and the fast corner 12% down, and the typical corner takes it as
extracted. The fill adds 5.4% to the wire capacitance
(``runs/filled-1.rst``). The SDC files are written by the timer after it has
read each mode's committed constraints on the routed design. They need no project script, and their port delays refer to a
register clock pin near the mean clock arrival, as the committed constraints
set them. They serve for timing the final netlist with its SPEF.

Abstract
~~~~~~~~

The abstract closes the block on every layer that it uses, Metal1 to
TopMetal2, except for a band of 20.16 um along the die edge. That band is the
narrowest margin between the die and the core, and its shapes are kept in
detail, so the pins, their stubs and the tap ends stay open. It holds 175
signal pins and the 12 supply taps. Signal pins lie on Metal5 on the west and
east edges and on Metal4 on the north edge, and the south edge has no signal
pin.

Committed views
~~~~~~~~~~~~~~~

The abstract and the six timing models are committed under ``views/``. They
are generated files, written by ``make handoff`` from the release layout, and
are replaced whenever the release layout changes. The GDS, netlist and SPEF
are too large to commit, and the SDC files follow from the committed
constraints, so a release copies the whole of ``build/handoff`` with its
manifest.


Checks of the views
-------------------

``make handoff-check`` reads every view back in the open timer and KLayout
rather than in the tool that wrote them. For each power state at each corner,
and for ``shift`` at the slow corner, it first times the final netlist flat
with that corner's SPEF and the mode's constraints without
``set_driving_cell``, and fails on a driven net with loads but no parasitics.
It then loads the three models of the state as corners, instantiates the
block with the netlist's ports, applies the mode's clocks, uncertainty,
derates and loads, and compares port by port: the setup and hold requirement
of every input at its capturing clock and the late and early clock-to-output
of every output. A model figure may be at most 2 ps optimistic and 15 ps
pessimistic against the flat one. Ports under ``set_max_delay`` alone and
untimed ports (held by case analysis, constant or unread) are left out and
counted.

The check also compares the LEF with the netlist's ports (every pin on the
outline, obstructions on every layer, 8 power and 4 ground taps), the UPF
with the power states (VDD_IT off only in ``func_off``, every tap a supply
port), the GDS with the LEF (one top cell, the same outline, a label for every
pin), and the manifest with the files. ``make handoff-check-damaged`` runs it
on two damaged copies, one with the arcs of ``m_axis_tdata[0]`` in the slow
``func`` model scaled by 0.8 and one with ``s_axis_tdata[0]`` dropped from the
LEF, and passes only if both fail.

The setup and hold arcs of the models include the block's 5% derate but not
its clock uncertainty, and the clock-to-output arcs carry no derate, so the
chip applies its own derate and uncertainty on top of them.

On the hand-off of route-14 with its fill (``make handoff-update`` for
release 1.5) the check compared 262 figures at each corner and power state,
with the same extremes in ``func`` and ``func_off``:

================  =====================  =====================  ========================
Corner            Most optimistic (ps)   Most pessimistic (ps)  Ports
================  =====================  =====================  ========================
slow_1p08V_125C   -0.8                   +2.9                   hold s_axis_tdata[7],
                                                                late hrdata[1]
typ_1p20V_25C     -0.2                   +2.4                   hold htrans[1],
                                                                setup hready
fast_1p32V_m40C   -0.3                   +2.3                   setup s_axis_tdata[20],
                                                                setup hwrite
================  =====================  =====================  ========================

In ``func`` 35 figures and in ``func_off`` 32 are under ``set_max_delay``
(``pctl_req``, ``pctl_ack``, ``rst_n`` and the scan ports) and were left out.


Power domains
-------------

=========  =======  ======================  ==========================================
Domain     Supply   Elements                Content
=========  =======  ======================  ==========================================
PD_TOP     VDD      the whole block but     input, engine, estimator, equalizer,
                    ``u_it``                sequencer, registers, output, clamps,
                                            seven SRAMs
PD_IT      VDD_IT   ``u_it``                canceller, detector, five SRAMs
=========  =======  ======================  ==========================================

The UPF names the supply ports VDD, VDD_IT and VSS and two power states.

========  ===  ======  ===  ==============================================
State     VDD  VDD_IT  VSS  Use
========  ===  ======  ===  ==============================================
func      ON   ON      0 V  iterative detection
func_off  ON   OFF     0 V  symbol-by-symbol decisions, region powered off
========  ===  ======  ===  ==============================================

Isolation is built into the RTL. Every signal leaving the region passes an
AND clamp in ``u_iso`` on the always-on side. The clamps are driven by
``iso_en_n`` from ``u_seq`` and hold their outputs at 0 while it is low. The
UPF maps its isolation strategy onto these cells, and no tool may add
isolation of its own. The final netlist holds 137 clamps, all
``sg13g2_and2_1``: 134 from the RTL and three on the region's scan outputs,
added when the chains are stitched. The layout holds every clamp against
resizing and remapping. Both supplies are 1.2 V, so there are no level
shifters. Every region flop whose output leaves the region is reset by the
region reset, and the always-on registers behind the clamps load only on a
clamped valid. No port connects to the region directly, so every signal pin
is related to VDD and VSS and keeps its function with VDD_IT off.


Power sequencing
----------------

The power controller answers a level handshake. It switches VDD_IT on after
``pctl_req`` rises and raises ``pctl_ack`` once the rail has settled. It
removes VDD_IT after ``pctl_req`` falls and lowers ``pctl_ack`` once the rail
is off. The controller must synchronize ``pctl_req``, which is driven from a
``clk`` flop, and ``pctl_ack`` is synchronized inside the block by two flops. The sequencer therefore acts on a change of ``pctl_ack`` at the third
``clk`` edge after it, and every output of the sequencer changes at a ``clk``
edge.

Software starts a power-up by writing REGION_ON to 1 and a power-down by
writing it to 0 (interface specification, Registers). The sequencer steps
through the states below. The region clock is ``clk_it`` from the gate
``u_seq/u_it_gate/u_icg``, the region reset is active low, and the clamps are
open while ``iso_en_n`` is high.

=============  =======  ============  ======  ============  =============================================
Step           Region   Region reset  Clamps  ``pctl_req``  Leaves when
               clock
=============  =======  ============  ======  ============  =============================================
off            stopped  asserted      closed  0             REGION_ON is 1 and ``pctl_ack`` is seen low
wait for ack   stopped  asserted      closed  1             ``pctl_ack`` is seen high
clock on       running  asserted      closed  1             after 8 cycles
release        running  released      closed  1             after 4 cycles
on             running  released      open    1             REGION_ON is 0
drain          running  released      open    1             the output has taken the last iterative block
clock off      stopped  released      open    1             after 1 cycle
clamp          stopped  released      closed  1             after 1 cycle
reset          stopped  asserted      closed  1             after 1 cycle
wait for off   stopped  asserted      closed  0             ``pctl_ack`` is seen low, then off
=============  =======  ============  ======  ============  =============================================

The gate passes its first clock edge one cycle after it is enabled, so the
region flops see 8 clock edges with the reset asserted and 4 with it
released before the clamps open. The clamps open 15 ``clk`` cycles after
``pctl_ack`` rises. The isolation run shows this on the final netlist of
route-13, with the rail on at cycle 1,517 and the clamps open at cycle 1,532.
REGION_STATE reads 0 in the off step, 1 from the wait for ``pctl_ack`` to the
release, 2 when on and 3 from the drain to the wait for off. POWER_UP_DONE is
raised on entering the on step and POWER_DOWN_DONE on returning to off from
the wait for off.

VDD_IT must not fall while ``pctl_req`` is high. If ``pctl_ack`` falls in any
step from clock on to reset, the sequencer goes to off at once, with the
region clock stopped, the clamps closed, the region reset asserted and
``pctl_req`` low at the same edge. It raises ACK_FALL, completes the
iterative blocks in flight with zero words, and stays off until REGION_ON has
been written 0 and then 1 again and the equalizer sweep of the block that the
loss cut short has ended. A reset of ``clk`` takes the sequencer to
off as well, so the controller then removes VDD_IT. The synchronized
``pctl_ack`` reads high for the first two cycles after that reset, so a new
request waits for a real low from the controller. The input and output
streams never stop for a power change.

In scan mode (``scan_mode`` high) the clamps and the region clock gate are
open, the region reset follows ``rst_n``, ``pctl_req`` is held high and
``pctl_ack`` is ignored, so VDD_IT must stay on throughout test.


Supply taps and grid
--------------------

The only supply pins are twelve taps, each a piece of a TopMetal1 strap
10 um deep at the die edge. Each tap is a pin of its own in the LEF, the
Liberty and the GDS labels, and the chip connects it to the supply net in the
table. VSS is one net in metal inside the block, joining both domains.

==============  ======  =====  =======  ==========  =========
Pin             Net     Edge   x (um)   Width (um)  Layer
==============  ======  =====  =======  ==========  =========
VDD_north_0     VDD     north  760.16   8           TopMetal1
VDD_north_1     VDD     north  1480.16  8           TopMetal1
VSS_north_0     VSS     north  780.16   8           TopMetal1
VSS_north_1     VSS     north  1500.16  8           TopMetal1
VDD_south_0     VDD     south  760.16   24          TopMetal1
VDD_south_1     VDD     south  1480.16  24          TopMetal1
VSS_south_0     VSS     south  780.16   8           TopMetal1
VSS_south_1     VSS     south  1500.16  8           TopMetal1
VDD_IT_south_0  VDD_IT  south  420.16   8           TopMetal1
VDD_IT_south_1  VDD_IT  south  900.16   8           TopMetal1
VDD_IT_south_2  VDD_IT  south  1360.16  8           TopMetal1
VDD_IT_south_3  VDD_IT  south  1780.16  8           TopMetal1
==============  ======  =====  =======  ==========  =========

The x figures are the strap centre lines, from the abstract of route-14. The
taps follow the die width, so a new outline can move them. Against release
1.2 the third VDD_IT tap moved from 1300.16 to 1360.16 um with the grid of
release 1.4, while the other taps stayed. The south VDD
taps are wider because their straps are the only path from the south edge
across the region to the always-on grid.

The block's grid has these layers, and both top metals cover the whole outline:

=================  ==========  ==================  ===================================
Layer              Direction   Width, pitch (um)   Use
=================  ==========  ==================  ===================================
Metal1             horizontal  0.44, one row       cell rails
Metal5             horizontal  2.0, 15             straps over each flat SRAM
TopMetal1          vertical    8.0, 80             main straps, and 40 um pitch over
                                                   the upright SRAMs
TopMetal2          horizontal  14.0, 80            main straps
=================  ==========  ==================  ===================================

Routing and blockages
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5 inside the block, and TopMetal1 and
TopMetal2 carry its grid. The abstract obstructs every layer from Metal1 to
TopMetal2 over the block apart from the 20.16 um edge band, so the chip can
neither route over the block nor run its own straps across it. Chip wires
reach the signal pins from outside the die on the pin's own layer, and chip
straps reach the taps on TopMetal1 from the north and south. The pins stand
in these windows:

======================================================  =====  =========  ===============================
Ports                                                   Edge   Layer      Window (um from the die origin)
======================================================  =====  =========  ===============================
clk, rst_n, s_axis_*, pctl_req, pctl_ack, scan_*        west   Metal5     y 620.18 to 1679.66
m_axis_*                                                east   Metal5     y 531.40 to 791.40
hclk, hresetn, AHB-Lite ports, irq                      north  Metal4     x 138.94 to 338.94
======================================================  =====  =========  ===============================

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2% of the supply at 1.25 times the
workload's power. The drop is proportional to the current, so this is 1.6%
(19.2 mV) at the workload's power, which is the limit that sign-off applies.
Sign-off judges each net with ideal supplies at its taps, so the figures below
are the block's own share. The chip's grid up to the taps adds its drop on
top. If the chip holds the block's cells to the same 2% at 1.25 times the
power (24 mV), the last column is what remains for the chip's grid.

========  ======  ======  =======  ==========  ==========  ===============  ===========  ===========  ============
State     Net     Power   Current  Worst drop  Worst drop  Worst drop at    At 1.25 x    At 1.25 x    Left for the
                  (mW)    (mA)     (mV)        (%)         (um)             power (mV)   power (%)    chip (mV)
========  ======  ======  =======  ==========  ==========  ===============  ===========  ===========  ============
func      VDD     44.3    36.9     4.21        0.35        1200.8, 623.6    5.26         0.44         18.7
func      VSS     55.5    46.3     3.72        0.31        147.4, 1118.9    4.65         0.39         19.4
func      VDD_IT  11.2    9.3      0.66        0.05        1101.1, 351.5    0.82         0.07         23.2
func_off  VDD     37.8    31.5     3.35        0.28        1016.6, 638.3    4.19         0.35         19.8
func_off  VSS     37.8    31.5     2.91        0.24        147.4, 1118.9    3.64         0.30         20.4
func_off  VDD_IT  0.018   0.015    0.005       0.00        1108.8, 480.1    0.006        0.00         24.0
shift     VDD     21.8    18.2     1.96        0.16        not reported     2.45         0.20         21.6
shift     VSS     28.4    23.7     1.85        0.15        not reported     2.31         0.19         21.7
shift     VDD_IT  6.5     5.4      0.36        0.03        not reported     0.45         0.04         23.5
========  ======  ======  =======  ==========  ==========  ===============  ===========  ===========  ============

The ``func`` figures are those of the whole sign-off run record-2 on route-14
with its fill, at the workload's power of 55.5 mW (bench run ``workload``,
the two-pass case, mode ``func``, typical corner). The fill joins no net, and
the drop is taken on the database, so they equal release 1.4's. The
``func_off`` figures come from ``make power-off`` on the same layout
(power-off-5, ``-D power_mode=func_off -D power_workload=test=sbs``), at the
37.8 mW of the symbol-by-symbol bench run ``sbs`` with VDD_IT off. VSS
carries the current of both supplies.

Sign-off takes no drop in mode ``shift``, because the bench has no workload in
that mode. The ``shift`` figures come from the project's own check ``make
shift-drop`` on route-14 in release-7 (``doc/verification.rst``,
``runs/shift-drop-1.rst``), which gives the drop as a share of the supply
and not its place.
Its activity is that of a shift run of the final netlist with the delays of
the typical corner, at 50 ns on both clocks, with a pseudo-random stream in
every chain. Half of the scan flops toggle in each shift cycle, and every SRAM
is clocked and reads or writes at random, because scan mode neither stops
their clocks nor holds their enables. Shift draws 28.4 mW, about half of
the workload's power, so its drop is the lowest of the three states.


Ports and budgets
-----------------

The budgets are the external delays of the committed constraints, measured
against the mean clock arrival at the block's registers. Every input is
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF at sign-off.
The ports and their meaning are given in the interface specification.

========================  =====  =====  ====================  ====================
Ports                     Edge   Clock  External delay, max   External delay, min
                                        (ns)                  (ns)
========================  =====  =====  ====================  ====================
``s_axis_*``              west   clk    3.0                   0.0
``m_axis_*``              east   clk    4.9                   0.0
AHB-Lite and ``irq``      north  hclk   7.5                   0.0
every port in shift mode         shift  10.0                  0.0
========================  =====  =====  ====================  ====================

The timing models time the ports below as ordinary clocked pins, so the chip
constraints must carry the exceptions that the committed constraints give
them:

==========================  ========================================================
Ports                       Constraint
==========================  ========================================================
``pctl_req``                a level of the power handshake, maximum delay 6.667 ns to
                            the port without clock latency, no hold check
``pctl_ack`` and ``rst_n``  asynchronous, maximum delay 6.667 ns from the port
                            without clock latency, no hold check
``scan_in``, ``scan_out``   in ``func`` and ``func_off``, maximum delay 6.667 ns
                            without clock latency and no hold check, since the
                            chains shift only with ``scan_en`` high
==========================  ========================================================

The block has three timing sources that are asynchronous to each other:

=======================  ===========================================================
Source                   Relation to the block
=======================  ===========================================================
``clk``                  data path, sequencer and region, 6.667 ns
``hclk``                 AHB-Lite slave and registers, 15 ns, with no phase or
                         frequency relation to ``clk``
power controller         any clock or none. ``pctl_ack`` is synchronized into
                         ``clk``, and the controller must synchronize
                         ``pctl_req``
=======================  ===========================================================

``rst_n`` is asserted asynchronously and released inside through two flops on
``clk``. ``hresetn`` is timed as an ``hclk`` input and must be released
synchronously to ``hclk``.

Clocks
------

=========  ==========  ======  ===================================================
Clock      Period, ns  Edge    Use
=========  ==========  ======  ===================================================
``clk``    6.667       west    data path, sequencer, and the region through the
                               gate ``u_seq/u_it_gate/u_icg`` (``clk_it``)
``hclk``   15.0        north   AHB-Lite slave and registers, asynchronous to ``clk``
shift      50.0                both clock ports in scan shift
=========  ==========  ======  ===================================================

Every crossing between ``clk`` and ``hclk`` is synchronized inside the
block, so the chip needs no relation between the two clocks. The timing
models carry the insertion delay of each tree as its clock tree path. At a
clock slew of 0 the ``func`` models of route-13 give these spans for a
rising edge:

=========  ===============  ===============  ===============
Clock      slow (ns)        typical (ns)     fast (ns)
=========  ===============  ===============  ===============
``clk``    1.603 to 1.708   1.013 to 1.084   0.674 to 0.732
``hclk``   0.527 to 0.547   0.337 to 0.352   0.234 to 0.246
=========  ===============  ===============  ===============


Modes
-----

=============  ===============  =============  =========================================
Mode           ``scan_mode``    ``scan_en``    Notes
=============  ===============  =============  =========================================
``func``       0                0              region on
``func_off``   0                0              clamps closed and region clock stopped,
                                               only always-on logic is timed
``shift``      1                1              both clocks at 50 ns, both supplies on
=============  ===============  =============  =========================================

The chip holds ``scan_mode`` and ``scan_en`` low in functional operation. No
mode times a capture cycle (``scan_mode`` high with ``scan_en`` low).


Scan
----

The block is full scan, with 16 chains between ``scan_in[n]`` and
``scan_out[n]`` on the west edge. Each chain holds flops of one clock and one
power domain. ``scan_en`` is buffered to every scan flop, and ``scan_mode``
opens the clamps, the region clock gate and the reset bypasses.

====================================  ========  ================  ======
Chains                                Clock     Domain            Length
====================================  ========  ================  ======
0 to 11                               clk       always-on (VDD)   501, 502
12, 13                                clk_it    region (VDD_IT)   516
14                                    clk_it    region (VDD_IT)   515
15                                    hclk      always-on (VDD)   354
====================================  ========  ================  ======

The lengths are those of the chain table of route-14 (``5_stitch.chains`` and
``reports/scan_chains.txt``). The chains hold 7,916 flops, 7,839 of the
function and 77 spare flops (60 on ``clk``, 16 on ``clk_it`` and the one on
``hclk``), and a full load takes 516 shifts. The registers behind the bank
gates sit on the chains of the clock above their gate, and every bank gate
is open while ``scan_en`` is high.
Chains 12 to 14 shift on ``clk_it``, which is ``clk`` through the region
gate, and leave the region through clamps of their own, which hold
``scan_out[12]`` to ``scan_out[14]`` low while the region is off. Chain 15
holds the ``hclk`` flops of ``u_regs``, so no chain crosses between the two
clocks.

While the chains shift, the chip must hold these values:

======================  ====================================================================
Pin or supply           During shift
======================  ====================================================================
``scan_mode``           1
``scan_en``             1
``clk``, ``hclk``       50 ns (20 MHz) on both ports, in phase
``rst_n``, ``hresetn``  1, because an asserted reset clears the chains (scan mode passes
                        ``rst_n`` past the reset synchronizers and to the region reset)
VDD_IT                  on, since ``pctl_req`` is held high and ``pctl_ack`` is ignored
======================  ====================================================================

Outside scan mode each ``scan_out`` follows the last flop of its chain and
has no defined value.


SRAM test pins
--------------

The SRAMs are the kit's macros with a BIST port. The wrappers in
``rtl/nopal_sram_*.sv`` tie every test pin, so the arrays have no test access
from the block's ports and are reached only through the functional paths.
The scan chains end at the capture flops on the macro pins. In the final
netlist the constants are driven by ``sg13g2_tielo`` and ``sg13g2_tiehi``
cells.

==========  ==========================================================================
Tied to     Pins
==========  ==========================================================================
0           ``A_BIST_EN`` and ``B_BIST_EN``, so the BIST port is never selected, and
            the other BIST inputs (``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
            ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``)
1           ``A_DLY`` and ``B_DLY``
all ones    ``A_BM`` and ``B_BM``, except ``A_BM`` of chest, which takes the
            estimator's write mask
0           ``A_REN`` of the two-port macros, whose port A only writes (``A_DOUT``
            is left open), and ``B_WEN`` and ``B_DIN``, since port B only reads
==========  ==========================================================================


Metal density and antennas
--------------------------

Sign-off's DRC runs the kit's density rules on the block's filled GDS. ``make
density`` gives the figures for these notes with ``scripts/density.py`` and
writes ``reports/density.txt`` in the layout folder. ``DENSITY_GDS`` names
another GDS. A layer counts its drawing and fill shapes less its slits,
SRAMs included, over the top cell's die outline, and Activ also its datatype
20 as the kit's deck does. The layer numbers are read from the kit's layer
map and the rule values from the kit's DRC rule files, which the kit's
density deck reads as well. The windows are 800 by 800 um stepped by 400 um,
laid once from the lower-left and once from the upper-right corner of the
outline, so windows reach every edge (48 windows on this outline). The
script also gives the share of the outline that the abstract obstructs on
each layer. It judges nothing and ends with exit code 2 only when the GDS
cannot be measured (a wrong top cell, a GDS without outline or layer, a
missing kit file). It runs about two minutes on four threads.

=========  =========  ==========  ==============  ==============  ============
Layer      Density    Fill        Lowest window   Highest window  Obstructed
                      (um2)
=========  =========  ==========  ==============  ==============  ============
Activ      36.37%     142,373     32.48%          38.19%          not in the
                                                                  abstract
GatPoly    23.74%     none        not judged      not judged      not in the
                                                                  abstract
Metal1     40.86%     587,944     37.75%          47.88%          95.87%
Metal2     36.13%     877,375     29.64%          48.38%          95.94%
Metal3     35.99%     793,837     28.71%          47.32%          95.92%
Metal4     42.09%     1,045,100   33.67%          49.91%          96.17%
Metal5     48.36%     1,470,700   36.36%          54.06%          95.94%
TopMetal1  31.87%     332,625     not judged      not judged      95.96%
TopMetal2  33.64%     none        not judged      not judged      93.48%
=========  =========  ==========  ==============  ==============  ============

The figures are those of ``make density`` on the filled GDS of route-14
(fill-1, and again in release-8). Every layer and window is within the
kit's limits, which ``doc/floorplan.rst`` lists with the fill's patterns and
keep-outs. Without the fill, Activ and Metal1 to Metal5 and TopMetal1 were
under their minimum, every window of Metal2 to Metal5 under 25%, and 8 of
Metal1's (``runs/fill-1.rst``).

The router repairs antennas against the rules of its own view, and the
sign-off antenna check reads that view. The kit's KLayout antenna deck counts
a driver as protection even where only a higher metal joins it to the gate,
so ``make antenna-margin`` derives a stricter copy of the deck at run time,
which counts a diode only for its own net, and lowers its Ant.b limit to 50
so that every net from that ratio on is reported. The report is then held to
a highest cumulative ratio under 180, against the kit's 200. The routing
stage gives the margin: after detailed routing it adds a diode to every net
above 85% of the limit by the router's own ratio, which equalled the deck's
on route-10 and route-13.

=====================================  ======================================  ===========
Antenna check                          Result                                  Run
=====================================  ======================================  ===========
sign-off antenna check                 0 nets break an antenna rule            record-2
``make antenna-margin``                highest ratio 169.1, 29 nets above      release-7
                                       150, none at 180 or more
=====================================  ======================================  ===========

On route-10, before the margin, the same run found a highest ratio of 199.7
and 13 nets at 180 or more.

The block's own nets need no diodes from the chip. The abstract's pins carry
antenna figures (``ANTENNAGATEAREA`` on the inputs, ``ANTENNAPARTIALMETALAREA``
and the model ``OXIDE1``), so the chip's router counts the block's gates and
metal on each pin when it repairs its own wires into the block.


Isolation run
-------------

The isolation run is delivered with the block and proves the power intent on
a netlist. It simulates the whole block at gate level with the kit's cell and
SRAM models, processes the workload case and cycles VDD_IT in mid-stream
through the real ``pctl_req`` and ``pctl_ack`` handshake. While the rail is
off every region flop, latch and SRAM word is forced unknown. The run passes
only if no unknown reaches an always-on flop or an output port, the region's
scan outputs stay low while the rail is off, and the first iterative block
after power-up is bit-exact against the reference model. The testbench is in
``tests/isolation`` and the targets in ``tools/checks.mk``.

.. code-block:: text

   make isolation ISOLATION_NETLIST=build/pnr/6_final.v

``ISOLATION_NETLIST`` defaults to the synthesized netlist, and ``make
signoff`` runs the target on the release netlist. A run on a routed netlist
takes about 5 minutes on one core. ``make isolation-faults`` injects a broken
clamp, a late region reset, a changed sample and a broken scan clamp, and
fails if any of these runs passes.

On the final netlist of route-13 the run passed all eight items:

.. code-block:: text

   PASS first iterative block after power-up (data block 2) is bit-exact
   PASS region rail cycled off and on in mid-stream (1 offs, 2 ons)
   PASS region boundary unknown while the rail was off (590 of 590 cycles)
   PASS region scan outputs low while the rail was off (0 of 590 cycles wrong, 3 clamps)
   PASS power events without ACK_FALL (IRQ_STATUS 0x00000038)
   PASS no unknown reached an always-on flop (6341 flop outputs, 0 clock edges with a leak)
   PASS no unknown on an output port (0 clock edges with one)
   PASS every output block bit-exact (2 iterative, 1 symbol-by-symbol, 0 wrong)
   8 passed, 0 failed


Sign-off
--------

The block is judged by the sign-off command in the three modes at the slow
and fast corners, with extracted parasitics and 5% OCV. ``make signoff``
rebuilds the layout, fills it, builds release 1.4 again for the frozen
check, runs the command whole and then the project's own checks. It passes
only on the verdict SIGNOFF PASS and a pass of every own check. The README
gives the state of the last whole run, and the block is not signed off until
that run passes.

=========================  =================================================================
Judged by                  Items
=========================  =================================================================
sign-off command           function, equivalence, crossings, timing, electrical rules,
                           placement, routing, grid, static drop, antennas, DRC and LVS
``make scan-sim``          scan shift through every chain of the stitched netlist
``make isolation``         power cycling of the region on the final netlist, no unknown
                           reaching always-on logic, first block after power-up exact
``make reset-check``       no control output unknown after reset
``make fill-check``        every fill shape inside its layer's obstruction, none in an
                           SRAM or on TopMetal2, and the check failing on a moved shape
``make filled-timing``     setup, hold and clock-gating slack with the fill's parasitics
                           in every mode and corner
``make filled-power``      power with the fill's parasitics in ``func`` and
                           ``func_off``, under 58.3 and 39.7 mW
``make antenna-margin``    highest antenna ratio of the final GDS by a stricter copy of
                           the kit's deck, under 180
``make shift-drop``        static drop of each net in scan shift, from a shift simulation
                           of the final netlist with delays
``make utilization``       utilization of the routed layout within 51 to 53%, and its
                           aspect ratio
floorplan check            supply of each cell against its domain
``make handoff-check``     pins and arcs of the views
=========================  =================================================================

The sign-off command does not judge the UPF, the supply of each cell,
missing clamps, behaviour and leakage with VDD_IT off, timing and power with
the fill, or the drop in mode shift. It judges density with the kit's rules
since release 1.5, and ``make density`` gives the figures.
These rest on the project's own checks above, which ``make signoff`` runs
after the sign-off command.

==================================  ================================  =========
Sign-off figure                     Value                             Run
==================================  ================================  =========
Verdict                             SIGNOFF PASS with ``--release``,  release-8
                                    32 checks passed; record-2: 30
                                    passed, drc failed on the first
                                    fill's spacing
Setup slack, slow corner            +0.380 ns (func), +0.395 ns       record-2
                                    (func_off), +34.73 ns (shift)
Hold slack, worst                   +0.025 ns (func and shift,        record-2
                                    fast), +0.025 ns (func_off)
Workload power, typical corner      55.5 mW                           record-2
Clock and sequential power          11.1 mW and 25.6 mW               record-2
DRC findings                        0 on the filled GDS, with the     release-8,
                                    kit's density rules, and with     drc-1
                                    its extra rules too
LVS                                 clean, on the filled GDS          release-8
Frozen layout                       22 items, every layer of          release-8
                                    release 1.4's database
Die area                            3,799,078 um2                     record-2
==================================  ================================  =========

record-2 is a whole run of the sign-off command on route-14 with its fill
(``signoff run signoff/nopal_fde.toml --record``), made in the working tree
with the configuration and fill that commit 2843958 then landed, with the
kit's extra DRC rules, and not as a release run.
The checks levels and faults did not apply. Its drc found 104 pairs of fill
shapes closer than the kit's fill spacing on Metal2 to Metal5, in the kit's
extra rules, and passed every other rule; the fill stage was corrected, and
drc-1 ran the drc check alone on the corrected fill, with the kit's
density and extra rules, and passed (``runs/fill-1.rst``). Its timing and power are those of the unfilled DEF, and ``runs/filled-1.rst`` gives them with the fill. The
worst setup path runs from ``m_axis_tready`` into the output buffer's count,
and the worst hold paths at the fast corner end at the data inputs of the
detector's input SRAM and the input SRAM ``u_in1``. The release run of
release 1.5 and the project's own checks on its outputs are recorded in
``runs/release-8.rst``.


ECO rounds
----------

An ECO round changes the routed layout in place and routes again only what the
change touched. ``make eco PNR_ECO_EDITS=FILE`` reads ``6_final.odb`` with the
SPEF of both corners and sources the edit file, a Tcl file of the router's
commands and odb calls that may use ``$block``. Without an edit file the round
repairs setup and hold instead. The round writes its files beside the final
layout:

==============================  ==============================================================
File                            Content
==============================  ==============================================================
``6_1_eco.odb``, ``.def``       database and DEF after the round, written before extraction
``6_1_eco.v``                   netlist without fill cells
``6_1_eco_<corner>.spef``       parasitics of the round at the slow and the fast corner
``6_1_eco.gds``                 GDS merged from ``6_1_eco.def`` in the layout folder, as
                                ``6_final.gds`` is
``reports/eco.txt``             slack of every mode before and after, cells changed, nets
                                rewired and moved, router violations and antenna nets
``reports/eco_nets.txt``        each rewired net and each net that the router moved, marked
                                signal or clock
``reports/eco_drc.rpt``         violations left by the detailed router
``reports/eco_antenna.txt``     antenna report after the detailed route
==============================  ==============================================================

Cells that the edits add, resize or move are legalized with every other cell
locked, and the fill is placed again around them. Every net whose pins
changed, or one of whose cells moved, loses its wires and is routed again by
the incremental global route and the detailed router. A round whose edits
change no cell is metal-only. Cells and fill then stay where they are, and the
detailed router cures antennas with metal alone, so that it adds no diode.

The router may also move wires of nets that the round did not touch, clock
nets included. The shapes of every signal and clock net are compared before
and after the round, and each net that changed without being rewired is
listed as moved. Slack is reported in ``func``, ``func_off`` and ``shift``,
setup at the slow corner and hold at both, on the routed layout's SPEF before
the round and on the round's own extraction after it.

The round fails when the detailed route leaves a violation or
``check_antennas`` finds a net. It then writes ``6_1_eco_failed.odb`` and
``6_1_eco_failed.def`` for inspection, and none of the files above.

Fill and masks
~~~~~~~~~~~~~~

The fill lives in the GDS alone, so the router does not see it, and the
round starts from the unfilled database as before. After the round's GDS is
streamed, ``make fill`` with ``PNR_ECO_EDITS`` set draws the Metal1 to Metal5
fill of ``6_1_eco_filled.gds`` again around the new wires, and takes the
TopMetal1 and Activ fill over unchanged from ``6_final_filled.gds``, since
the round changes neither layer. ``make mask-diff`` then compares the
round's filled GDS with the release's and allows changes only on the
drawing and fill datatypes of Metal1 to Metal5 and on Via1 to Via4, so
TopMetal1 and TopMetal2, drawing and fill, the Activ fill and every
front-end layer stay as released. ``make mask-diff-negative`` leaves
Metal3's fill off the allowed list and must fail. The round's timing and
power with the fill come from ``make fill-extract filled-timing
filled-power`` on the round's stem, and its hand-off from ``make handoff``.
``runs/eco-rehearsal-3.rst`` records a spare round rehearsed on a copy of the
filled release layout, with drc (density rules included), lvs and the mask
comparison, and ``runs/eco-rehearsal-2.rst`` the same round on the first
fill.

Metal fixes on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release layout holds groups of spare cells in a regular array, 60 on VDD
(``spare_<n>_*``) and 16 in the region on VDD_IT (``u_it/spare_<n>_*``). Each
group holds two inverters, a nand2, nor2, a21oi, o21ai, mux2, xor2 and buffer,
two antenna diodes, a scan flop and three tie-low cells. The gates are placed
firm and marked dont_touch, with their inputs on the tie cells and their
outputs open. Every standard-cell row has a group within about 200 um (186 um
always-on and 208 um in the region at the farthest point, next to the
gateway), and no group stands in a macro channel, in the clamp band or under
the gateway. Four spare clamps of the clamp's own cell
(``u_iso/spare_clamp_0`` to ``3``, ``sg13g2_and2_1``) stand in the clamp band
with a tie of their own, for a clamp added in metal. In all the spares are
905 cells and 10,494 um2 on VDD and 240 cells and 2,787 um2 on VDD_IT
(diodes left out of the area), 1.23% and 1.55% of each domain's cells
(route-13).

The spare flop of a group is not held. It is clocked by its domain's
free-running clock, reset by its domain's synchronized reset, has its data
input tied and sits on a scan chain of its domain, so a fix that uses it
rewires only D and Q and leaves the chain as it is. ``doc/floorplan.rst``
gives the array and how the placement stage finds it.

A metal fix uses spares of the net's own domain, because a region spare loses
its supply with VDD_IT. The edit file lifts dont_touch from the spares it uses
and from their tie net, takes the used inputs off the tie net, connects the
spares, and sets dont_touch again. The round then sees no changed cell and
routes metal-only.

A round is signed off with a configuration of its own, which includes the
block's locked limits unchanged and names the round's netlist, DEF and GDS.
Release 1.3 was such a round, signed off with ``signoff/nopal_fde_eco.toml``
at its own commit (``doc/releases.rst``), and ``runs/eco-rehearsal-1.rst``
records the rehearsal of such a fix and ``runs/symmetric-range-1.rst`` the
round of release 1.3. The main line keeps the round's stage and its mask
comparison for later fixes and carries no round today.


Files
-----

=============================  ==============================================================
Path                           Content
=============================  ==============================================================
``flow/nopal_fde.upf``         power intent
``constraints/``               constraints by mode (``nopal_fde_func.sdc``,
                               ``nopal_fde_func_off.sdc``, ``nopal_fde_shift.sdc``), the
                               functional body they share
``views/``                     abstract and timing models of the release layout, generated
                               by ``make handoff``
``flow/eco.tcl``               ECO round on the routed layout, from a file of edits
``flow/views.tcl``             views session: abstract, one mode's constraints and timing
                               model at one corner
``flow/fill.py``               fill of a streamed GDS, drawn in its top cell
``flow/fill_extract.tcl``      extraction of the final database with the fill loaded
``flow/filled_timing.tcl``     timing before and after the fill in every mode and corner
``scripts/fill_check.py``      every fill shape inside its layer's obstruction in the
                               abstract and outside the SRAMs
``scripts/filled_power.tcl``   power of the final netlist on a sign-off run's activity
``flow/views_check.tcl``       read-back check of the abstract and timing models against
                               flat timing of the final netlist
``flow/views_gds.py``          read-back check of the GDS against the abstract
``scripts/density.py``         density of a GDS by layer and window beside the kit's rules,
                               and the abstract's obstruction of each layer
``tests/isolation/``           isolation testbench and its netlist preparation
``signoff/``                   sign-off configuration ``nopal_fde`` and its locked limits
``tools/``                     make includes, including the hand-off targets, and the tool notes
``build/pnr/``                 layout databases, final DEF, netlist, SPEF and GDS, and those
                               of an ECO round
``build/handoff/``             views, derived model constraints, logs and manifest
=============================  ==============================================================
