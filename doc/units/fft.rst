Engine unit
-----------

The engine (``u_fft``, module ``nopal_fft``) is a 256-point radix-2^2
single-path delay-feedback pipeline with decimation in frequency. Words enter
in natural order, one per cycle, and leave in bit-reversed order. Eight
butterfly stages with delays of 128 down to 1 words are joined by trivial
rotations after stages 1, 3, 5 and 7 and by general twiddle multipliers after
stages 2, 4 and 6. The pipeline shifts every cycle, and every control decision
is taken from the position of the word at that point of the pipeline.

Structure
~~~~~~~~~

===== ======= ========================== ===================================
Stage Delay   Storage                    Followed by
===== ======= ========================== ===================================
1     128     fftdl0 (``u_fftdl0``)      register
2     64      fftdl1 (``u_fftdl1``)      twiddle multiplier 1
3     32      flops                      stage 4 in the same cycle
4     16      flops                      twiddle multiplier 2
5     8       flops                      stage 6 in the same cycle
6     4       flops                      twiddle multiplier 3
7     2       flops                      register
8     1       flop                       output register
===== ======= ========================== ===================================

A butterfly stage with delay D holds the first D words of every block of 2D
in its delay line. While the second D words arrive it sends the halved sums
and returns the halved differences to the delay line, which sends them on
during the first half of the next block. The delay lines of stages 1 and 2
are circular buffers in the two-port memories. Both memories share one write
address that counts every cycle, and each reads D - 2 words behind it, so
with the two-cycle read latency a word returns exactly D cycles after it was
written.

The trivial rotation multiplies the last quarter of each block of 4D words
(stage 1, 3, 5 or 7 output) by -j, or by +j in the inverse. It is not a
separate step. The following butterfly swaps the parts of its new input and
exchanges its add and subtract on one part, so no negation is needed and no
value can overflow there.

The twiddle multipliers are ``nopal_cmul`` instances with 16-bit operands and
a shift of 14, with the factor as operand b. Each has its own table
(``nopal_fft_twiddle``) that registers the exponent one cycle ahead of the
data. Tables 2 and 3 take the exponent in units of 4 and 16 (parameter
``STEP`` of 2 and 4) and register only its upper 6 and 4 bits, so synthesis
drops the entries they cannot reach even when the table is kept as a module
of its own.

``nopal_cmul`` takes three real products in the Gauss form

    k1 = (a_re + a_im) b_re,   k2 = a_re (b_im - b_re),   k3 = a_im (b_re + b_im)

    re = k1 - k3,   im = k1 + k2

which is exact, so the rounded and saturated result equals that of the
four-product form for every operand. The two sums of b are formed ahead of the
input registers and the sum of a after them, which keeps the pre-add off the
paths from the butterflies. The three products are registered whole, with
A + B + 1, A + B and A + B + 1 bits for A-bit and B-bit operands (33, 32 and 33
in the engine). The last stage adds them with the rounding constant,
saturates and registers the result, three cycles after the operands.

Ports
~~~~~

=============== ===== ==========================================================
Port            Bits  Function
=============== ===== ==========================================================
rx_*            34    received words, forward 256-point, tag 0
eq_*            36    equalized words, inverse two-component, tag {eq_tag, 1}
sm_*            58    soft-mean bus, forward two-component, tag 2
pl_*            34    pilot pseudo-symbols, forward two-component, tag 3
out_valid       1     high for exactly 256 cycles per transform
out_first       1     first output of a transform
out_index       8     output index n, 0 to 255
out_re, out_im  32    output word, 16-bit parts
out_tag         4     tag of the transform
eo_*            60    engine-out bus, registered, one word per output pair
=============== ===== ==========================================================

The sequencer keeps the inputs apart, so the four ports are combined by a
valid-gated OR. The rx, eq and pl ports feed stage 1 directly, so they must
be driven from registers or, as the pilot port is, from a small decode of
registered levels. The soft-mean bus is captured by its gateway register
(``sm_valid_q``), which keeps the low 10 bits of each 14-bit part because a
soft mean is an 8-bit value sign-extended on the bus. The engine then takes
component 0 in the cycle after ``sm_valid`` and component 1 in the cycle
after that, each part shifted left by 6. A soft-mean transform therefore
occupies the engine one cycle later than its port words, and a transform on
another port that follows it must start at least 257 cycles after the first
``sm_valid``.

A transform on the engine-out bus is one whose tag names source eq with
``TAG_SBS`` clear, or source sm. Each pair of outputs (n even, n odd) becomes
one word with output n in bits 27:0 and output n + 1 in bits 55:28, each part
saturated to 14 bits with the real part low. ``eo_kind`` is ``KIND_PASS1``
or ``KIND_PASS2`` for source eq by ``TAG_PASS2``, and ``KIND_SPECTRA`` for
source sm.

Control and reset
~~~~~~~~~~~~~~~~~

Control follows each transform through the pipeline by its first word. The
input keeps a position counter that restarts on the first mark. Two trackers
(``nopal_fft_track``) carry the transform from there, one at stage 2
(``u_lead``) and one at the output (``u_output``). A tracker is armed when the
first word is one cycle away, then counts the position of the word in front
of it and holds the tag. The stage 2 tracker arms the output tracker 138
cycles after it was armed itself. Since this gap is below 256 cycles and
transforms are at least 256 cycles apart, a tracker never holds two pending
marks, and transforms may follow each other with no gap or with any gap in
any mix of modes.

The control points between the two trackers (each table one cycle ahead of
its multiplier, and stages 3 to 8) have no tracker of their own. A point d
cycles behind stage 2 takes the position of the stage 2 tracker less d, and
its tag, once the first word of that transform has reached the point. Before
that it takes the position of the output tracker plus the cycles from the
point to the output, and the tag of the output tracker, which then holds the
transform still passing the point. This needs transforms at least 138
cycles apart, which the spacing of 256 cycles gives. Stage 2 takes its
controls from its tracker directly. The combine, rotate and direction
controls of stages 3 to 8 are registered from the position one cycle ahead
of the stage.

``rst_n`` clears the position counter, both trackers, the registered stage
controls, the output marks and the engine-out register marks. Transforms in
flight are dropped. The datapath, the flop delay lines and the memories have
no reset, and their old contents are flushed by the next transform.

Between a reset and the first output after it, ``out_re``, ``out_im`` and the
data of the engine-out bus are undefined, while ``out_valid`` and
``eo_valid`` are low. In that interval the points between the trackers take
their positions from the trackers and not from counters of their own, so
these data values differ from those of release 1.0. This is the only
difference at the engine's ports between the two releases.

Scaling
~~~~~~~

Every butterfly output is (a + b + 1) >> 1 or (a - b + 1) >> 1, which is
round half up of the halved sum or difference. The halved sum of two 16-bit
values always fits in 16 bits. The halved difference leaves the range only
for 32767 - (-32768), which gives +32768 and is clipped to 32767. The
magnitude of a stage output never exceeds the largest input magnitude by more
than the rounding, and the twiddle factors have unit magnitude, so no
stage can overflow for inputs below full scale. Eight halvings scale the
256-point transform by 1/256. In the two-component mode stage 8 does not
halve, and the scale is 1/128.

The multipliers round each part with round half up at 2^14 and saturate to 16
bits. A part can reach the clip only when the word magnitude is near 32768
times the square root of 2, which needs both input parts near full scale.

Two-component mode
~~~~~~~~~~~~~~~~~~

As a radix-2 pipeline, stage s (delay D = 2^(8-s)) combines words k and
k + D of every block of 2D and multiplies the difference by W_2D^k. Let
component c hold the words at positions 2m + c. For s up to 7, D is even, so
a butterfly only combines words of the same component, and within a block
component c holds the elements m' = k >> 1 of a block of D. Stage s of the
128-point transform of that component would multiply by W_D^m', which equals
W_2D^(2m'). With k = 2m' + c this is W_2D^k with the lowest bit of k cleared.
After stage 7 the two components are complete 128-point transforms held side
by side, and stage 8 would mix them, so it is bypassed. Output n then holds
component n mod 2 at bin bitrev7(n div 2).

In radix-2^2 form, stage s (s odd) multiplies by W_2D^k with
k = b·D/2 + k2, which is (-j)^b · W_256^(k2·2^(s-1)). The first factor is the
trivial rotation. The second is carried past stage s + 1 and merged with its
own factor W_256^(k2·2^s). Clearing the lowest bit of both indices clears the
lowest bit of k2 in the general twiddle and leaves the trivial rotations of
stages 1, 3 and 5 as they are, because D/2 is at least 4 there. For stage 7,
k is the rotation bit itself, so its rotation is removed. The bypass of
stage 8 holds its combine control low. The stage then acts as a plain
one-word delay, which keeps the latency of the two modes equal, and the
rotation into it is never used.

Twiddle factors
~~~~~~~~~~~~~~~

After stages 2, 4 and 6 (s = 1, 3, 5 for the first stage of the pair), the word
at position p is multiplied by W = exp(-j 2 pi e / 256) in the forward
direction and by its conjugate in the inverse. The exponent is

    e = (k · m · 2^(s-1)) mod 256,   k = p mod 2^(7-s),   m = 2 p[7-s] + p[8-s]

with the lowest bit of k cleared in the two-component mode.

Twiddle parts are 16-bit signed with 1.0 at 16384, so 1, -1, j and -j are
exact. The table values are round(16384 cos(2 pi r / 256)) with halves rounded
up. The top two bits of e select the quadrant and the low six bits give the
offset o within it. The table covers an eighth of the wave. An offset above 32
is folded to r = 64 - o, which exchanges cosine and sine, and an offset up to
31 is used as r. Each of the two look-ups then has 32 entries, the cosine at
r and the sine as the value at 64 - r, and o = 32 gives 11585 for both. The
fold and the quadrant together decide the swap of the two values, and the
quadrant sets the sign of each part. The inverse direction negates the
imaginary part.

Latency
~~~~~~~

The latency from the first input word at the rx, eq or pl port to
``out_first`` is 267 cycles. Of these, 255 are the natural delay of the
stages and 12 are registers: the stage 1 register, three in each twiddle
multiplier, the stage 7 register and the output register. Stages 3 and 4,
and stages 5 and 6, share a cycle to keep within this count. From the first
``sm_valid`` the latency is 268 cycles, the extra cycle being the gateway
register of the soft-mean bus.

The first engine-out word (outputs 0 and 1) is valid two cycles after
``out_first``. Word i follows at 2i + 2 cycles, and the last word one cycle
after the last output.

Error against a floating DFT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each butterfly rounding adds an error of at most 0.5 per part, or 0.71 in
magnitude. Each multiplier adds 0.71 for its rounding and at most the word
magnitude times 2^0.5 · 2^-15 for the table step. Later stages average or
rotate an error and never enlarge it. For inputs of magnitude below 31744, which cannot
reach a clip, the error of any output against the floating transform in the
same scale is therefore at most

    8 · 0.71 + 3 · (0.71 + 31744 · 2^0.5 · 2^-15) = 11.9

in units of the 16-bit output. The two-component mode has one rounding less.
On random inputs of that magnitude the largest error seen is 3.8.

Verification
~~~~~~~~~~~~

The model is ``nopal_model.fft``. Its function ``transform`` mirrors every
rounding and clip of the engine and returns the outputs in output order.

====================================== =============================================================
Test                                   Checks
====================================== =============================================================
``model/tests/test_fft.py``            both modes and directions against the floating DFT within the
                                       bound above; a table entry 1% off fails the bound (error 32.8)
``tests/unit/fft`` ``make cmul``       ``nopal_cmul`` against its rounding formula on 200,000
                                       products, corner operands first, at several widths
``tests/unit/fft`` ``make engine``     RTL against the model bit for bit, including the engine-out
                                       words, on 60 random transforms per seed from all four ports,
                                       back to back and with gaps, with a reset in mid-traffic, and
                                       the measured latency of every source
====================================== =============================================================

``make -C tests/unit/fft`` runs the three tests in turn. ``make unit`` runs
it with the other unit benches and is part of ``make test``, which CI runs on
every landing.
