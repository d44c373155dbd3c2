synth-6: always-on area recovery at unchanged function
======================================================

The block was synthesized from the RTL of commit d87275e at
``NUM_COMPONENTS`` = 1 (``make synth counts``, ``build/synth``, 17:24 on
2026-12-21). That RTL differs from the frozen RTL of release 1.0 (commit
30b3025) in the engine's control and twiddle tables, the equalizer's
interference hold and decision path, the estimator's reciprocal, rounding and
pilot feed, and ``nopal_cmul``, which now forms each complex product from three
real products. Every unit port keeps its cycle behaviour, the bench gives the
same output and the same figures (2,037 cycles a block, a loop turn of 1,081),
and the timed events of the bench land in the same schedule steps as on
release 1.0 (``make -C tests/events``, 112 events in 6 logs, run record
events-1). The RTL is frozen again at 8c831c0, which changes a comment only
and gives this netlist byte for byte.

The netlist has 56,327 standard cells and 12 SRAMs (56,339 instances), 7,809
of the cells registers. It was proved equal to the RTL in 15 s
(``make equiv-synth``: EQUIVALENT, exit 0).

Area by unit and domain
-----------------------

The scan area counts every register at the area of its scan flop
(``sg13g2_sdfrbpq_1`` at 63.50 um2 for ``sg13g2_dfrbpq_1`` at 48.99 um2), as
``make counts`` now prints it. The synth-5 column is the same script on the
synth-5 netlist.

=============  =======  =======  =========  =========  =========  =========
Unit           Cells    Cells    Registers  Registers  Scan area  Scan area
               synth-5  synth-6  synth-5    synth-6    synth-5    synth-6
                                                       (um2)      (um2)
=============  =======  =======  =========  =========  =========  =========
(top)          38       37       0          0          290        294
u_eq           6,984    6,098    720        652        104,811    93,002
u_est          14,927   14,638   1,587      1,510      225,449    218,881
u_fft          24,076   20,524   3,012      2,997      388,989    356,102
u_in           535      540      120        120        11,083     11,098
u_iso          156      156      0          0          1,410      1,421
u_it           11,695   10,185   1,500      1,528      190,392    178,090
u_out          858      864      198        198        18,343     18,336
u_regs         2,492    2,493    630        630        56,120     56,135
u_rst_sync     2        2        2          2          127        127
u_seq          794      790      172        172        16,487     16,493
VDD            50,862   46,142   6,441      6,281      823,110    771,889
VDD_IT         11,695   10,185   1,500      1,528      190,392    178,090
total          62,557   56,327   7,941      7,809      1,013,502  949,978
=============  =======  =======  =========  =========  =========  =========

The always-on scan area fell by 51,221 um2, to 93.8% of synth-5's figure,
against the bar of 80% that this recovery was set. The bar is missed by
113,401 um2. The switched area fell as well (178,090 against 190,392 um2),
because the canceller's multiplier is a ``nopal_cmul``. Cell area without the
scan growth is 680,022 um2 always-on (synth-5: 728,783) and 155,736 um2
switched (168,409).

Where the area is
-----------------

The engine, estimator and equalizer were also synthesized with their
submodules kept as modules of their own, once on the RTL of release 1.0 and
once on d87275e, so that each submodule's cells carry its name
(``SYNTH_UNITS`` with ``nopal_cmul``, ``nopal_fft_*``, ``nopal_est_recip`` and
``nopal_pulse_table`` added, ``build/synth_measure`` and
``build/synth_r11a``). These builds are 0.3% larger than the flat ones,
because no logic moves across a kept boundary.

=========================  ========  =========  =========  =========  ==========
Submodule                  Cells     Registers  Scan area  Scan area  Change
                           (1.1)     (1.1)      1.0 (um2)  1.1 (um2)  (um2)
=========================  ========  =========  =========  =========  ==========
u_fft/u_multiply1..3       12,702    636        170,790    155,646    -15,144
u_fft/u_line3..8           2,016     2,016      128,051    128,042    -9
u_fft/u_stage1..8          4,270     0          39,816     39,932     +116
u_fft trackers             93        25         12,414     2,234      -10,180
u_fft/u_twiddle1..3        532       21         14,391     6,241      -8,150
u_fft own logic            1,098     233        20,424     22,311     +1,887
u_fft/u_fftdl0, u_fftdl1   66        66         4,192      4,192      0
u_est own logic            12,753    1,239      187,652    187,310    -342
u_est/g_one.u_recip        1,457     157        28,519     21,978     -6,541
u_est/u_pulse              387       16         4,254      4,279      +25
u_est/u_chest, u_weights   98        98         6,224      6,224      0
u_eq/u_weight_mul          4,211     214        58,204     51,904     -6,300
u_eq own logic             1,708     405        44,504     37,502     -7,002
u_eq/u_rxspec              33        33         2,105      2,096      -9
=========================  ========  =========  =========  =========  ==========

The delay lines of the engine (stages 3 to 8, 63 words of 32 bits) are 2,016
flops and 128,042 um2, a sixth of the always-on area, and cannot move into
memory, since each of the two two-port SRAMs already gives its one read and
one write in every cycle to stages 1 and 2. Registers are 52% of the
always-on scan area (6,281 of them, 399,740 um2).

Multipliers
-----------

Busy cycles count a block of the workload (2,037 cycles); the estimator's
sweep runs once a frame.

=========================  ====================================  ==================================  ==================================
Multiplier                 Operands (bits)                       Form                                Busy
=========================  ====================================  ==================================  ==================================
engine 1 to 3              16 x 16 complex, twiddle within 2^14  k1 17 x 16, k2 and k3 16 x 17       1,024 cycles a block (4 transforms)
equalizer weight product   16 x 16 complex (W by R), 17 out      k1 17 x 16, k2 and k3 16 x 17       512 cycles a block (2 sweeps)
estimator H                16 x 17, real then imaginary part     two 16 x 9 halves, two terms        512 cycles a frame (sweep), init
estimator P H and squares  16 x 16, two parts a cycle            four 16 x 8 or 9 halves             512 a frame, 256 a block (channel)
estimator scaling          17 x 16 (conj G by r)                 two 17 x 8 halves                   512 cycles a frame, init
estimator mu               16 x 17 (W by G)                      two 16 x 9 halves                   512 cycles a frame
reciprocal                 16 x 9 and 10 x 11                    whole                               128 a frame (a pair), init per bin
=========================  ====================================  ==================================  ==================================

The estimator's four products are busy in all four cycles of a pair, so the
sweep of 128 pairs in 510 cycles needs all of them. A slower sweep would share
them further but would delay the first data block of every frame, and with it
every timed event of the bench that follows a pilot.

Timing
------

=================================  ===========  ===========
Synthesis estimate                 synth-5      synth-6
=================================  ===========  ===========
WNS, ideal clocks (ns)             -1.165       -1.231
TNS, ideal clocks (ns)             -423.4       -498.7
Slack with wires, tree and ports   +0.11        +0.12
(ns)
=================================  ===========  ===========

The first two rows are taken with ideal clocks and wires by fan-out, before
any repair, and move by about 0.2 ns between netlists whose logic on the path
did not change. Placement of this netlist gives +0.630 ns (route-11) and
+0.389 ns (route-12, the release layout) at the slow corner with scan flops,
OCV and uncertainty, against +0.481 ns for synth-5's release layout route-10,
so placed timing stays inside the 5% of the period (-0.375 ns) that it may
miss by.

Not done
--------

The estimator could drop about 2,800 um2 (``held_r``) and the engine 1,780 um2
(the low half of ``eo_data``), but the first changes a read that the unit
testbench's memory model leaves unknown and the second changes ``eo_data`` in
cycles where ``eo_valid`` is low. Narrower mu accumulation (about 2,000 um2)
needs a written bound that was not made. Together these would not reach the
bar. The count at two components was taken once (105,963 cells, synthesis
only, against 114,965).
