release-7: make signoff of release 1.4 from a clean checkout
============================================================

release-7 is ``make signoff`` in a fresh clone checked out at commit
a879018, release 1.4, beside the locked files, with an empty build folder
(``/var/cache/nopal-fde/release7-build``). The target synthesized the RTL,
built route-14 to GDS, wrote the hand-off views, ran ``signoff run
signoff/nopal_fde.toml --release`` and then the own checks on the final
netlist, DEF and GDS. It took 106 minutes and ended with these lines:

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   verdict PASS, exit code 0, accepted PASS
   density: every layer measured, none above its maximum, 6 layers under their minimum, open for the chip's fill: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   signoff passed: signoff-run power-off shift-drop handoff-check antenna-margin utilization scan-sim scan-negative isolation reset-check

The synthesized netlist is that of synth-7 byte for byte (sha256
15728d9ea9419f4b...), and the rebuilt ``6_final.def`` is route-14's in
``build/pnr2`` byte for byte (sha256 6574e190b703816c...). The LEF and the
six Liberty models written by the run equal those committed under
``views/`` byte for byte. Every figure of ``report.json`` equals record-1's,
the whole sign-off of route-14 in the working tree that wrote the record
(61 minutes, with the kit's extra DRC rules, which a release run of over
10,000 cells leaves out).

=====================================  ============  =======================
Part                                   Time          Started (UTC)
=====================================  ============  =======================
synthesis, layout to ``6_final``       6 min 22 s    19:15:16
hand-off views                         1 min 9 s     19:21:38
sign-off of ``nopal_fde``              23 min 44 s   19:22:47
own checks                             74 min 51 s   19:46:31
=====================================  ============  =======================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nopal_fde: 31 passed; not applicable: frozen, levels, faults
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 bench_floor_words=4 synth_cells=56914
     die_area_um2=3.7991e+06 core_area_um2=3.6313e+06 cell_area_um2=1.0634e+06 wire_length_um=2.8941e+06
     power_mw=55.491 period_ns=7.5 setup_slack_ns=0.38045 hold_slack_ns=0.025113 timed_endpoints=50729
     exceptions=23 excepted_endpoints=1792 max_delays_ns=57.5

The worst paths named by the slack check:

=========  ======  ======  ========  ====================================================================
Mode       Corner  Check   Slack     Path
=========  ======  ======  ========  ====================================================================
func       slow    setup   +0.380    ``m_axis_tready`` to ``u_out/fifo_count[3]``
func_off   slow    setup   +0.395    ``m_axis_tready`` to ``u_out/fifo_count[3]``
shift      slow    setup   +34.729   ``s_axis_tvalid`` to ``u_in/write_sample[5]``
func       fast    hold    +0.025    ``u_it/eo_data_q[10]`` to ``u_it/u_det/u_detin`` ``A_DIN[10]``
func_off   fast    hold    +0.025    ``u_in/write_sample[1]`` to ``u_in/u_in1`` ``A_DIN[1]``
shift      fast    hold    +0.025    ``u_it/eo_data_q[10]`` to ``u_it/u_det/u_detin`` ``A_DIN[10]``
func       slow    hold    +0.166    ``u_est/g_one.w_out[1]`` to ``u_est/u_chest`` ``A_DIN[49]``
=========  ======  ======  ========  ====================================================================

Coverage is 99.48% of lines and 98.73% of branches, and the mutant bars hold
(28 of 30 and 15 of 20). Among the survivors two are in the gating logic: the
second delay-line SRAM's write window held open through the output phase
(91) and the estimator's product gate without its start terms (106). The
locked bench cannot see the first, which changes power alone. Both fail an
assertion of ``tests/gating``, which the bench does not bind. Sign-off's
register check proves 7,094 of 7,828 registers and 2,659 of 2,668 macro
inputs and rests 743 of 26,206 compare points on 64 random runs of 20,000
cycles, without a difference. The static drop at the workload's power is
0.351% on VDD, 0.310% on VSS and 0.055% on VDD_IT.

Own checks
----------

====================  ==========================================================  ======
Check                 Result                                                      Time
====================  ==========================================================  ======
``power-off``         37.79 mW on the ``sbs`` run with VDD_IT off, bar 64.33 mW;  538 s
                      drop 0.28% VDD, 0.24% VSS
``shift-drop``        28.36 mW in shift; drop 0.16% VDD, 0.15% VSS, 0.03%         503 s
                      VDD_IT, at most 1.6%
``handoff-check``     the views against flat timing of the final netlist, every   962 s
                      state and corner, and the GDS against the abstract
``density``           none above its maximum, Metal1 to Metal5 and TopMetal1      137 s
                      under their minimum, open for the chip's fill
``antenna-margin``    highest cumulative ratio 169.1, none at 180 or more         2019 s
``utilization``       53.00% routed (51% to 53%), aspect ratio 1.3009             4 s
``scan-sim``          18 passed, 77 spare flops among 7,916 on 16 chains          4 s
``scan-negative``     3 bad inputs detected, 0 missed                             11 s
``isolation``         8 passed on the final netlist                               310 s
``reset-check``       9 passed on the RTL and 9 on the final netlist              2 s
====================  ==========================================================  ======

Power before and after
----------------------

Both states are measured as release 1.3's were (``runs/budget-1.rst``): the
``workload`` run in mode ``func`` by sign-off, and the ``sbs`` run in mode
``func_off`` by ``make power-off``, typical corner, on release 1.4's final
database. The tables by unit and kind are generated from each run's instance
file (``runs/power/release-1.4-func.rst``, ``release-1.4-func_off.rst``) and
sit beside those of release 1.3.

============================  ===========  ===========  =============  =============
Figure (mW)                   func, 1.3    func, 1.4    func_off, 1.3  func_off, 1.4
============================  ===========  ===========  =============  =============
``power_mw``                  97.03        55.49        80.41          37.79
``clock_power_mw``            16.09        11.15        12.77          8.03
``sequential_power_mw``       46.95        25.64        38.60          19.05
``macro_power_mw``            25.66        12.62        20.92          6.28
``combinational_power_mw``    8.33         6.08         8.13           4.43
============================  ===========  ===========  =============  =============

The bars are 77.6 mW in func and 64.33 mW in func_off, so release 1.4 draws
57% and 47% of release 1.3's power in the two states.

Against the plan of gates in ``doc/clocks.rst``, unit by unit, in mode
``func``. The plan counts the tree's share of each flop (2.0 uW) in the
bank's row, while the measured rows hold the units' own cells and the tree
stands in a row of its own:

===================================  ============  ============  ==============
Unit                                 Release 1.3   Release 1.4   Saving (plan)
===================================  ============  ============  ==============
engine, delay line 32                7.11          4.19          2.92 (2.61)
engine, delay line 16                3.57          2.08          1.49 (1.35)
engine, delay line 8                 1.80          1.05          0.75 (0.69)
engine, delay line 4                 0.90          0.53          0.37 (0.35)
engine, delay line 2                 0.46          0.30          0.16 (0.26)
engine, delay line 1                 0.23          0.15          0.08 (0.09)
engine, delay line 128 (fftdl0)      8.23          1.75          6.48 (4.67)
engine, delay line 64 (fftdl1)       8.23          1.76          6.47 (4.57)
engine, multiplier stages 1 to 3     4.64          2.55          2.09 (1.79)
engine, other                        5.58          5.03          0.55 (0.32)
estimator                            13.31         5.25          8.06 (5.52)
equalizer                            5.44          3.79          1.65 (1.68)
output                               0.95          0.44          0.51 (0.63)
input                                1.50          1.41          0.09 (0.10)
region, detector                     10.00         6.67          3.33 (3.35)
region, canceller                    2.93          2.00          0.93 (1.01)
clock tree                           16.09         10.77         5.32 (in rows)
register file, sequencer, spares,    6.10          5.77          0.33 (0)
gateway, clamps, top level
all                                  97.03         55.49         41.54 (29.0)
===================================  ============  ============  ==============

The plan's share of 2.0 uW a flop for the tree is in the clock-tree row
here, so the rows of the gated units exceed their plan wherever idle data
also stopped: the engine's lines no longer shift the stale SRAM reads, the
estimator's pipeline no longer swaps and reloads while idle, and the two
delay-line SRAMs draw 1.54 and 1.55 mW with their enables low outside the
windows, against 8.00 mW each when read and written in every cycle. The
stage 7 register, counted under ``u_line7_gate`` in the plan, is in
"engine, other". With VDD_IT off the saving is 42.62 mW, 7.18 and 7.17 mW
of it from the two SRAMs and 9.90 mW from the estimator, since the engine
then runs one transform a block.

Function of release 1.3 in the main line
----------------------------------------

The symmetric range entered the RTL, model and cases in 167f5e9. On the RTL
of release 1.4 with the range taken out of the equalizer (``dec_data <=
dec_next``, a mutated copy built with the locked bench alone by
``tests/gating/negative.py``), the locked ``sbs`` run fails:

.. code-block:: text

   %Error: nopal_fde_tb.sv:226: Assertion failed in nopal_fde_tb: decoder word 0x8000 at block 8 word 0, cycle 16472

A full synthesis of the RTL is proved equal to it (``make equiv-synth``,
EQUIVALENT, exit 0, in synth-7 and in the sign-off check equiv of this run).

CI
--

``.ci/run`` passed on a879018 in a fresh clone with ``build/`` inside the
repository and an empty ``HOME`` in 12 minutes 8 seconds (``make test``
721 s), while this run's own checks shared the machine, and in 14 minutes
18 seconds on ecafe37 beside record-1's layout stages.
