Nopal-FDE integration notes
===========================

``nopal_fde`` is delivered as a hard block of 2381.28 by 1844.64 um in IHP
SG13G2. It is one flat level with twelve SRAMs, clocked by ``clk`` (133 MHz)
and ``hclk`` (66.7 MHz). The canceller and detector (``u_it``) sit in a band
along the south edge on the switched supply VDD_IT, and the rest of the block
is on VDD. Both supplies are 1.2 V and share VSS. The block holds no power
switch, so VDD_IT is switched outside the chip by a board regulator, under
the control of the chip's power controller through ``pctl_req`` and
``pctl_ack``.


Views
-----

``make handoff`` writes the views into ``build/handoff`` from the finished
layout in ``build/pnr`` and then checks them. ``HANDOFF_FROM`` names another
layout folder. Each view is written in a session of its own, about a minute
in all on two threads. ``manifest.txt`` records the commit, the layout and a
checksum of every view.

===================================  ==========================================================
File                                 Content
===================================  ==========================================================
nopal_fde.gds                        merged GDS of the final layout, standard cells and SRAMs
                                     included
nopal_fde.lef                        abstract: outline, pins as placed, supply taps as pins,
                                     obstructions
nopal_fde.v                          final netlist, without filler cells
nopal_fde_<mode>.sdc                 constraints of ``func``, ``func_off`` and ``shift``,
                                     resolved on the final netlist
nopal_fde_<corner>.spef              parasitics of the final layout at each corner
nopal_fde_<state>_<corner>.lib       timing model for the power states ``func`` and
                                     ``func_off`` at each corner
nopal_fde.upf                        power intent, a copy of ``flow/nopal_fde.upf``
===================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit has no SRAM view at -40 C, so the fast corner
reads the SRAMs at ``fast_1p32V_m55C``.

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

The model leaves out path exceptions that are given with ``-to`` or
``-through``, and keeps only clocked arcs for the asynchronous ports. The chip
constraints must therefore carry the port exceptions listed under Ports and
budgets.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is extracted once with the platform's nominal rules. The slow
corner takes that wire capacitance 12% up and the fast corner 12% down, and
the typical corner takes it as extracted. The SDC files are written by the
timer after it has read each mode's committed constraints on the routed
design. They need no project script, and their port delays refer to a
register clock pin near the mean clock arrival, as the committed constraints
set them. They serve for timing the final netlist with its SPEF.

Abstract
~~~~~~~~

The abstract closes the block on every layer that it uses, Metal1 to
TopMetal2, except for a band of 20.16 um along the die edge. That band is the
narrowest margin between the die and the core, and its shapes are kept in
detail, so the pins, their stubs and the tap ends stay open. Signal pins lie
on Metal5 on the west and east edges and on Metal4 on the north edge, as the
floorplan section of the specification gives them. The south edge has no
signal pin.

Committing views
~~~~~~~~~~~~~~~~

The views are not committed. They come from committed scripts in about a
minute, every layout changes them, and the GDS, SPEF and netlist are too
large. A release copies ``build/handoff`` with its manifest.


Checks of the views
-------------------

``make handoff-check`` reads the LEF and the Liberty views back in the open
timer rather than in the tool that wrote them, one session for each power
state with the three corners defined. It builds a netlist with one instance
of the block, propagates the clock from the port through the model's own
tree, drives every input with a 0.1 ns slew and loads every output with
10 fF. It fails on a pin off the
outline, a routing layer without obstruction, a tap count other than 8 power
and 4 ground, an arc missing at a corner, arcs that differ between corners,
or a clock-to-output that does not fall from the slow to the fast corner.
Given the slow view in place of the fast one, it fails on the last rule.

The figures below are those of bit 0 of both buses, from the layout of the
current RTL. Both power states give the same figures on these ports.

================  =====================  =====================  ============  ===========
Corner            clk to m_axis_tdata,   clk to m_axis_tdata,   s_axis_tdata  s_axis_tdata
                  late (ns)              early (ns)             setup (ns)    hold (ns)
================  =====================  =====================  ============  ===========
slow_1p08V_125C   2.286                  2.223                  -0.573        0.998
typ_1p20V_25C     1.429                  1.383                  -0.348        0.634
fast_1p32V_m40C   0.942                  0.911                  -0.238        0.418
================  =====================  =====================  ============  ===========

The input checks are taken at the ``clk`` pin. The clock reaches the
registers inside after the tree, so setup is negative and hold is positive by
about that delay. As a second check, the final netlist with the slow SPEF and
the ``func`` SDC was timed flat in the open timer. It gave a setup slack of
+0.71 ns and a hold slack of +0.19 ns at the slow corner, where the layout's
own report gave +0.693 ns and +0.186 ns.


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
isolation of its own. The final netlist holds 134 clamps, three of which are
added at scan stitching for the outputs of the region's chains. Timing repair
may size a clamp up to ``sg13g2_and2_2``. Both supplies are 1.2 V, so there
are no level shifters. Every region flop whose output leaves the region is
reset by the region reset, and the always-on registers behind the clamps load
only on a clamped valid. No port connects to the region directly, so every
signal pin is related to VDD and VSS and keeps its function with VDD_IT off.


Supply taps
-----------

The only supply pins are twelve taps, each a 4 by 10 um piece of a TopMetal1
strap at the die edge. Each tap is a pin of its own in the LEF, the Liberty
and the GDS labels, and the chip connects it to the supply net in the table.
VSS is one net in metal inside the block, joining both domains.

==============  ======  =====  ============
Pin             Net     Edge   x (um)
==============  ======  =====  ============
VDD_north_0     VDD     north  760.16
VDD_north_1     VDD     north  1560.16
VSS_north_0     VSS     north  780.16
VSS_north_1     VSS     north  1580.16
VDD_south_0     VDD     south  760.16
VDD_south_1     VDD     south  1560.16
VSS_south_0     VSS     south  780.16
VSS_south_1     VSS     south  1580.16
VDD_IT_south_0  VDD_IT  south  480.16
VDD_IT_south_1  VDD_IT  south  960.16
VDD_IT_south_2  VDD_IT  south  1440.16
VDD_IT_south_3  VDD_IT  south  1920.16
==============  ======  =====  ============

The x figures are the strap centre lines. The block's static drop is judged
with each net fed at its taps, against 1.6% of the supply at the workload's
power, which is the specification's 2% at 1.25 times that power. The drop of
the chip's grid up to the taps comes on top of it and is not part of that
budget.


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
``pctl_req``                a level of the power handshake, maximum delay 7.5 ns to
                            the port without clock latency, no hold check
``pctl_ack`` and ``rst_n``  asynchronous, maximum delay 7.5 ns from the port
                            without clock latency, no hold check
``scan_in``, ``scan_out``   in ``func`` and ``func_off``, maximum delay 7.5 ns
                            without clock latency and no hold check, since the
                            chains shift only with ``scan_en`` high
==========================  ========================================================

Clocks
------

=========  ==========  ======  ===================================================
Clock      Period, ns  Edge    Use
=========  ==========  ======  ===================================================
``clk``    7.5         west    data path, sequencer, and the region through the
                               gate ``u_seq/u_it_gate/u_icg`` (``clk_it``)
``hclk``   15.0        north   AHB-Lite slave and registers, asynchronous to ``clk``
shift      50.0                both clock ports in scan shift
=========  ==========  ======  ===================================================

Every crossing between ``clk`` and ``hclk`` is synchronized inside the
block, so the chip needs no relation between the two clocks. The timing
models carry the insertion delay of each tree as its clock tree path. At a
clock slew of 0 the views give these spans:

=========  ===============  ===============  ===============
Clock      slow (ns)        typical (ns)     fast (ns)
=========  ===============  ===============  ===============
``clk``    1.486 to 1.651   0.921 to 1.045   0.606 to 0.700
``hclk``   0.391 to 0.420   0.249 to 0.267   0.172 to 0.183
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

The chip holds ``scan_mode`` and ``scan_en`` low in functional operation. In
scan mode the clamps and the region clock gate are open, the region reset
follows ``rst_n``, ``pctl_req`` is held high and ``pctl_ack`` is ignored, so
VDD_IT must stay on throughout test.


Power handshake
---------------

The power controller answers a level handshake. It switches VDD_IT on after
``pctl_req`` rises and raises ``pctl_ack`` once the rail has settled. It
removes VDD_IT after ``pctl_req`` falls and lowers ``pctl_ack`` once the rail
is off. ``pctl_ack`` is synchronized inside the block by two flops.

==========  =========================================================================
Step        Block
==========  =========================================================================
power-up    raises ``pctl_req`` only after it has seen ``pctl_ack`` low, waits for
            ``pctl_ack``, starts the region clock with the region in reset for 8
            cycles, releases the reset and opens the clamps 4 cycles later
power-down  waits until the output has taken the last iterative block, then stops the
            region clock, closes the clamps, asserts the region reset and lowers
            ``pctl_req``, one step per cycle, and waits for ``pctl_ack`` low
==========  =========================================================================

VDD_IT must not fall while ``pctl_req`` is high. If ``pctl_ack`` falls while
the region is on, the block clamps at once, raises ACK_FALL and completes the
iterative blocks in flight with zero words. A reset of ``clk`` takes the
sequencer to its off state, with the clamps closed and ``pctl_req`` low, so the
controller then removes VDD_IT. The input and output streams never stop for a
power change.


Sign-off
--------

The block is judged by the sign-off command in the three modes at the slow
and fast corners, with extracted parasitics and 5% OCV. ``make signoff``
rebuilds the layout, runs the command whole and then the project's own
checks. It passes only on the verdict SIGNOFF PASS and a pass of every own
check. The README gives the state of the last whole run, and the block
is not signed off until that run passes.

=========================  =================================================================
Judged by                  Items
=========================  =================================================================
sign-off command           function, equivalence, crossings, timing, electrical rules,
                           placement, routing, grid, static drop, DRC and LVS
``make scan-sim``          scan shift through every chain of the stitched netlist
``make isolation``         power cycling of the region on the final netlist, no unknown
                           reaching always-on logic, first block after power-up exact
``make reset-check``       no control output unknown after reset
floorplan check            supply of each cell against its domain
``make handoff-check``     pins and arcs of the views
=========================  =================================================================

The sign-off command does not judge the UPF, the supply of each cell,
missing clamps, or behaviour and leakage with VDD_IT off. These rest on the
project's own checks above. The timing models are not compared with the
layout beyond the arcs of the view check and the flat run described there.


Files
-----

=============================  ==============================================================
Path                           Content
=============================  ==============================================================
``flow/nopal_fde.upf``         power intent
``constraints/``               constraints by mode (``nopal_fde_func.sdc``,
                               ``nopal_fde_func_off.sdc``, ``nopal_fde_shift.sdc``), the
                               functional body they share
``flow/views.tcl``             views session: abstract, typical extraction, one mode's
                               constraints and timing model at one corner
``flow/views_check.tcl``       read-back check of the abstract and timing models
``signoff/``                   sign-off configuration and locked limits
``tools/``                     make includes, including the hand-off targets, and the tool notes
``build/pnr/``                 layout databases, final DEF, netlist, SPEF and GDS
``build/handoff/``             views, derived model constraints, logs and manifest
=============================  ==============================================================
