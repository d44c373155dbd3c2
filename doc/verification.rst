Power, reset and layout checks
==============================

Besides the testbench and sign-off, the project runs checks of its own: the
isolation run on a netlist, the four-state reset check, measurements of the
layout (utilization with aspect ratio, clock skew with insertion delay), the
fill held to the abstract, timing and power with the fill's parasitics, the
antenna margin of the final GDS, the static drop in scan shift and the
read-back of the hand-off views. Each prints one line per item, starting
with PASS or FAIL, and exits non-zero when an item fails or the check cannot
run. ``make density`` gives figures only, since sign-off's drc judges
density, and fails only when the GDS cannot be measured.

==============================  ==========================================  =================
Target                          Check                                       Run time
==============================  ==========================================  =================
``isolation``                   isolation run on ``ISOLATION_NETLIST``      about 5 minutes
``isolation-faults``            the isolation run with each fault below,    about 9 minutes
                                every one of which must fail                with three jobs
``isolation-second-simulator``  the isolation run in the team's simulator   about 2 minutes
``reset-check``                 four-state reset check on the RTL and on    a few seconds
                                ``RESET_NETLIST``
``reset-check-fault``           the reset check on a copy of the output     a few seconds
                                stage without the ``m_axis_tlast`` reset,
                                which must fail
``utilization``                 utilization and aspect ratio of             about 1 second
                                ``MEASURE_DEF``
``clock-skew``                  insertion delay and skew of ``CLOCK_DEF``   under a minute
``density``                     density of ``DENSITY_GDS`` by layer and     about two minutes
                                window beside the kit's rules, figures
                                only (``doc/integration.rst``)
``fill-check``                  every fill shape of ``RELEASE_GDS`` inside  about half a minute
                                its layer's obstruction in the abstract,
                                none in an SRAM or on TopMetal2
``fill-check-negative``         the fill check on a copy with one Metal3    about a minute
                                shape moved into the open ring, which must
                                fail
``fill-extract``                extraction of the final database with the   about a minute
                                fill loaded as floating metal, and the
                                capacitance of the nets beside the fill
``filled-timing``               setup, hold, SRAM inputs, ports, clock      about a minute
                                arrival and clock-gating checks in every
                                mode and corner, before and after the
                                fill, every slack at 0 ns or more
``filled-power``                power of the ``workload`` run in ``func``   about 2 minutes
                                and the ``sbs`` run in ``func_off`` with
                                the fill, under 65.6 and 44.6 mW, and
                                without it within 1% of sign-off
``filled-negative``             each of the three filled checks on bad      about 2 minutes
                                inputs, every one of which must fail
``antenna-margin``              highest cumulative antenna ratio of         about 13 minutes
                                ``ANTENNA_GDS`` by a stricter copy of the
                                kit's deck, held under 180
``random-start``                the twelve bench runs from random starts,   about a minute
                                seeds 1 to 8
``schedule``                    the twelve bench runs with the schedule     about 2 minutes
                                checks and monitors bound in
``schedule-negative``           each schedule check on a mutated copy of    about 10 minutes
                                the RTL, every one of which must fail
``shift-drop``                  static drop of each net in scan shift,      3 to 4 minutes
                                beside the drop of the functional workload
``shift-drop-negative``         the drop check on a DEF without one VDD     about 10 minutes
                                tap, a feed without one and a chain one
                                flop longer, each of which must fail
``handoff-check``               the views against flat timing of the final  about 4 minutes
                                netlist (``doc/integration.rst``)
``handoff-check-damaged``       the view check on a scaled arc and a        a few seconds
                                dropped LEF pin, both of which must fail
``gating``                      the twelve bench runs with the gating       about 3 minutes
                                assertions bound in, and each gate's
                                share of open cycles
``gating-negative``             each gating assertion on a mutated copy     about 15 minutes
                                of the RTL, every one of which must fail    with three jobs
``gating-paths``                worst clock-gating checks of the final      about 2 minutes
                                layout by mode and corner
``power-off``                   power with VDD_IT off on the ``sbs`` run,   about 5 minutes
                                held to ``POWER_OFF_LIMIT_MW``
==============================  ==========================================  =================

Both netlist variables default to the synthesized netlist. For hand-off they
are set to the routed netlist ``build/pnr/6_final.v``. The simulators used
for each target are listed in ``tools/README.rst``.


Clock-gating assertions
-----------------------

The files ``tests/gating/*_checks.sv`` hold one checker for each unit's
gates and attach it to the RTL with ``bind``, so the locked testbench is
not edited. ``make gating`` builds the bench with every checker bound in and
runs the twelve runs of ``design.json``. A checker fails a run with a message
starting with ``gating:`` when a gate is closed at an edge where its bank
loads, shifts or holds a word in flight, when a handshake-loaded register
changes while its word is stalled, or when a flag beside a gated bank is
held without its setting condition. The engine's checker follows every
transform from its first input word by a count of its own and also fails an
enable that is open away from its window. At the end of the ``workload`` run
each checker prints a ``GATE`` line with the gate's flops and its open
cycles, which the target collects in ``build/gating/duty.txt``.

Each line of ``tests/gating/*_negative.txt`` names a mutation of one RTL
file, a bench run and the message that the run must then print.
``make gating-negative`` applies each to a copy of the RTL in
``build/gating/negative`` and passes only when every mutated run fails with
its message.

Schedule checks
---------------

``make schedule`` binds the files ``tests/schedule/*_checks.sv`` and the
monitors ``schedule_monitor.sv`` and ``latency_monitor.sv`` into the locked
bench in the same way and runs the twelve runs of ``design.json``. A check
fails a run with a message starting with ``schedule:`` when a chest write
meets a stream or sweep read in its cycle, when the sequencer takes detin,
smspec, rxspec or the decisions as complete while a word of the block is
unwritten, or when a detin or smspec read finds a word that its block has not
written. The monitors measure every row of the loop-turn table, the sweep's
and the initialization's slots and cycles, and the latency from a data
block's last sample to its decoder words on the ``workload`` run, and the
target writes them into ``build/schedule/figures.txt``. ``make
schedule-negative`` applies the mutations of ``tests/schedule/*_negative.txt``
and passes only when each mutated run fails with its message.

The port slices have a unit bench of their own (``tests/unit/ports``) with
random valid and ready, long stalls and resets, and ``negative.sh`` there
shows it failing on ten mutations of the two slices. One of them, the load
term of the decoder slice held to ``m_axis_tready`` alone, survives the
locked bench: with it an empty port waits for ``m_axis_tready`` before it
shows the next word, which AXI4-Stream forbids, but every word still arrives
in order, and the bench's sink checks only the words.

Losses of the switched region
-----------------------------

``make loss`` (``tests/loss``) builds ``nopal_fde`` at one and at two
components with the locked bench's source, sink, AHB master and power model
and a bench of its own, and drops ``pctl_ack`` while ``pctl_req`` is high
in trials of three frames each. Three runs aim the fall at the cycle in
which the sequencer pushes a data block to the output stage, starts a
pass-2 sweep, or is 196 cycles into one (and 60 cycles into the next
block's, answered 150 cycles later), each a few cycles either side, and two
runs sweep the fall every 25 cycles across a frame, answered once the
blocks have left or at once with REGION_ON 0 and 1. Every block must leave
as 128 words, iterative, symbol-by-symbol or zeros as the interface allows
at its point in time, the next frame must leave bit-exact, and a hang, a
time-out or an assertion fails the trial. ``tests/loss/README.rst`` gives
the rules of each run. ``make loss-negative`` shows the bench failing on a
damaged iterative and a damaged symbol-by-symbol expected word.

Power with VDD_IT off
---------------------

The power target in sign-off is taken on the ``workload`` run in mode
``func``. ``make power-off`` runs the sign-off power check on the ``sbs``
run in mode ``func_off`` (``-D power_mode=func_off -D
power_workload=test=sbs``) in ``build/signoff/power_off`` and fails when the
figure is above ``POWER_OFF_LIMIT_MW``, 44.6 mW, which is release 1.4's
37.79 mW on the same run at 150 MHz (42.5 mW) and 5% for the stages and
sizing of the shorter period. With a
limit of 1 mW it fails, as it must. ``make filled-power`` takes the same run
with the fill's parasitics and holds it to the same bar.

Isolation run
-------------

The isolation run simulates the whole block as a gate-level netlist in Icarus
Verilog, with the kit's cell models and the SRAM behavioral models
(``FUNCTIONAL``). It processes the workload case, cycles VDD_IT in mid-stream
through the real ``pctl_req``/``pctl_ack`` handshake, and checks that nothing
unknown leaves the region while it is off or after it returns, that the clamps
of the region's scan chains hold their ports low while it is off, and that the
first block detected after the return is bit-exact. The testbench is
``tests/isolation/isolation_tb.sv``. ``tests/isolation/prepare.py`` reads the
netlist and writes the netlist-specific parts into
``build/isolation/<netlist>/``. Cells belong to the region when their instance
name starts with ``u_it/``.

Region supply
~~~~~~~~~~~~~

The testbench's power controller answers each change of ``pctl_req`` with
``pctl_ack`` after 2 us (267 ``clk`` cycles, ``+rail_delay_ns``). The rail
is off from the fall of ``pctl_ack`` until its next rise, and the region
starts with the rail off.

When the rail goes off, every flop and latch output in the region is forced
to unknown, and every region SRAM has its 256 words and its read register set
to unknown and its read data forced to unknown. When the rail returns, the
internal state of every region flop is first made unknown by an edge on its
timing-check notifier, and then the forces are released. A flop whose reset
is asserted at that moment reads 0 at once. Every other region flop and every
SRAM word stays unknown until the design writes it. Combinational region cells
are not forced and follow their inputs.

Always-on state
~~~~~~~~~~~~~~~

Most always-on flops have no reset, and the kit's flops come out of time zero
unknown whatever their inputs. Unknown values from the start would then flow
through the data path and hide any that come from the region. Every always-on
flop is therefore cleared through its internal reset net for 0.5 ns at time
zero, and the always-on SRAMs are filled with zeros. After that, any unknown
in the always-on domain comes from the region or from a port. Whether the
resets alone bring the block to a known state is judged by the reset check
below.

Watched clamp
~~~~~~~~~~~~~

The boundary is watched at the clamp of the region flop ``u_it/u_det/sm_valid``.
``prepare.py`` finds that clamp as the one always-on gate driven by the flop,
and takes the gate's other input as the clamp enable (``iso_en_n``). The gate
is normally the AND2 cell ``u_iso/u_clamp_sm/gen_bit[56].u_and``. Timing repair
can remap it into a NAND2 cell whose output is inverted further on, which
isolates as well. ``prepare.py`` accepts both, prints the cell when it is not
an AND2 cell of ``u_iso`` because the power intent names only those, and stops
when the flop drives no such gate or more than one.

The region chains leave through the scan clamps
``u_iso/u_clamp_scan/gen_bit[0..2].u_and``. ``prepare.py`` traces each of
them through buffers to its port and stops unless clamp j drives
``scan_out[12 + j]``. A netlist whose chains are not yet stitched has no scan
clamps, and its ``scan_out`` ports are tied low.

Flop output delay
~~~~~~~~~~~~~~~~~

The kit's models have zero delay. A flop behind clock buffers or the region's
clock gate therefore sees its clock edge a few delta cycles after a flop on
the bare clock, and a simulator may let it capture data that the other flop
launched on the same edge. To avoid this, ``prepare.py`` writes a copy of the
standard-cell models into the build folder in which the buffer driving Q and
Q_N of every flop and latch has a delay of 0.1 ns (``Q_DELAY``). The clock
gate has no Q pin and keeps zero delay, as do all combinational cells, so
clock edges still arrive everywhere in the same time step and every flop
output changes 0.1 ns later.


Sequence
~~~~~~~~

1. Both resets are held for 8 ``clk`` cycles and released (``hresetn`` at an
   ``hclk`` edge, then ``rst_n``).
2. The registers of ``registers.hex`` are written, initialization runs to
   INIT_DONE, and CTRL is written with RUN and REGION_ON. The first power-up
   completes before any sample is sent.
3. The stimulus is sent back to back with the decoder always ready.
4. LOOP_CYCLES is polled until it is non-zero, so the first data block has
   reached pass 2 and the region holds live state. CTRL is then written with
   RUN alone, and REGION_STATE is polled until it reads 0.
5. 300 cycles later, CTRL is written with RUN and REGION_ON again, and
   REGION_STATE is polled until it reads 2.
6. The run ends 200 cycles after the first iterative block that follows a
   symbol-by-symbol block has left the decoder port.

The run stops 200 cycles after the first unknown value is seen, and after
60,000 cycles in any case.

Checks
~~~~~~

====================================  =====================================================================
Item                                  Pass rule
====================================  =====================================================================
first iterative block after           every word of the first iterative block after a symbol-by-symbol
power-up                              block equals its block of ``expected.hex``, all 18 bits
rail cycled in mid-stream             one rail-off and two rail-on events (the first at configuration)
region boundary unknown while off     the input of the ``sm_valid`` clamp is unknown at every ``clk`` edge
                                      while the rail is off, which shows that the forces act
power events                          IRQ_STATUS holds POWER_DOWN_DONE and POWER_UP_DONE, not ACK_FALL
no unknown in always-on flops         every output of every flop outside ``u_it/`` is known at every
                                      ``clk`` and ``hclk`` edge from the first ``clk`` edge on
region scan outputs low while off     ``scan_out[14:12]`` reads 0 at every ``clk`` edge while the rail is off
no unknown on an output port          every output port except ``scan_out`` is known at every edge of its
                                      clock from the first ``clk`` edge on
every output block bit-exact          every block leaving the decoder port equals its block of
                                      ``expected.hex`` or, with ``m_axis_tuser`` high,
                                      ``expected_sbs.hex``
====================================  =====================================================================

The always-on check reduces the flop outputs in groups of 64 to one parity bit
each, so that it costs little per clock edge, and names up to ten flops at the
first edge that shows an unknown.

``scan_out`` is left out of the port check because the interface document
(Ports) defines it in scan mode only. Outside scan mode each port follows the
last flop of its chain. The region chains end on multiplier registers of
``u_it/u_ic`` that have no reset, so ``scan_out[12]`` to ``scan_out[14]``
are unknown from the moment the clamps open until known data reaches those
registers. The three ports are judged instead while the rail is off,
when their clamps must hold them low.

Faults
~~~~~~

``+fault=NAME`` injects one fault, and ``make isolation-faults`` runs all of
them and fails if any run passes. A force in the hooks names a plain net on its
right side, because Icarus Verilog evaluates any other expression once, when
the force is applied. The bypass of a NAND2 clamp is therefore a wire that
carries the inverted input, and the build stops when the compiler warns of a
force evaluated once.

================  ==================================================================  ==============================
Fault             Injection                                                           Result
================  ==================================================================  ==============================
``clamp``         from the power-down request on, the ``sm_valid`` clamp passes       caught one cycle after the
                  its input as if it were open                                        rail went off
``late_release``  at the mid-stream power-up, the region stays forced unknown until   caught one cycle after the
                  the clamps have been open for 20 cycles, as it would be without a   clamps opened
                  working region reset
``sample``        one sample bit is changed in every block from the second data       caught, 31 words of data
                  block on                                                            block 1 and 32 of block 2
                                                                                      wrong
``scan_clamp``    from the power-down request on, the output of the scan clamp of     caught at the first ``clk``
                  chain 12 follows its input. Only run on a netlist with scan         edge with the rail off,
                  clamps.                                                             ``scan_out[12]`` unknown
================  ==================================================================  ==============================

On the synthesized netlist the clamp fault showed ``u_fft/sm_valid_q`` and
eight soft-mean data flops of ``u_fft`` unknown, and the reset fault showed
``u_eq/if_data_q`` unknown. The final routed netlist showed the same flops.
There the clamp fault at first raised no leak, because its force had the
inverted input as an expression on the right side. The run stalled, reached the
cycle limit and counted as caught. With the wire, the leak shows at cycle
6,115, one cycle after the rail went off, as in the team's simulator.

Results
~~~~~~~

The run on the synthesized netlist, on the first routed netlist with stitched
chains and on the final routed netlist gave the same events, in ``clk``
cycles from time zero:

==========================================  ==========  ===================================
Event                                       Cycle       Note
==========================================  ==========  ===================================
rail on at configuration                    1,517
clamps open                                 1,532       938 of 1,500 region flops unknown
stream starts                               1,544
power-down requested                        5,343
data block 0 leaves, iterative              5,844       exact
rail off                                    6,114
data block 1 leaves, symbol-by-symbol       6,348       exact
rail on                                     6,704
clamps open                                 6,719       1,040 of 1,500 region flops unknown
data block 2 leaves, iterative              9,287       exact
==========================================  ==========  ===================================

The region flops still unknown when the clamps open are those without a reset.
None of them reached an always-on flop or a port other than ``scan_out``. The
region has 1,500 flops and 5 SRAMs. The final netlist has 6,441 always-on flop
outputs to check, the first stitched one 6,807.

These figures are those of release 1.0. On the final netlists of route-11,
route-12 (release 1.1) and route-13 the run gives the same events at the same
cycles. On route-13 its region has 1,544 flops, of which 954 and 1,066 are
unknown when the clamps open, and it has 6,341 always-on flop outputs to
check. Both counts include the spare flops (16 in the region and 60
always-on). The synthesized and first stitched netlists of release 1.1 and of
route-13 were not run.

The first stitched netlist failed three items while ``scan_out`` was still
part of the port check. At the second opening of the clamps its log showed:

.. code-block:: text

   cycle 6719: unknown on an output: tready 1 tvalid 0 tdata ff9a tlast 1 tuser 1 pctl_req 1 scan_out 1xxx110110010100
   cycle 6920: run stopped after an unknown value

The unknown bits are ``scan_out[14:12]``, the ends of the region chains. The
run stopped 200 cycles later, before data block 2 left and before IRQ_STATUS
was read, which failed the first-block and power-event items as well. Every
other port, ``hrdata`` included, stayed known.

==========================================  ======================  ======================
Item                                        First stitched netlist  Final netlist
                                            (old port check)        (current testbench)
==========================================  ======================  ======================
first iterative block after power-up        FAIL, never reached     PASS, data block 2
rail cycled in mid-stream                   PASS                    PASS
region boundary unknown while off           PASS, 590 of 590        PASS, 590 of 590
region scan outputs low while off           not judged              PASS, 0 of 590 wrong
power events                                FAIL, not read          PASS, 0x38
no unknown in always-on flops               PASS                    PASS
no unknown on an output port                FAIL, 201 edges         PASS
every output block bit-exact                PASS, 2 blocks          PASS, 3 blocks
==========================================  ======================  ======================

The current testbench passes all eight items on the synthesized netlist (with
no scan clamps), on the first stitched netlist and on the final one. On the
final netlist ``prepare.py`` reports that the clamp of ``sm_valid`` is
``remap12664`` (``sg13g2_nand2_1``). The clamps of ``u_iso`` carry no
do-not-touch mark in the placed database, so repair after the clock tree
remapped that clamp and placement repair resized three others to
``sg13g2_and2_2``. Isolation still holds, as the run shows, but the cells no
longer match the power intent.

A run takes about 3 minutes on the synthesized netlist and about 5 minutes on
a routed one, on one core, with another 20 seconds to prepare and compile.
The same run in the team's simulator took 3 minutes on two threads on the
final netlist and gave the same events and results.
The delay on ``Q`` is kept as a guard. An earlier routed netlist with its scan
pins tied low also passed with ``Q_DELAY=0``.

Limits
~~~~~~

The run does not cover the following:

- Timing. The netlist runs without SDF, so a glitch on a clamp at the edge of
  ``iso_en_n`` and the delay of the clamp enable are not seen.
- A lost rail (``pctl_ack`` falling while the region is on) and power cycles at
  other offsets in a block. The testbench's ``ack_fall`` and ``power`` runs
  cover them on the RTL.
- Reset coverage of the always-on domain, because its state starts at zero.
- Scan mode, in which the clamps are open. ``scan_mode``, ``scan_en`` and
  ``scan_in`` are held low.
- ``scan_out`` outside the time the rail is off.
- Unknown outputs of combinational region cells whose inputs all come from
  the always-on side. Those reach only the clamps, which are closed while the
  rail is off.


Four-state reset check
----------------------

``tests/reset/reset_tb.sv`` starts the block with every register and memory
unknown, holds ``rst_n`` and ``hresetn`` for 8 ``clk`` cycles with every
input idle and known (``pctl_ack`` low, scan off), releases ``hresetn`` at an
``hclk`` edge and ``rst_n`` 2 ns after a ``clk`` edge, and runs 64 more
``clk`` cycles. The simulator runs in four states. The netlist runs with the
kit's cell models without specify blocks.

========================  =======  =============================================================
Output                    Clock    Pass rule
========================  =======  =============================================================
``s_axis_tready``         clk      known at every ``clk`` edge from the eighth reset cycle on
``m_axis_tvalid``         clk      as above
``m_axis_tlast``          clk      as above
``m_axis_tuser``          clk      as above
``pctl_req``              clk      as above
``hreadyout``             hclk     known at every ``hclk`` edge from the eighth ``clk`` cycle on
``hresp``                 hclk     as above
``irq``                   hclk     as above
========================  =======  =============================================================

A further item requires that a variable that is never assigned reads as
unknown. It fails in a two-state simulator, in which the check would prove
nothing.

Data outputs (``m_axis_tdata``, ``hrdata``, ``scan_out``) are not judged, and
inputs stay idle, so the check says nothing about states that traffic reaches.

==========================================  ==============================================
Design                                      Result
==========================================  ==============================================
RTL                                         9 passed
synthesized netlist                         9 passed
routed netlist ``6_final.v`` as written     fails on every ``clk`` output and ``irq``,
                                            because SCD and SCE of the scan flops are open
routed netlist with SCD and SCE tied low    9 passed
RTL without the ``m_axis_tlast`` reset      fails on ``m_axis_tlast`` (``reset-check-fault``)
==========================================  ==============================================

A netlist synthesized before the output stage was changed to move its data
registers only with a word failed on ``m_axis_tlast`` and ``m_axis_tuser``,
which loaded an unknown buffer entry while idle. The RTL and later netlists
pass. The check also fails in a two-state simulator, on its first item.


Utilization and aspect ratio
----------------------------

``scripts/utilization.py`` reads a DEF and the LEF of the technology, cells
and macros. The core is the bounding box of the rows. Utilization is the
area of every placed cell and macro over the core area. Fill cells and other
cells of LEF class CORE SPACER or CORE ANTENNACELL are left out, as in the
floorplan check. The aspect ratio is core width over core height, and the
die's ratio is printed beside it. The area of each domain is also given, with
the region fence (``it_region``) as VDD_IT and the rest of the core as VDD,
and cells assigned to a domain by the ``u_it/`` prefix. Cells of the spare
groups (``spare_*`` and ``u_it/spare_*``) count in the utilization and are
also listed apart, with their share of the function's cell area in each
domain.

``--utilization LOW:HIGH`` and ``--aspect-ratio LOW:HIGH`` turn the figures
into PASS or FAIL items. ``make utilization`` applies 0.51 to 0.53 and 1.28 to
1.32 (``UTILIZATION_RANGE``, ``ASPECT_RATIO_RANGE``), the same utilization
range as the floorplan check. It reads the placed DEF unless ``MEASURE_DEF``
names another, and ``make signoff`` runs it on the routed DEF
(``6_final.def``).

===========================  ==============  ==============
Figure                       Placed          Routed
===========================  ==============  ==============
core width                   2,169.12 um     2,169.12 um
core height                  1,666.98 um     1,666.98 um
aspect ratio (core)          1.301           1.301
aspect ratio (die)           1.290           1.290
cells                        62,387          66,995
cell area                    996,378 um2     1,047,107 um2
macro area                   862,186 um2     862,186 um2
utilization                  0.514           0.528
utilization in the fence     0.508           0.509
utilization outside it       0.516           0.536
spare cells, VDD             905 (1.31%)     905 (1.23%)
spare cells, VDD_IT          240 (1.55%)     240 (1.55%)
===========================  ==============  ==============

The figures are those of route-13, and both layouts pass. The spare cells
cover 10,494 um2 in VDD and 2,787 um2 in VDD_IT, and their share is taken of
the function's cell area in the same domain. The routed count leaves out
144,482 fill, decap and antenna cells. A range of 0.51 to 0.525 makes the
check fail on the routed layout, which shows that the range acts.


Clock skew and insertion delay
------------------------------

``scripts/clock_skew.tcl`` runs in OpenROAD. It reads the layout as DEF with
the kit views that the flow uses, the Liberty of one corner (``CLOCK_CORNER``,
``slow`` or ``fast``), the mode's constraints and, when given, the extracted
parasitics (``CLOCK_SPEF``, by default the routed layout's file of that
corner). Without parasitics, wires are estimated from the placement. Clocks
are propagated.

For each clock and domain the script lists the sinks (register and SRAM clock
pins), their earliest, latest and mean arrival of a rising clock edge, and
the spread between earliest and latest, and it names the two extreme sinks.
It then prints the worst setup and hold skew between registers that are timed
against each other, from the timing engine. It fails when no buffer or
inverter drives a clock net, because the figures would then describe the bare
net from the port, and when a sink has no arrival.

On the routed layout of route-13 with extracted parasitics and the ``func``
constraints the figures are as follows (times in ns).

======  ======  =====  ========  ========  =========  ===========  ========  ========  ===========
Clock   Domain  Sinks  Slow min  Slow max  Slow mean  Slow spread  Fast min  Fast max  Fast spread
======  ======  =====  ========  ========  =========  ===========  ========  ========  ===========
clk     VDD     5,997  1.770     1.874     1.827      0.104        0.734     0.794     0.060
clk     VDD_IT  1,549  1.818     1.880     1.856      0.062        0.753     0.795     0.042
hclk    VDD     353    0.675     0.696     0.684      0.020        0.283     0.296     0.013
======  ======  =====  ========  ========  =========  ===========  ========  ========  ===========

The sinks are 5,988 always-on and 1,544 region registers (60 and 16 of them
spare flops) with the clock pins of 9 and 5 SRAMs. The worst setup skew of
``clk`` (1.390 ns at the slow corner, uncertainty included) lies between
``u_seq/u_power/gate_enable`` and the region's clock gate, whose clock pin
sits near the root of the tree by design. The script fails on the placed
layout, which has no tree.


Static drop in shift
--------------------

Sign-off takes its power and static drop from a bench run of mode ``func``
with the scan ports held, so scan shift has a check of its own, ``make
shift-drop``. It runs on the final layout (``SHIFT_DROP_DEF``,
``SHIFT_DROP_NETLIST`` and ``SHIFT_DROP_CHAINS``, by default
``build/pnr/6_final.def``, ``6_final.v`` and ``5_stitch.chains``), and ``make
signoff`` runs it after the sign-off command, whose activity file and report
it reads.

1. OpenROAD extracts the layout with the platform's rules and the technology
   LEF's layer figures (``scripts/shift_parasitics.tcl``), which is the
   typical SPEF of sign-off. ``SHIFT_DROP_SPEF`` names another file. It then
   writes an SDF of the typical corner with the ``shift`` constraints and
   propagated clocks.
2. ``tests/scan/shift_power_tb.sv`` runs on the final netlist with that SDF
   and the kit's cell and SRAM models. ``scan_mode`` and ``scan_en`` are high,
   both clocks run in phase at 50 ns, and after four cycles of reset every
   chain takes its own pseudo-random stream without a break. From the shift
   at which a bit can first have passed the chain, each ``scan_out`` must give
   the bit applied exactly the chain's length earlier, and every chain is
   compared until the end of the run. The chain lengths must also add up to
   the scan flops of the netlist.
3. The simulator writes the activity of every net as SAIF over the last 500
   shifts (``SHIFT_DROP_WINDOW``), which start 8 shifts after the longest chain
   is full, and the run ends with the window.
4. Two OpenROAD sessions (``scripts/shift_drop.tcl``) read the layout, the
   typical Liberty and parasitics and the mode's constraints. One applies the
   activity of each net to all of its pins, the other sources the activity
   file of the sign-off run (``SHIFT_DROP_FUNC_ACTIVITY``). Each reports the
   power and then analyses VDD, VSS and VDD_IT with each net fed over the full
   shapes of its supply pins, as read from the DEF.
5. ``scripts/shift_drop.py`` checks and prints the items below, with the
   activity of the SRAMs' clock and enable pins and the share of scan flops
   that toggle in a shift cycle.

========================  ==========================================================
Item                      Pass rule
========================  ==========================================================
taps of each net          4 VDD, 4 VSS and 4 VDD_IT pins (``SHIFT_DROP_TAPS``) in the
                          DEF and in the feed of both sessions
chain check               every chain of the table passed, and the run ended normally
activity window           the SAIF spans exactly the 500 shifts that the run reports
activity of the nets       every net of the SAIF is a net of the layout
power of each session     activity on at least 95% of the pins
drop of each net          at most 1.6% of 1.2 V, after scaling
========================  ==========================================================

The drop of the functional workload is compared per net with sign-off's
figure in its report (``SHIFT_DROP_SIGNOFF_REPORT``). Where the own figure
is lower, the shift figure of that net is scaled up by the ratio of the
two before it is held to the limit. The check exits with 1 on a failed item
and with 2 when an input is missing or cannot be read.

The run on route-12 is recorded in ``runs/shift-drop-1.rst``. On route-13,
with the activity and report of full8, all items passed:

========  =========  ==========  =========  =========  ======  ==========
Net       Shift      Shift       Func, own  Func,      Ratio   Shift,
          (mW)       (%)         (%)        sign-off           scaled (%)
                                            (%)
========  =========  ==========  =========  =========  ======  ==========
VDD       22.40      0.161       0.565      0.565      1.001   0.161
VSS       28.70      0.141       0.488      0.488      1.001   0.141
VDD_IT    6.35       0.029       0.083      0.083      1.002   0.029
========  =========  ==========  =========  =========  ======  ==========

``make shift-drop-negative`` runs the check on a copy of the DEF without the
pin ``VDD_north_1``, with ``VDD_south_0`` left out of the feed
(``SHIFT_DROP_FEED_SKIP``), and with chain 3 expected one flop longer. Each
run must fail on its own item.
