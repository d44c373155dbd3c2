period-1: release 1.5 timed at 6.667 ns, and synthesis at the new period
========================================================================

period-1 decided the RTL changes of release 1.6. The routed database of
route-14 (release 1.5, ``build/pnr`` of the release-8 rebuild) was read
unchanged with its slow-corner extraction and timed with the constraints of
commit 7f65a49, in which ``clk`` has a period of 6.667 ns and a setup
uncertainty of 0.200 ns. ``flow/path_classes.tcl`` lists every failing setup
endpoint of modes func, func_off and shift at the slow corner, with its path
class and unit. The same RTL (commit cb9de7e) was then synthesized at the
new period.

Route-14 at 6.667 ns
--------------------

In func 144 endpoints fail, in func_off 61 (a subset of the same paths) and
in shift none. The worst path of each class and unit in func:

=================  ===========  =====  ========  ===========================================================================
Class              Unit         Ends   Worst     Worst path
                                       (ns)
=================  ===========  =====  ========  ===========================================================================
decoder port       u_out        25     -0.430    ``m_axis_tready`` to ``u_out/fifo_count[3]``
multiplier         u_it/u_ic    14     -0.365    ``g_component[0].u_cmul/a_re_q[1]`` to ``k1[26]``
sample port        u_in         17     -0.327    ``s_axis_tvalid`` to ``u_in/write_sample[5]``
SRAM read          u_it/u_det   45     -0.267    ``u_fwdmet/u_macro/A_DOUT[17]`` to ``u_fwdmet/rdata[17]``
SRAM read          u_it/u_ic    17     -0.136    ``u_smspec/u_macro/A_DOUT[1]`` to ``u_smspec/rdata[1]``
detector ACS       u_it/u_det   3      -0.106    ``u_acs/metric[38]`` to ``u_acs/metric[47]``
control            u_est        6      -0.083    ``g_one.squaring`` to ``g_one.gu_re_low[23]``
multiplier         u_eq         4      -0.066    ``u_weight_mul/a_re_q[0]`` to ``k1[29]``
multiplier         u_fft        13     -0.061    ``u_twiddle1/exponent_q[1]`` to ``u_multiply1/b_diff_q[14]``
SRAM address,      all          0      met
enable and data
region crossing    all          0      met
clock-gate enable  all          0      met
=================  ===========  =====  ========  ===========================================================================

The read path of fwdmet shows where the read time went. The macro's clock
pin is reached at 2.09 ns and its data leave 5.56 ns later, then pass six
single-fanout buffers that timing-driven placement had strung on the net
(0.60 ns) and the hold multiplexer of the capture flop, which loads only
when ``read_pending`` is set. The capture flop's clock came through the
same leaf level as the macro's. The canceller's multiplier fails on the
pre-add of a ahead of the k1 product, with slews up to 0.28 ns in the
region. The ACS loop is 35 cells deep because synthesis shared one adder
behind the compare (the compare picks a source and a branch metric, and
one adder sums them), so the 12-bit compare and a 12-bit add run in series.

Synthesis at 6.667 ns
---------------------

=======================================  ============  ============  ============
Figure                                   cb9de7e at    cb9de7e at    7f65a49 at
                                         7.5 ns        6.667 ns      6.667 ns
=======================================  ============  ============  ============
cells                                    56,926        57,611        56,286
registers                                7,839         7,839         7,871
area (um2)                               1,705,015     1,713,985     1,702,819
estimate of the layout (ns)              +0.16         -0.08         -0.12
=======================================  ============  ============  ============

At 6.667 ns synthesis misses the clock by 0.08 ns by its estimate of the
layout, on the port path of ``m_axis_tlast``. Timed with ideal clocks and
no wires, the netlist has no failing endpoint in any mode apart from the
recovery checks on the reset net, which is one unbuffered net before the
layout. The area grows by 0.5%, well inside the 14% that the die ceiling
leaves.

Fixes and their cost on the loop
--------------------------------

==================  =====================================================================  ============
Class               Fix                                                                    Loop cycles
==================  =====================================================================  ============
SRAM read           capture rows clocked through a gate on the read's second cycle (no     0
                    multiplexer), capture flops moved to the macro pins with the
                    buffers taken out, macro clock ahead of the capture row
decoder port        two-entry register slice, ``m_axis_tready`` loads only its enable      0 (off loop)
sample port         input register slice, ``s_axis_tvalid`` loads only its flops           0 (off loop)
multiplier          the a pre-add moved ahead of the input registers where a comes from    0
                    a register (canceller, equalizer, estimator); the engine's
                    multipliers keep theirs, as the butterflies feed them
detector ACS        both candidates summed beside the compare and picked by an and-or      0
                    select, cycle count unchanged
control             left to sizing, as the path is 0.08 ns short                           0
==================  =====================================================================  ============

No fix adds a stage, so the loop turn stays at 1,081 cycles and the
estimator's sweep keeps its write slots. The synthesis of commit 7f65a49
holds the first three fixes in the RTL: the ACS loop falls from 78 to 50
pins on the synthesized netlist, and the multiplier paths of the canceller
start at the new ``a_sum`` register.

Not run: hold at the fast corner of route-14 at 6.667 ns, since the hold
constraint does not change with the period.
