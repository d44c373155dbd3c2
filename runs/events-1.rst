events-1: timed bench events on release 1.0 and release 1.1
===========================================================

The event logs of ``tests/events`` were recorded on the RTL of release 1.0
(commit a69cb95, in a separate work tree) and on the RTL of release 1.1
(working tree at commit d87275e, the RTL that synth-6 and route-12 are built
from), and compared (``make -C tests/events compare``):

.. code-block:: text

   same ack_fall-1.events: 22 events in the same steps
   ...
   same reset_hclk-1.events: 14 events in the same steps
   same registers-1.events: 28 events in the same steps
   EVENTS PASS: 112 events in 6 logs land in the same steps

The six logs are identical line for line, so every event also keeps its
cycle. The events that the bench places, and the steps in which they land on
both releases, are these (cycles of ``clk`` from time zero; ``+N`` is the
number of cycles that the block has spent in its step):

===========  =====  =======================  ===============================  ======================================
Run          Cycle  Event                    Blocks in flight                 Step named by ``doc/testbench.rst``
===========  =====  =======================  ===============================  ======================================
ack_fall     5182   ``pctl_ack`` dropped     d0 pass2+240                     first data block's pass-2 sweep
ack_fall     14802  ``pctl_ack`` dropped     d6 soft_mean+61                  next block's soft-mean transform
ack_fall     28781  ``pctl_ack`` dropped     d13 drain+77, d14 pass1+91       word 40 of an iterative block
ack_fall     17875  input held at word 3994  d8 receive+514                   held until output empty
reset_clk    10102  ``rst_n`` asserted       d2 drain+24, d3 pass1+38         while block 2 is leaving
reset_hclk   10104  ``hresetn`` asserted     d2 drain+25, d3 pass1+39         while block 2 is leaving
power, 1     2573   power-down written       p0 weight_sweep+47               offset 0 into an input block
power, 1     8126   power-down written       d2 soft_mean+274                 offset 1,100
power, 1     17250  power-down written       d7 det2+143, p1 receive+412      offset 2,050
power, 2     2822   power-down written       p0 weight_sweep+294              random offsets
power, 2     9075   power-down written       d2 det2+138, d3 receive+407      random offsets
power, 2     17365  power-down written       d7 det2+255, p1 receive+524      random offsets
===========  =====  =======================  ===============================  ======================================

The power runs name offsets into input blocks rather than steps, and their
block modes are checked by the bench itself. The ``pctl_ack`` rises and the
falls that answer a request come from the power model and are in the logs as
well. The smallest margin of a dropped acknowledge is the second ``ack_fall``
drop, 61 cycles into its step.

The recorder was seen to fail on a log with one step changed, on a lost
event, an unparsable line, a missing end line, an empty file and a missing
file (``make -C tests/events faults``), and on a copy of release 1.0 with
``WRITE_DELAY`` set to 4, where one power-model answer moved from idle into
a symbol-by-symbol drain.
