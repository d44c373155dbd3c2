random-start-1: bench runs from random starts
=============================================

The bench was built by ``tb/Makefile`` as it stands and run with every
variable drawn at random at the start (``+verilator+rand+reset+2``,
``+verilator+seed+N``). Verilator's default ``--x-initial unique`` is enough
for this, so no build option was added. On the RTL of 7b3ad5e every run of
seeds 2, 3, 4 and 8 failed at 4 ns, the first ``clk`` edge (3.75 ns), and
every run of seeds 1, 5, 6 and 7 passed. The simulator stops at the first
failed check, which was the equalizer's with seed 2 and the output stage's
with seeds 3, 4 and 8. With ``+verilator+error+limit+1000`` the sequencer's
"two engine inputs in one cycle" fired on all four seeds and "transform
entered the engine while another was still entering" on seed 8 alone, and
each run then went on to BENCH PASS. The ``one_block`` run from 64 random
starts failed on 27 of them, always at 4 ns, with 17 different checks in six
units (sequencer, input, output, equalizer, detector and interference
canceller).

Trace
-----

A probe bound into the bench, built outside the repository, printed the
synchronizer's flops, its input and the checks' enable at time zero and at
the first edges. Seed 2, ``one_block`` (``meta`` and ``stable`` are the two
flops of ``u_rst_sync``, ``rst_sync_n`` is the enable, and ``if_valid``,
``if_valid_q`` are the signals of the equalizer's check):

.. code-block:: text

   time        point              rst_n  meta  stable  rst_sync_n  if_valid  if_valid_q  since_first  front
   0.000 ns    start              0      0     1       1           1         1           446          11
   3.750 ns    edge 1, sampled    0      0     1       1           1         1           446          11
   3.750 ns    edge 1, after      0      0     0       0                     0           256          0
   11.250 ns   edge 2, sampled    0      0     0       0           0         0           256          0
   129.965 ns  rst_n rises        1
   138.750 ns  rst_sync_n rises

``rst_n`` started at 0, so the bench's assignment of 0 at time zero was no
falling edge, and ``stable`` kept its random 1 until the first ``clk`` edge.
There the checks sampled the enable at 1 and looked at random state, while
the synchronizer took its reset branch in the same step. The fall of
``rst_sync_n`` then reset every register on it (``since_first`` 256 and
``front`` F_IDLE are their reset values), 16 cycles before the release. The
seeds differ only in these start values:

====  ================  ==============  ==========  ==========
Seed  ``rst_n`` start   ``stable``      RTL of      RTL of
                        start           7b3ad5e     5e8e2e0
====  ================  ==============  ==========  ==========
1     1, falls at 0 ns  0               12 of 12    12 of 12
2     0                 1               0 of 12     12 of 12
3     0                 1               0 of 12     12 of 12
4     0                 1               0 of 12     12 of 12
5     0                 0               12 of 12    12 of 12
6     1, falls at 0 ns  1, falls at     12 of 12    12 of 12
                        0 ns
7     0                 0               12 of 12    12 of 12
8     0                 1               0 of 12     12 of 12
====  ================  ==============  ==========  ==========

The last two columns are the runs passed by ``make random-start`` on each
commit.

Cause and fix
-------------

Only the checks' enable was wrong. An ``always_ff`` with ``negedge
rst_in_n`` runs on an edge, so an input held low from time zero clears the
flops only at the first ``clk`` edge in simulation, while in silicon the low
level clears them at once. No register was found outside the reset. The
probed registers took their reset values at the first edge, every output held
its reset value at the bench's check after 16 cycles on all seeds, and the
four-state reset check (``make reset-check``) passed on the RTL and on the
netlist. The detector and interference canceller checks take ``rst_it_n``
from a flop of the power sequencer, which starts at random in the same way.

Commit 5e8e2e0 gives each check block a flag ``reset_seen`` that starts at 0
and is set when ``rst_n`` is sampled low. The checks run only when both are
high. The flag loads nothing outside the checks, so synthesis removes it, and
the netlist is byte-identical:

==========  ====================================================================
RTL         sha256 of ``build/synth/nopal_fde.v``
==========  ====================================================================
7b3ad5e     8da9391ffa01b5308b5797f92f422e39cfdeaedce6537e3ae7846c982ba5f33e
5e8e2e0     8da9391ffa01b5308b5797f92f422e39cfdeaedce6537e3ae7846c982ba5f33e
==========  ====================================================================

The synthesis log gains six warnings, one for each flag, saying that its
start value is not held by any cell.

Runs
----

``make random-start`` repeats the twelve runs of ``design.json`` with seeds
1 to 8 and takes 56 s from an empty build folder, 45 s of it the build. On a
copy of 7b3ad5e (``TREE=``) it ended with

.. code-block:: text

   seed 8: 0 of 12 runs passed
   random start: 96 runs, 48 failed, logs in .../logs

and on 5e8e2e0 with ``random start: 96 runs, 0 failed``. It also failed with
a bench that exits 0 and prints nothing, and with a time-out of 0.01 s. After
the fix, ``one_block`` passed from all 64 random starts, and ``signoff run
--only lock,design,bench,mutants,coverage`` passed with 28 of 30 and 17 of 20
mutants caught (the five survivors of full7) and coverage of 98.97% of lines
and 98.35% of branches.

Not run: gate-level simulation, equivalence (the netlist did not change) and
a whole sign-off.
