Clock plan
----------

The block has two clock inputs. ``clk`` (7.5 ns) runs the data path, the
sequencer and the region, and ``hclk`` (15 ns) runs the AHB-Lite registers in
``u_regs``. The region clock ``clk_it`` is ``clk`` behind the test-enabled
gate ``u_seq/u_it_gate/u_icg`` (``sg13g2_slgcp_1``), whose enable is
``gate_enable`` from the power sequencer and whose test enable is
``scan_mode``. The two input clocks are asynchronous, and every crossing
between them passes the synchronized handshakes described in the interface
section.

=========  ==========  =========================  ======================  =========
Clock      Period, ns  Source                     Sinks                   Domain
=========  ==========  =========================  ======================  =========
clk        7.5         port, west edge            always-on registers,    VDD
                                                  7 always-on SRAMs
clk_it     7.5         ``u_seq/u_it_gate/u_icg``  region registers,       VDD_IT
                                                  5 region SRAMs
hclk       15.0        port, north edge           ``u_regs``              VDD
=========  ==========  =========================  ======================  =========

``clk_it`` is no separate clock in the constraints. The timer propagates
``clk`` through the gate, so paths between the region and the always-on
logic are timed as single-clock paths with the real latency on both sides.


Tree structure
~~~~~~~~~~~~~~

The trees are built by ``flow/cts.tcl`` on the stitched placement. The kit's
Liberty limits fanout to 8 on clock nets as well, so every tree cell drives at
most 8 pins. Leaf clusters are built with 7 sinks, which leaves room on every
leaf for the SRAM clock pins described below. The tree uses the ``sg13g2_buf`` family only, with
``sg13g2_buf_16`` near the roots.

================  =====  ============  =======  ===========
Tree              Sinks  Tree buffers  Levels   Wire, um
================  =====  ============  =======  ===========
clk and clk_it    7,456  1,272         10       143,000
hclk              353    61            3        6,200
================  =====  ============  =======  ===========

The figures are those of the tree builder in route-12. The sinks are the
registers, and the SRAM clock pins described below are hung on the leaves
afterwards.

The tree of ``clk`` feeds the gate like any other sink, and the tree of
``clk_it`` starts at the gate output. Both are balanced together, so that
region and always-on registers see the same insertion delay. The gate is a
size-1 cell, so it is moved before the tree is built to the lower-left corner
of the clamp band, at the west end of the gateway and one row above the fence
(x = 1622.88 um, y = 495.18 um in route-12). That is the always-on spot
nearest the middle of the region that no macro covers. From its placed spot
in ``u_seq`` it drove the region root over a long wire, which put the region
registers 1.4 ns behind the always-on registers.

Tree buffers of ``clk_it`` that stand inside the fence join the region and
VDD_IT, like any other cell that serves only the region. Those outside the
fence (the root buffers near the gate) are always-on and drive into the
region, which is allowed. No always-on buffer stays inside the fence. The
assignment is repeated before each legalization.


SRAM clock pins
~~~~~~~~~~~~~~~

Every SRAM wrapper captures read data in a row of flops at the macro pins.
The SRAM clock pins are disconnected before the tree is built and hung
afterwards on the nearest leaf of their own tree, so each SRAM is clocked
with its capture flops and no SRAM forms a macro tree of its own, clocked
apart from the registers. The pins of ``u_fft/u_fftdl0`` and
``u_fft/u_fftdl1`` (ports A and B) count as two sinks each. The leaf chosen for each pin is listed in
``build/pnr/reports/cts.txt``.

The SRAM inputs need about 1 ns of hold at the slow corner, and hold repair
adds delay cells on their address and data nets. In route-12 the worst hold
endpoint before repair was the data input ``A_DIN[2]`` of
``u_est/u_weights`` (-0.652 ns at the slow corner, in ``func`` and
``func_off`` alike).


Measured skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are the latest rising arrival at the clock pins, from the extracted
routed layout of route-12 (``reports/finish.txt``), with the slow corner
(1.08 V, 125 C) at 1.12 times and the fast corner (1.32 V, -40 C) at 0.88
times the nominal wire capacitance. The spread is the latest minus the
earliest arrival in each group.

=======  =========  =========  =====  =========  =========  =========  =========
Clock    Domain     Pins       Count  Mean slow  Spread     Mean fast  Spread
                                      (ns)       slow (ns)  (ns)       fast (ns)
=======  =========  =========  =====  =========  =========  =========  =========
clk      always-on  registers  5,928  1.866      0.123      0.789      0.049
clk      always-on  SRAMs      9      1.883      0.052      0.792      0.021
clk_it   region     registers  1,528  1.911      0.069      0.813      0.031
clk_it   region     SRAMs      5      1.931      0.021      0.819      0.019
hclk     always-on  registers  353    0.618      0.017      0.255      0.008
=======  =========  =========  =====  =========  =========  =========  =========

Over all ``clk`` and ``clk_it`` registers the arrival spans 1.793 to
1.944 ns at the slow corner (0.151 ns). The tree builder was limited to
0.15 ns of skew (its own estimate of the tree was 0.075 ns), so it does not
skew the tree on purpose. On the same layout sign-off run full7 gives a mean
arrival at the port registers of 1.775 ns on ``clk`` and 0.584 ns on ``hclk``
at the slow corner in ``func``, and a clock skew figure of 0.137 ns.

A skew report that counts the gate's own clock pin as a sink shows about
1.2 ns on ``clk``. The gate is clocked at 0.61 ns, ahead of the registers,
because it sits above the region tree. Its enable path (from
``u_seq/u_power/gate_enable``) therefore loses about 1 ns of the period, and
it has slack to spare.


Gateway crossings
~~~~~~~~~~~~~~~~~

The four region buses and the LLR bus start and end at registers on both
sides of the gateway, with only a clamp between. Both sides are on the same
tree, so the crossings are ordinary single-cycle paths. The arrivals below
are measured on the registers that feed the region's edge registers
(``u_it/*_q``), on those registers, on the region registers behind the
clamps and on the always-on registers that the clamps drive.

==================================  =====  =========  =========
Registers                           Count  Mean slow  Mean fast
                                           (ns)       (ns)
==================================  =====  =========  =========
always-on, launching into u_it      228    1.903      0.805
region edge registers (u_it/\*_q)   93     1.914      0.812
region, launching into the clamps   109    1.900      0.814
always-on, behind the clamps        301    1.860      0.790
==================================  =====  =========  =========

In route-12 the crossings see at most 0.04 ns of mean skew in either
direction, so neither setup nor hold at the boundary depends on the region
tree.


Shift clock
~~~~~~~~~~~

In the shift mode both ports carry a 50 ns clock. ``scan_mode`` holds the
region gate open through its test enable, so the region flops shift on
``clk_it`` with the same tree as in functional mode. Chains 0 to 14 hold
``clk`` and ``clk_it`` flops, and chain 15 holds the ``hclk`` flops of
``u_regs``, so no chain crosses between the two input clocks and no lockup
latch is needed. Each chain also stays within one power domain, so no shift
path crosses the gateway. The layout stages time and repair the shift mode as
well as ``func`` and ``func_off``, so the shift paths into the ``SCD`` pins
get hold repair like the functional ones. On the routed layout of route-12
the shift mode has +33.429 ns of setup slack at the slow corner and +0.056 ns
of hold slack at the fast corner.


Hold repair
~~~~~~~~~~~

Hold is repaired at the slow and fast corners with a margin of 0.1 ns, in
every mode, after the tree and again at global routing. The figures below are
those of route-12 in ``func`` (``reports/cts.txt``, ``route.txt`` and
``finish.txt``).

==================================  ============  =============  ===========
Stage                               Setup slow    Hold fast      Hold cells
                                    WNS (ns)      WNS (ns)       added
==================================  ============  =============  ===========
tree built, before repair           +0.203        -0.273
after tree repair                   +0.414        +0.099         637
global route, before repair         +0.640        -0.071
global route, after repair          +0.640        +0.100         76
routed and extracted                +0.559        +0.057
==================================  ============  =============  ===========

After the tree repair every mode meets setup and hold at both corners. The
wires of global routing put 33 hold endpoints of ``func`` below zero again
(-0.071 ns at the fast corner), and the repair there closed them. No endpoint
fails setup or hold in any mode at either corner after routing. Sign-off run
full7 on the same layout gives +0.629 ns of setup slack at the slow corner and
+0.057 ns of hold slack at the fast corner.
