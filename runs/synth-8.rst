synth-8: the netlist of release 1.6 by unit and domain
======================================================

synth-8 is the synthesis of commit 1c82095 at 6.667 ns, the netlist of
route-18 and route-19 (``make synth counts``). It is compared below with the synthesis of
release 1.5 (commit 19385b0 at 7.5 ns, the netlist of synth-7 and route-14),
made again from that commit in a clean checkout. Cell area is without fill,
taps and clock tree.

=============  ======  ======  ==========  ==========  ===========  ===========  ======
Unit           Cells   Cells   Registers   Registers   Cell area    Cell area    Change
               1.5     1.6     1.5         1.6         1.5 (um2)    1.6 (um2)
=============  ======  ======  ==========  ==========  ===========  ===========  ======
u_eq           6,044   5,918   654         671         83,036       82,869       -0.2%
u_est          14,692  14,786  1,513       1,513       197,221      198,649      +0.7%
u_fft          20,962  22,321  3,010       3,046       317,253      333,729      +5.2%
u_in           540     643     121         176         9,445        12,633       +33.8%
u_iso          158     156     0           0           1,399        1,441        +3.0%
u_out          884     953     206         225         16,140       17,613       +9.1%
u_regs         2,506   2,517   630         630         47,213       47,196       0.0%
u_seq          804     800     172         172         14,063       14,010       -0.4%
u_it           10,273  9,941   1,531       1,546       156,583      154,766      -1.2%
VDD            46,641  48,144  6,308       6,435       686,246      708,606      +3.3%
VDD_IT         10,273  9,941   1,531       1,546       156,583      154,766      -1.2%
total          56,914  58,085  7,839       7,981       842,829      863,372      +2.4%
=============  ======  ======  ==========  ==========  ===========  ===========  ======

The cell area grew by 2.4%, against the 14% that the die ceiling of
4,100,000 um2 leaves at 52% and release 1.5's growth of the layout. The
engine grew by its four-product multipliers (36 registers and a fourth
product in each of three), the input unit by its port slice (55 registers),
the output unit by its slice (19 registers) and the equalizer by the a_sum
register of its multiplier (17 registers). The region shrank a little, since the ACS's and-or
select keeps synthesis from building a shared adder behind the compare.

Synthesis estimates that the netlist misses the clock by 0.02 ns, on the
port path of ``m_axis_tdata``, against +0.16 ns for release 1.5 at 7.5 ns.
The register check's set of kept registers is unchanged in kind: every
register is kept, and the 376 SRAM capture flops and the estimator's 32
capture flops stand behind their clock gates.

synth-9
-------

synth-9 is the synthesis of commit 78b495b, in which the estimator's two
upper H products are registered apart (``runs/route-19.rst``). It is the
netlist of route-20, the layout of release 1.6, and differs from synth-8
by the synthesizer's choices across the block, since every unit is mapped
again:

=============  ======  ======  ==========  ==========  ===========  ===========  ======
Unit           Cells   Cells   Registers   Registers   Cell area    Cell area    Change
               1.5     1.6     1.5         1.6         1.5 (um2)    1.6 (um2)    from 1.5
=============  ======  ======  ==========  ==========  ===========  ===========  ======
u_eq           6,044   5,923   654         671         83,036       83,223       +0.2%
u_est          14,692  14,733  1,513       1,537       197,221      199,142      +1.0%
u_fft          20,962  22,291  3,010       3,046       317,253      333,095      +5.0%
u_in           540     646     121         176         9,445        12,622       +33.6%
u_iso          158     159     0           0           1,399        1,477        +5.6%
u_out          884     952     206         225         16,140       17,645       +9.3%
u_regs         2,506   2,516   630         630         47,213       47,230       0.0%
u_seq          804     797     172         172         14,063       14,034       -0.2%
u_it           10,273  10,050  1,531       1,546       156,583      155,630      -0.6%
VDD            46,641  48,069  6,308       6,459       686,246      708,953      +3.3%
VDD_IT         10,273  10,050  1,531       1,546       156,583      155,630      -0.6%
total          56,914  58,119  7,839       8,005       842,829      864,583      +2.6%
=============  ======  ======  ==========  ==========  ===========  ===========  ======

The estimator gained the 24 flops of the split product. The cell area grew
by 2.6% over release 1.5's, within the 14% that the die ceiling leaves.
Synthesis estimates a miss of 0.08 ns, again on the port path of
``m_axis_tdata``.
