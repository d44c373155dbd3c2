symmetric-range-1: the metal-only round of release 1.3
======================================================

symmetric-range-1 is the ECO round that sets bit 0 of the equalizer's
decision register ``u_eq/dec_data`` where the register's input is 0x8000, so
that the east port never sends -32,768. It ran with ``make eco`` on route-13
as make rebuilds it from the frozen sources after commit ``c7bd41d``: the
rebuilt ``6_final.def`` has SHA-256 ``6524a958...95ada``, the value that
``runs/eco-rehearsal-1.rst`` recorded for route-13, and the synthesized
netlist is ``8da9391f...`` as in synth-6. The round took 24 s on eight
threads, 44 s with the GDS merge. It changed no cell and passed every check
that it was given.

Edit
----

In the netlist the FIFO read mux and the hold of ``dec_data`` are one gate
level (a ``nand3`` of two ``a22oi`` and a ``nand2`` on each bit), so no net
carries the FIFO word alone. The fix therefore takes the register's D inputs,
after the hold::

   new D[0] = D[0] | (D[15] & ~(D[1] | D[2] | ... | D[14]))

Where D is 0x8000 the register loads 0x8001, and every other value is kept.
The D inputs are not on the ``m_axis_tready`` path, because ``dec_ready`` is
a register of the output stage, and the fix lies after the FIFO, so the
received-spectrum read path and the register-to-port path stay as they
were. The patched RTL applies the same function to the register's whole
input (``eco/symmetric_range/function.patch``), so that equivalence meets
the same register stage.

``eco/symmetric_range/edits.tcl`` finds the sixteen flops by name, takes
their D nets, ranks the always-on groups whose gate inputs are all still on
their tie nets by distance from the register's centre, and maps the function
onto 16 gates of the three nearest groups. The third group reduces the five
bits nearest to it to one term, the second group four bits, and the nearest
group the last five bits and the final gate with bits 0 and 15. Inputs that
a gate does not use stay on the tie nets: ``A1`` of each ``mux2`` and ``A2``
of the second group's ``o21ai``. Each ``a21oi`` takes one bit on both ``A1``
and ``A2`` and serves as a two-input NOR gate.

===============  ================  ==========  ==========  ================
Spare            Cell              x (um)      y (um)      to dec_data[0]
===============  ================  ==========  ==========  ================
spare_50 (1)     nor2, a21oi,      1,855.7 to  788.1 to    46 to 55 um
                 mux2, nand2,      1,870.1     791.9
                 inv_2, o21ai
spare_49 (2)     nor2, a21oi,      1,851.8 to  648.3 to    94 to 96 um
                 nand2, inv_2,     1,870.1     652.1
                 mux2, o21ai
spare_44 (3)     nor2, a21oi,      1,638.7 to  788.1 to    198 to 211 um
                 mux2, nand2       1,653.1     791.9
===============  ================  ==========  ==========  ================

The number after each group is its rank by distance. Bits 1, 11, 12, 13 and
14 go to spare_44, bits 2, 3, 7 and 10 to spare_49, and bits 4, 5, 6, 8 and
9 with bits 0 and 15 to spare_50. After the round 57 of the 60 always-on
groups and all 16 region groups are untouched. The three used groups keep
their XOR, buffer, spare flop and both antenna diodes, spare_50 and spare_49
their second inverter, and spare_44 both inverters and its ``o21ai``.

What moved
----------

.. code-block:: text

   cells added by the edits 0
   cells resized by the edits 0
   cells moved by the edits 0
   cells removed by the edits 0
   metal only yes
   nets rewired 41
   cells added by the router 0
   detailed route violations 0
   antenna nets after detailed route 0
   clock net moved by the router clknet_leaf_796_clk
   nets moved by the router 2, clock nets among them 1

The 41 rewired nets are the sixteen D nets, the sixteen new nets
(``symmetric_range_*``) and the nine tie nets of the three groups
(``reports/eco_nets.txt``):

.. code-block:: text

   u_eq/_02177_ u_eq/_02181_ u_eq/_02187_ u_eq/_02193_ u_eq/_02197_ u_eq/_02201_
   u_eq/_02205_ u_eq/_02209_ u_eq/_02213_ u_eq/_02217_ u_eq/_02221_ u_eq/_02225_
   u_eq/_02231_ u_eq/_03053_ u_eq/_03054_ u_eq/_03055_
   symmetric_range_bit0 symmetric_range_bit0_low symmetric_range_nine_zero
   symmetric_range_not_floor symmetric_range_near_any symmetric_range_near_zero_pair
   symmetric_range_near_zero_two symmetric_range_near_zero_three
   symmetric_range_second_any symmetric_range_second_zero
   symmetric_range_second_zero_pair symmetric_range_second_zero_two
   symmetric_range_third_any symmetric_range_third_zero_pair
   symmetric_range_third_zero_two symmetric_range_third_zero_three
   spare_44_tie_a_net spare_44_tie_b_net spare_44_tie_c_net spare_49_tie_a_net
   spare_49_tie_b_net spare_49_tie_c_net spare_50_tie_a_net spare_50_tie_b_net
   spare_50_tie_c_net

Spares left: 57 of the 60 always-on groups (513 gates, 57 flops, 114
diodes) and all 16 region groups are untouched, and the four spare clamps
are free. The
router also moved a via stack of the clock leaf ``clknet_leaf_796_clk``
and a wire of ``scan_en_main_0_634_net`` beside spare_50. Sign-off's frozen
check (``--only frozen`` on the round, run eco-trial-2) counts the same: 0
cells added, removed, resized or moved, 43 nets rerouted, and ports, pins,
pin order, outline, placement, clock tree, base layers and the top metal
layers and vias unchanged, 11 of 11 items.

``make mask-diff`` compares the round's GDS with route-13's layer by layer
(XOR of the flat top cells, 9.7 minutes on four threads):

.. code-block:: text

   Metal2         10/0          91.006 changed
   Via1           19/0           0.726 changed
   Via2           29/0           3.469 changed
   Metal3         30/0         228.587 changed
   Via3           49/0           1.227 changed
   Metal4         50/0         148.053 changed
   Via4           66/0           0.361 changed
   Metal5         67/0         118.622 changed
   masks changed: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   PASS only allowed masks changed (8 of 38 layers)

Metal1 is unchanged as drawn: the new Via1 cuts stand on the cells' own
Metal1 pins. ``make mask-diff-negative`` compares Metal3 and TopMetal1 with
Metal3 left off the allowed list and fails, as it must.

Timing
------

The round times every mode before and after on its own extraction
(``eco/symmetric_range/paths.tcl``). Worst slack per mode is unchanged
(func and func_off setup +0.567 ns, hold +0.036 and +0.049 ns at the fast
corner, by the flow's timer). The groups of paths near the change:

====================  ========  ===============  ===============  ===============
Paths                 Check     func (ns)        func_off (ns)    shift (ns)
====================  ========  ===============  ===============  ===============
into dec_data[0]      setup     +4.350 / +2.713  +4.350 / +2.713  +45.58 / +43.94
into dec_data[0]      hold      +0.239 / +0.322  +0.239 / +0.322  +0.239 / +0.322
into dec_data         hold      +0.228 / +0.255  +0.228 / +0.255  +0.228 / +0.255
to the east port      setup     +1.633 / +1.633  +1.655 / +1.654  +37.76 / +37.76
to the east port      hold      +0.120 / +0.120  +0.125 / +0.125  +0.120 / +0.120
from m_axis_tready    setup     +0.694 / +0.694  +0.691 / +0.691  +36.82 / +36.82
from m_axis_tready    hold      +0.153 / +0.153  +0.157 / +0.157  +0.153 / +0.153
rxspec read           setup     +0.901 / +0.901  +0.901 / +0.901  +42.13 / +42.13
rxspec read           hold      +1.861 / +1.861  +1.861 / +1.861  +1.861 / +1.861
====================  ========  ===============  ===============  ===============

Each cell gives before / after. The fix adds 1.64 ns to the worst path into
bit 0 (from ``u_eq/fifo_count[1]``), which keeps 2.7 ns of slack. No path
from ``m_axis_tready``, none from the received-spectrum SRAM and none to the
east port's outputs passes a net of the fix, in any mode (the report finds
no such path). The func_off port setup changes by 1 ps, from the moved clock
leaf.

Antennas and views
------------------

``make antenna-margin`` on the round's GDS (27 minutes) gives highest
cumulative ratio 169.3, 181 nets above 100, 28 above 150 and none at 180 or
more, as on route-13's GDS by the same target (28 minutes). The round adds
one net at a ratio between 50 and 100 (796 nets at 50 or more against 795,
8,018 gate items against 8,006). The round needed no diode, so the groups'
diodes stay free. The hand-off views written from the
round's database pass ``make handoff`` (flat timing, GDS and both power
states' views read back). The LEF equals route-13's byte for byte. In each of
the six Liberty models about 2,450 table values changed, by at most 1.3 ps
(0.56%), from the moved clock leaf. The scan shift simulation on the round's netlist
passes (18 passed, 7,885 flops with 76 spare), and ``make scan-negative``
on the same netlist detects all three bad inputs.

Sign-off
--------

eco-full1 is a whole run of ``signoff/nopal_fde_eco.toml`` on the round,
with ``--record`` and the kit's extra DRC rules (82 minutes). It passed 30
checks, among them bench (12 runs on the patched copy), gatesim (24 runs,
the patched bench on the patched RTL's netlist and on the round's netlist),
coverage, mutants, rtl, frozen, slack, drc, lvs, power and ir, and failed
one:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2747 s
           error registers: 83 of 7810 registers' next states are undecided:
           u_fft.u_multiply2.k2[10], u_fft.u_multiply2.k2[11], ... and 78 more

Its ``files.synth`` was then a new synthesis of the whole patched RTL. That
synthesis draws the gates of every unit anew, not only of the equalizer
(56,894 cells against 56,327, the engine 532 more), so equiv had to prove
the engine's multipliers against other gates, and stayed undecided there. A
synthesis that was told to build the operators as release 1.2 did gave the
same netlist byte for byte. The netlist that sign-off now compares with the
round is the release 1.2 netlist whose decision register takes its input
cones from the patched synthesis (``eco/symmetric_range/splice.py``, run by
``make eco-synth``): 89 cells copied, 75 cells of the old cones swept,
56,341 cells. On it equiv passed in 58 s and gatesim and size passed
(eco-equiv-2). The register check compares the round with the patched RTL
itself and passed in eco-full1.

========================  ==============================  ==============================
Figure                    eco-full1                       full8 (route-13)
========================  ==============================  ==============================
setup, func and func_off  +0.6573 ns                      +0.6573 ns
hold, func fast           +0.0317 ns                      +0.0317 ns
hold, func_off fast       +0.0535 ns                      +0.0535 ns
power (workload)          97.03 mW                        97.03 mW
IR drop VDD, VSS, VDD_IT  0.565%, 0.488%, 0.083%          0.565%, 0.488%, 0.083%
bench_floor_words         4                               not measured
wire length               2,906,226 um                    2,903,486 um
========================  ==============================  ==============================

The record of ``nopal_fde_eco`` in ``runs/signoff.csv`` comes from
eco-full1, with ``synth_cells`` renewed on the spliced netlist.
