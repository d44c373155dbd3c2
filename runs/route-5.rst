route-5: scan inputs keep their buffers
=======================================

From route-2 on, the scan chains are stitched by location after a first
global placement (commit 6d97f1b). There are sixteen chains, each within one
clock domain:

=======  ======  ================
Clock    Chains  Flops per chain
=======  ======  ================
clk      12      537 or 538
clk_it   3       500
hclk     1       353
=======  ======  ================

route-2 (flow of 6d97f1b) and route-3 (flow of 6649c22, netlist of synth-4)
were routed from the same placement. A sign-off run of nine checks,
``build/signoff/sub3``, was made on route-3. Structure, equivalence, the RTL
check, exceptions and constrained endpoints passed, and four checks failed:

- gatesim: every test stopped at "scan_out not zero in reset". Each scan
  output carries the last flop of its chain, so it has no defined value
  outside scan mode. The interface now says so, and the bench no longer
  checks it (commit ebd8aa2).
- crossings: the configuration's entry for ``scan_in*`` matched no crossing
  and was removed (ebd8aa2).
- electrical: the 16 scan inputs met their first flop with no buffer. The
  stitch stage now puts a ``sg13g2_buf_2`` beside each scan input port
  (ebd8aa2).
- slack: hold in shift from the scan inputs to the first flop's SCD, worst
  -0.039 ns at the fast corner (``scan_in[12]`` to
  ``u_it/u_det/u_fwdmet/rdata[1]``).

route-4 was built with the flow of ebd8aa2, and its grid stage used the
trial of 10 um straps from the grid work of ir-1. Its sign-off run, sub4,
passed the bench, structure, equivalence, crossings, gate simulation,
exceptions and constrained endpoints, but the scan inputs still had no
buffers:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 163 s
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_in[10],
             scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 10 more
   FAIL  slack        61 of 63 items passed, 164 s
           fail hold/shift/typ_1p20V_25C: -0.022794 ns (at least 0), scan_in[12] to
             u_it/u_det/u_fwdmet/rdata[1]$_DFFE_PP_/SCD; 3 of 17161 endpoints miss, by 0.05025 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.050216 ns (at least 0), scan_in[12] to
             u_it/u_det/u_fwdmet/rdata[1]$_DFFE_PP_/SCD; 5 of 17161 endpoints miss, by 0.1773 ns in all

Cause
-----

The stitch stage had placed all sixteen buffers, and they are in route-4's
stitched DEF. The timing repair of the later stages removes buffers that no
path needs for slack (1,572 of them after the clock tree in route-4), and it
took the port buffers as well. In route-4's final DEF, ``scan_in[1]`` to
``scan_in[15]`` drive the SCD pin of their first flop directly, and
``scan_in[0]`` drives a buffer that the slew repair added. Without the
buffer, the short wire from the port gives the shift-mode hold check too
little delay.

Fix
---

The placement stage marks every port buffer, and the clamps in ``u_iso``,
as not to be touched by repair. The stitch stage does the same for each scan
input buffer, releasing it only while the buffer is rewired (commit
7059994). route-5 was built with this flow and with the grid of ir-1
(TopMetal1 straps of 8 um, TopMetal2 of 14 um). All sixteen scan inputs keep
their buffer in the final DEF, and the sign-off run sub5 passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    9 of 9 items passed, 68 s
   PASS  electrical   28 of 28 items passed, 152 s
   PASS  slack        63 of 63 items passed, 152 s
   figures: period_ns=7.5 setup_slack_ns=0.72123 hold_slack_ns=0.024804

=================================  ===============  ===============
Figure                             route-4          route-5
=================================  ===============  ===============
Scan inputs with a port buffer     none             16
Sign-off electrical                27 of 28         28 of 28
Sign-off slack                     61 of 63         63 of 63
Sign-off worst hold                -0.050 ns        +0.025 ns
Sign-off worst setup               +0.852 ns        +0.721 ns
Setup WNS, routed, slow corner     +0.731 ns        +0.419 ns
Hold WNS, routed, fast corner      +0.067 ns        +0.017 ns
Detailed route violations          1                0
Cells and macros                   80,216           80,973
Utilization, routed                48.9%            48.9%
=================================  ===============  ===============

The one route violation of route-4 is the TopMetal1 piece described in ir-1,
which the grid stage of route-5 removes.

Not checked
-----------

sub5 ran only the four checks above. Gate simulation and equivalence passed
on route-4 (sub4) and were not run again on route-5. No DRC, LVS or IR
analysis was run on route-4 or route-5. The routed setup margin of route-5
is 0.31 ns below that of route-4, and its paths were not compared. The
measured growth of this layout set the outline of route-6.
