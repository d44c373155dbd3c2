Switched region
---------------

The switched region (``u_it``, module ``nopal_it``) holds the SISO detector
(``u_det``, ``nopal_det``) and the soft interference canceller (``u_ic``,
``nopal_ic``) with their five SRAMs. Every flop in it is clocked by
``clk_it``, directly or through one of the three data path clock gates
described below. Everything that arrives from the always-on side is captured by a
gateway register at the region's edge, and every bus that leaves the region
comes straight from a register. The reference model is ``det.py`` and
``ic.py`` in ``model/nopal_model``, and the RTL matches it bit for bit for one
and two components.

======================= ============== =====================================================
Module                  Instance       Function
======================= ============== =====================================================
``nopal_it``            ``u_it``       gateway registers, engine-out writes
``nopal_det``           ``u_det``      pass control, SRAM ports, soft-mean bus reader
``nopal_det_front``     ``u_front0``   pass-2 add-back and quantization of one component
``nopal_det_branch``    ``u_branch``   branch metrics, routed to the ACS
``nopal_det_acs``       ``u_acs``      add-compare-select, forward and backward
``nopal_det_llr``       ``u_llr_calc`` LLR of every step of the backward pass
``nopal_det_soft``      ``u_soft``     tanh tables and soft-mean words
``nopal_det_drain``     ``u_drain``    LLR drain and the LLR bus register
``nopal_ic``            ``u_ic``       canceller, one ``nopal_cmul`` per component
======================= ============== =====================================================

Ports
~~~~~

================ ===== ====== ==========================================================
Port             Bits  Dir    Function
================ ===== ====== ==========================================================
clk_it           1     in     region clock
rst_it_n         1     in     region reset, asynchronous assertion
scan_en          1     in     scan shift, opens the data path clock gates
eo_*             60    in     engine-out bus: valid, first, kind, two values per word
ch_*             58    in     channel bus: valid, first, G0 in 27:0 and G1 in 55:28
det_start        1     in     start a detector pass, with det_pass2 and det_half
sm_start         1     in     start the soft-mean bus
drain_start      1     in     start the LLR drain of half drain_half
mu0, mu1         32    in     own-symbol gains, 16384 per unit
llr_scale        8     in     LLR scale (see below)
llr_ready        1     in     output stage can take LLR words
sm_*             58    out    soft-mean bus: valid, first, rho0 in 27:0, rho1 in 55:28
if_*             57    out    interference bus: I(f') in 27:0, I(f'+128) in 55:28
llr_*            18    out    LLR bus: valid, 16-bit LLR, last on symbol 127
busy             1     out    high from det_start until the pass's last SRAM write
================ ===== ====== ==========================================================

Crossing registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid and first flags, kinds and data of the engine-out and channel
buses, the three start commands with their pass and half bits, and
``llr_ready`` are registered at the edge every cycle. ``mu0``, ``mu1`` and
``llr_scale`` are loaded only when ``det_start`` is high and are held for the
whole pass. This matters for the last data block of a frame, because the
next frame's gains can arrive while its pass 2 is running. ``busy`` is set
by ``det_start`` itself, so it is high from the cycle after the command.

The flops that ``rst_it_n`` resets are the bus output registers (``sm_*``,
``if_*``, ``llr_*`` and ``busy``) and the control state: gateway valid
flags, counters, pass state and pipeline valid bits. After a reset every
valid is low and every bus data field is zero, so nothing unknown reaches
the clamps when they open. Data path flops have no reset, and the held copies of
``mu0``, ``mu1`` and ``llr_scale`` are unknown until the first ``det_start``.

Clock gates
~~~~~~~~~~~

The data path registers of the detector pass, of the LLR and soft-mean
stages, and of the canceller are clocked through three ``nopal_clock_gate``
instances below ``clk_it``. Each gate's enable is a flop on ``clk_it`` that
``rst_it_n`` clears, set one cycle ahead of the bank's first busy edge. The
gates are open while ``scan_en`` is high. Valid flags, counters, the bus
output registers and every other flop with a reset stay on ``clk_it``, and so
do the SRAM wrappers and the gateway registers, which load on a command or a
valid that the region sees only in the same cycle.

================= =================================== ===================================== =====================================
Gate              Registers                           Opens                                 Closes
================= =================================== ===================================== =====================================
``u_pass_gate``   pass and half, step pipeline data,  ``busy_set``, a cycle ahead of        after the last step's ACS edge
                  front ends, branch metrics, ACS     ``det_start``
``u_llr_gate``    LLR pipeline, soft-mean tables      a backward step in the stage before   once no LLR and no soft-mean event
                  and word registers                  the last                              is in flight
``u_cancel_gate`` delay line and multipliers          ``ch_valid`` at the gateway's input   when the last product is registered
================= =================================== ===================================== =====================================

Registers that load only on ``det_start``, ``clear`` or ``step``, or on a
soft-mean event, keep their hold multiplexers, because the enables are wider
than those loads. The other registers of the banks are plain pipelines whose
contents matter only behind a valid flag, so they are left holding their last
values between passes.

With one component the banks hold 427, 428 and 242 flops. In the workload
run ``clk_it`` has 59,121 edges, and the gates are open for 12,720
(``u_pass_gate``), 6,576 (``u_llr_gate``) and 6,240 (``u_cancel_gate``) of
them.

Engine-out writes
~~~~~~~~~~~~~~~~~

A word counter restarts at ``eo_first``. KIND_PASS1 words are written to
detin at the count, KIND_PASS2 words at 128 plus the count, and KIND_SPECTRA
words to smspec at the count. Each 14-bit part is stored sign-extended in a
16-bit field, real part low, so a word holds component 0 in 31:0 and
component 1 in 63:32. These writes take the SRAM port unconditionally. The
sequencer keeps them apart from detector and canceller reads, and an
assertion flags a collision in simulation.

Detector
~~~~~~~~

Trellis
^^^^^^^

Bit d(m) maps to a(m) = 1 - 2 d(m). The state at step m is (d(m-1),
d(m-2)), numbered 2 d(m-1) + d(m-2). Branch d(m) leads to state
2 d(m) + d(m-1). The pseudo-symbols of the branch are

    rho0(m) = (a_even(m) + j a_odd(m)) / sqrt(2)

    rho1(m) = abs(alpha(m)) a(m-1) j   for even m,   abs(alpha(m)) a(m-1)   for odd m

with abs(alpha(m)) = (1 - a(m) a(m-2)) / 2. This is the mid-phase form of the
modem model (``modem.block_pseudo_symbols``), written with the bits.
Symbol indices are cyclic, and symbol 0 uses bits 127 and 126.

Both recursions start from equal (zero) metrics. A cyclic warm-up was not
built: eight steps at each end would add 16 cycles to every pass, and with
equal start metrics only bit 127 loses information (its observation in
symbol 0), which does not justify the time.

Front end and branch metrics
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In pass 2 the front end adds the soft means back:

    z_k(m) = a_k(m) + round(mu_k sm_k(m) / 2^13)

where a is at 256 per unit, mu at 16384 per unit and the soft mean at 127
per unit, so the added term is mu times the soft mean with the soft mean
taken as 128 per unit. The canceller removes the same 127/128 of a unit,
because S = 64 B in its scale. In pass 1, z = a. Each part is then
quantized, rounding half up:

=========== ====== ====== ================================================
Components  Shift  Bits   Metric unit
=========== ====== ====== ================================================
1           1      8      1/128 of a unit of the detector input
2           2      7      1/64 of a unit; z1 is first multiplied by 181/128
=========== ====== ====== ================================================

The added term is rounded to 1/256 of a unit, finer than the metric unit, so
the quantization of the parts alone sets the metric precision.

With the quantized parts (x, y) of z0, swapped for odd m, and w taken from
z1 (the imaginary part for even m, the real part for odd m), the metric of
a branch is

    gamma = x a(m) + y a(m-1) + abs(alpha(m)) a(m-1) w

which is sqrt(2) (Re{z0 conj(rho0)} + Re{z1 conj(rho1)}) in metric units.
The branch stage also forms, for every metric register, the difference
delta of its two candidates' branch metrics.

Modulo metrics and the ACS
^^^^^^^^^^^^^^^^^^^^^^^^^^

State metrics are 12 bits and wrap. The branch metrics of one step span at
most R = 2 (abs(x) + abs(y) + abs(w)) <= 512. Every state is reached from every state
in exactly two steps, by one path, so the metrics of one step spread by at
most 2R = 1,024. Two candidates then differ by at most 1,536, which is below
2,048, so the sign of their 12-bit wrapped difference picks the larger.

Each metric register i computes c0 = m0 + gamma0 and c1 = m1 + gamma1 and
takes c1 when m0 - m1 + delta is negative. The register's next value
depends on one 12-bit three-operand add and a 2-to-1 select, with no
normalization. Forward register i (state i) reads registers 2 (i mod 2) and
2 (i mod 2) + 1. Backward metrics are held with the two state bits swapped
(beta of state s in register 2 (s mod 2) + s div 2), which makes the
backward recursion read exactly the same registers. The loop therefore has
no direction select, and the branch stage routes the metrics for either
direction. A trial synthesis of the region at the slow corner met 7.5 ns on
the loop.

Pass schedule
^^^^^^^^^^^^^

``det_start`` is high in cycle 0 and reaches the pass control in cycle 1.
Step m of the forward pass is issued in cycle 2 + m, and step m of the
backward pass in cycle 259 - m. Two idle cycles between the passes keep
the fwdmet reads behind its last write. For a step issued in cycle c:

====================== ================ ==========================================
Cycle                  Both passes      Notes
====================== ================ ==========================================
c                      smean read       pass 2 only, address m
c + 2                  detin read       address 128 pass2 + bitrev7(m)
c + 5 (+2)             quantized parts  two more stages for two components
c + 6 (+2)             branch metrics   ACS step, forward writes alpha_m to fwdmet
c + 4 (+2)             fwdmet read      backward only, data at the ACS step
ACS step + 7           LLR word         backward only
====================== ================ ==========================================

fwdmet address m holds alpha_m, the metrics before step m, with state s in
bits 12 s + 11 to 12 s. Pass 1 writes smean and no LLRs. Pass 2 writes the
LLR of symbol m to llr address 128 det_half + m and does not write smean.

LLRs and llr_scale
^^^^^^^^^^^^^^^^^^

For the LLR of d(m), alpha_m and beta_m+1 are first taken relative to their
state 0, which is exact in 12 bits because of the spread bound. Every branch
gets its total (alpha + gamma + beta of the next state), the largest total
is found for d(m) = 0 and for d(m) = 1, and their difference is the raw LLR
in metric units, at most 4,608 in magnitude. The LLR word is

    LLR = round(raw llr_scale / 64)

with rounding half up. It never exceeds 18,360, so the saturation to 16 bits
is never reached. The LLR word is meant to count 1/16 nat, and the tanh
tables below assume that scale. For a detector input z = mu rho + n at unit
scale, with N0 = E(abs(n)^2) covering noise and residual interference, the
register setting is

    llr_scale = 64 x 16 x 2 mu / (N0 sqrt(2) U)

where U is the number of metric units per unit (128 for one component, 64 for
two), which is about 11.3 mu / N0 for one component. A larger value must be
written as 255. The LLRs are then smaller than the true ones and the soft
means less confident, which costs some of the gain of pass 2 at high
signal-to-noise ratios. The generated test cases need 83 (``workload``) to
252 (``init``) for one component, so none is limited. For two components
``framing`` and ``init`` would need about 390 and 570 and are written as 255.

Soft means
^^^^^^^^^^

Pass 1 turns each LLR into bit means through two 64-entry tables indexed by
i = min(abs(LLR), 127) div 2, that is in steps of 1/8 nat up to 8 nats:

    t(i) = round(127 / sqrt(2) tanh(i / 16))   (0 to 90, a part of rho0)

    u(i) = round(127 tanh(i / 16))             (0 to 127, two components only)

with the sign of the LLR applied. Word m of smean holds the soft mean of
rho0(m) in 15:0 (t(m) + j t(m-1) for even m, t(m-1) + j t(m) for odd m) and
that of rho1(m) in 31:16. For two components the rho1 part is
round(u(m-1) g / 128) with g = (16384 - u(m) u(m-2)) div 2^8, on the
imaginary axis for even m and on the real axis for odd m. For one component
31:16 is zero.

The LLRs come out for m = 127 down to 0, so word m is written once the mean
of bit m - 1 (bit m - 2 for two components) has arrived. The first one or
two means are kept and fed again after bit 0, and words 0 (and 1) are
written last. That last write ends ``busy``.

Soft-mean bus
~~~~~~~~~~~~~

After ``sm_start`` the region reads smean for m = 0 to 127, one address every
two cycles, and sends each word from the bus register: the rho0 mean in
27:0 and the rho1 mean in 55:28, each 8-bit part sign-extended to 14 bits,
real part low, with ``sm_first`` on symbol 0. With one component bits 55:28
are tied to zero.

Canceller
~~~~~~~~~

The channel bus carries bin f' and then bin f' + 128 for f' = 0 to 127, one
per cycle. For each word the canceller reads smspec at bitrev7(f'), so the
pair's spectra are read twice, and multiplies each component with a
``nopal_cmul`` (14-bit operands, shift 12, rounding half up):

    I(f) = sat14(sum_k round(Gk(f) S_k(f') / 2^12))

G is 64 times Y per unit of Bk and S is 64 times Bk, so the product carries
4,096 times the scale of Y and the shift of 12 returns it to the scale of Y.
With one component the multiplier saturates to 14 bits itself. With two,
each product is kept at 17 bits and the sum is saturated. The multiplier
takes the Gauss form of the engine section with the spectrum as operand b,
so the two pre-adds of its parts sit between the smspec read and the input
registers. The lower bin fills bits 27:0 of the interference register, the
upper bin bits 55:28, and ``if_valid`` is high for one cycle per pair.

LLR drain
~~~~~~~~~

After ``drain_start`` the drain reads the llr half in symbol order and sends
each word from the LLR bus register, with ``llr_last`` on symbol 127. A read
is issued in a cycle where the registered ``llr_ready`` is high and the
detector is not writing llr. Pass-2 writes take the port, and the drain
waits. Reads stop in the cycle after the region has registered
``llr_ready`` low, and reads already issued still arrive.

If ``llr_ready`` is high in cycle T - 1 and low in cycle T, ``llr_valid``
can be high in cycles T to T + 3, at most four words, and is low from
T + 4 until four cycles after ``llr_ready`` is high again.

Latencies
~~~~~~~~~

Cycles are counted from the cycle in which the command or word is at the
region's input to the first cycle of the result at its output.

========================================================== ====== ====== =======
Figure                                                     L = 1  L = 2  Budget
========================================================== ====== ====== =======
det_start to busy low, pass 1                              276    282
det_start to busy low, pass 2                              273    275
sm_start to the first soft-mean word                       4      4      4
smean read to soft-mean bus register                       3      3      4
second channel word of a pair to its interference word     7      7      8
drain_start to the first LLR word                          4      4
llr_ready high to the next LLR word                        4      4
LLR words after llr_ready falls                            4      4      6
========================================================== ====== ====== =======

Verification
~~~~~~~~~~~~

The model tests run with ``python3 -m pytest model/tests/test_det.py
model/tests/test_ic.py``. They check that noiseless LLR signs equal the bits,
that confident soft means lie within 2 of 127 times the pseudo-symbols, that
pass 2 recovers the bits from a perfectly cancelled residual, that the
floating-point detector agrees in sign, that the modulo recursions equal an
unbounded one on saturated inputs, and that the canceller stays within
rounding of the float product. Each check also has a case that must fail on
a wrong input.

The unit bench in ``tests/unit/region`` drives ``nopal_it`` with the real
SRAM wrappers and the kit's memory models. It generates four blocks from the
model (moderate noise, heavy noise, noiseless at ``llr_scale`` 255, and
saturating noise), runs pass 1, the soft-mean bus, the spectra, the channel
sweep, pass 2 and the drain, and compares the three output buses word for
word. The drain of one block runs under random and periodic ``llr_ready``
stalls while the next block's pass 2 writes llr.

=================================================== ======================================
Command                                             Result
=================================================== ======================================
``make -C tests/unit/region test``                  1,536 words, 0 failed
``make -C tests/unit/region test COMPONENTS=2``     1,536 words, 0 failed
``make -C tests/unit/region negative``              fails, 3 mismatches as planted
``make -C tests/unit/region negative COMPONENTS=2`` fails, 3 mismatches as planted
=================================================== ======================================

``make unit`` runs the first of these, the bench's default target, as part
of ``make test`` in CI.

``tests/gating/region_checks.sv`` binds a checker to each clock gate. It
reports an edge at which a bank loads while its gate is closed, and prints the
gate's flop count and open cycles at the end of the run. Every assertion has a
line in ``tests/gating/region_negative.txt``, a late or early enable that must
make the workload run fail with that assertion.

The same bench also passes in a four-state simulator, where no unknown value
reaches a compared bus.
