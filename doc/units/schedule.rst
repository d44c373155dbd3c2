Block schedule
--------------

The sequencer (``u_seq``) runs the schedule from events, not from cycle
counts. It watches the engine's output (``eng_valid``, ``eng_index`` and
``eng_tag``), the equalizer's engine input (``eq_valid``, ``eq_first`` and
``eq_tag``), the region's clamped ``busy`` and the output stage's
``block_done``. A memory written from the engine counts as complete
``WRITE_DELAY`` cycles after the last output word of its transform.
``WRITE_DELAY`` is derived in ``nopal_seq`` from the package constants that
count the registers between the engine's output and each write
(``ENGINE_OUT_REGISTERS``, 2, the engine-out bus register and the region
gateway in front of detin and smspec, and ``RXSPEC_STORE_REGISTERS``, 1, the
equalizer's store register in front of rxspec), as the larger of the two
plus the write itself, 3 cycles. A register added on either path must be
counted there. Every start pulse leaves a flop one cycle after the event
that allows it.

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

==============================================================  ======  ===========  ===========
Stage                                                           Budget  Release 1.5  Release 1.6
==============================================================  ======  ===========  ===========
region, smean read to soft-mean bus register                    4       3            3
engine pipeline beyond the natural delay, soft-mean transform   12      12           12
engine-out bus and smspec write (sequencer allowance)           3       3            3
sequencer reaction to the complete smspec                       3       2            2
estimator, ``chan_start`` to first channel-bus word             8       6            6
canceller, channel-bus word to interference-bus word            8       7            7
equalizer, interference word to engine input                    10      9            9
engine pipeline beyond the natural delay, pass-2 inverse        12      12           12
engine-out bus and detin write                                  3       3            3
crossing registers (one each side of the soft-mean, channel     8       6, five      6, five
and interference buses)                                                 within the   within the
                                                                        rows above   rows above
total                                                           71      57           57
==============================================================  ======  ===========  ===========

Every figure is measured on the ``workload`` run by the monitor that ``make
schedule`` binds into the locked bench (``tests/schedule``), in which every
one of the 24 loop turns is the same. The two write rows, which earlier
releases took from the design, are measured from the engine's last word to
the cycle after the last write into smspec (word 127) and into detin
(address 255). The column of release 1.5 gives that release's own figures, in which the
two write rows were taken from the design. The stages of release 1.6 take
the cycles of release 1.5,
because no fix for the shorter period added a stage on the loop: the SRAM
capture rows are clocked through gates at the same cycle, the multipliers
moved their pre-add across a register within their stages, and the
detector's add-compare-select keeps its cycle.

The monitor also measures the spans that lie between the rows: one cycle
each for the engine's soft-mean gateway, the region's channel gateway, the
equalizer's port register and the region gateway of ``sm_start``, and 1,020
cycles for the two transforms from engine input to last word without the
pipeline's extra stages. With the rows, LOOP_CYCLES reads 1,081, the count
including both ends, against the limit of 1,100, and the monitor's own count
agrees. From the first smean read to the last detin write, both cycles
counted, the loop is 1,079 cycles. The same run gives 2,037 cycles per
block against 2,400.

The sequencer measures the loop turn into the LOOP_CYCLES register, from
``it_sm_start`` to detin half 1 complete, so it includes the sequencer's
share and one cycle more than the loop defined above.

The schedule checks bound in by ``make schedule`` hold the allowance to the
design. At the rise of each completion flag the memory must hold every word
of its block, and every detin and smspec read must find its word written in
the block that its reader takes. Because the readers take detin and smspec
in bit-reversed order, the earliest read of a word comes 35 cycles (detin)
and 53 cycles (smspec) after its write, so a completion one cycle early is
seen by the first check and not by the second. ``make schedule-negative``
shows each check failing on a mutated copy: an engine-out register left
uncounted, smspec and detin half 1 complete a cycle early, and each reader
started without its input.

In the control unit testbench, with an engine model of 522 cycles from first
input to last output and stage models of its own, LOOP_CYCLES reads 1,086.
That figure checks the measurement, not the design.
