Testbench
=========

The top-level testbench ``nopal_fde_tb`` drives ``nopal_fde`` through its
ports alone and compares every decoder word with the reference model. It is
written from the specification and the interface description, not from the
RTL. Each run reads a case directory of ``tests/cases/`` (stimulus, expected
output with the region on and off, and register settings, as described in the
signal model and test cases section). The design stands once as ``dut`` with
its default parameters. The bench uses no DPI, writes no file and reaches into
no design hierarchy, so the same runs serve the RTL and the netlists.

A run is chosen by ``+test=NAME``. ``+seed=N`` moves the ``hclk`` phase and
every random choice, ``+case=DIR`` replaces the run's case, and ``+trace=N``
prints the first N decoder words beside their expectation. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the reason after the lines that
show the first mismatch.


Structure
---------

=======================  ===========================================================================
Module                   Function
=======================  ===========================================================================
``nopal_fde_tb``         clocks, resets, register sequences, the runs and the figures
``nopal_axis_source``    sample stream from ``stimulus.hex``, back to back or with random gaps
``nopal_axis_sink``      ``m_axis_tready`` always high, with random stalls, or held low
``nopal_scoreboard``     assembles decoder blocks and compares each word with the expectation
``nopal_ahb_master``     single AHB-Lite transfers of any size, waiting on ``hreadyout``
``nopal_power_model``    answers ``pctl_req`` after the rail delay, and can drop ``pctl_ack``
=======================  ===========================================================================

The source holds an offered word until it is taken. It can stop at a given
word, and restart at any word while the design is in reset. The sink's random
mode stalls 35% of the cycles, and one stall in eight is a burst of 8 to 40
cycles so that the output buffer fills.

The power model is asynchronous to both clocks. It follows a change of
``pctl_req`` with ``pctl_ack`` after 2.7 to 3.1 us (360 to 413 ``clk``
cycles), and restarts the delay if the request changes again first. A rise of
``pctl_req`` while ``pctl_ack`` is still high fails the run, since the
block must have seen the previous power-down finish. A dropped acknowledge
stays low until the next rise of the request.

The AHB-Lite master samples the slave's outputs in an always block at each
``hclk`` edge, and the transfer tasks read those samples, as a clocking block
would. It drives ``hready`` from ``hreadyout`` and can hold it low for one
cycle, as another slave's wait state would, while it presents an address
phase that it then withdraws.


Clocks and resets
-----------------

``clk`` toggles at ``+period_ns``, 7.5 ns by default. Sign-off and ``make
schedule`` run it at the period of ``design.json``, 6.667 ns from release
1.6, and the results are the same at either period. ``hclk`` has a period
of 15.013 to 15.065 ns, set by the seed, and a random phase of 0.5 to 14.5 ns,
so the two clocks pass through every relative phase during a run. The
``registers`` run stretches ``clk`` to 20 ns after its access checks, because
the crossings must not depend on which clock is faster. At the nominal ratio a
request level always lasts two ``clk`` samples, which would hide a handshake
that does not wait for the other side.

Both resets are asserted at time zero, and no output is judged until they
have acted. After 16 ``clk`` cycles every output must hold its reset value
from the port table, with ``hrdata`` showing the ID value. ``hresetn`` is then
released at an ``hclk`` edge and ``rst_n`` at a random point of a ``clk``
cycle. From then on the bench fails on:

- an unknown value on ``m_axis_tvalid``, ``s_axis_tready``, ``pctl_req``,
  ``irq`` or the AHB-Lite outputs, or on the rest of the decoder port while
  ``m_axis_tvalid`` is high (four-state simulation only),
- unknown decoder data while ``m_axis_tvalid`` is low, in the ``reset_clk``
  run alone,
- ``s_axis_tready`` or ``m_axis_tvalid`` high while ``rst_n`` is low,
- a stalled decoder word that changes or is withdrawn before it is taken,
- a watchdog of 60,000 cycles plus 3,000 for every output block and frame of
  the case.


Configuration
-------------

Every run except ``registers`` starts the block in the same way:

1. IRQ_ENABLE is set to all six events, and the pairs of ``registers.hex``
   are written in file order.
2. CTRL is written with INIT, STATUS is polled until INIT_DONE reads 1, and
   IRQ_STATUS must hold INIT_DONE and no error event. It is then cleared.
3. CTRL is written with RUN and REGION_ON, and STATUS is polled until
   REGION_STATE reads 2. IRQ_STATUS must then hold POWER_UP_DONE and no error
   event.

The ``sbs`` run writes RUN alone in the third step.


Scoreboard
----------

Decoder words are collected into blocks of 128. ``m_axis_tlast`` must be high
on the 128th word of each block and on no other, and ``m_axis_tuser`` must not
change inside a block. A word after the last expected block fails the
run as a repeated or extra word, and ``wait_output_done`` watches the port for
3,000 cycles after the last block for the same reason. A lost word shows as a
mismatch or as an early ``m_axis_tlast``.

The comparison has two modes:

=========  ======================================================================
Mode       Expectation of each block
=========  ======================================================================
exact      the block of ``expected.hex`` (``expected_sbs.hex`` in the ``sbs`` run),
           all 18 bits of every word
either     by the block's ``m_axis_tuser``, the block of ``expected.hex`` or of
           ``expected_sbs.hex``
=========  ======================================================================

In the ``ack_fall`` and ``reset_hclk`` runs an iterative block may also end in
zero words. Its words must equal the expectation up to the first mismatch, and
every word from there on must be zero. The scoreboard records the cycle, mode
and cut of every block for the runs' own checks.


Runs
----

The review findings are those of the design review table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 62 14

   * - Run
     - Case
     - Checks
     - Covers
   * - ``workload``
     - workload
     - Input back to back, output always ready, every block exact. Prints and
       bounds both figures. BLOCK_COUNT equals the stream's blocks, STATUS
       reads region on and not busy, no error event.
     - R1, R3
   * - ``sbs``
     - sbs
     - REGION_ON 0, every block exact against ``expected_sbs.hex`` with
       ``m_axis_tuser`` 1. ``pctl_req`` never rises, REGION_STATE stays 0.
     - R2
   * - ``power``
     - workload
     - Three power-downs and power-ups requested at offsets of 0, 1,100 and
       2,050 cycles into an input block and back up at 700, 1,900 and 300
       (other seeds draw the offsets at random).
       Every block whole, in order and exact for its ``m_axis_tuser``. A
       block's mode is fixed when its pass-1 sweep starts, which lies between
       the end of its input and the end of its output. Where both fall after a
       power-down request and before the power-up has finished, the block
       must be symbol-by-symbol, and where both fall in one on period it must
       be iterative. POWER_DOWN_DONE and POWER_UP_DONE are raised, and at
       least one iterative block follows a symbol-by-symbol one.
     - R2, R11
   * - ``reset_clk``
     - workload
     - ``rst_n`` alone while block 2 is leaving. ``pctl_req`` low within 3
       cycles, the region back only through a whole handshake (the model
       fails an early request), INIT_DONE reads 0 and no error event is
       raised. The front end resumes 100 samples into frame 0's last block
       while ``rst_n`` is low. The sample offered in the first cycle after
       the release must be refused and then taken within 16 cycles, and the
       input must discard the rest of that block without an error.
       IRQ_STATUS reads 0 60 cycles after the release, before the region is
       back. After INIT the stream continues from frame 1 and every block is
       exact.
     - R4, R6, S5
   * - ``reset_hclk``
     - workload
     - ``hresetn`` alone while block 2 is leaving. A write of IRQ_ENABLE in
       the first ``hclk`` cycle after the release reads back, CTRL,
       FRAME_BLOCKS and IRQ_STATUS read their reset values, and the region
       powers down. Blocks in flight may end in zero words because LLR_SCALE
       is then 0. The software writes the settings again, and every later
       block is exact for its ``m_axis_tuser``, the last one iterative.
       After the stream ``hresetn`` is asserted in mid-cycle and released at
       the next edge. MU0 and BLOCK_COUNT, read in turn from the first cycle
       after the release, give 0 until one of them gives its value from
       before the pulse, within eight reads (about 250 ns), and every later
       read gives the value from before. CTRL and IRQ_ENABLE read 0, the
       region powers down, and POWER_DOWN_DONE is the only event.
     - R5, S5
   * - ``stalls``
     - workload
     - Random decoder stalls and gaps in 10% of the input cycles, every
       block exact.
     - R11, R14
   * - ``long_stall``
     - workload
     - The decoder is held off for 5,200 cycles from word 20 of frame 1's
       last data block. ``s_axis_tready`` must fall meanwhile, and every LLR
       stays exact, so the next frame's mu is not applied to it.
     - R3
   * - ``ack_fall``
     - workload
     - ``pctl_ack`` drops three times: 2,900 cycles after the first data
       block's input ends (in its pass-2 sweep, before any loop turn has
       completed), 620 cycles after an iterative block has left (in the next
       block's soft-mean transform), and at word 40 of an iterative block.
       Each time ``irq`` within 200 cycles, ``pctl_req`` low and ACK_FALL set.
       The block next to leave ends in zero words, any cut blocks follow it
       directly, and the rest are symbol-by-symbol. ``pctl_req`` stays low for
       three input blocks, until REGION_ON is written 0 and 1, and iterative
       blocks follow. LOOP_CYCLES does not change while the region is lost.
       After the second loss the input is held at sample 250 of a block until
       the output is empty and BUSY reads 0, and completed when ``pctl_ack``
       rises, so that its transform enters the engine as the clamps open. That
       block must be exact, which fails if the region resumes work left over
       from the loss instead of starting from reset.
     - R4, R6
   * - ``one_block``
     - single
     - One data block a frame, every block exact, and at most 2,400
       cycles a stream block between the first and last block's ends.
     - R3
   * - ``framing``
     - framing
     - The bench finds the framing errors in the stimulus by the interface's
       rules. After each it expects ``irq``, then exactly the events that the
       rules give (INPUT_ERROR, and FRAME_ERROR at a pilot that ends a short
       frame), clears them and sees ``irq`` fall. The source stops before the
       next damaged word until then. Every block that is not dropped is
       exact.
     - framing case
   * - ``registers``
     - init
     - Reset value of every register, writes to read-only and unmapped
       addresses ignored, every read-write register with ones, a pattern and
       zeros, IRQ_STATUS write-one-to-clear, byte and halfword writes
       ignored, a write address phase withdrawn while ``hready`` is low
       ignored. With ``clk`` at 20 ns from there on: INIT reads 0, a second
       INIT written once the first has reached ``clk`` ends with INIT_DONE at
       1 and BUSY at 0, INIT_DONE raises ``irq`` once enabled and clears. The
       case's own pilot must then give exact blocks, MU0 must be nonzero and
       BLOCK_COUNT right. Byte and halfword reads at unaligned addresses return
       the whole ID word. Three resets follow, still with ``clk`` at 20 ns.
       First ``rst_n``, then ``hresetn``, released first: CONFIG_PENDING reads
       1 while ``rst_n`` is held, every status field reads 0 in the 15 reads
       from the first ``hclk`` cycle after the ``hresetn`` release, and the
       settings written before ``rst_n`` rises power the region up through one
       handshake with POWER_UP_DONE as the only event. Then ``hresetn``, then
       ``rst_n``, released first, with the status fields at 0 after the
       ``hresetn`` release and the region powered up again. Last, ``rst_n``
       alone, falling just after a ``clk`` edge and 0.5 to 3.5 ns before an
       ``hclk`` edge, with REGION_ON written 0 during it: ``pctl_req`` must
       not rise, and IRQ_STATUS and ``irq`` must stay 0.
     - init case, R5, S5


Figures
-------

The ``workload`` run prints two figures, which the sign-off limits bound.

=====================  ========================================================================  =======
Figure                 Measurement                                                               Limit
=====================  ========================================================================  =======
``cycles_per_block``   cycles between the last words of the second and the last frame's last      2,400
                       data blocks, divided by the stream blocks between them, pilots included
                       (9 for the workload case), rounded up
``loop_cycles``        LOOP_CYCLES read after the stream                                          1,100
=====================  ========================================================================  =======

A LOOP_CYCLES of 0 fails the run, since a two-pass stream must have measured a
loop turn.


Patched bench of release 1.3
----------------------------

Release 1.3 keeps this bench as it is and tests its change with a patched
copy (``eco/symmetric_range/function.patch``, applied by ``make eco-source``
in ``build/eco/symmetric_range``). The copy reads its cases from that folder
and keeps the twelve runs. Every run fails on a word of 0x8000 on
``m_axis_tdata``. The copy's ``sbs`` case has a third frame, sent after the
block has gone idle with RUN cleared and ``SIGMA2`` set to 0x0352 from
``registers_last_frame.hex``: a flat-channel pilot at 1/16 of the nominal
input gain, three full-scale blocks shaped so that four decisions saturate
low, and one ordinary block. The ``sbs`` run prints ``FIGURE floor_words``,
the number of words at -32,767, which is 4 and which sign-off holds to at
least 4 (``bench_floor_words``).

==================  ===================================================================
Target              Run
==================  ===================================================================
``eco-bench``       the twelve runs of the copy on the patched RTL
``eco-before``      the copy's ``sbs`` run on the release 1.2 RTL, or with
                    ``ECO_BEFORE_NETLIST`` on a netlist, against release 1.2's own
                    decisions; it must fail with one error for each word at 0x8000
``eco-after``       the copy's ``sbs`` run on the round's netlist, which must pass
                    with ``floor_words`` at least 4
``eco-mutant``      the copy's ``sbs`` run with the RTL fix reverted, which must fail
``eco-reach``       the case through the release 1.2 and the patched model
==================  ===================================================================

The netlist runs use the four-state simulator of ``tools/checks.mk`` with
the kit's cell models and no specify blocks.


Event placement
---------------

The runs ``power``, ``ack_fall``, ``reset_clk``, ``reset_hclk`` and
``registers`` place their events at fixed cycle counts, so an RTL change that
moves the schedule can move an event into another step and weaken its test
without failing it. ``make -C tests/events record`` runs these five runs
(``power`` with seeds 1 and 2) under a monitor that logs every timed event
with the schedule step of each block in flight, and ``make -C tests/events
compare`` fails when any event lands in another step than in a reference
set of logs. ``tests/events/README.rst`` defines the steps.

On the RTL of release 1.0 (commit a69cb95) every event lands in the step
that the run table names. ``ack_fall`` drops ``pctl_ack`` in the first data
block's pass-2 sweep (240 cycles into it, no loop turn complete yet), in the
next block's soft-mean transform (61 cycles into it) and at word 40 of block
13 while block 14 is in its pass-1 sweep. ``reset_clk`` and ``reset_hclk``
assert their resets while block 2 is draining, 12 words into its output.
The RTL of release 1.1 (commit d87275e) gives the same steps for all 112
events of the six logs, and the same cycle for each.

The ``pctl_ack`` rises, and the falls that answer a request, come from the
power model rather than from fixed counts, and are compared all the same. The
second ``ack_fall`` drop lies 61 cycles into its step, the smallest margin of
the dropped acknowledges. ``stalls``, ``long_stall``, ``workload`` and
``framing`` place no timed event and are not recorded.


Mutants and coverage
--------------------

The sign-off mutants check draws 30 mutants over every module and 20 more in
control logic, besides those that it proves to change no output. In the
sign-off run full4 (RTL of commit 30b3025) the bench caught 27 of the 30 and
16 of the 20. The working run mutM (``signoff run signoff/nopal_fde.toml
--only bench,mutants,coverage``) drew the same mutants from the same RTL,
with the reset checks below added to the bench. It catches 28 of the 30 and
17 of the 20, and two more of each set are proved equivalent. The release run
release-2 drew the same mutants and caught the same. On the RTL of release 1.1
sign-off run full6 caught 28 of 30 and 17 of 20 as well, and so did full8 on
the RTL of commit 5e8e2e0 (release 1.1 with the checks held until the reset
has been seen). The same five mutants survive in both.

The checks were written for three mutants of the register crossings that
full4 left alive, each from what the interface says about resets and
snapshots:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Check
     - Run
     - Mutant in mutM
   * - Status fields read 0 after ``hresetn`` while ``rst_n`` is still held
     - ``registers``
     - Snapshot load condition held true (``nopal_regs``). The fields load
       the snapshot left from before ``rst_n`` in every cycle. Caught.
   * - ``rst_n`` alone just after a ``clk`` edge and shortly before an
       ``hclk`` edge, with ``clk`` at 20 ns, raises no event
     - ``registers``
     - ``need_refresh`` without reset (``nopal_regs_clk``). Set at a ``clk``
       edge instead of by the reset, the flag reaches ``hclk`` a cycle after
       the cleared event toggles, and POWER_UP_DONE is raised. Caught.
   * - Status fields after an ``hresetn`` shorter than one ``hclk`` cycle go
       from 0 to their old values and stay there
     - ``reset_hclk``
     - ``u_snap_ack_sync`` first stage without reset (``nopal_sync`` in
       ``u_regs``). Survives, see below.

Each check was seen to fail on a copy of the RTL built outside the repository.
The first two fail on copies that carry their mutants. The short-``hresetn``
check fails on copies that load the first snapshot no earlier than 40 ``hclk``
cycles after the pulse, clear the fields again after showing them, or never
raise POWER_DOWN_DONE. A first stage of ``u_snap_ack_sync`` without reset
passes every run, whether it holds its value through the reset or goes on
sampling, as the mutant does in mutM. Two further checks (CONFIG_PENDING at 1
while ``rst_n`` is held, and IRQ_STATUS at 0 after the reset in the
``reset_clk`` run) fail on a ``need_refresh`` that holds its value through the
reset. On the copy with the snapshot load held true, the ``reset_clk`` run
also failed in the INIT_DONE event check of its second initialization, because
STATUS then showed INIT_DONE before the event had reached IRQ_STATUS. The
specification does not order the two paths, so that check relies on the
snapshot being the slower one.

The survivors of mutM change no decoder word, register read or handshake
that the specification defines:

========================================================  ===============================================================
Mutant                                                    Reason it cannot be seen
========================================================  ===============================================================
``fwdmet`` never written (``nopal_det``)                  With one component the branch metric of step m depends on the
                                                          state only through d(m-1), so every backward metric of a state
                                                          pair (d(m), d(m-1)) is the same for both values of d(m-1). The
                                                          forward metrics then add the same amount to both bit
                                                          hypotheses and cancel from every LLR. An unwritten macro reads
                                                          equal words in simulation.
``u_snap_ack_sync`` first stage without reset             On copies with that stage unreset the fields load one ``hclk``
                                                          cycle earlier than in the RTL after an ``hresetn`` shorter than
                                                          the snapshot handshake. It is the same whole snapshot, and the
                                                          specification leaves that cycle open (interface, crossing to
                                                          ``clk``, and the register section of the control units).
                                                          Whether the earlier load can meet the ``clk`` side rewriting
                                                          the snapshot in silicon was not analysed.
spectra also written into ``detin`` (``nopal_it``)        They land in the pass-1 half, which the next block's pass-1
                                                          transform rewrites completely before detector pass 1 reads it.
``table_count`` without reset (``nopal_est``)             Every operation that reads the pulse table clears the counter
                                                          when it starts.
``sm1_im_q`` loaded on the wrong cycles (``nopal_fft``)   With one component the upper half of the soft-mean bus is
                                                          always zero, so the register holds zero whenever it is used.
========================================================  ===============================================================

Coverage over all runs is 98.9 % of lines and 98.3 % of branches in full4
and in mutM, 99.0 % and 98.3 % in full6 (release 1.1), and 99.0 % and
98.4 % in full8. The lines left out include the saturation branches of the
shared complex multiplier, which no test drives to full scale. Five case
defaults are excluded in the sign-off configuration, because their selectors
cannot take an unlisted value. Not reached are the scan-mode multiplexers of
the reset synchronizer and the region reset, the saturation of the loop and
frame counters, two entries of the soft-mean table, the saturation of the
weight denominator and of mu, a frame with one data block too many, a
symbol-by-symbol drain that waits for an earlier block, and a region loss
while the newest block is symbol-by-symbol.


Running
-------

``make -C tb`` builds the bench in Verilator with the RTL files of
``design.json`` and the kit's cell and SRAM simulation models, and runs every
run with seed 1 (``make -k`` goes on past a failing run). ``make -C tb NAME``
runs one, and ``SEED=N`` changes the seed. The sign-off list holds every run
with seed 1 and the ``power`` run again with seed 2.
Logs are in ``build/tb/``. Every run takes under half a second on the RTL
(0.32 s at most and 2.1 s for all twelve in mutM), and the build about 30
seconds. The four-state simulator takes the same files and
plusargs, and is needed for the checks on unknown values.

The bench's own checks were seen to fail against a behavioural stand-in of
the block on a wrong word, a lost word, a repeated word and a missing
``m_axis_tlast``.

``make random-start`` (``tests/random_start/Makefile``) builds the bench with
``tb/Makefile`` into ``build/random-start/`` and repeats the twelve sign-off
runs with every variable drawn at random at the start
(``+verilator+rand+reset+2``), with ``+verilator+seed+N`` for N from 1 to 8.
A run passes when the simulator exits with 0, its last line is BENCH PASS and
no BENCH FAIL, ``%Error`` or failed assertion is printed. The target fails
when any of the 96 runs fails or no run can be read, takes about a minute
(most of it the build) and is part of ``make ci``. ``TREE=`` runs it on
another tree.

The assertions in the RTL run only after their unit's reset has been sampled
low at a clock edge. The bench holds ``rst_n`` low from time zero, which is
no falling edge, so a random start leaves the reset synchronizer at 1 until
the first ``clk`` edge. Before this was allowed for, every run of seeds 2, 3,
4 and 8 failed at that edge (``runs/random-start-1.rst``).
