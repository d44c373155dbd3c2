route-9: chest and weights apart, clamps held, and the fourth whole sign-off
============================================================================

route-9 is the release candidate. It was built with the flow of commit
708835b (``make finish PNR_DIR=build/snap9/pnr``) from the netlist of
synth-5, which was synthesized again for this run and came out the same
file, byte for byte. The flow differs from that of route-8 in two places.

Well gap between chest and weights
----------------------------------

The DRC of full3 (route-8) failed on ten well markers, all at x = 804.80 um, in
the 0.32 um joint where chest and weights abutted. Both macros are always-on,
but the deck sees the wells of each macro as a net of its own, so the joint
needs the same clearance as a macro edge facing cell rows. The floorplan stage
now places weights ``macro_well_gap`` (3.36 um, seven sites) east of chest. The
chest macro is not a whole number of sites wide, so the site grid rounds the
gap up to 3.68 um, with weights at x = 808.32 um. That is more than the 3.2 um
of NBL.c and less than a row, so no cell row starts in the gap and the
floorplan check still counts the pair as abutted. The gateway lost 3.36 um and
is 638.72 um wide.

Clamps held by their plain names
--------------------------------

The placement stage holds the clamps of ``u_iso`` against repair, so that each
stays the ``sg13g2_and2_1`` cell of the power intent. In route-8 it compared
the pattern ``u_iso/*`` with the names as the database keeps them, with escaped
slashes (``u_iso\/u_clamp_sm\/...``), so it held none. Repair then rebuilt the
``sm_valid`` clamp (``u_clamp_sm`` bit 56) as a NAND gate and an inverter and
upsized three clamps (``u_clamp_busy`` bit 0, ``u_clamp_llr`` bit 16 and
``u_clamp_sm`` bit 57) to ``sg13g2_and2_2``. The stage now strips the escape
characters before it matches. In the final netlist of route-9 every one of the
137 clamps is an ``sg13g2_and2_1`` (134 held at placement and the three scan
output clamps held at stitching), and the 20 buffers on the clamp enable are
also in place.

Results
-------

=======================================  ==============  ==============
Figure                                   route-8         route-9
=======================================  ==============  ==============
chest to weights                         0.32 um         3.68 um
Gateway                                  642.08 um       638.72 um
Clamps that are ``sg13g2_and2_1``        133 of 137      137 of 137
Utilization, placed                      50.9%           50.8%
Utilization, routed                      52.2%           52.1%
Setup WNS, placed                        +0.569 ns       +0.487 ns
Setup WNS, routed, slow corner           +0.381 ns       +0.551 ns
Hold WNS, routed, fast corner            +0.062 ns       +0.057 ns
Hold cells (tree, global route)          642, 52         692, 48
Global route edges over capacity         25              5
Detailed route violations                0               0
Cells and macros                         72,725          72,431
Floorplan check                          0 failed        0 failed
Sign-off DRC findings                    10              0
=======================================  ==============  ==============

The routed utilization is that of ``make utilization`` on the final DEF. The
worst placed path moved from ``u_fft/u_multiply1`` to ``u_fft/u_multiply2``,
and the worst routed path runs from ``u_fft/u_multiply1/p_re[0]`` to
``u_fft/u_line4/line[0][30]``:

.. code-block:: text

   wns 0.487
   path   0.487 u_fft/u_multiply2/a_re_q[0]$_DFF_P_/Q -> u_fft/u_multiply2/re_high[21]$_DFF_P_/D
   path   0.561 u_it/u_ic/u_smspec/u_macro/A_DOUT[4] -> u_it/u_ic/u_smspec/rdata[4]$_DFFE_PP_/D

   hold cells 692
   hold cells added at global route 48
   global route overflow 0, edges over the adjusted capacity 5
   detailed route violations 0
   routed       setup slow  wns    0.551  tns      0.000  failing      0
   routed       hold  fast  wns    0.057  tns      0.000  failing      0
   routed       hold  slow  wns    0.216  tns      0.000  failing      0

The stages up to stitching were run a second time in the same folder after
routing, for the picture and the floorplan check. The stitched database of
that run has the checksum that the clock tree stage recorded for its input,
so the floorplan, placement and chain reports belong to the routed layout.

The project's own checks on the final netlist (``build/snap9/pnr/6_final.v``)
passed:

======================  ===================  ======================================
Check                   Result               What it covers
======================  ===================  ======================================
isolation run           8 passed, 0 failed   region rail cycled off and on in
                                             mid-stream, no unknown in always-on
                                             flops or at the ports, every block
                                             bit-exact
scan shift simulation   18 passed, 0 failed  16 chains, 7,941 flops, pctl_req held
                                             high through 1,096 shifts
reset check             9 passed, 0 failed   no control output unknown from reset
                                             cycle 8 on
======================  ===================  ======================================

Sign-off
--------

The whole sign-off ``build/signoff/full4`` read the final DEF, GDS and
netlist of route-9 and ended with ``SIGNOFF PASS`` after 51 minutes, 33 of
them in DRC. Every one of the 29 checks that apply passed, and none failed.
The DRC found no well marker, so the joint between chest and weights is
clear.

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 3070 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_block=2037 bench_loop_cycles=1081 synth_cells=62557
     die_area_um2=3.9322e+06 core_area_um2=3.7615e+06 cell_area_um2=1.0976e+06
     wire_length_um=3.1098e+06 power_mw=97.468 period_ns=7.5 setup_slack_ns=0.7087
     hold_slack_ns=0.014895 timed_endpoints=50890 exceptions=23 excepted_endpoints=1768
     max_delays_ns=57.5
   SIGNOFF PASS nopal_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================  ===============  ===============
Sign-off figure           full3 (route-8)  full4 (route-9)
========================  ===============  ===============
Verdict                   FAIL (drc)       PASS
DRC findings              10               0
Setup slack (ns)          +0.683           +0.709
Hold slack (ns)           +0.024           +0.015
Power (mW)                99.5             97.5
Signal wire (um)          3,166,160        3,109,780
Cell area (um2)           1,101,400        1,097,570
Timed endpoints           50,891           50,890
========================  ===============  ===============

Sign-off's own hold figure is lower than that of the flow (+0.057 ns), but it
is still met. The run rewrote ``runs/signoff.csv`` with the figures above.

Not checked
-----------

The sign-off DRC did not check metal density, and DRC and LVS treat the
SRAMs as black boxes. The equivalence and RTL checks compare with
``scan_en`` and ``scan_mode`` at 0 and leave the 16 scan outputs out, and
600 of the 26,512 compare points of the RTL check rest on 20,000 random
cycles rather than a proof. The extraction deck is nominal only, so the RC
corners are its capacitance scaled by 1.12 and 0.88. Power comes from
activity without cell delays, so glitch power is left out. Seven
mutants survive, the same as in full3. The larger routed setup margin
against route-8 was not traced to its paths.
