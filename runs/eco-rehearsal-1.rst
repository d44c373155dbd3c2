eco-rehearsal-1: a metal-only fix on spare inverters
====================================================

eco-rehearsal-1 puts an inverter pair made of two spare inverters into one
always-on net and one region net of the release layout with spare groups, in
an ECO round of ``flow/eco.tcl``, and signs the round off with the timing
group and the checks routing, antenna, drc, lvs and frozen. The start is a
copy of the routed layout that the main build folder held at 21:09 UTC on
2026-12-21 (built after commit 92175e2, 60 always-on and 16 region groups,
``6_final.def`` with SHA-256 ``6524a958...95ada``), copied into
``build/eco-rehearsal/pnr``. The edit file and the configuration stay in
``build/eco-rehearsal`` and are not part of the flow. The round changed no
cell, rewired 8 nets, moved no other net and passed every check it was given.

Edit
----

The nets were picked next to a spare group in each domain, with one load, no
port and at least 2 ns of setup slack in ``func``: ``u_est/_08700_`` within
20 um of group 8 (VDD) and ``u_it/u_ic/_0070_`` within 20 um of region group
9 (VDD_IT). Each pair uses the group's ``inv_a`` and ``inv_b``
(``sg13g2_inv_2``), whose inputs were on the tie net ``..._tie_a_net``.

.. code-block:: tcl

   # inverter pairs of spare cells, one in each domain
   # Each pair goes between a net's driver and its loads, so the function stays. The spares keep their
   # places, and the inputs that the pair uses leave the tie net. Spares and tie nets are dont_touch,
   # which is lifted for the edit and set again after it.
   proc spare_pair {net_name group} {
     set block [ord::get_db_block]
     set net [$block findNet $net_name]
     set first [$block findInst ${group}_inv_a]
     set second [$block findInst ${group}_inv_b]
     set tie_net [[$first findITerm A] getNet]
     set loads {}
     foreach iterm [$net getITerms] {
       if {[$iterm isInputSignal]} {
         lappend loads $iterm
       }
     }
     foreach object [list $first $second $tie_net] {
       $object setDoNotTouch 0
     }
     set middle [odb::dbNet_create $block ${group}_pair_middle]
     set output [odb::dbNet_create $block ${group}_pair_output]
     foreach inst [list $first $second] {
       [$inst findITerm A] disconnect
     }
     [$first findITerm A] connect $net
     [$first findITerm Y] connect $middle
     [$second findITerm A] connect $middle
     [$second findITerm Y] connect $output
     foreach iterm $loads {
       $iterm disconnect
       $iterm connect $output
     }
     foreach object [list $first $second $tie_net] {
       $object setDoNotTouch 1
     }
     puts "spare pair ${group}_inv_a and _inv_b into $net_name, [llength $loads] loads moved"
   }

   spare_pair {u_est\/_08700_} spare_8
   spare_pair {u_it\/u_ic\/_0070_} {u_it\/spare_9}

The round ran on four threads in 18 s (32 s with the GDS merge). The
options ``-o`` keep make from rebuilding the copied layout:

.. code-block:: text

   make eco PNR_DIR=build/eco-rehearsal/pnr PNR_THREADS=4 PNR_ECO_EDITS=build/eco-rehearsal/edits.tcl \
     -o build/eco-rehearsal/pnr/finish.sum -o build/eco-rehearsal/pnr/6_final.odb

What moved
----------

.. code-block:: text

   cells added by the edits 0
   cells resized by the edits 0
   cells moved by the edits 0
   cells removed by the edits 0
   metal only yes
   nets rewired 8
   cells added by the router 0
   detailed route violations 0
   antenna nets after detailed route 0
   nets moved by the router 0, clock nets among them 0

The rewired nets are the two edited nets, the four new nets of the pairs
(``spare_8_pair_middle``, ``spare_8_pair_output``,
``u_it/spare_9_pair_middle``, ``u_it/spare_9_pair_output``) and the two tie
nets, which lost two inputs each. No other signal or clock net changed a
shape. Sign-off's frozen check counts the same: 0 cells added, removed,
resized or moved, and 8 nets rerouted. The spares kept their places, their
FIRM status and dont_touch.

Timing
------

The worst slack of every mode is the same before and after the round, in the
flow and at sign-off (``--only slack`` on the copied layout, and the timing
group on the round):

========  ======================  ======================  ======================  ==================
Mode      Setup, slow (ns)        Hold, fast (ns)         Hold, slow (ns)         Source
========  ======================  ======================  ======================  ==================
func      +0.567 / +0.567         +0.036 / +0.036         +0.207 / +0.207         flow, before/after
func_off  +0.567 / +0.567         +0.049 / +0.049         +0.207 / +0.207         flow, before/after
shift     +32.499 / +32.499       +0.036 / +0.036         +0.207 / +0.207         flow, before/after
func      +0.6573 / +0.6573       +0.0317 / +0.0317       +0.2026 / +0.2026       sign-off
func_off  +0.6573 / +0.6573       +0.0535 / +0.0535       +0.2026 / +0.2026       sign-off
shift     +32.545 / +32.545       +0.0317 / +0.0317       +0.2026 / +0.2026       sign-off
========  ======================  ======================  ======================  ==================

The change shows on the paths through the edited nets, taken at the old load
(``pin_slack.tcl`` in the build folder, on each layout's own SPEF). Each pair
adds 0.07 to 0.10 ns at the slow corner and 0.03 to 0.04 ns at the fast one,
which hold gains and setup loses. Region paths are not timed in
``func_off``.

====================  ========  ===================  ===================  ===================
Net                   Mode      Setup, slow (ns)     Hold, fast (ns)      Hold, slow (ns)
====================  ========  ===================  ===================  ===================
``u_est/_08700_``     func      2.200 to 2.103       0.780 to 0.821       2.042 to 2.140
                      func_off  2.200 to 2.103       0.780 to 0.821       2.042 to 2.140
                      shift     43.425 to 43.327     0.780 to 0.822       2.042 to 2.139
``u_it/u_ic/_0070_``  func      4.750 to 4.684       0.420 to 0.452       1.243 to 1.306
                      func_off  not timed            not timed            not timed
                      shift     45.975 to 45.908     0.420 to 0.452       1.243 to 1.306
====================  ========  ===================  ===================  ===================

The worst hold at sign-off, +0.0317 ns in ``func`` at the fast corner, is
4 ps under the flow's +0.036 ns on the same layout, before and after the
round.

Sign-off
--------

The configuration ``build/eco-rehearsal/eco.toml`` is
``signoff/nopal_fde.toml`` with the changes below. Its modes, macros and the
``[[inserted]]``, ``[[allow]]``, ``[[crossing]]`` and ``[[coverage.exclude]]``
tables are copied unchanged, and the two ``[[rebuilt]]`` tables are left out.

.. code-block:: toml

   include = "signoff/nopal_fde.limits.toml"
   name = "nopal_fde-eco-rehearsal"
   design = "design.json"
   patience = 4

   [vars]
   synth_dir = "build/synth"
   layout_dir = "build/eco-rehearsal/pnr"

   [files]
   synth = "$layout_dir/6_1_eco.v"
   def = "$layout_dir/6_1_eco.def"
   gds = "$layout_dir/6_1_eco.gds"

   # the round must leave every cell and fill cell of the release layout in place
   [frozen]
   start = "$layout_dir/6_final.def"
   keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline", "logic"]
   reason = "a metal-only ECO round on spare cells"

   # as at a release of this size
   [decks]
   extra_rules = false

``signoff run build/eco-rehearsal/eco.toml -j 4 --only
timing,routing,antenna,drc,lvs,frozen --out build/eco-rehearsal/signoff``
took 16.5 minutes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   28 of 28 items passed, 191 s
   PASS  slack        63 of 63 items passed, 197 s
   PASS  corners      15 of 15 items passed, 197 s
   PASS  frozen       7 of 7 items passed, 336 s
   PASS  clocks       24 of 24 items passed, 450 s
   PASS  constrained  26 of 26 items passed, 450 s
   PASS  exceptions   3 of 3 items passed, 451 s
   PASS  sdc          30 of 30 items passed, 454 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  lvs          14 of 14 items passed, 985 s
   SIGNOFF PARTIAL nopal_fde-eco-rehearsal (not signed off): 13 passed; not run: lock, design, bench,
     coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
     power, ir, rebuilt, levels, goals, faults, record

Each of the seven frozen items reads 0 changes. The drc check ran without
the kit's extra rules, as a release of this size does, and did not judge
density.

Stand-in and failures
---------------------

Before the spare layout was there, the round was rehearsed on a copy of
route-12 with two new ``sg13g2_inv_1`` between ``u_regs/_0593_`` and its load.
That round was not metal-only: the fill was placed again, and the same
sign-off configuration (on ``build/eco-standin``) failed frozen alone, as it
should:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 192 s
           fail base_layers: 17 changes: FILLER_359_1096 (sg13g2_fill_2 gone from 546.24 1379.7 MX),
           FILLER_392_626 (sg13g2_fill_8 gone from 320.64 1504.44 R0), ... and 12 more

The other twelve checks passed, and frozen counted 2 cells added and
3 nets rerouted, the three that the round had rewired.

The round without an edit file, which repairs setup and hold, ran on the same
copy in 22 s. It added 443 cells and resized 131, rewired 1,010 nets and
moved 61 others, among them five clock nets (``clknet_leaf_22_clk``,
``clknet_leaf_32_clk``, ``clknet_leaf_51_clk``, ``clknet_leaf_71_clk`` and
``clknet_leaf_343_clk``). Hold at the fast corner rose from +0.057 to
+0.138 ns in ``func`` and ``shift``, setup stayed at +0.559 ns, and the
router left no violation and no antenna net.

The first stand-in round reported the same slack before and after, which
was wrong. A path through the new inverters read 11.114 ns in the round's
scenes and 11.095 ns on the round's own SPEF, because a scene reads its
parasitics when it is defined and ``read_spef -name`` afterwards does not
reach it. The round now defines its scenes again after the extraction (the
old ones stay, with warning STA-3539). The checks of the round were each run
on a bad input of the stand-in:

======================================================  ==========================================
Bad input                                               Result
======================================================  ==========================================
Metal2 to Metal5 obstruction over the new inverters     failed: 31 detailed route violations,
                                                        1 antenna net; 44 nets moved, one of them
                                                        the clock net ``clknet_leaf_28_hclk``
inputs of two inverters 1.7 mm apart on a net with no   failed: 1 antenna net (metal-only, with
driver, ``-skip_antennas``                              ``-bridge_antennas`` and ``-skip_antennas``)
the same net without ``-skip_antennas``                 passed: the router kept the net at a
                                                        cumulative ratio of 191 (limit 200)
wire of ``u_eq/_00894_`` destroyed, pins unchanged      passed, 0 nets moved: the router drew the
                                                        wire again exactly, DEF lines equal
======================================================  ==========================================

The obstruction run ended with this message, and wrote
``6_1_eco_failed.odb`` and ``.def``:

.. code-block:: text

   Error: eco.tcl, 224 ECO round failed: 31 detailed route violations (eco_drc.rpt), 1 antenna nets
   (eco_antenna.txt); written as 6_1_eco_failed.odb and .def

The round on the spare layout passed at its first run. Its
``global_connect`` warns ODB-0383 for each of the 224 region spare cells,
whose supply pins are already on VDD_IT.

Not checked
-----------

The other groups of the sign-off command were not run on the round, nor
were the project's own checks (scan shift, isolation, equivalence of
``6_1_eco.v`` with the release netlist, density, the stricter antenna deck).
The round holds antennas to the rule itself, not to a margin below it.
