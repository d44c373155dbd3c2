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
would.


Clocks and resets
-----------------

``clk`` toggles at ``+period_ns`` (7.5 ns by default). ``hclk`` has a period
of 15.013 to 15.065 ns, set by the seed, and a random phase of 0.5 to 14.5 ns,
so the two clocks pass through every relative phase during a run.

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
       input must discard the rest of that block without an error. After INIT
       the stream continues from frame 1 and every block is exact.
     - R4, R6
   * - ``reset_hclk``
     - workload
     - ``hresetn`` alone while block 2 is leaving. A write of IRQ_ENABLE in
       the first ``hclk`` cycle after the release reads back, CTRL,
       FRAME_BLOCKS and IRQ_STATUS read their reset values, and the region
       powers down. Blocks in flight may end in zero words because LLR_SCALE
       is then 0. The software writes the settings again, and every later
       block is exact for its ``m_axis_tuser``, the last one iterative.
     - R5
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
     - ``pctl_ack`` drops at word 40 of an iterative block. ``irq`` within
       200 cycles, ``pctl_req`` low and ACK_FALL set. That block ends in zero
       words, any cut blocks follow it directly, and the rest are
       symbol-by-symbol. ``pctl_req`` stays low for three input blocks, until REGION_ON
       is written 0 and 1, and iterative blocks follow.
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
       frame), clears them and sees ``irq`` fall. Every block that is not
       dropped is exact.
     - framing case
   * - ``registers``
     - init
     - Reset value of every register, writes to read-only and unmapped
       addresses ignored, every read-write register with ones, a pattern and
       zeros, IRQ_STATUS write-one-to-clear, byte and halfword writes
       ignored, INIT reads 0, INIT_DONE raises ``irq`` once enabled and
       clears. The case's own pilot must then give exact blocks, MU0 must be
       nonzero and BLOCK_COUNT right. Byte and halfword reads at unaligned
       addresses return the whole ID word.
     - init case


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


Running
-------

``make -C tb`` builds the bench in Verilator with the RTL files of
``design.json`` and the kit's cell and SRAM simulation models, and runs every
run with seed 1 (``make -k`` goes on past a failing run). ``make -C tb NAME``
runs one, and ``SEED=N`` changes the seed. The sign-off list holds every run
with seed 1 and the ``power`` run again with seed 2.
Logs are in ``build/tb/``. Every run takes under half a second on the RTL, and
the build about 30 seconds. The four-state simulator takes the same files and
plusargs, and is needed for the checks on unknown values.

The bench's own checks were seen to fail against a behavioural stand-in of
the block on a wrong word, a lost word, a repeated word and a missing
``m_axis_tlast``.
