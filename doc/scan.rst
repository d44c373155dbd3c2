Scan
----

The block is full scan. Every flop is replaced by its scan twin right after
the floorplan, and the twins are stitched into 16 chains after placement by
``flow/stitch.tcl`` (``make stitch``). Each chain holds flops of one clock and
one power domain, starts at its own ``scan_in`` port and ends at the
``scan_out`` port of the same number. In shift mode ``scan_mode`` and
``scan_en`` are high and both clock ports run at 20 MHz (50 ns).


Chains
~~~~~~

The domain of a flop is found from the clock net at its ``CLK`` pin, traced
back through buffers, inverters and the region clock gate
``u_seq/u_it_gate/u_icg`` to a clock port. A flop behind the gate is on
``clk_it``. The stage stops if a flop on ``clk_it`` is not a ``u_it`` cell, or
a ``u_it`` flop is on another clock.

==========  ========  ================  ============  ===========  =============
Chains      Clock     Domain            Flops in all  Spare flops  Length
==========  ========  ================  ============  ===========  =============
0 to 11     clk       always-on (VDD)   5,988         60           499
12 to 14    clk_it    region (VDD_IT)   1,544         16           515, 515, 514
15          hclk      always-on (VDD)   353           0            353
==========  ========  ================  ============  ===========  =============

The figures are those of route-13, on the netlist of synth-6 at
``NUM_COMPONENTS`` = 1, and are recomputed on every run. The chains hold
7,885 scan flops, 7,809 of the function and 76 of the spare groups. Every
spare group has one flop, which is a scan flop from the start and is clocked
by its domain's clock (``spare_N_flop`` on ``clk``, ``u_it/spare_N_flop`` on
``clk_it``), so the stitch orders the spare flops by location like any other
flop. In
route-13 chains 0, 1, 4, 7, 9 and 11 hold 10 spare flops each and chains 12
and 14 hold 8 each.

Chain 15 holds every ``hclk`` flop, all of them in ``u_regs``, which is why
the shift constraints time ``scan_in[15]`` and ``scan_out[15]`` on ``hclk``.
The other 15 chains are shared between ``clk`` and ``clk_it`` so that the
longest chain is as short as possible. With 5,988 and 1,544 flops, three
region chains give the larger of 5,988 / 12 and 1,544 / 3, rounded up, which
is 515 flops, against 772 with two and 545 with four. The limit is about 550
flops a chain.


Order
~~~~~

Within a domain the flops are cut by height into bands of equal count, one a
chain, numbered from north to south. A band is walked in columns 20 um wide,
alternately up and down.

- A ``clk`` or ``hclk`` chain runs east through the upper half of its band
  and back west through the lower half, so both ends lie near the scan pins on
  the west edge.
- A region chain runs east only and ends near the clamp band at the gateway.

No chain ends on the first stage of a synchronizer (the ``meta`` flop of a
``nopal_sync`` or ``nopal_reset_sync`` instance). When a walk ends on one,
the last flop that is not a first stage is moved to the end of the chain.

In route-13 adjacent flops of a chain are on average 19 um apart, and the
scan wiring between flops comes to about 149 mm (Manhattan distance at
placement). A link longer than 100 um gets an ``sg13g2_buf_2`` beside its
driving flop (``scan_hop_*``, 113 of them, 16 of these on the link to a chain's
output), so that the long wire does not load the flop's functional output.
Without these buffers the worst functional path lost 0.35 ns, on a
multiplier input register whose ``Q`` carried a 0.12 pF scan wire.


Ports and clamps
~~~~~~~~~~~~~~~~

``scan_in[n]`` reaches the ``SCD`` pin of the first flop of chain n through an
``sg13g2_buf_2`` (``scan_in_port_*``) that the stitch places at the west core
edge beside the port and holds against repair. The netlist drives each
``scan_out`` port through a buffer whose input is tied low. The stitch cuts
that tie, removes the constant cells that no longer drive anything, and
connects the buffer to the chain's last flop.

A region chain leaves the region through an AND clamp of its own on the
always-on side, as every other region output does. The clamps are
``sg13g2_and2_1`` cells named ``u_iso/u_clamp_scan/gen_bit[j].u_and``, where j
is the chain number less 12. Input A takes the chain's last flop, input B is
``iso_en_n`` and the output drives the ``scan_out`` buffer. They are placed
next to the clamp bank of ``u_iso`` and are members of its band at the
gateway. Scan mode holds ``iso_en_n`` high, so the clamps pass the chain. With
the region off in functional mode they hold ``scan_out[12]`` to
``scan_out[14]`` low.


Scan enable
~~~~~~~~~~~

``scan_en`` reaches every ``SCE`` pin through a tree of ``sg13g2_buf_2``
cells with at most 8 loads each (the Liberty fanout limit). The tree is built
by location, with one subtree for the region flops and one for the always-on
flops. Their roots are joined on ``scan_en``, through further levels only
where they number more than eight. Region buffers thus drive region loads
only, sit inside the fence and are powered from VDD_IT. In route-13 the tree
has 1,130 buffers, 908 in four levels on the always-on side and 222 in three
levels in the region, and its six roots hang on ``scan_en`` directly. The
spare flops take ``scan_en`` from the tree of their domain.
Electrical repair alone gave chains of buffers 34 levels deep.

After the tree the stage runs electrical repair for the remaining scan wires
and legalizes the placement.

===========================================  =================
Figure at the stitch stage, route-13         Value
===========================================  =================
scan_en tree buffers, levels                 1,130, 4
Buffers on long scan links                   113
Buffers added by repair                      268 on 268 nets
Largest legalization move                    132 um
WNS, func, slow corner, before the stitch    +0.452 ns
WNS, func, slow corner, after the stitch     +0.45 ns
Utilization (cells and macros)               52.2%
===========================================  =================

The slack before the stitch is that of the placement report, with 5% early
and late derates. The stitch stage times without derates and logs its slack to
two decimals only, so the two rows do not compare directly. The utilization
is that of the legalization after the stitch. The shift-mode hold of the
``SCD`` inputs with ideal clocks was not measured on route-12 or route-13.
The shift timing of the routed layout is given in the clock plan.


Outputs
~~~~~~~

The stage writes ``build/pnr/5_stitch.odb``, ``5_stitch.def`` and the netlist
``5_stitch.v``, the chain table ``5_stitch.chains`` (number, clock, length)
and the report ``reports/scan_chains.txt`` with each chain's spare flops and
last flop, and the number of spare flops in all chains.

The table is not taken from the plan of the chains. Each chain is traced back
from its ``scan_out`` port through the netlist as built, and the stage stops if
a chain does not start at the ``scan_in`` of its own number, holds flops of
more than one clock, ends on a synchronizer's first stage, or passes a number
of clamps other than one for a region chain and none for the others. A
version of the stage without the region clamps stopped at chain 12, and one
that put a first stage last stopped at chain 15.


Shift simulation
~~~~~~~~~~~~~~~~

``make scan-sim`` runs ``tests/scan/scan_tb.sv`` on the stitched netlist with
the PDK's cell and SRAM models, in four states from unknown, with zero delays.
The testbench holds ``scan_mode``, ``scan_en`` and ``pctl_ack`` at 1, 1 and 0,
drives ``clk`` and ``hclk`` in phase at 50 ns, asserts ``rst_n`` and
``hresetn`` for four cycles and leaves every other input at 0.

1. Every chain is flushed with zeros for the longest chain plus 8 shifts.
2. Each chain then receives a 64-bit pattern followed by zeros. The first bit
   is 1 and the others are pseudo-random, with a different seed for each chain.
3. Each ``scan_out`` is sampled at the falling edge before every rising edge.
   The bit applied at shift s must be seen at shift s + L, where L is the
   chain's length from the chain table, and 0 is expected everywhere else.

Any other value, unknown ones included, fails the chain. Because the chains
hold zeros ahead of the first 1, a chain one flop longer or shorter than its
length also fails. The testbench also checks that the chain lengths add up to
the number of scan flops in the netlist, so every flop is on a chain, and that
``pctl_req`` is 1 at every sample, since scan mode must hold the request to the
power controller high while the sequencer's flops shift.

The testbench prints one line a check and ends with ``N passed, N failed``.
``make scan-sim`` passes only on ``18 passed, 0 failed``. The results below
are those of ``make scan-sim`` on the stitched netlist of route-13.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
16 chains, length and content           16 passed
every scan flop on a chain (7,885)      passed, 7,809 of the function and 76 spare
``pctl_req`` high through 1,110 shifts  passed
======================================  ==========================================

``make scan-negative`` runs the simulation on three bad inputs, each of which
must fail. It has not been run on route-13. On the stitched netlist of
route-12 all three fail as they must:

========================================  ====================================
Bad input                                 Result
========================================  ====================================
chain 3 expected one flop longer          chain 3 failed, first 1 after 494
                                          shifts
head of chain 7 tied low                  chain 7 failed, no 1 seen
``pctl_req`` left undriven                ``pctl_req`` check failed in every
                                          shift (1,100)
========================================  ====================================

The head of a chain is the ``SCD`` pin of its first flop, or the input of the
port buffer where the stitch has put one in front of it, as it has on every
chain here. The script ties ``scan_in[7]`` low at whichever of the two takes
it.

The simulation runs on the netlist before the clock tree. With zero delays a
buffered clock tree can let a flop take its neighbour's new value, so a run on
the routed netlist needs delays on ``Q`` or an annotated netlist. The
testbench builds in Verilator, but with the PDK's cell models no flop shifted
there (every ``scan_out`` stayed 0), so the four-state simulator runs it.
