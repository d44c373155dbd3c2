Clock plan
----------

The block has two clock inputs. ``clk`` (6.667 ns, 150 MHz) runs the data path, the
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
clk        6.667       port, west edge            always-on registers,    VDD
                                                  7 always-on SRAMs
clk_it     6.667       ``u_seq/u_it_gate/u_icg``  region registers,       VDD_IT
                                                  5 region SRAMs
hclk       15.0        port, north edge           ``u_regs``              VDD
=========  ==========  =========================  ======================  =========

``clk_it`` is no separate clock in the constraints. The timer propagates
``clk`` through the gate, so paths between the region and the always-on
logic are timed as single-clock paths with the real latency on both sides.


Bank clock gates
~~~~~~~~~~~~~~~~

Below the two port clocks, banks of registers that are idle together are
stopped by gates of their own. Each gate is an instance of
``nopal_clock_gate`` (``sg13g2_slgcp_1``), named ``u_<bank>_gate``. Its
enable is a flop ``<bank>_clock_on`` of the same clock, set one cycle ahead of the bank's first busy edge from the unit's trackers,
start pulses or next state, and its test enable is ``scan_en``, so every gate
is open throughout shift. An enable stays high until every register of the
bank holds its idle value. Valid, start and done flags and every register
with a reset stay on the free-running clock. Gates in the region take
``clk_it`` and their enable flops reset on ``rst_it_n``. The timer propagates
``clk`` and ``hclk`` through every gate, so no generated clock is declared.

Where a gate's enable is exactly the bank's load condition, the gate replaces
the bank's hold multiplexers. Elsewhere the multiplexers stay and the gate is
a coarser window around every edge at which the bank can load. The engine's
delay lines and multiplier stages have no multiplexers: they shift in every
clocked cycle, and their windows are set so that no word of a transform in
flight is lost.

The plan below gives, for each bank, its flops in the RTL, the source of its
enable, its busy window, the edge that returns it to idle, and its share of
cycles with the gate open in the workload run (``make -C tests/gating runs``,
60,765 cycles). The expected saving is the flops times the share of closed
cycles times 4.8 uW, that is the clock pin's 0.021 pJ a cycle from the
kit's Liberty at 133 MHz (2.8 uW) and the flop's share of the tree (about
2.0 uW), as in runs/budget-1.rst. The engine's delay-line SRAMs are read and
written only in their stage's window, and their saving is their 8.0 mW each
in release 1.3 times the share of cycles with the enable low. Idle data that
still switched is not counted, so the estimate is low for the engine, whose
idle lines shifted the stale reads of the SRAMs.

==================================  ==========================================  =========  ===========================================  ===============  =====  ========
Gate                                Registers                                   Flops      Enable from                                  Busy edges       On, %  Saving,
                                                                                                                                                                mW
==================================  ==========================================  =========  ===========================================  ===============  =====  ========
``u_fft/u_line1_gate``              stage 1 output register                     32         input, lead and output trackers              126 to 383       43.2   0.09
``u_fft/u_multiply1_gate``          twiddle 1, multiplier 1                     221        lead and output trackers                     192 to 450       43.3   0.60
``u_fft/u_line3_gate``              delay line of 32 words                      1,024      lead and output trackers                     196 to 482       46.9   2.61
``u_fft/u_line4_gate``              delay line of 16 words                      512        lead and output trackers                     228 to 498       44.9   1.35
``u_fft/u_multiply2_gate``          twiddle 2, multiplier 2                     219        lead and output trackers                     243 to 501       43.2   0.60
``u_fft/u_line5_gate``              delay line of 8 words                       256        lead and output trackers                     247 to 509       43.8   0.69
``u_fft/u_line6_gate``              delay line of 4 words                       128        lead and output trackers                     255 to 513       43.3   0.35
``u_fft/u_multiply3_gate``          twiddle 3, multiplier 3                     217        lead and output trackers                     258 to 516       43.2   0.59
``u_fft/u_line7_gate``              delay line of 2 words, stage 7 register     96         lead and output trackers                     262 to 519       43.2   0.26
``u_fft/u_line8_gate``              delay line of 1 word                        32         lead and output trackers                     265 to 520       43.0   0.09
``u_fft/u_output_gate``             engine output, engine-out word              116        lead and output trackers                     266 to 522       42.8   0.32
``u_est/g_one.u_sweep_gate``        sweep and solve pipeline, reciprocal        1,030      start pulses, ``running``, due slots         2 to 539 (a)     3.5    4.77
``u_est/u_product_gate``            pulse table, P Z products, ``x``            146        start pulses, ``streaming``, tokens, slots   1 to 263 (b)     13.9   0.60
``u_est/u_init_config_gate``        pilot bits and DELTA held for init          144        ``init_start``                               initialization   0.0    (g)
``u_est/u_sweep_config_gate``       SIGMA2 held for a sweep                     16         ``sweep_start``                              once a frame     0.0    (g)
``u_eq/u_weight_gate``              interference, weight product                336        pair issue and ``ptok`` tracker              2 to 262 (c)     20.6   1.28
``u_eq/u_decision_gate``            decision words of the drain                 84         drain read token                             129 a drain (d)  0.0    0.40
``u_out/g_entry[0..7]``             one output buffer entry each                8 x 18     next write pointer                           while current    (e)    0.63
``u_in/u_sample_gate``              input sample register                       24         next state of ``s_axis_tready``              256 a block      11.4   0.10
``u_it/u_det/u_pass_gate``          detector steps, branch and ACS metrics      427        ``det_start`` a cycle ahead, stage valids    1 to 265 (f)     20.9   1.57
``u_it/u_det/u_llr_gate``           LLR pipeline, soft-mean tables              428        last step, LLR valids, soft-mean events      138 to 275 (f)   10.8   1.78
``u_it/u_ic/u_cancel_gate``         canceller delay line and multiplier         242        ``ch_valid`` before the gateway register     816 to 1,075     10.3   1.01
(no gate) ``u_fft/u_fftdl0``        write and read enables                      SRAM       input window, ``line1_clock_on``             0 to 381         42.8   4.58
(no gate) ``u_fft/u_fftdl1``        write and read enables                      SRAM       ``line2_write_on``, ``line2_read_on``        129 to 446       42.9   4.57
==================================  ==========================================  =========  ===========================================  ===============  =====  ========

The engine's edges are counted from the first input word of each of its
four transforms a block. The estimator's and equalizer's are counted from
their start pulses and the region's from the first pass's ``det_start``:

(a) after each sweep or solve start, once a frame; (b) after each
``chan_start``, once a block, and through each sweep; (c) after the first
pass's ``sweep_start``, and again from 1,361 to 1,621 for the second pass;
(d) in symbol-by-symbol blocks only, so the gate stays closed in the
workload; (e) an entry's gate is open while the write pointer rests on it,
0.6% to 1.8% of the cycles for entries 1 to 7 and 92.4% for entry 0, where
the pointer rests between blocks; (f) and again from 1,360 to 1,624 (pass
gate) and 1,497 to 1,632 (LLR gate) for the second pass; (g) added in
release 1.7 for the configuration words that the estimator holds for an
operation, whose flops load at the start pulse alone. Clocked every cycle
on route-22 they drew 1.36 mW (0.94 mW of the estimator's flops and
0.42 mW of clock tree, ``runs/route-22.rst``). The region's
shares are of all ``clk`` cycles, of which ``clk_it`` runs 97%.

Each gate's window holds these edges with up to three cycles to spare at
either end. A bank returns to idle at the edge after its last busy edge: the
engine's banks when the last word of a transform has left the line or
register, the estimator's when its last due slot or token clears, the
equalizer's weight bank when ``ptok[6]`` of the last pair is taken, the
output entries at the take that moves the pointer on, and the region's banks
at the last step of the backward pass or the last product. None of these
banks holds a valid, start or done flag.

The sum of the expected savings is 29.0 mW, against the 19.4 mW that the
bar of 77.6 mW needs (9.1 mW from the engine's two SRAMs, 7.55 mW from the
engine's flops, 5.5 mW from the estimator, 2.3 mW from the equalizer and the
output buffer, 4.4 mW from the region and 0.1 mW from the input). The gates,
their latches and their enable flops cost about 0.3 mW of it.

No bank takes the exact form that drops its multiplexers. The delay lines
and multiplier stages have none, since they shift in every clocked cycle.
Every other gated bank loads on a condition that is not known a cycle
ahead, or mixes registers with different load conditions, so its gate is a
coarser window and its multiplexers stay. The gating assertions in
``tests/gating`` hold each window against the loads of its bank.

From release 1.6 the SRAM capture rows (376 flops in the netlist) are gated
too, each by its wrapper's ``u_capture_gate`` on ``read_pending``, which is
exactly their load condition, so that their D pins take the macro outputs
directly (see SRAM clock pins below).

The banks below keep their multiplexers and stay on the free-running clock:

==========================================  =====  =====================================================
Bank                                        Flops  Reason
==========================================  =====  =====================================================
decoder port slice (``u_out/u_slice``)      38     port register and skid entry, with a reset;
                                                   the port register loads on the same-cycle
                                                   ``m_axis_tready``
sample port slice (``u_in/u_slice``)        55     registers with a reset, loading on the port's
                                                   same-cycle handshake
rest of the input unit (``u_in``)           71     registers with a reset
status snapshot on ``hclk`` (``u_regs``)    68     reloads on a synchronizer output in every cycle
snapshot word on ``clk`` (``u_regs_clk``)   68     loads on a synchronizer output
configuration copies on ``clk``             178    load on a synchronizer output, and have a reset
configuration registers on ``hclk``         184    have a reset, so gating them would change the
                                                   reset of the configuration (about 0.4 mW)
configuration holding register (``hclk``)   37     loads on the first ``hclk`` edge after reset
region gateway (``u_it``)                   100    loads in every cycle or on a same-cycle valid
equalizer ``store_data``                    32     loads on the engine's same-cycle valid
engine soft-mean gateway (``u_fft``)        40     loads on ``sm_valid`` from the region
flags, counters, trackers, state machines   all    valid, start and done flags and registers with
                                                   a reset stay free-running
==========================================  =====  =====================================================

The flops of the gated banks are counted in the RTL, and those of the
banks above in the synthesized netlist.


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

Before the tree is built, each bank gate moves to the middle of its
registers, and a bank whose registers spread over more than 200 um is split
by location, each part driven by a copy of the gate on the same enable,
clock and test enable, since the kit's only scan-enabled gate is of size 1.
In route-14 the 28 bank gates became 130 gates, and the gated and ungated
sinks of each domain reach the same mean insertion delay within 7 ps at
either corner (``runs/route-14.rst``). The figures of the table are those of
the tree builder in route-13. The sinks are the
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

Every SRAM wrapper captures its read data in a row of flops at the macro
pins. The row is clocked through the wrapper's own gate ``u_capture_gate``,
whose enable is ``read_pending``, so the flops load on a read's second cycle
only and their D pins take the macro outputs directly, with no hold
multiplexer. The placement stage moves each capture flop out from its
output pin, past the macro's halo, and removes the buffers and inverter pairs
that timing-driven placement had put on those nets (568 cells in the first
layout at 6.667 ns).

The read path leaves little of the cycle. At the slow corner the macros
answer 5.0 to 5.57 ns after their clock by the kit's Liberty, and the
slowest, the two-port 256x32 (``fftdl0``, ``fftdl1``) and the 256x48
(``fwdmet``), take 5.57 ns, 5.85 ns with the 5% late derate. The budget of
that path with the macro and its row clocked together is:

==============================================  ===========
Item                                            ns
==============================================  ===========
period                                          6.667
setup uncertainty                               -0.200
scan flop setup at D                            -0.35
macro clock to output, 5.57 ns with 5% OCV      -5.85
wire from the pin to the flop beside it         -0.03
clock OCV on the branches the two do not share  -0.08
margin                                          0.16
==============================================  ===========

The tree therefore clocks each SRAM 0.40 ns (``macro_clock_lead`` in
``flow/cts.tcl``) ahead of the mean clock of its capture row, which lifts the
margin of the slowest macros to about 0.55 ns. The tree's own nets set the
steps, and in route-20 the leads came out between 0.28 ns (llr) and
0.41 ns (in1, fftdl1 and detin) at the slow corner, and in route-23, the
layout of release 1.7, between 0.19 ns (fftdl0) and 0.38 ns (fwdmet). The lead comes off the paths
into the macro. Their address and data setup is negative and their enable
setup is 0.32 to 0.85 ns, and the first layout at 6.667 ns had 3.3 ns of
slack or more on every one of them, so they keep well over 2 ns. Hold into
the macro inputs gains the lead. Hold of the read data into the capture row
loses it, and the fastest macro answers 1.83 ns after its clock at the fast
corner, so that check keeps more than 1.2 ns.

The SRAM clock pins are disconnected before the tree is built, and hung
afterwards on the nearest leaf of their own tree. Each pin then moves up its
tree. The candidates are the tree nets with room under the fanout limit
whose driver lies within 700 um of the pin and is clocked ahead of the goal,
and the four whose driver is nearest the goal are each timed with their wire
to the pin. The pin stays on the net that comes closest. A net behind a tree
inverter carries the falling edge and has no rising arrival, so it is never
a candidate. The pins of
``u_fft/u_fftdl0`` and ``u_fft/u_fftdl1`` (ports A and B) count as two sinks
each, and both ports take the lead of the read port's row. The chosen nets,
the capture row's mean clock, the macro's clock and the lead of each pin are
listed in ``build/pnr/reports/cts.txt``.


Measured skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are the latest rising arrival at the clock pins, from the extracted
routed layout of route-20, the layout of release 1.6 (``reports/finish.txt``),
with the slow corner (1.08 V, 125 C) at 1.12 times and the fast corner
(1.32 V, -40 C) at 0.88 times the nominal wire capacitance. The spread is
the latest minus the earliest arrival in each group. The register counts
include the spare flops. The flow's trace of the bank gates counts a flop
whose name holds a generate block (``g_one.``, ``g_four.``) with the ungated
registers, so the two register rows of each domain are split by name and
not exactly by gate; their arrivals are right for the flops in each row.
The tree of route-23, the layout of release 1.7, is built by the same stage:
the flow's report gives mean register arrivals of 1.94 ns on the always-on
tree and 2.02 to 2.05 ns in the region at the slow corner, within 0.02 ns of
route-20's, and SRAM means of 1.58 and 1.55 ns.

=======  =========  =================  =====  =========  =========  =========  =========
Clock    Domain     Pins               Count  Mean slow  Spread     Mean fast  Spread
                                              (ns)       slow (ns)  (ns)       fast (ns)
=======  =========  =================  =====  =========  =========  =========  =========
clk      always-on  registers          3,086  1.958      0.157      0.827      0.078
clk      always-on  gated registers    3,080  1.971      0.165      0.822      0.075
clk      always-on  SRAMs              9      1.518      0.116      0.646      0.052
clk_it   region     registers          515    2.038      0.091      0.866      0.060
clk_it   region     gated registers    1,047  2.059      0.280      0.870      0.128
clk_it   region     SRAMs              5      1.623      0.124      0.699      0.053
hclk     always-on  registers          354    0.504      0.019      0.221      0.013
=======  =========  =================  =====  =========  =========  =========  =========

The SRAMs are clocked about 0.44 ns ahead of the registers on average, the
lead described above. Over all ``clk`` and ``clk_it`` registers the mean
arrivals lie within 0.10 ns of each other at the slow corner. The tree
builder was limited to 0.15 ns of skew, so it does not skew the tree on
purpose; the macro lead is made after it. In release 1.5 (route-14) the
registers were clocked at 2.01 ns on average, and the tree of release 1.6
uses inverters on its upper levels, which shortens it.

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
always-on, launching into u_it      225    2.003      0.853
region edge registers (u_it/\*_q)   93     2.038      0.874
region, launching into the clamps   110    2.039      0.877
always-on, behind the clamps        308    1.972      0.817
==================================  =====  =========  =========

In route-20 the crossings see at most 0.07 ns of mean skew in either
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
