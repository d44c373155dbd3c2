synth-7: the gated RTL of release 1.4
=====================================

The block was synthesized from the RTL of commit be4380b (the gating
assertions of 45e71a4 change no RTL) at ``NUM_COMPONENTS`` = 1, with
``make synth counts`` in ``build/synth``. The RTL is that of release 1.3 with
the symmetric range (167f5e9) and 28 bank clock gates, listed in the clock
plan. The netlist has 56,914 standard cells and 12 SRAMs, 7,839 of the cells
registers and 28 of them ``sg13g2_slgcp_1`` gates besides the region's. It
was proved equal to the RTL in 28 s (``make equiv-synth``: EQUIVALENT, exit
0). The gated registers keep their clock pin on a gate's output, so the
check compares every register and SRAM pin as before.

Area by unit and domain
-----------------------

The scan area counts every register at the area of its scan flop
(``sg13g2_sdfrbpq_1``), as ``make counts`` prints it.

=============  =======  =======  =========  =========  =========  =========
Unit           Cells    Cells    Registers  Registers  Scan area  Scan area
               synth-6  synth-7  synth-6    synth-7    synth-6    synth-7
                                                       (um2)      (um2)
=============  =======  =======  =========  =========  =========  =========
(top)          37       49       0          0          294        379
u_eq           6,098    6,044    652        654        93,002     92,630
u_est          14,638   14,692   1,510      1,513      218,881    219,313
u_fft          20,524   20,962   2,997      3,010      356,102    361,473
u_in           540      540      120        121        11,098     11,216
u_iso          156      158      0          0          1,421      1,399
u_it           10,185   10,273   1,528      1,531      178,090    179,060
u_out          864      884      198        206        18,336     19,131
u_regs         2,493    2,506    630        630        56,135     56,357
u_rst_sync     2        2        2          2          127        127
u_seq          790      804      172        172        16,493     16,567
VDD            46,142   46,641   6,281      6,308      771,889    778,591
VDD_IT         10,185   10,273   1,528      1,531      178,090    179,060
total          56,327   56,914   7,809      7,839      949,978    957,651
=============  =======  =======  =========  =========  =========  =========

The 30 new registers are the enable flops: 13 in the engine (11 gates and
the two read and write enables of the second delay-line SRAM), 3 in the
estimator, 2 in the equalizer, 8 in the output buffer, one in the input unit
and 3 in the region. Each gate cell is 31 um2. No bank dropped its hold
multiplexers (the clock plan says why), so the logic did not shrink, and the
gates, enable flops and their decode add 6,702 um2 always-on and 970 um2
switched at scan-flop area.

The always-on scan area is 778,591 um2, 94.6% of synth-5's 823,110 um2,
against release 1.1's bar of 80% (658,488 um2). The bar stays missed, now by
120,103 um2, as listed since release 1.1.

Timing of the netlist
---------------------

Synthesis met 7.5 ns at the slow corner with 0.16 ns to spare, by its own
estimate of the layout. The layout built from this netlist
is recorded in route-14.
