budget-1: power of release 1.3 by unit and kind, with VDD_IT on and off
=======================================================================

Release 1.4 must draw at most 80% of release 1.3's power on the same
workloads. This record takes release 1.3's power apart before any gate is
written, so that the plan of gates in the clock plan can be checked against
where the power is.

Both figures come from sign-off's power check on release 1.3's signed-off
database (the round's DEF, ``6_1_eco``, of run release-6, commit 9487519),
typical corner, with the activity of a simulation of the final netlist:

- mode ``func``, the ``workload`` run: 97.03 mW, from release-6 itself
  (``build/signoff/nopal_fde_eco/power/instances.tsv``);
- mode ``func_off``, the locked ``sbs`` run, measured here on the same
  database with ``signoff run signoff/nopal_fde_eco.toml --only power
  -D power_mode=func_off -D power_workload=test=sbs`` in a clone of 9487519
  (290 s): 80.41 mW.

The ``sbs`` case is release 1.3's, with its third frame after the block has
gone idle. Release 1.2's figure of 80.74 mW was taken on the two-frame case
and is not comparable. The bars of release 1.4 are therefore 77.6 mW in
``func`` (80% of 97.03 mW, a locked goal of sign-off) and 64.33 mW in
``func_off`` (80% of 80.41 mW, held by ``make power-off``).

The tables were made by ``make power-table`` (``scripts/power_table.py``) from
each run's instance file, activity and the round's netlist, and are committed
as generated files: ``runs/power/release-1.3-func.rst`` and
``runs/power/release-1.3-func_off.rst``. A flop's clock-pin share is the
Liberty energy of its clock pin per cycle (0.021 pJ for
``sg13g2_sdfrbpq_1`` at 0.1 ns of slew, mean over its states) times the
cycles that its clock pin sees in the activity, and the rest of its power is
its data part, the switching of its output net included. Clock-tree buffers
are counted by the net that their name carries. Combinational cells of the
engine carry only the engine's name after synthesis, so its logic stands in
one row.

Release 1.3 in func, workload run
---------------------------------

=================================  =====  ==========  =========  =====  =====  =====
Unit                               Flops  Clock pins  Flop data  SRAM   Logic  Total
=================================  =====  ==========  =========  =====  =====  =====
engine, delay lines 32 to 1        2,016  5.54        8.54       0      0      14.07
engine, delay line 128 (fftdl0)    33     0.09        0.14       8.00   0      8.23
engine, delay line 64 (fftdl1)     33     0.09        0.14       8.00   0      8.23
engine, multiplier stages 1 to 3   657    1.81        2.82       0      0      4.64
engine, other                      258    0.71        1.06       0      3.81   5.58
estimator                          1,510  4.15        4.77       2.57   1.82   13.31
equalizer                          652    1.79        1.93       1.19   0.53   5.44
region, detector                   1,082  2.89        2.74       3.97   0.40   10.00
region, canceller                  346    0.92        0.76       1.07   0.17   2.93
register file (hclk)               630    1.24        1.35       0      0.01   2.60
input, output, sequencer, clamps   490    1.34        1.13       0.87   0.05   3.41
region gateway, spares, top level  178    0.48        0.53       0      1.53   2.54
clock tree                         -      -           -          -      -      16.09
all                                7,885  21.05       25.91      25.66  8.33   97.03
=================================  =====  ==========  =========  =====  =====  =====

The clock tree of 16.09 mW splits into 12.35 mW on the free-running ``clk``
tree, 3.32 mW below the region's gate and 0.43 mW on ``hclk``. Clock pins
and tree together are 37.1 mW, 38% of the block. A flop whose clock is
stopped saves its clock pin (2.8 uW at 133 MHz) and its share of the tree
(about 2.0 uW a sink), about 4.8 uW, and its data part only where it still
shifted while idle. The engine's two delay-line SRAMs, read and written in
every cycle, draw 16.0 mW. The ten single-port SRAMs are enabled only on an
access already.

Release 1.3 in func_off, sbs run
--------------------------------

With VDD_IT off the region draws nothing and its tree below the gate is
still. Every always-on unit is clocked as in ``func``: the clock pins still
draw 16.9 mW and the tree 12.8 mW, and the delay-line SRAMs 16.0 mW, though
the engine runs only the received transform of each block. That is where
gating gains most in this state.

==========================================  =====  ==========  =========  =====  =====  =====
Unit                                        Flops  Clock pins  Flop data  SRAM   Logic  Total
==========================================  =====  ==========  =========  =====  =====  =====
engine, delay lines 32 to 1                 2,016  5.54        7.54       0      0      13.08
engine, delay lines 128 and 64 (SRAMs)      66     0.18        0.26       15.96  0      16.40
engine, multiplier stages and other         915    2.52        3.64       0      3.19   9.34
estimator                                   1,510  4.15        5.67       2.21   2.95   14.98
equalizer                                   652    1.79        1.87       1.55   0.53   5.74
register file, input, output, sequencer     1,120  2.58        2.50       1.20   0.05   6.34
region                                      1,544  0           0.01       0      0      0.01
spares, top level                           62     0.17        0.20       0      1.40   1.77
clock tree                                  -      -           -          -      -      12.77
all                                         7,885  16.92       21.68      20.92  8.12   80.41
==========================================  =====  ==========  =========  =====  =====  =====

The sums in these two tables are taken from the generated tables; rows
are grouped here, and each row of the generated tables stands alone there.
