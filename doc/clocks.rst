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

The trees are built by ``flow/cts.tcl`` after placement (after scan
stitching, once that stage exists). The kit's Liberty limits fanout to 8 on
clock nets as well, so every tree cell drives at most 8 pins. Leaf clusters
are built with 7 sinks, which leaves room on every leaf for the SRAM clock
pins described below. The tree uses the ``sg13g2_buf`` family only, with
``sg13g2_buf_16`` near the roots.

================  =====  ============  =======  ===========
Tree              Sinks  Tree buffers  Levels   Wire, um
================  =====  ============  =======  ===========
clk and clk_it    7,954  1,655         10       157,000
hclk              353    76            4        6,700
================  =====  ============  =======  ===========

The tree of ``clk`` feeds the gate like any other sink, and the tree of
``clk_it`` starts at the gate output. Both are balanced together, so that
region and always-on registers see the same insertion delay. The gate is a
size-1 cell, so it is moved before the tree is built to the west end of the
gateway, one row above the fence. That is the always-on spot nearest the
middle of the region that no macro covers. From its placed spot in
``u_seq`` it drove the region root over a long wire, which put the region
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
apart from the registers. The pins of ``u_fft/u_fftdl0`` and ``u_fft/u_fftdl1`` (ports A and B)
count as two sinks each. The leaf chosen for each pin is listed in
``build/pnr/reports/cts.txt``.

The SRAM inputs need about 1 ns of hold at the slow corner, and the worst
hold endpoints before repair are SRAM address and data pins. Hold repair
adds delay cells on those nets.


Measured skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are the latest rising arrival at the clock pins, from the extracted
routed layout of route-10 (``reports/finish.txt``), with the slow corner
(1.08 V, 125 C) at 1.12 times and the fast corner (1.32 V, -40 C) at 0.88 times the nominal wire capacitance. The
spread is the latest minus the earliest arrival in each group.

=======  =========  =========  =====  =========  =========  =========  =========
Clock    Domain     Pins       Count  Mean slow  Spread     Mean fast  Spread
                                      (ns)       slow (ns)  (ns)       fast (ns)
=======  =========  =========  =====  =========  =========  =========  =========
clk      always-on  registers  6,088  1.737      0.122      0.752      0.057
clk      always-on  SRAMs      9      1.751      0.042      0.763      0.025
clk_it   region     registers  1,500  1.776      0.071      0.774      0.056
clk_it   region     SRAMs      5      1.784      0.014      0.786      0.009
hclk     always-on  registers  353    0.650      0.012      0.276      0.009
=======  =========  =========  =====  =========  =========  =========  =========

Over all ``clk`` and ``clk_it`` registers the arrival spans 1.664 to
1.812 ns at the slow corner (0.148 ns). The tree builder was limited to
0.15 ns of skew, so it does not skew the tree on purpose.

A skew report that counts the gate's own clock pin as a sink shows about
1.2 ns on ``clk``. The gate is clocked at 0.62 ns, ahead of the registers,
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
always-on, launching into u_it      187    1.687      0.697
region edge registers (u_it/\*_q)   93     1.698      0.712
region, launching into the clamps   107    1.713      0.707
always-on, behind the clamps        300    1.650      0.686
==================================  =====  =========  =========

The crossings see at most 0.07 ns of mean skew in either direction, so neither
setup nor hold at the boundary depends on the region tree.


Shift clock
~~~~~~~~~~~

In the shift mode both ports carry a 50 ns clock. ``scan_mode`` holds the
region gate open through its test enable, so the region flops shift on
``clk_it`` with the same tree as in functional mode. Chains 0 to 14 hold
``clk`` and ``clk_it`` flops, and chain 15 holds the ``hclk`` flops of
``u_regs``, so no chain crosses between the two input clocks and no lockup
latch is needed. A chain that runs from always-on into region flops sees
the same skew as the gateway buses. The layout stages repair hold in the functional
mode, where ``scan_en`` is held low, so shift paths get no hold repair
until the stitched design is timed with ``scan_en`` left free.


Hold repair
~~~~~~~~~~~

Hold is repaired at the slow and fast corners with a margin of 0.1 ns, after
the tree and again at global routing.

==================================  ============  =============  ===========
Stage                               Setup slow    Hold fast      Hold cells
                                    WNS (ns)      WNS (ns)       added
==================================  ============  =============  ===========
tree built, before repair           +0.435        -0.356
after tree repair                   +0.527        +0.097         646
global route, after repair          +0.595        +0.100         104
routed and extracted                +0.587        +0.040
==================================  ============  =============  ===========

No endpoint fails setup or hold at either corner after routing.
