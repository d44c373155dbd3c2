Block schedule
--------------

The sequencer (``u_seq``) runs the schedule from events, not from cycle
counts. It watches the engine's output (``eng_valid``, ``eng_index`` and
``eng_tag``), the equalizer's engine input (``eq_valid``, ``eq_first`` and
``eq_tag``), the region's clamped ``busy`` and the output stage's
``block_done``. A memory written from the engine counts as complete
``WRITE_DELAY`` cycles (3) after the last output word of its transform, which
covers the engine-out bus register, the register on the far side and the
write itself. Every start pulse leaves a flop one cycle after the event that
allows it.

Per block
~~~~~~~~~

=======================================  ===========================================================
Event                                    Action
=======================================  ===========================================================
input buffer full and the rules below    ``in_rd_start``, received transform
rxspec complete, pilot                   ``est_sweep_start``, once no detector pass 2 is pending
``est_sweep_done``                       pilot done
rxspec complete, data                    mode fixed, pass-1 sweep, block pushed to the output stage
detin half 0 complete (iterative)        ``it_det_start``, pass 1
busy falls                               ``it_sm_start``, soft-mean transform
smspec complete                          ``est_chan_start`` and pass-2 sweep
pass-2 engine input ended                the next received transform may start
detin half 1 complete                    ``it_det_start``, pass 2, half = block parity
busy falls                               ``it_drain_start`` of that half, once earlier blocks
                                         have left
decisions complete (symbol-by-symbol)    ``eq_drain_start``, once earlier blocks have left
=======================================  ===========================================================

A block is iterative if the region reads as on and REGION_ON is 1 when its
pass-1 sweep starts. A detector operation is complete when ``busy`` has been
seen high and then low after its start pulse.

Between blocks
~~~~~~~~~~~~~~

The next received transform starts only when all of these hold:

* the previous block has reached its last step above (pass-2 input ended for
  an iterative block, decisions taken by the output stage for a
  symbol-by-symbol block, ``est_sweep_done`` for a pilot),
* for a data block, the output stage has taken every block but the previous
  one, so the llr half of pass 2 is always free,
* the input holds a full buffer, RUN is 1, initialization is done and no
  initialization is waiting.

A pilot's weight sweep also waits until the previous frame's last detector
pass 2 has finished, so a new mu never reaches a pass 2 of the old frame.

Loop turn
~~~~~~~~~

From the first smean read to the last equalized word written into detin in
pass 2 the block has 1,100 cycles. The two transforms take 1,024 (256 words
in, the engine's natural delay of 255 and 256 out, twice), which leaves 76
cycles for the stages on the way.

==============================================================  ======  ==================
Stage                                                           Budget  Measured
==============================================================  ======  ==================
region, smean read to soft-mean bus register                    4       3
engine pipeline beyond the natural delay, soft-mean transform   12      12
engine-out bus and smspec write (sequencer allowance)           3       3 (by design)
sequencer reaction to the complete smspec                       3       2
estimator, ``chan_start`` to first channel-bus word             8       6
canceller, channel-bus word to interference-bus word            8       7
equalizer, interference word to engine input                    10      9
engine pipeline beyond the natural delay, pass-2 inverse        12      12
engine-out bus and detin write                                  3       3 (by design)
crossing registers (one each side of the soft-mean, channel     8       counted with the
and interference buses)                                                 stages above
total                                                           71      57
==============================================================  ======  ==================

The sequencer's own share is 5 cycles: the allowance, the flag that records
the complete smspec and the start flop. The sequencer measures the loop turn into
the LOOP_CYCLES register, from ``it_sm_start`` to detin half 1
complete, so it includes the sequencer's share and one cycle more than the
loop defined above.

The measured column is taken from the whole-block simulation of the
``workload`` case, in which every one of the 24 loop turns is the same. The
canceller figure counts from the second channel word of a pair, and the
region figure leaves out the gateway register of ``sm_start``. The stages add
up to 57 cycles, and LOOP_CYCLES reads 1,081 (1,024 + 57) against the limit
of 1,100. The same run gives 2,037 cycles per block against 2,400.

In the control unit testbench, with an engine model of 522 cycles from first
input to last output and stage models of its own, LOOP_CYCLES reads 1,086.
That figure checks the measurement, not the design.
