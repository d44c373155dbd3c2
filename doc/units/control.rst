Control units
-------------

The control units are the input buffer (``u_in``), the sequencer
(``u_seq``), the registers (``u_regs``), the output stage (``u_out``) and the
clamp bank (``u_iso``). All run in the always-on domain on ``clk``, except the
AHB-Lite side of ``u_regs`` on ``hclk``.

Input buffer
~~~~~~~~~~~~

``u_in`` counts the samples of each block and writes samples 33 to 288 into
in0 or in1 at address (position - 32). Samples are registered before the
memory, so a write lags its acceptance by one cycle, and the buffer is marked
full in the cycle of its last write. Each buffer has a full flag and a pilot
flag. ``block_ready`` and ``block_pilot`` describe the older full buffer.

``rd_start`` reads that buffer at one address a cycle. ``rx_valid``,
``rx_first`` and the sample (each part shifted left by 4) reach the engine
two cycles after each read, straight from the wrapper's capture row through a
2:1 buffer select. The buffer is freed with its last read, and the writer
never addresses a buffer that the reader holds. The framing rules are given
in the interface document.

Sequencer
~~~~~~~~~

``u_seq`` holds two trackers. The front tracker carries the newest block from
its received transform to the end of its pass-2 engine input, or to the end
of its weight sweep or decision drain. The back tracker then carries an
iterative block through detector pass 2 to the start of its drain, so two
blocks overlap as the schedule requires. Output blocks are numbered modulo 8
as they are pushed to ``u_out``, and a drain starts only when the count of
blocks that ``u_out`` has finished equals the block's number. The detector
half of a block is bit 0 of its number.

Engine events are taken from the last output word of each transform
(``eng_index`` 255) by source and tag. The equalizer's engine input is
counted to 256 words to find the end of a pass-2 sweep. Completion flags are
set by these events and cleared when the step that waits for them starts, so
a late start never loses an event.

The power sequencer (``nopal_seq_power``) is a state machine on ``clk`` whose
outputs are flops. The region clock gate ``u_it_gate`` sits in ``u_seq``.
Scan mode forces the outputs by gates after the flops.

=============  ============  =====  =====  ============  ===============
State          ``pctl_req``  Clock  Reset  ``iso_en_n``  Next
=============  ============  =====  =====  ============  ===============
OFF            0             off    on     0             UP_WAIT_ACK
UP_WAIT_ACK    1             off    on     0             UP_CLOCK
UP_CLOCK       1             on     on     0             UP_RELEASE
UP_RELEASE     1             on     off    0             ON
ON             1             on     off    1             DOWN_DRAIN
DOWN_DRAIN     1             on     off    1             DOWN_CLOCK
DOWN_CLOCK     1             off    off    1             DOWN_CLAMP
DOWN_CLAMP     1             off    off    0             DOWN_RESET
DOWN_RESET     1             off    on     0             DOWN_WAIT_ACK
DOWN_WAIT_ACK  0             off    on     0             OFF
=============  ============  =====  =====  ============  ===============

A fall of the synchronized acknowledge in any state from UP_CLOCK to
DOWN_RESET goes to OFF at once and pulses ``region_lost``. In the same cycle
``u_out`` gets ``flush``, which voids every iterative block it has queued, and
the sequencer drops the iterative block in each tracker. If the equalizer was
in a pass-2 sweep, the sequencer supplies ``if_flush`` every second cycle
until the sweep's engine input has ended, because the clamped interference
bus will never deliver its words. A new received transform then waits until
256 cycles have passed since the last transform entered the engine.

The sequencer checks by assertion that no two transforms overlap at the
engine input, that rxspec is not written while a sweep or a decision drain
reads it, that mu does not change while a detector pass 2 is pending, and
that no more than four output blocks are in flight.

Registers
~~~~~~~~~

The AHB-Lite slave registers the address phase and writes in the data phase.
Read data is a multiplexer from the registered address, so a read directly
after a write to the same register returns the new value.

Configuration words cross to ``clk`` by a four-phase handshake on a request
and an acknowledge, each through ``nopal_sync``. Each word has a dirty bit.
The lowest dirty word is copied into a holding register together with its
index, the request is raised, and the ``clk`` side loads that one word when
it sees the request. The holding register has no reset, so an ``hclk`` reset
during a transfer cannot change a word that the ``clk`` side is taking.
Every dirty bit is set by ``hresetn``. The ``clk`` side keeps a flag that it
has not received every word since its own reset. While that flag reads high
in ``hclk``, each finished pass sets every dirty bit again. A reset of either
domain therefore always ends with the two copies equal.

The status snapshot is a second four-phase handshake that runs without
pause. While ``rst_n`` is asserted the ``clk`` side takes no snapshot and
gives no acknowledge, so the status fields keep the last snapshot loaded.
``hresetn`` clears the fields, and they hold their reset values until a
snapshot has completed the handshake after the release. After an ``hresetn``
shorter than the handshake, that snapshot can be one that the ``clk`` side
took before the reset, and the ``hclk`` cycle in which it loads is not
defined. A first stage of the acknowledge synchronizer without reset would
load the same snapshot one cycle earlier, which these rules allow.

Events are toggles, moved at most once every four ``clk`` cycles,
crossed by a seven-bit ``nopal_sync`` together with the refresh flag. The
``hclk`` side ignores toggle changes while the refresh flag is high and for
four cycles after ``hresetn``, so the reset of either domain raises no
interrupt.

Output stage
~~~~~~~~~~~~

``u_out`` keeps a queue of up to four output blocks with their mode, in push
order, and fills an 8-word buffer for the block at its head: from the LLR
bus, from the decision stream, or with zeros for a voided block. It pulses
``block_done`` when the head block's 128th word enters the buffer.
``llr_ready`` and ``dec_ready`` are flops that are high only while the buffer
has at least 7 free places, so the 6 words that the region can still send
after ``llr_ready`` falls always fit. The word count that sets them ignores
the current cycle's read, so ``m_axis_tready`` does not reach them.

The buffer pops into a two-entry register slice (``nopal_out_slice``): the
port register and a skid entry that copies every word the slice takes. The
slice's ready to the buffer is the inverse of its skid flag, a flop. The
port register loads when it is empty or the decoder takes its word, and
``m_axis_tready`` reaches only that load term and the skid flag, so the
buffer's count and pointers are out of the port's path. The two words held
in the slice are outside the buffer's count and take no credit.

The sample port enters through a similar slice (``nopal_in_slice``), whose
``s_axis_tready`` and both word registers are flops. ``s_axis_tvalid``
meets one AND-OR term before the slice's three valid and ready flops, and the
framing logic of ``u_in`` works on the slice's registered word.

Clamp bank
~~~~~~~~~~

``u_iso`` has one ``nopal_clamp`` per group of signals leaving the region:
the soft-mean bus with its valid and first mark (58 bits), the interference
bus with its valid (57), the LLR bus with valid and last (18) and ``busy``
(1). All are enabled by ``iso_en_n``.

Parameters and test
~~~~~~~~~~~~~~~~~~~

======================================  =====  =====================================================
Parameter                               Value  Meaning
======================================  =====  =====================================================
``nopal_pkg`` ENGINE_OUT_REGISTERS      2      registers from the engine's output to the detin and
                                               smspec writes (engine-out bus, region gateway)
``nopal_pkg`` RXSPEC_STORE_REGISTERS    1      registers from the engine's output to the rxspec
                                               write (the equalizer's store register)
``nopal_seq`` WRITE_DELAY               3      cycles from a last engine word to its memory
                                               complete, the larger of the two above plus the write
``nopal_seq_power`` RESET_CYCLES        8      region clock cycles in reset at power-up
``nopal_seq_power`` RELEASE_CYCLES      4      cycles from reset release to the clamps opening
``nopal_out`` FIFO_DEPTH                8      output buffer words
``nopal_out`` ROUND_TRIP                6      words that may arrive after ``llr_ready`` falls
======================================  =====  =====================================================

``make -C tests/unit/control`` builds four Verilator testbenches.

=========  ======================================================================================
Test       Checks
=========  ======================================================================================
regs       first transfer after ``hresetn``, write then read, every configuration word at the
           ``clk`` side, unmapped and byte accesses, snapshots, interrupts and write-one-to-clear,
           one INIT pulse, ``rst_n`` alone during writes and shorter than an ``hclk`` period,
           ``hresetn`` alone, both resets overlapping, and that the ``clk`` side never holds a
           value that software did not write
out        20 blocks of both modes against a source with a round trip of 6, decoder stalls of
           several kinds including one longer than two blocks, a flush in mid-block, a flush in
           the cycle of the next push (of either mode) and one cycle before and after it, no word
           lost or repeated, output held while stalled
power      sequencer and output stage against a power controller with a 400-cycle rail delay
           and stage models: power-up and power-down in mid-stream, a request withdrawn during
           power-up, ``rst_n`` with the region on, a lost acknowledge during a pass-2 sweep, the
           order of clock, reset, clamps and request, and scan mode
in         prefix removal, pilot flags, three kinds of framing error, reset in mid-block, a
           sample with both ``s_axis_tuser`` and ``s_axis_tlast`` at a block boundary, in
           mid-block and in the hunt after a reset, a second framing error one to four cycles
           after it, and data against the stream
=========  ======================================================================================

``make -C tests/unit/control negative`` runs ``out`` once for each flush case with the block
pushed at the flush expected as the other kind (voided or filled), and ``in`` once for each
of the cases with both marks with one input error more or the other pilot flag expected for
the data block after it. It passes only when every run fails with a message of the bench.
