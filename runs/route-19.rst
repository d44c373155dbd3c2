route-19: the layout of release 1.6
===================================

route-19 is the netlist of synth-8 laid out with the growth factor back at
1.06 (commit fc9d586) and the tree stage of the release commit, built by
``make place stitch finish`` in ``build/pnr``. It was the second candidate
for release 1.6 (commit bc62aca), and its own filled timing failed (below),
so the release is route-20.

The floorplan made a core of 2187.36 by 1682.10 um and a die of 2227.68 by
1727.46 um (3,848,228 um2), 13.92 um wider and 11.34 um taller than release
1.5's. The placed design holds 51.28% of the core (``make pnr-check`` passes
every item) and the routed one 52.92% (``make utilization``). The region is
464.94 um high, a row lower than in release 1.5.

A first build of this floorplan stopped in the tree stage. This time the tree
builder used inverters on some branches, and the search for an earlier net
for each SRAM clock pin read the rising arrival at an inverter's output,
which the timer gives as ``---``, as a number. Such a net carries the
clock's falling edge, so the search now passes over every net without a
rising arrival, and no macro can be hung on an inverted clock.

Every SRAM clock pin stands 0.242 to 0.427 ns ahead of the mean clock of
its capture row at the slow corner. The two smallest leads are in the
region, where the tree is sparse near the row of fwdmet, smean and llr:

.. code-block:: text

   u_eq/u_rxspec/u_macro                A_CLK     1.768    1.341    0.427
   u_it/u_det/u_fwdmet/u_macro          A_CLK     1.760    1.463    0.297
   u_it/u_det/u_llr/u_macro             A_CLK     1.755    1.513    0.242
   u_it/u_det/u_smean/u_macro           A_CLK     1.766    1.428    0.338

The inverting tree also lowered the mean insertion delay of the ``clk``
registers from about 2.4 ns in route-18 (2.01 ns in release 1.5) to 1.72 ns
at the slow corner, with the registers of
each domain within 0.19 ns and the gateway registers within 0.03 ns of each
other on average.

=========  ======  ======  ============  ============  ============
Mode       Check   Corner  route-18      route-19      route-19,
                           (flow, ns)    (flow, ns)    sign-off (ns)
=========  ======  ======  ============  ============  ============
func       setup   slow    +0.140        +0.015        +0.118
func       hold    fast    -0.0003       +0.063        +0.061
func_off   setup   slow    +0.140        +0.015        in the above
shift      setup   slow    +32.462       +31.996       in the above
=========  ======  ======  ============  ============  ============

Sign-off's figures are those of run slack-19 (``--only slack,electrical``
on the final DEF, every item passed). The layout routed with no overflow
and no violation. The worst setup paths in the flow's own timing are six
endpoints of the estimator's one-component product ``g_one.hu_high``, from
``g_one.hu_r0[10]`` (+0.015 to +0.141 ns), where sign-off reads more.

The project's filled timing (``make filled-timing``) failed on it. The
project's extraction, which matched sign-off within 2 ps on release 1.5,
read this path at +0.015 ns where sign-off read +0.118 ns, and the fill took
another 0.046 ns:

.. code-block:: text

   mode      check  corner   before    after  change  failing  worst path after
   func      setup  slow     0.015   -0.031  -0.046        1  u_est/g_one.hu_r0[10] -> u_est/g_one.hu_high[23]
   FAIL func setup slow slack -0.031 ns after the fill, under 0.000 ns

Hold kept +0.063 ns and every SRAM input and clock-gating check stayed
positive with the fill. The release run of bc62aca was stopped in its layout
stages, and CI in its unit benches.

``g_one.hu_high`` is the sum of two 16 by 9 products, formed in one stage
with the next stage (``g_one.h_part``, +0.875 ns) waiting for it. Commit
78b495b registers the two upper products apart and adds them in the next
stage with the lower sum, at the same cycle and bit-exact.
