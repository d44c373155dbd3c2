Estimator and equalizer
-----------------------

The estimator ``u_est`` (``nopal_est``) turns the pilot into a channel
estimate and pair weights once per frame, and streams the component channels
to the canceller in pass 2. The equalizer ``u_eq`` (``nopal_eq``) owns rxspec,
forms the engine input of every pass sweep, and gives the symbol-by-symbol
decisions when the region is off. Both are built for one or two components
(``NUM_COMPONENTS``), and one component behaves exactly as before the second
was added. The arithmetic is defined by ``est.py`` and ``eq.py`` of the
reference model, and the two agree bit for bit at both sizes.

Pseudo-symbols are those of the signal model, with ``|rho0| = 1``. "Per unit of
Bk" below means per unit of the 128-point DFT of such pseudo-symbols, and the
pulse table holds Pk(f), the DFT of the component pulse, at 2^13 per unit.

Formats and scales
~~~~~~~~~~~~~~~~~~

===============  =====================  ================================================
Quantity         Parts                  Scale
===============  =====================  ================================================
pilot feed       16-bit signed          16384 per unit of rho (rho0 parts are 11585)
Xp               16-bit signed          64 per unit of sum_k Pk Bpk
Rp(f)            16-bit signed          2^14 per unit of 1/Xp, chest 63:32
H(f)             16-bit signed          128 per unit of Y over sum_k Pk Bk, chest 31:0
Gk(f)            16-bit signed inside   64 times Y per unit of Bk, 14-bit saturated on the bus
Wk(f)            16-bit signed          2^18 per unit of Bk per unit of Y, weights
Ak(f')           16-bit signed          256 per unit of Bk (256 per unit of rho after the inverse)
mu_k             16-bit unsigned        16384 per unit
decision LLR     16-bit signed          362 for a noiseless bit
===============  =====================  ================================================

With the nominal input gain, H is 45.25 (5792) on a flat channel of unit gain,
so a 16-bit H leaves 15 dB of headroom. Ak is 256 per unit of Bk, which puts
a unit pseudo-symbol at 256 after the inverse transform, the scale of the
detector input. A block whose symbols all add up in one bin (``|Bk| = 128``)
just reaches full scale. At 2048 per unit the engine input of an ordinary
block, whose ``|Bk|`` is about 11 rms, would be 22,500 rms and clip.

Registers
~~~~~~~~~

``SIGMA2`` and ``DELTA`` share one 16-bit format: a 12-bit mantissa in bits
11:0 and a 4-bit exponent in bits 15:12, for a value of mantissa times
2^exponent (0 to 134,184,960).

========  ==============================================================
Register  Meaning
========  ==============================================================
SIGMA2    sigma^2 added to the pair power of G, in G units squared
DELTA     delta added to the power of Xp, in Xp units squared
========  ==============================================================

A noise variance s^2 per bin of Y gives SIGMA2 = 4096 s^2 / 128 = 32 s^2,
because G is 64 per unit and E|Bk|^2 is 128. DELTA sets the smallest ``|Xp|``
that is still inverted. Because rho0 repeats each bit for two symbols, every
block has B0(64) = 0 and little energy near f' = 64, so the pilot observes
these bins weakly. A large DELTA shrinks H there and biases the weights of
every nearby pair, so DELTA should be near the noise level (a value of 40 to
400 suits the nominal gain). Rp saturates where ``|Xp|`` falls below 0.5.

Reciprocal
~~~~~~~~~~

``nopal_est_recip`` returns, seven cycles after its input, a 16-bit r and the
leading-zero count k of a 32-bit value D, with 1/D close to r 2^(k-47). D is
shifted left by k, the top 16 bits d are kept, a 64-entry table on the six
bits after the leading one gives a 9-bit seed y0 = round(2^24 / (32768 + 512 i
+ 256)), and one Newton step y1 = y0 ((2^25 - d y0) >> 8) is rounded to r =
(y1 + 256) >> 9, held at 65535. The relative error is below 2^-13. D = 0
gives k = 31 and r = 65535.

D is normalized in the first cycle. For every normalized d the product d y0
lies within 2^18 of 2^24, so the step is taken as y1 = y0 (2^16 + e), with
e = (2^24 - d y0) >> 8 an 11-bit value formed from the low 19 bits of d y0.
The result is ready in the fourth cycle and delayed to the seventh. r lies in
32768 to 65535 for every D, so its top bit is constant, and the estimator
holds only the low 15 bits.

A result conj(X) / D is formed as the product of each part with r, rounded
half up by 2^(base - k) and saturated to 16 bits. The base is 27 for Rp and
23 for W. When k reaches the base the result saturates unless the part is
zero.

Initialization
~~~~~~~~~~~~~~

``init_start`` clears ``init_done`` and starts the pilot feed on the engine's
pilot port: 256 consecutive words with ``pl_first`` on the first, rho0(m) at
position 2m and, at position 2m + 1, rho1(m) at 16384 per unit with two
components or zero with one. Each part is registered as a level (on, sign
and, with two components, whether it is a rho1 part), and its value of 0,
11585 or 16384 with the sign is decoded behind the registers. The pilot bits
and DELTA are taken at ``init_start`` and SIGMA2 at ``sweep_start``, into
banks whose clock gates pass only the edge of that pulse, and each operation
uses those copies throughout. The engine's output with source
pilot is stored in rxspec at its engine index, as a received block is, since
rxspec holds no block while an initialization runs. After the last of the
256 outputs the estimator reads each even word twice, for bins f' and
f'+128, and with two components the odd word (Bp1) of the pair once, in the
cycle ahead of the pair, and computes

- Xp(f) = round(sum_k Pk(f) Bpk(f') / 2^14), saturated, with one rounding of
  the sum,
- ``D = |Xp|^2 + DELTA``,
- Rp(f) = conj(Xp) r 2^(k-27),

writing Rp into chest with the upper mask. ``init_done`` rises with the last
write, 536 cycles after the last pilot output, and ``init_done_ev`` pulses in
the same cycle. Initialization writes Rp alone, so the weights, H and mu of
the frame in progress are kept, and the new Rp is used from the next pilot
sweep on.

Pilot sweep
~~~~~~~~~~~

``sweep_start`` runs the sweep over the pairs in address order, four cycles a
pair. In the first two cycles chest (Rp) and rxspec (Yp) are read for bins f'
and f'+128, in the last two H is written back. Per bin

- H = round(Yp Rp / 2^7), saturated,
- G0 = round(P0 H / 2^14), saturated to 16 bits,

and per pair ``D = |G0(f')|^2 + |G0(f'+128)|^2 + SIGMA2`` (held at 2^32 - 1),
then W0 = conj(G0) r 2^(k-23) for both bins, written to weights. Each bin adds
(Re(W0 G0)) >> 10 to a sum, and mu0 = (sum + 64) >> 7, held to 0 to 65535.
mu0 is the centre tap of the folded response, (1/128) of the sum of W0 G0 over
all 256 bins, and it changes only when ``sweep_done`` pulses. With one
component mu1 is zero. With two, G1 = round(P1 H / 2^14) is formed beside G0,
the pair is solved as described next, and mu1 is summed from W1 G1 in the same
way.

The first rxspec read is issued one cycle after ``sweep_start`` and the last
510 cycles after it. ``sweep_done`` pulses 539 cycles after ``sweep_start``
with one component and 561 with two. The received transform of the next
block may write rxspec from cycle 511 on.

Chest is single-port, and its port takes the stream, the sweep's reads,
``h_write`` and ``rp_write`` in that order of priority, so a write that meets
a read in its cycle is dropped. The sweep reads in slots 0 and 1 of each
pair and writes H at ``due[7]`` and ``due[10]``, which fall in slots 3 and 2.
The slot-3 write has no cycle to spare: one more stage in the Yp Rp product
would move it onto the next pair's first read and lose every H of the frame.
Initialization writes Rp at ``due[23]`` and ``due[25]`` (slots 3 and 1),
which is safe because initialization reads weights, not chest. A change of
the product latency must therefore move the writes by four cycles or to a
free slot. ``make schedule`` binds a check into the locked bench that no
chest write meets a stream or sweep read, and measures the figures above on
the ``workload`` run (done at 539, rxspec free from 511, the last Rp write
536 cycles after the last pilot output and ``init_done`` high from the cycle
after). ``make schedule-negative`` moves the H write from ``due[7]`` to
``due[8]`` and sees the check fail.

Two-component pair solution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With G the 2 x 2 matrix of the pair and D = G0(f') G1(f'+128) - G1(f')
G0(f'+128) its determinant, the adjugate solution reduces to

    Wk(f) = (c conj(D) + sigma^2 conj(Gk(f))) / (|D|^2 + sigma^2 E)

with E the sum of |G|^2 over the four values plus sigma^2, and c equal to
G1(f'+128), -G1(f'), -G0(f'+128) and G0(f') for W0(f'), W0(f'+128),
W1(f') and W1(f'+128). Every term of the denominator is positive, so a near
singular pair loses no precision to cancellation. D and E are exact. D is
shifted right by b until its parts fit 16 bits (Dn). The scaled denominator
|Dm|^2 + sigma^2 E / 2^2s, with Dm = D / 2^s, is below 2^32, because s is at
least b and large enough to keep sigma^2 E / 2^2s below 2^31. It goes
through the shared reciprocal (r, k) once a pair. q = Dn r and
t = sigma^2 r / 2^b are then brought within 16 bits by a common shift u, and
each weight is

    W = round((c conj(q) + conj(Gk(f)) t) 2^(k + u + b - 23 - 2s))

saturated to 16 bits, where a non-positive exponent multiplies before the
saturation. Every shift other than the final one truncates. The exact
order of operations is that of ``est.py``. Against the floating-point LMMSE
solution the weights are within one LSB plus 2^-10 of the pair's largest
weight over the whole 16-bit range of G, including nearly singular pairs and
SIGMA2 of zero.

Component 1 is weak, so W1 can exceed the 16-bit format. In the estimator
test frame (noise 20 per bin of Y at the nominal gain) the floating-point W1
is out of range in 93 of 256 bins and the stored W1 is saturated there. At a
noise of 60 no weight is out of range.

The solver takes one pair every four cycles. One complex multiplier forms
the two halves of D, |Dm|^2 and Dn r in the four cycles of a pair, one
multiplier forms the SIGMA2 mantissa times E and times r, and a second
complex multiplier forms c conj(q) for the four weights.
The squarer of the single-component path takes G1 in the two cycles in which
no bin arrives, and the reciprocal, the conj(G) t products and the mu products
are those of that path. The four G values of a pair wait 30 cycles for their
reciprocal in an eight-place store. Weights leave one a cycle and are written
as {W1, W0} per address, 37 and 39 cycles after the pair's first bin is formed.

Channel stream
~~~~~~~~~~~~~~

``chan_start`` reads H at addresses 2 bitrev7(f') and 2 bitrev7(f') + 1 for
f' = 0..127, one a cycle, and sends G0 = round(P0 H / 2^14) saturated to 14
bits on the channel bus from its gateway register: real part in 13:0,
imaginary part in 27:14, and G1 in 55:28 (zero with one component). The 256 words are consecutive
with ``ch_first`` on the first, and the first word leaves 6 cycles after
``chan_start``.

Pass sweeps
~~~~~~~~~~~

The equalizer writes every engine output with source rx into rxspec at
``eng_index``. ``sweep_start`` latches ``sweep_pass2`` and ``sweep_sbs`` into
``eq_tag`` and processes the pairs f' = 0..127. For each pair, Y is read at
addresses 2 bitrev7(f') and its successor, W one cycle later, and

    A0(f') = sat16(round(W0(f') R(f') / 2^10) + round(W0(f'+128) R(f'+128) / 2^10))

with each product saturated to 17 bits and R = Y in pass 1. A1(f') is formed
the same way from W1 by a second multiplier, or is zero with one component.
In pass 2 the interference word is registered at the port, and
R(f) = sat16(Y(f) - I(f)) with I(f') from bits 27:0 and I(f'+128) from bits
55:28. The engine gets A0(f') and then A1(f'), so the 256 words are
consecutive while the pairs arrive every two cycles.

The interference word is held only in the halves still needed. In the cycle
after a pair is issued, I(f') is taken from the port register into a 28-bit
interference register, while I(f'+128) enters a 28-bit stage and follows
into the same register one cycle later. The interference register is zero
outside pass 2. Because the port register must still hold the pair's word in
the cycle after the issue, interference words must be at least two cycles
apart. The canceller sends one word every two cycles at most, and an
assertion in ``nopal_eq`` flags words in consecutive cycles in simulation.

Pass 1 starts one cycle after ``sweep_start`` and its first engine word
appears 9 cycles after ``sweep_start``. In pass 2 the first engine word
appears 9 cycles after its interference word is on the bus, and each later
pair follows its own word by the same 9 cycles.

Symbol-by-symbol decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine output with source eq and the symbol-by-symbol tag bit set is stored
in rxspec, component 0 only, with a0(m) at address m. Bit a(m) is carried by
rho0(m) and rho0(m+1) in the same part (the real part for even m, the
imaginary part for odd m), so

    LLR(m) = max(sat16(part(a0(m)) + part(a0(m+1 mod 128))), -32767)

and its sign is the decision on d(m). The floor at -32,767 is that of release
1.3 (see the decision range). ``drain_start`` reads the words in
symbol order. LLR(m) is formed when word m + 1 returns, and of word m only
the one 16-bit part that LLR(m) uses is kept until then. The drain sends
LLR(0) to LLR(127) on ``dec_valid``/``dec_data`` with ``dec_last`` on the
last. The output stage takes them like the LLR bus: a
word leaves the queue only in a cycle in which ``dec_ready`` is high, and
``dec_valid`` is then high for that one word in the next cycle. Reads stop
while four words are queued or in flight. A noiseless bit gives
a magnitude of 362, comparable with a confident detector LLR in 1/16 nat.

Latencies
~~~~~~~~~

=================================================  ======
Path                                               Cycles
=================================================  ======
``chan_start`` to first channel-bus word           6
interference word to engine input (pass 2)         9
``sweep_start`` to engine input (pass 1)           9
pilot sweep, ``sweep_start`` to last rxspec read   510
pilot sweep, ``sweep_start`` to ``sweep_done``     539 (561 with two components)
last pilot output to ``init_done``                 536
=================================================  ======

Resources
~~~~~~~~~

With one component every product of a bin is taken in two halves on
consecutive cycles, and the two bins of a pair follow each other two cycles
apart, so each multiplier below is busy in all four cycles of a pair. Each of
these products is split into 8-bit halves of one operand so that one half
product and one add fit a cycle.

=============  ===========  ======================================================
Multiplier     Products     Work per pair
=============  ===========  ======================================================
H              two 16 x 17  real part of Yp Rp, then the imaginary part
P Z, squares   two 16 x 16  P H of both bins, then |G|^2 of both
scaling        one 17 x 16  conj(G) r, one part a cycle
mu             one 16 x 17  each W part times its own G part
=============  ===========  ======================================================

In init the H multiplier passes the pilot spectrum at unity, so X reaches
the squares at the same time as G does in a sweep. The channel stream uses
the P Z multiplier alone, one bin a cycle. The parts Re G and -Im G of both
bins enter a 14-place delay line one a cycle. The scaling takes each part 11
cycles after it enters (10 in init, where r arrives per bin) and the mu
product 14 cycles after it enters.

H of bin f' is written to chest seven cycles after its read and H of bin
f'+128 nine cycles after its read, because its imaginary part leaves the H
multiplier two cycles after that of bin f'. Rp and W of a bin are written
once their imaginary part leaves the scaling. The latencies above are those
of the earlier design, in which every product had its own multiplier.

Two components keep that earlier structure: the shared complex multiplier
for H, real-by-complex products for P0 H and P1 H, two squarers, the
reciprocal, a real-by-complex product for conj(G) r, two products for mu and
the pair solver with its three multipliers and store. In the equalizer a
second complex multiplier forms the W1 products.

The complex multipliers are ``nopal_cmul`` instances, with three products in
the Gauss form given in the engine section. In the solver the a operand is a
16-bit value doubled, so a shift of 1 leaves the exact product.

==========  ==================  =====  =====  =====  ======  ====================================
Unit        Instance            a      b      Shift  Output  Product
==========  ==================  =====  =====  =====  ======  ====================================
``u_eq``    ``u_weight_mul``    16     16     10     17      R W0
``u_eq``    ``u_weight_mul1``   16     16     10     17      R W1, L = 2
``u_est``   ``u_h_mul``         16     16     7      16      Yp Rp, L = 2
``u_est``   ``u_pair_mul``      17     17     1      34      halves of D, \|Dm\|^2, Dn r, L = 2
``u_est``   ``u_weight_mul``    17     18     1      35      c conj(q), L = 2
==========  ==================  =====  =====  =====  ======  ====================================

The cell counts of both units at one component are given in synth-6
(``runs/synth-6.rst``), the synthesis of the RTL of release 1.1. At two
components the RTL of release 1.1 was synthesized once for the whole
block, without layout, and gives 105,963 cells against 114,965 in synth-4. No
count by unit was taken from that netlist.

Verification
~~~~~~~~~~~~

``model/tests/test_est.py`` and ``test_eq.py`` hold the model to floating
point: mu against the centre tap of the folded response, the one-component
weights against the exact LMMSE solution, the two-component solution against
the case G0 = (1, 0), G1 = (1, 1), which must give W0 = (1, -1), and each check
against a deliberately wrong formula that it must reject. The bench in
``tests/unit/est_eq`` (``make run``) drives both units with model vectors
through initialization, a pilot sweep, the channel stream, both pass sweeps
and a drain with a stalling reader, and compares every memory word and output
bit for bit, once with one component and once with two. ``make run`` also
runs ``check_pair_weights.py``, which holds the two-component weights of the
model to the floating-point solution as stated above. The bench also holds every latency of the table above to its value and fails
on any other.

The bench writes the configuration while the units use it. New pilot bits are
written during the pilot feed of the first initialization and a new SIGMA2 in
mid-sweep. Two more initializations follow the sweep, with DELTA and the
pilot bits written during the feed in one and during the solve in the other,
and the frame's channel stream and both passes come after them. Every result must follow the values at ``init_start`` or
``sweep_start``, and both initializations must leave W0, W1 and H as the
sweep wrote them. For each change the bench also counts the words that the
new value would alter and fails if there are none.

``make fail-check`` confirms that the bench fails on one altered weight at
each size and on latencies expected one cycle later, and that the accuracy
check rejects zero-forcing weights. It also runs the bench with each of the
checks above expecting the values written later, or one altered word of W0,
W1 or H across an initialization. Each of these runs must fail with
mismatches of the check that it aims at.
``make run`` is the bench's default target, which ``make unit`` runs as part
of ``make test`` in CI. ``make fail-check`` is not part of it.
