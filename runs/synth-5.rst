synth-5: the estimator at one component
=======================================

The block was synthesized from the RTL of commit 30b3025 at
``NUM_COMPONENTS`` = 1, as the first step of route-8 (``build/snap8/synth``,
10:14 on 2026-12-21). In that RTL the estimator takes every product of a bin
in two halves on consecutive cycles, so six multipliers are busy in all four
cycles of a bin pair where twelve were before. The RTL was frozen at this
commit. The netlist of route-9 was synthesized again at 11:09 and is the same
file, byte for byte.

The netlist has 62,557 standard cells and 12 SRAMs (62,569 instances), 7,941
of the cells registers. It was proved equal to the RTL in 15 s
(``make equiv-synth``). The count by unit and supply domain
(``make counts``), against synth-4:

=============  ============  ============  ===============  ===============
Unit           Cells         Cells         Registers        Registers
               (synth-4)     (synth-5)     (synth-4)        (synth-5)
=============  ============  ============  ===============  ===============
(top)          39            38            0                0
u_eq           6,968         6,984         720              720
u_est          22,489        14,927        1,953            1,587
u_fft          24,148        24,076        3,012            3,012
u_in           535           535           120              120
u_iso          158           156           0                0
u_it           11,667        11,695        1,500            1,500
u_out          858           858           198              198
u_regs         2,497         2,492         630              630
u_rst_sync     2             2             2                2
u_seq          801           794           172              172
VDD            58,495        50,862        6,807            6,441
VDD_IT         11,667        11,695        1,500            1,500
total          70,162        62,557        8,307            7,941
=============  ============  ============  ===============  ===============

The standard-cell area fell from 987,554 to 897,192 um2, and the macro area
stays at 862,186 um2. Apart from the estimator, no unit changed by more than 72
cells. The block is still 1.9 times the plan's 33,000 cells, but it is now
below the 66,000-cell ceiling of the locked limits, which synth-4 exceeded.

=================================  ===========  ===========
Synthesis estimate                 synth-4      synth-5
=================================  ===========  ===========
WNS, ideal clocks (ns)             -1.072       -1.165
TNS, ideal clocks (ns)             -388.6       -423.4
Slack with wires, tree and ports   +0.23        +0.11
(ns)
=================================  ===========  ===========

The first two rows are taken with ideal clocks and wires by fan-out, before
any repair, as in the table of runs. The last row is synthesis's own estimate
of the laid-out slack. The worst path lies in the engine's multiplier
``u_fft/u_multiply2`` in both netlists, and the layouts of this netlist meet
the clock after routing (route-8, route-9).

Not checked
-----------

The equivalence proof lists both clocks, so glitches on clocks and resets
were not looked for. The count at two components (synth-4) was not repeated
with the new estimator.
