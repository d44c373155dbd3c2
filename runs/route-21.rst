route-21: the mends of the port faults, first layout
====================================================

route-21 is the first layout of the mended RTL, built by ``make synth place
stitch finish`` in ``build/pnr`` from the working tree before the estimator's
solve flag was cleared on ``chan_start`` (that mend followed, and route-22 is
its layout). It decided nothing for the release but whether the mends fit the
150 MHz grade: they do.

Synthesis gave 58,739 cells, 8,124 of them registers (release 1.6: 58,131 and
8,005), the 119 registers more being the configuration words held for the
estimator's operations less the pilot capture word. The netlist's cell area
grew by 1.5%, so the floorplan planned a die of 2237.76 by 1735.02 um at the
same growth factor of 1.06. Placement met timing with ideal clocks at
+0.457 ns, and the layout routed with no overflow and no violation:

=========  ======  ======  ===========  ===========
Mode       Check   Corner  Routed       With the fill
                           (flow, ns)   (own, ns)
=========  ======  ======  ===========  ===========
func       setup   slow    +0.104       +0.084
func       hold    fast    +0.081       +0.087
func_off   setup   slow    +0.129       +0.109
shift      hold    fast    +0.082       not taken
=========  ======  ======  ===========  ===========

The worst setup path is the decoder port from ``m_axis_tready`` into the
output slice's ``m_axis_tlast`` flop, as in route-20's neighbourhood, and
``make filled-timing`` passed. No sign-off ran on route-21.
