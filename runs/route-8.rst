route-8: the smaller estimator and the third whole sign-off
===========================================================

The estimator was rebuilt at one component so that each product of a bin is
taken in two halves on consecutive cycles (commit 30b3025). Six multipliers
then stay busy in all four cycles of a bin pair, where twelve did before, and
every result stays bit-identical to the model. The block was synthesized
again (synth-5, ``build/snap8/synth``) and laid out with the flow of commit
fcadfbf (``make finish PNR_DIR=build/snap8/pnr``).

==========================  ===========  ===========
Figure                      synth-4      synth-5
==========================  ===========  ===========
u_est cells                 22,489       14,927
u_est registers             1,953        1,587
block cells                 70,162       62,557
always-on cells             58,495       50,862
switched cells              11,667       11,695
synthesis WNS, ideal        -1.072 ns    -1.165 ns
clocks
synthesis estimate of the   +0.23 ns     +0.11 ns
laid-out slack
==========================  ===========  ===========

The outline follows the netlist, so the core shrank to 2,211.36 by 1,701.00 um
inside a die of 2,251.68 by 1,746.36 um, still at 52.2% utilization and
1.300:1. The netlist was proved equal to the RTL (``make equiv-synth``,
15 s), and every testbench run passed on the new RTL.

.. code-block:: text

   hold cells 642
   hold cells added at global route 52
   global route overflow 0, edges over the adjusted capacity 25
   detailed route violations 0
   routed       setup slow  wns    0.381  tns      0.000  failing      0
   routed       hold  fast  wns    0.062  tns      0.000  failing      0

Sign-off
--------

The whole sign-off ``build/signoff/full3`` (48 minutes, 31 of them
in DRC) passed 28 checks and failed DRC alone. The record check wrote
``runs/signoff.csv`` for the first time.

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 2886 s
     fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (804.80, 596.86) ...
     fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (804.80, 605.26) ...
     fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (804.80, 592.55) ...
   figures: synth_cells=62557 die_area_um2=3.9322e+06 power_mw=99.541 setup_slack_ns=0.68326 hold_slack_ns=0.024288

The row cut and the supply gap of route-7 removed every marker that full1
found along the macro edges and between the two macro rows. The ten that
remain stand on x = 804.80 um, the joint where chest and weights abutted. Both
are always-on, but the deck treats each macro as a black box whose wells are a
net of their own, so the joint is a different-net spacing to it. route-9 puts
3.68 um between the two.

The isolation run, first run on this routed netlist, found that repair after
the clock tree had replaced the ``sm_valid`` clamp (``u_clamp_sm`` bit 56)
with a NAND gate and an inverter and had upsized three other clamps to
``sg13g2_and2_2``. The hold on the clamps in ``flow/place.tcl`` compared a
plain pattern with the escaped names that the database keeps, so no clamp was
held.
Isolation still worked, but the layout no longer matched the power intent.
route-9 matches the plain names.

Not checked here: metal density (the sign-off run leaves it out), and the
stricter antenna deck.
