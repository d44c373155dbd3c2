synth-4: the netlist of every later layout
==========================================

The block was synthesized again at 09:25 on 2026-12-21, as the first step of
the layout run in ``build/snap3``, at ``NUM_COMPONENTS`` = 1. The RTL had
not changed since commit 110ab21, and the netlist is the same file, byte for
byte, as that of synth-3. It has 70,162 standard cells and 12 SRAMs (70,174
instances), 8,307 of the cells registers. Every layout from route-3 on is
built from it, and route-1 and route-2 used the identical netlist of synth-3.

The count is still more than twice the plan's 33,000 cells. The switched
region is 6% above its estimate, and the excess lies on the always-on
side, in the engine and the estimator. The count by unit and supply domain
(``make counts``):

.. code-block:: text

   Unit           Cells  Registers  Cell area (um2)  Macros  Macro area (um2)
   (top)          39     0          299              0       0
   u_eq           6968   720        94106            1       49488
   u_est          22489  1953       290542           2       186361
   u_fft          24148  3012       346301           2       192533
   u_in           535    120        9331             2       98977
   u_iso          158    0          1428             0       0
   u_it           11667  1500       168947           5       334827
   u_out          858    198        15415            0       0
   u_regs         2497   630        47065            0       0
   u_rst_sync     2      2          98               0       0
   u_seq          801    172        14023            0       0
   VDD            58495  6807       818607           7       527360
   VDD_IT (u_it)  11667  1500       168947           5       334827
   total          70162  8307       987554           12      862186

The estimator and equalizer for two components (commit 4eda78e) were
synthesized once at ``NUM_COMPONENTS`` = 2 from the same scripts, in a folder
of their own, and the table sets that count beside the plan and this run.

======================  =======  ===============  ================
Part                    Plan     One component    Two components
                                 (synth-4)
======================  =======  ===============  ================
Engine (``u_fft``)      13,200   24,148           24,008
Estimator (``u_est``)   3,600    22,489           53,421
Equalizer (``u_eq``)    none     6,968            12,231
Always-on (VDD)         22,000   58,495           94,618
Switched (VDD_IT)       11,000   11,667           20,347
Whole block             33,000   70,162           114,965
Synthesis WNS (ns)      none     -1.072           -1.591
Synthesis TNS (ns)      none     -388.6           -845.6
======================  =======  ===============  ================

The second component costs 44,803 cells, 30,932 of them in the estimator.
The region almost doubles (11,667 to 20,347 cells), which would make the
switched band taller and move every macro row above it. One component is the
size nearest to the plan's 33,000 cells, so the block is built and laid out
at ``NUM_COMPONENTS`` = 1. The two-component RTL stays in the design, and its
units match their bit-exact models at both sizes.

The synthesis slack is an estimate with ideal clocks and wires by fan-out,
before any repair. The placed and routed layouts of this netlist meet the
clock (see the table of runs).

Not checked
-----------

The two-component netlist was not placed. Its count was made at 08:37 with
the synthesis script that is still in use. The count at one component is
above the 66,000-cell ceiling of the locked limits but within the 1.5 times
that sign-off's size check allows, and the size check passed in full1 and
full2.
