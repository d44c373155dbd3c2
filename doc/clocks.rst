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
clk and clk_it    7,532  1,289         9        144,000
hclk              353    64            4        6,500
================  =====  ============  =======  ===========

The figures are those of the tree builder in route-13. The sinks are the
registers, the 76 spare flops included (60 on ``clk`` and 16 on ``clk_it``).
The SRAM clock pins described below are hung on the leaves afterwards.

The tree of ``clk`` feeds the gate like any other sink, and the tree of
``clk_it`` starts at the gate output. Both are balanced together, so that
region and always-on registers see the same insertion delay. The gate is a
size-1 cell, so it is moved before the tree is built to the lower-left corner
of the clamp band, at the west end of the gateway and one row above the fence
(x = 1624.32 um, y = 495.18 um in route-13). That is the always-on spot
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
adds delay cells on their address and data nets. In route-13 the worst hold
endpoint before repair was the data input ``A_DIN[5]`` of
``u_it/u_ic/u_smspec`` (-0.670 ns at the slow corner in ``func``). With the
region off, in ``func_off``, the worst hold slack before repair was
-0.633 ns.


Measured skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are the latest rising arrival at the clock pins, from the extracted
routed layout of route-13 (``reports/finish.txt``), with the slow corner
(1.08 V, 125 C) at 1.12 times and the fast corner (1.32 V, -40 C) at 0.88
times the nominal wire capacitance. The spread is the latest minus the
earliest arrival in each group. The register counts include the spare
flops.

=======  =========  =========  =====  =========  =========  =========  =========
Clock    Domain     Pins       Count  Mean slow  Spread     Mean fast  Spread
                                      (ns)       slow (ns)  (ns)       fast (ns)
=======  =========  =========  =====  =========  =========  =========  =========
clk      always-on  registers  5,988  1.827      0.104      0.767      0.060
clk      always-on  SRAMs      9      1.845      0.069      0.775      0.029
clk_it   region     registers  1,544  1.856      0.062      0.778      0.042
clk_it   region     SRAMs      5      1.865      0.022      0.784      0.019
hclk     always-on  registers  353    0.684      0.020      0.289      0.013
=======  =========  =========  =====  =========  =========  =========  =========

Over all ``clk`` and ``clk_it`` registers the arrival spans 1.770 to
1.880 ns at the slow corner (0.110 ns). The tree builder was limited to
0.15 ns of skew (its own estimate of the tree was 0.066 ns), so it does not
skew the tree on purpose. On the same layout sign-off run full8 gives a mean
arrival at the port registers of 1.733 ns on ``clk`` and 0.647 ns on ``hclk``
at the slow corner in ``func``, and a clock skew figure of 0.097 ns.

A skew report that counts the gate's own clock pin as a sink shows about
1.1 ns on ``clk``. The gate is clocked at 0.61 ns, ahead of the registers,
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
always-on, launching into u_it      224    1.848      0.775
region edge registers (u_it/\*_q)   93     1.856      0.775
region, launching into the clamps   110    1.856      0.769
always-on, behind the clamps        301    1.822      0.766
==================================  =====  =========  =========

In route-13 the crossings see at most 0.04 ns of mean skew in either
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
get hold repair like the functional ones. On the routed layout of route-13
the shift mode has +32.499 ns of setup slack at the slow corner and +0.036 ns
of hold slack at the fast corner.


Hold repair
~~~~~~~~~~~

Hold is repaired at the slow and fast corners with a margin of 0.1 ns, in
every mode, after the tree and again at global routing. The figures below are
those of route-13 in ``func`` (``reports/cts.txt``, ``route.txt`` and
``finish.txt``).

==================================  ============  =============  ===========
Stage                               Setup slow    Hold fast      Hold cells
                                    WNS (ns)      WNS (ns)       added
==================================  ============  =============  ===========
tree built, before repair           +0.335        -0.274
after tree repair                   +0.700        +0.097         599
global route, before repair         +0.725        -0.046
global route, after repair          +0.639        +0.101         72
routed and extracted                +0.567        +0.036
==================================  ============  =============  ===========

After the tree repair every mode meets setup and hold at both corners. The
wires of global routing put 29 hold endpoints of ``func`` below zero again
(-0.046 ns at the fast corner), and the repair there closed them. No endpoint
fails setup or hold in any mode at either corner after routing. Sign-off run
full8 on the same layout gives +0.657 ns of setup slack at the slow corner and
+0.032 ns of hold slack at the fast corner.
