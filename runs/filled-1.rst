filled-1: timing and power of route-14 with its fill
====================================================

Sign-off extracts parasitics from the DEF, which holds no fill, so its
timing and power are those of the unfilled layout. filled-1 extracts
route-14 with the fill of fill-1 loaded into a scratch copy of its database
(``make fill-extract``), and times and powers the block with that extraction
(``make filled-timing``, ``make filled-power``). The runs were made in the
working tree on 2026-12-23 on four threads, from ``build/pnr``, with the
corrected fill of fill-1. The same runs on the first fill, the evening
before, gave figures within 1 ps and 0.01 mW of these.

How the extractor counts fill
-----------------------------

The fill was loaded in two ways, and the capacitance of the nets beside it
compared with the extraction without it:

==================================  ===================================  ===================================
Fill loaded as                      1,066 squares of 2 um on Metal2 and  The fill of fill-1, 569,530 metal
                                    Metal3 in a trial area               shapes
==================================  ===================================  ===================================
fill objects of the database        +3.8 fF on 293 nets, largest +0.08   +22.7 pF, +5.40% (63,961 nets)
                                    fF
wires of a ground net               +33.7 fF on 395 nets, largest +1.82  +44.0 pF, +10.48%
                                    fF
==================================  ===================================  ===================================

Fill objects are taken as floating metal: the coupling between nets stays
as it was, and the fill adds capacitance to ground only where it stands
between a wire and its surroundings. On a strip of fill beside one wire the
fill objects added 3.06 fF, and taking the strip out piece by piece from a
full extraction gave 3.28 fF, so the extractor counts floating fill. A
ground net bounds it from above: it shields neighbours and takes every
coupling to the fill to ground. The figures below use the fill objects, and
the ground net's are given as the bound. The extraction without fill
equals the flow's ``6_final_slow.spef`` line for line but for the unit
line, which every run checks. Activ fill lies under the lowest layer that
the extractor knows and is counted but not extracted.

.. code-block:: text

   net capacitance, nominal extraction (pF)
   nets               count    unfilled    floating    grounded  floating  grounded
   all                67607     419.375     442.032     463.338   +5.403%  +10.483%
   beside the fill    63961     414.825     437.482     458.788   +5.462%  +10.598%

   each layer's fill alone, floating (pF)
   layer         nets    increase     share
   Metal1       17432      0.6227   +0.148%
   Metal2       35459      1.5765   +0.376%
   Metal3       30056      2.4968   +0.595%
   Metal4       49592      6.9593   +1.659%
   Metal5       43156      5.3321   +1.271%
   TopMetal1    29568      1.1398   +0.272%

The largest increases are on the long nets of the scan hops and port
buffers (+36.9% on ``scan_hop_113_net``, 72.7 to 99.6 fF).

Timing
------

Every slack stays at or above zero. Setup loses at most 15 ps in ``func``
and ``func_off``, and hold gains, because the data paths slow more than the
clock, whose wires have the halo:

========  =====  ======  ========  ========  =====================================================
Mode      Check  Corner  Before    After     Worst path after
========  =====  ======  ========  ========  =====================================================
func      setup  slow    +0.378    +0.363    ``m_axis_tready`` to ``u_out/fifo_count[3]``
func      hold   fast    +0.026    +0.039    ``u_it/eo_data_q[10]`` to ``u_detin`` ``A_DIN[10]``
func_off  setup  slow    +0.393    +0.378    ``m_axis_tready`` to ``u_out/fifo_count[3]``
func_off  hold   fast    +0.026    +0.041    ``u_in/write_sample[1]`` to ``u_in1`` ``A_DIN[1]``
shift     setup  slow    +31.516   +31.314   ``rst_n`` to ``spare_12_flop/RESET_B``
shift     hold   fast    +0.026    +0.039    ``u_it/eo_data_q[10]`` to ``u_detin`` ``A_DIN[10]``
========  =====  ======  ========  ========  =====================================================

The hold paths into the SRAMs' data inputs, +0.026 ns at the fast corner
before the fill, are +0.039 ns in ``func`` after it. The SRAMs' setup
margins fall by up to 0.18 ns (data +1.108 to +0.973 ns, control +2.316 to
+2.136 ns). The port paths move by at most 25 ps (outputs +1.697 to +1.672
ns at the slow corner). The insertion of ``clk`` rises by about 9 ps at the
slow corner and 3 ps at the fast one, on gated and ungated sinks alike, and
the spread within each group moves by 1 ps at most:

.. code-block:: text

   corner clock  domain    pins       count             min            mean             max          spread
   slow   clk    always_on registers   2647   1.942 > 1.951   2.011 > 2.020   2.078 > 2.087   0.136 > 0.136
   slow   clk    always_on gated       3368   1.952 > 1.962   2.018 > 2.027   2.085 > 2.094   0.132 > 0.132
   slow   clk    region    registers    636   2.038 > 2.044   2.088 > 2.095   2.145 > 2.152   0.107 > 0.108
   slow   clk    region    gated        911   2.039 > 2.045   2.089 > 2.095   2.200 > 2.207   0.161 > 0.162
   fast   clk    always_on registers   2647   0.832 > 0.835   0.857 > 0.860   0.899 > 0.902   0.067 > 0.067
   fast   clk    always_on gated       3368   0.843 > 0.846   0.864 > 0.867   0.888 > 0.891   0.045 > 0.045

   mode      corner check    before    after  change  enable pin after
   func      slow  setup     4.244    4.153  -0.091  u_seq/u_it_gate/u_icg/GATE
   func      fast  hold      0.214    0.216  +0.002  u_it/u_det/u_pass_gate/u_icg_copy6/GATE

With the ground net in place of the fill objects, the bound, on the first
fill, setup in ``func`` at the slow corner is +0.315 ns on a path inside the canceller's
multiplier (``u_it/u_ic/g_component[0].u_cmul/a_re_q[1]`` to ``k1[26]``),
hold at the fast corner +0.048 ns and the gating setup +4.037 ns.

Power
-----

The power is that of the final netlist at the typical corner with sign-off's
activity of the same run: the ``workload`` run in ``func`` and the ``sbs``
run in ``func_off`` (here those of record-2 and of ``make power-off`` on the
same layout). With the unfilled extraction
the script comes within 0.4% of sign-off's figure. Its extraction holds 4.4%
more wire capacitance than sign-off's own (419.4 against 401.6 pF), and with
sign-off's SPEF it gives 55.42 and 37.77 mW.

.. code-block:: text

   mode       sign-off  unfilled     gap    filled  change     bar  (mW)
   func          55.49     55.66  +0.31%     55.83  +0.29%   58.30
   func_off      37.79     37.94  +0.39%     38.06  +0.31%   39.70

   mode      group                    switching               total  (mW, unfilled > filled)
   func      sequential        1.384 >    1.446   25.656 >   25.717
   func      combinational     3.974 >    4.048    6.107 >    6.182
   func      clock             5.738 >    5.763   11.302 >   11.328
   func      total            11.096 >   11.258   55.664 >   55.826

With the ground net, on the first fill, the figures are 56.00 and 38.19 mW.
The fill adds 0.16 mW to the workload's power, 0.3%, against the 5% that the
bar allows.

Checks on bad inputs
--------------------

``make filled-negative`` feeds each of these checks a bad input, and each
fails: a fill list with one Metal3 shape moved onto a wire (the ground-net
extraction stops on the short), the flow's extraction of another layout, a
line on an unknown layer, a list of Activ fill alone (no net capacitance
changes), an empty list, a slack floor of 0.05 ns above the fast hold slack
with an empty gating report, power bars of 50 and 30 mW, a calibration limit
of 0.01%, and an unreadable power report. The runs took 65 s for the
extraction, 74 s for timing, 137 s for power and 96 s for the bad inputs.

What the check does not cover
-----------------------------

The filled figures rest on the project's extraction, with the platform's
nominal rules scaled 12% up and down for the slow and fast corners as in the
flow, and stand in for a fill-aware sign-off. The list of fill shapes is the
fill stage's own and is not read back from the GDS; ``make fill-check``
holds the GDS's fill to the abstract.
