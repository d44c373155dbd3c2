route-1: first routed layout and first whole sign-off
=====================================================

The netlist of synth-3 was taken through every layout stage for the first
time with ``make finish PNR_DIR=build/snap1/pnr``: floorplan, scan swap, grid,
placement, clock tree, routing with antenna repair, fill, the final database
with parasitics, and the merged GDS. The scan chains were not stitched,
because the stitch stage did not exist yet, so every scan flop kept its SCD
and SCE pins open. The stage scripts were those of commit 26fb3a8, apart
from the grid script, an earlier draft of the one in that commit with the
same 4 um straps. The placed DEF is the same file as that of place-3.

The layout met timing at both corners and left one violation after detailed
routing:

.. code-block:: text

   hold cells 646
   hold cells added at global route 104
   global route overflow 0, edges over the adjusted capacity 3
   detailed route violations 1
   routed       setup slow  wns    0.587  tns      0.000  failing      0
   routed       hold  fast  wns    0.040  tns      0.000  failing      0
   routed       hold  slow  wns    0.217  tns      0.000  failing      0

The violation was a TopMetal1 piece of VSS 1.26 um wide at (140.16, 1821.96),
left by the grid generator where a core strap ends by the halo of in0 (see
ir-1). The layout has 78,797 cells and macros (2,040,966 um2, 48.5% of the
core) besides fill, 3,055,351 um of signal wire and 538,731 vias.

Sign-off
--------

The first whole sign-off, ``build/signoff/full1``, read the final DEF, the
GDS and the netlist. It took about 66 minutes, 42 of them in DRC, and ended
with ``SIGNOFF FAIL``: 18 checks passed, 11 failed, the record check ended in
an error and four did not apply. These checks passed: lock, design, size,
bench, coverage, placement, antenna, grid, parasitics, corners, macros,
mutants, clocks, sdc, power, routing, lvs and goals.

Most failures go back to the open scan pins. With SCE undriven, no flop's
scan multiplexer has a defined select, so in gate simulation no test got past
the pilot initialization, and the equivalence and RTL checks found nearly
every register's next state different.

===========  ========================================  ==========================================
Check        Finding                                   What followed
===========  ========================================  ==========================================
structure    16 constant scan outputs, 20 unread       Chains stitched (passes from route-3 on).
             inputs, 16,614 undriven SCD and SCE pins  The three unread AHB bits are listed
                                                       with a reason.
constrained  16,614 unconstrained endpoints in func    Chains stitched (passes from route-3 on).
             and shift, 13,614 in func_off
gatesim      Every test stops at the pilot             Chains stitched (passes from route-4 on).
             initialization, and the register test
             reads 0 from the ID register
equiv        8,302 of 8,308 registers differ from the  Chains stitched (passes from route-3 on).
             synthesized netlist
rtl          hresetn described as synchronous, 6       hresetn described as asynchronous in the
             outputs, 7,978 registers and 11 macro     design description (0f7c89a), chains
             inputs differ from the RTL                stitched (passes from route-3 on).
crossings    1,013 crossings without an entry in       Crossings listed in the sign-off
             each functional mode, 1,010 in shift      configuration (6d97f1b), passes from
                                                       route-4 on.
electrical   102 ports meet logic without a buffer     Port buffers before placement (6d97f1b),
                                                       a buffer for each scan input (route-4),
                                                       held against repair (route-5).
slack        Removal in shift, rst_n to                rst_n drove the synchronizer directly.
             u_rst_sync/meta, by 0.013 ns (slow) and   Behind its port buffer it has passed from
             0.027 ns (typical and fast)               route-3 on.
exceptions   The false path to scan_out in line 72 of  Stitched chains drive scan_out, and the
             the functional constraints matches no     false path became a maximum delay
             path                                      (6649c22).
ir           Static drop 2.10% on VDD and 1.73% on     Wider TopMetal1 and TopMetal2 straps
             VSS, at most 1.6%                         (ir-1).
drc          NBL.c 37, NBL.d 125, NW.b1 224, TM1.a 1   The TopMetal1 piece is removed by the grid
                                                       stage (ir-1). Rows stop 4 um short of
                                                       every macro and the region's top macros
                                                       stand two rows lower (route-7).
record       runs/signoff.csv has no row               Left for a recorded sign-off run.
===========  ========================================  ==========================================

Excerpts of the report:

.. code-block:: text

   FAIL  structure    4 of 7 items passed, 81 s
           fail undriven: 16614 undriven nets and pins not listed under [[allow]] what = "undriven":
             u_eq.dec_data[0]$_DFFE_PN0P_.SCD, u_eq.dec_data[0]$_DFFE_PN0P_.SCE, ... and 16609 more
   FAIL  electrical   27 of 28 items passed, 294 s
           fail port_buffers: 102 ports meet logic with no buffer or pad between: haddr[10], haddr[11],
             haddr[3], haddr[4], haddr[5] and 97 more
   FAIL  slack        60 of 63 items passed, 299 s
           fail removal/shift/slow_1p08V_125C: -0.013014 ns (at least 0), rst_n to
             u_rst_sync/meta$_DFF_PN0_/RESET_B; 1 of 1580 endpoints miss, by 0.01301 ns in all
   FAIL  gatesim      12 of 24 items passed, 370 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: pilot
             initialization did not finish, ...
           fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: reset value
             at 0x000, after: register 0x000: read 0x00000000, expected 0x4e464445 ...
   FAIL  exceptions   2 of 3 items passed, 440 s
           fail paths: 1 of 20 exceptions match no path in any mode: set_false_path at
             constraints/nopal_fde_functional.sdc:72
   FAIL  rtl          3 of 7 items passed, 1221 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only
             asynchronously
   FAIL  drc          3 of 7 items passed, 3973 s
           fail rule/NBL.c: 37 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different
             net) is 3.2 um' at (1785.78, 1726.71) in nopal_fde, (1042.74, 1720.26) in nopal_fde ...
           fail rule/NBL.d: 125 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different
             net) is 2.2 um' at (1785.78, 1817.80) in nopal_fde ...
           fail rule/NW.b1: 224 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
             net) is 1.8 um' at (1785.78, 1803.06) in nopal_fde ...
           fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (140.16, 1821.96)
   SIGNOFF FAIL nopal_fde (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
     crossings, ir, drc, slack, electrical, constrained, exceptions, record

The IR findings and their cause are in ir-1, and the well findings in
route-7. The workload's power in this run was 144.9 mW, and sign-off's own
setup slack figure was +0.726 ns.

Not checked
-----------

Density was not checked by the DRC, and the SRAMs are black boxes to DRC and
LVS. Scan shift was timed on chains that did not exist, so the shift-mode
figures of this run say nothing about the stitched design.
