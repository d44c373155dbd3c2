energy-1: power by unit and kind, release 1.5 against release 1.6
=================================================================

energy-1 compares the power of the ``workload`` run in mode ``func`` at the
typical corner of release 1.5 (run release-8, route-14 at 7.5 ns) and release
1.6 (run record-5, route-20 at 6.667 ns). Both tables are written by
``scripts/power_table.py`` from the sign-off run's instance file, activity
and final netlist, and are kept in ``runs/power/release-1.5-func.rst`` and
``runs/power/release-1.6-func.rst``. The energy per block is the power times
the 2,037 cycles of one block at the release's period (15.28 us at 7.5 ns,
13.58 us at 6.667 ns), since the workload keeps the block busy.

==================================  ==========  ==========  ==========  ==========  ==========
Unit                                   1.5, mW     1.6, mW     1.5, nJ     1.6, nJ      energy
                                                               a block     a block      change
==================================  ==========  ==========  ==========  ==========  ==========
engine, delay line 32 (u_line3)           4.19        4.71        64.0        64.0       -0.1%
engine, delay line 16 (u_line4)           2.08        2.34        31.8        31.8       +0.0%
engine, delay line 8 (u_line5)            1.05        1.18        16.0        16.0       -0.1%
engine, delay line 4 (u_line6)            0.53        0.60         8.1         8.1       +0.6%
engine, delay line 2 (u_line7)            0.30        0.34         4.6         4.6       +0.7%
engine, delay line 1 (u_line8)            0.15        0.17         2.3         2.3       +0.7%
engine, delay line 128 (fftdl0)           1.75        1.89        26.7        25.7       -4.0%
engine, delay line 64 (fftdl1)            1.76        1.91        26.9        25.9       -3.5%
engine, multiplier stage 1                0.84        1.01        12.8        13.7       +6.9%
engine, multiplier stage 2                0.89        1.03        13.6        14.0       +2.9%
engine, multiplier stage 3                0.82        0.98        12.5        13.3       +6.2%
engine, other                             5.03        6.04        76.8        82.0       +6.7%
estimator                                 5.25        5.48        80.2        74.4       -7.2%
equalizer                                 3.79        4.18        57.9        56.8       -2.0%
input                                     1.41        1.69        21.5        23.0       +6.5%
output                                    0.44        0.61         6.7         8.3      +23.2%
sequencer                                 0.95        1.07        14.5        14.5       +0.1%
register file                             2.60        2.80        39.7        38.0       -4.3%
clamps                                    0.01        0.01         0.2         0.1      -11.1%
region, detector                          6.67        7.00       101.9        95.1       -6.7%
region, canceller                         2.00        2.16        30.6        29.3       -4.0%
region, spares                            0.09        0.10         1.4         1.4       -1.2%
region, gateway                           0.53        0.59         8.1         8.0       -1.0%
spares                                    0.37        0.41         5.7         5.6       -1.5%
top level                                 1.22        1.59        18.6        21.6      +15.9%
clock tree                               10.77       11.77       164.5       159.8       -2.9%
all                                      55.49       61.65       847.7       837.2       -1.2%
==================================  ==========  ==========  ==========  ==========  ==========

The workload draws 61.65 mW against the goal of 65.6 mW, which is release
1.5's 55.49 mW at 150 MHz (62.42 mW) and 5% for the stages and sizing of the
shorter period. The energy per block fell by 1.2%, from 847.7 to 837.2 nJ.

Most units take the same energy per block, since they switch the same data
in the same cycles and only the period shrank. The changes follow the RTL
and the layout:

- The SRAM capture rows now load through their own gates, so their clock
  pins switch only on a read's second cycle. The estimator (-7%), detector
  (-7%) and canceller (-4%) take less energy for it, the estimator in spite
  of the 24 flops of its split H product. The gates' own clock pins and the
  branches behind them count under the clock tree.
- The clock tree takes 2.9% less energy per block, although it drives 166
  more sinks (the slices, the product registers, the spares and the capture
  gates). The tree builder used inverters on its upper levels, and the mean
  insertion delay of the registers fell from 2.01 ns to 1.96 ns at the slow
  corner (``runs/route-20.rst``).
- The engine's multipliers form four products and hold 12 more flops each,
  and take 3% to 7% more energy each.
- The port slices add 55 flops to the input and 19 to the output, whose
  energy grew by 7% and 23%.
- The top level, whose logic is the repair and hold buffers and the port
  buffers that carry no unit's name, takes 16% more (18.6 to 21.6 nJ): the
  shorter period took stronger repair.

Not measured here: the power with VDD_IT off, which ``make power-off`` gives
on the ``sbs`` run, and the power with the fill, which ``make filled-power``
gives, both in the release run.
