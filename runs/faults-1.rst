faults-1: function faults at the ports, before and after the mends
==================================================================

Seven faults at the ports were found against the interface document and the
specification on release 1.6's RTL: three hangs after a lost region, an
initialization that spoiled the weights of the frame in progress,
configuration words read during the operations that use them, and a sample
with both frame marks that dropped the next block. Each test below was run on
a checkout of 9efe421, whose RTL is release 1.6's, and on the mended RTL (commits 69b68fc, 5108784 and e8b4daf).

=====================================  ==============================  ===================================  ===========
Fault                                  Test                            Before the mends                     After
=====================================  ==============================  ===================================  ===========
fall with a push to the output (a)     ``make loss``, runs ``a``       hang at event +0, STATUS 0x0C        pass
fall at a pass-2 sweep start (b)       ``make loss``, runs ``b``       hang at event -1, STATUS 0x0C        pass
fall answered at once (c)              ``make loss``, runs ``c``,      16 of 27 and 10 of 27 trials hang,   pass
                                       ``sweep_now``                   assertion on interference words
flush in the push cycle (a)            ``tb_out``                      time-out at block 13                 pass
INIT keeps W and H                     ``tests/unit/est_eq``           127 W0 words changed at each size    pass
solve flag after INIT                  ``tests/unit/est_eq``, two      238 of 256 channel words wrong       pass
                                       components
SIGMA2 during a sweep                  ``tests/unit/est_eq``           114 (one component) and 167 (two)    pass
                                                                       W0 words of the new value
DELTA and pilot bits during init       ``tests/unit/est_eq``           221 (223) Rp words early, 109 late,  pass
                                                                       126 (196) pilot feed words
tuser with tlast                       ``tb_in``                       no error, next block not taken       pass
=====================================  ==============================  ===================================  ===========

Lost region
-----------

The loss bench measures L, the cycles from a pilot's first sample to the
first output word, in a clean trial of each run: 4,068 cycles with one
component and 4,098 with two. Data block 2's push to the output stage comes
at L-20 (L-22), data block 1's pass-2 sweep starts at L-831 (L-833), and a
fall of ``pctl_ack`` reaches the sequencer three cycles after it falls. On
the old RTL:

.. code-block:: text

   l1-a: FAIL 8 trials, 1 failed ... fall at L-23 reached in 4048 (event +0): FAIL time-out in
     frames 0 and 1: 1 of 4 blocks out (128 words), STATUS 0x0c
   l1-b: FAIL 8 trials, 1 failed ... fall at L-835 reached in 3236 (event -1): FAIL time-out in
     frames 0 and 1: 1186 of 1728 samples taken, s_axis_tready 0, 1 of 4 blocks out, STATUS 0x0c
   l1-c: FAIL 27 trials, 16 failed, 130 assertion messages
   l2-c: FAIL 27 trials, 10 failed, 68 assertion messages
   %Error: nopal_eq.sv:76: Assertion failed in nopal_loss_tb.dut.u_eq: interference words in
     consecutive cycles

8 of the 10 runs failed (both sweeps answered after the blocks had left
passed, since a step of 25 cycles misses the one-cycle windows of a and b).
On the mended RTL all 10 pass, and a sweep at every cycle of the frame (6,458
trials at one component and 6,494 at two, for each of three answers: after
the blocks, at once, and 150 cycles after the fall) passed as well; those
sweeps take about 11 minutes each and stay out of CI. Causes and mends:

- (a) The output stage's flush set the void flag of every queued iterative
  block, but a push in the same cycle wrote its own entry's flag to 0, so
  that block waited for LLR words. A block pushed as iterative in the flush
  cycle is now void.
- (b) The sequencer set the interference flush only for a pass-2 sweep
  already running, so a sweep started at the loss edge took no flush. The
  flush now covers a sweep started at that edge, and not a sweep whose
  input ends there.
- (c) The power sequencer left its off state while the sequencer was still
  aborting, and the freshly reset canceller turned the rest of the
  estimator's channel stream into interference words. Power-up now waits
  until the abort has ended. After an at-once answer the region is back
  about 93 cycles after the fall, against about 47 before.

Initialization and configuration
--------------------------------

The estimator parked the pilot spectrum in the weights memory at the even
address of every pair during an initialization, which overwrote W. The
spectrum now goes into rxspec, which holds nothing while no block is in
flight. With two components the bench then showed a second cause: the solve
flag stayed set until the next sweep, so a channel stream after the
initialization took the solve's operands; ``chan_start`` now clears it.
SIGMA2, DELTA and the pilot bits were read throughout the operations; they
are now held from ``sweep_start`` and ``init_start``. The bench writes each
word during the operation and holds every result to the model with the
value at the start, and ``make -C tests/unit/est_eq fail-check`` shows each
new check failing on the expectation of the later value.

Framing
-------

A sample with ``s_axis_tuser`` and ``s_axis_tlast`` started a hunt that
discarded the next block. It is now a pilot block of one sample: the error
is raised once and the next sample starts a new block. ``tb_in`` checks it at
a block boundary, in mid-block, in the hunt after a reset, and with a second
framing error one to four cycles later:

.. code-block:: text

   before: FAIL tuser with tlast at a block boundary: 0 input errors, expected 1
           FAIL tuser with tlast in the hunt after a reset: 0 input errors, expected 1
           FAIL second framing error 1 cycles after tuser with tlast: 0 input errors, expected 2
   after:  tb_in: 1 passed, 0 failed

Bench and schedule
------------------

The locked bench passes all 11 runs bit for bit on the mended RTL. ``make
schedule`` reads 1,081 cycles for the loop turn and 2,037 a block, as
before; ``make gating`` passes 12 of 12 runs and ``make gating-negative``
catches 27 of 27 mutations (the capture gate and its two mutations are
gone with the capture register); ``make schedule-negative`` catches 7 of
7, the smspec mutation now written on the sequencer's pass-2 start term.
