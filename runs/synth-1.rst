synth-1: first synthesis
========================

The first synthesis of the whole block was run on the RTL as it stood at
08:04 on 2026-12-21 (after commit af2ac71), at ``NUM_COMPONENTS`` = 1, that
is for one Laurent component. It produced 70,092 cells, more than twice the
33,000 estimated in the plan. The count of cells by unit
and by supply domain (``make counts``) shows where the difference lies:

.. code-block:: text

   =============  =====  =========  ===============  ======  ================
   Unit           Cells  Registers  Cell area (um2)  Macros  Macro area (um2)
   u_eq           6965   720        94009            1       49488
   u_est          22517  1953       290346           2       186361
   u_fft          24052  3012       344665           2       192533
   u_it           11664  1500       168807           5       334827
   VDD            58428  6809       816987           7       527360
   VDD_IT (u_it)  11664  1500       168807           5       334827
   total          70092  8309       985793           12      862186

======================  =======  ===========
Part                    Plan     Synthesized
======================  =======  ===========
Engine (``u_fft``)      13,200   24,052
Estimator (``u_est``)   3,600    22,517
Always-on (VDD)         22,000   58,428
Switched (VDD_IT)       11,000   11,664
Whole block             33,000   70,092
======================  =======  ===========

The switched region is close to its estimate. The excess lies on the
always-on side, where the engine and the estimator account for 29,800 of the
36,400 cells above the estimate. The engine is nearly twice its lower bound
and the estimator more than six times its plan.

The run decided two things. The floorplan is sized from this netlist rather
than from the estimate (a core of 2340.00 by 1799.28 um, see place-1). The
sizing parameter stays at one component, because the estimator and the
equalizer are only built for one, so a count at ``NUM_COMPONENTS`` = 2 cannot
be made yet.

Not checked
-----------

The synthesis log and its timing estimate of this run were not kept, since
the next synthesis overwrites ``build/synth``. Only ``counts.rst`` remains.
The count is above the 66,000-cell ceiling of the locked limits, but within
the 1.5 times that sign-off's size check allows.
