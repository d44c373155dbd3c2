shift-drop-1: static drop in scan shift
=======================================

Sign-off takes its power and static drop from the bench's functional
workload, with the scan ports held, so no drop had been taken in mode
``shift``. This run adds the own check ``make shift-drop``
(``doc/verification.rst``) and applies it to route-12, the layout of release
1.1, with the activity file and report of the sign-off run full7.

Method
------

The check extracts the final DEF at the typical corner with the platform's
rules and the technology LEF's layer figures. Apart from its date line, the
SPEF is identical to the typical SPEF of full7. An SDF of that corner,
written with the ``shift`` constraints and propagated clocks, annotates the
final netlist in the simulator. The shift run holds ``scan_mode`` and
``scan_en`` high, runs both clocks in phase at 50 ns, and shifts a
pseudo-random stream into every chain. The activity of every net is taken
over 500 shifts (25 us), from 8 shifts after the longest chain (510 flops) is
full to the end of the run, and the chains are compared in the same run.

Power is computed at ``typ_1p20V_25C`` with the typical parasitics and the
mode's constraints, and each net is analysed with its supply pins as the
feed. The functional figures come from the same script, with the activity
file of full7 and the ``func`` constraints.

Results
-------

.. code-block:: text

   PASS taps of VDD: expected 4, DEF 4, fed 4 in shift and 4 in func
   PASS taps of VSS: expected 4, DEF 4, fed 4 in shift and 4 in func
   PASS taps of VDD_IT: expected 4, DEF 4, fed 4 in shift and 4 in func
   PASS chain check of the shift run with delays: 17 passed, 0 failed, exit code 0, 16 of 16 chains passed
   PASS activity window 26100.0 to 51100.0 ns, SAIF 25000.0 ns, 500.0 shift cycles of 50 ns
   PASS activity of 66718 nets set, 0 nets of the simulation not in the layout
   PASS power of shift: 28.56 mW (VDD 22.20, VSS 28.60, VDD_IT 6.34), activity on 99.92% of 232501 pins
   PASS power of func: 96.18 mW (VDD 79.20, VSS 96.20, VDD_IT 17.00), activity on 100.00% of 232501 pins
   PASS drop of VDD in shift: 0.1594% scaled, at most 1.6%
   PASS drop of VSS in shift: 0.1332% scaled, at most 1.6%
   PASS drop of VDD_IT in shift: 0.0288% scaled, at most 1.6%

========  ==========  ==========  ==========  ==========  ==========  ======  ==========  ======
Net       Shift       Shift       Shift       Func, own   Func,       Ratio   Shift,      Limit
          power (mW)  drop (mV)   (%)         (%)         sign-off            scaled (%)  (%)
                                                          (%)
========  ==========  ==========  ==========  ==========  ==========  ======  ==========  ======
VDD       22.20       1.912       0.1593      0.5515      0.5517      1.000   0.1594      1.6
VSS       28.60       1.597       0.1331      0.4643      0.4646      1.001   0.1332      1.6
VDD_IT    6.34        0.345       0.0288      0.0820      0.0821      1.001   0.0288      1.6
========  ==========  ==========  ==========  ==========  ==========  ======  ==========  ======

The own functional figures are 6.618, 5.572 and 0.984 mV against sign-off's
6.621, 5.575 and 0.985 mV, so the ratios differ from 1 by less than 0.1%. The
worst shift drop lies at ``u_est/_13441_`` (879.3, 623.4) on VDD, at a fill
cell at (157.0, 1096.2) on VSS and at ``u_it/u_det/_09629_`` (618.2, 223.5)
on VDD_IT.

==============  =============  =============
Power (mW)      Shift          Func, own
==============  =============  =============
Sequential      13.40          46.48
Combinational   5.36           8.22
Clock           2.45           15.84
Macro           7.36           25.64
Total           28.56          96.18
==============  =============  =============

Sign-off's own power of the workload is 96.25 mW.

Activity in shift
-----------------

The scan flops toggle 0.501 times per flop and shift cycle, and each of the
7,809 flops toggled in the window. The stream is pseudo-random, so this is
the share that a random pattern gives, and a test pattern with more
repetition would toggle fewer.

Every SRAM is clocked in every shift cycle (1,000 toggles of each clock pin
in 500 cycles), because scan mode does not stop the clock tree to the SRAMs.
Their enables follow the shifting flops, so the SRAMs read and write at
random:

=================================  ==========================================================
SRAMs                              Enables in the window
=================================  ==========================================================
10 single-port SRAMs               ``A_MEN`` high 40 to 90% of the time with 92 to 256 toggles,
                                   ``A_REN`` and ``A_WEN`` 94 to 241 toggles
``u_fft/u_fftdl0``, ``u_fftdl1``   ``A_MEN`` and ``B_MEN`` high throughout, port A writing and
(two-port)                         port B reading in every cycle
every SRAM                         ``BIST_EN`` low
=================================  ==========================================================

The SRAMs draw 7.36 mW in shift, a quarter of the shift power. Their outputs
are unknown where a word that was never written is read, so 1,878 of the
66,718 nets carry an unknown value for part of the window, 1.14% of all net
time. Those stretches count no toggles, so the activity of the logic behind
the SRAM outputs is somewhat low.

Bad inputs
----------

``make shift-drop-negative`` ran the check on the first three bad inputs below,
and a run of ``make shift-drop`` with a missing sign-off folder added the
fourth. Each run failed on its own item:

======================================  ==============================================================
Bad input                               Result
======================================  ==============================================================
DEF without the pin ``VDD_north_1``     FAIL taps of VDD: expected 4, DEF 3, fed 3 in shift and 3 in
                                        func
``VDD_south_0`` left out of the feed    FAIL taps of VDD: expected 4, DEF 4, fed 3 in shift and 3 in
                                        func
chain 3 expected one flop longer        FAIL chain check (chain 3, 258 of 523 bits wrong, and the
                                        chains hold 7,810 of 7,809 flops)
sign-off run folder missing             exit code 2, ``missing .../activity/activity.tcl``
======================================  ==============================================================

The tap runs also show that the feed acts. Without ``VDD_north_1`` the drop
of VDD rose to 0.2355% in shift and 0.8586% in func, and without
``VDD_south_0`` to 0.1772% and 0.6118%.

Run time
--------

A whole run took 3 minutes on four threads with the machine lightly loaded
(about 20 s of extraction, 15 s for the SDF, 50 s for the shift run, 100 s
for the two power and drop sessions side by side and a few seconds for the
report), and 3 minutes 53 s beside other jobs. With the SPEF and SDF current
it took 2.5 minutes. The negative runs took 10.5 minutes.

Not checked
-----------

The SRAMs' own timing checks in the simulation models keep their 1 ns
limits and reported about 89,000 hold violations, all on SRAMs, in
report-only mode. The SDF's checks of the SRAMs were most likely not applied. Shift power with a real
test pattern, the capture cycles and the load of test patterns at a faster
shift clock were not run. The SRAMs' behaviour in shift (random writes) was
taken from the simulation models and was not checked against the RTL's
intent. The drop was taken at the typical corner only, with the chip's grid
up to the taps left out, as in sign-off, and current density was not judged.
The chain check passes in the simulator with zero delays as well, so the
delays are shown by the SDF annotation figures of ``shift.log`` (63,968 of
63,980 instances fully annotated) and not by the chain check.
