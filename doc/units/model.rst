Signal model and test cases
---------------------------

The reference model generates the block's input from random bits, a pilot and
a channel, and computes the expected output twice: with a floating-point
receiver and with a bit-exact receiver composed from the unit models. The
modulator, pulses and channel are in ``model/nopal_model/modem.py``, the two
receivers in ``model/nopal_model/block.py`` and the cases in
``model/gen_cases.py``.

Modulator
~~~~~~~~~

The modulator follows the SOQPSK-TG definition of IRIG Standard 106,
Telemetry Standards, Part 1, Chapter 2 (Transmitter and Receiver Systems).
It is ternary CPM with h = 1/2 and the TG frequency pulse::

    g(t) = A cos(pi rho B t / 2T) / (1 - 4 (rho B t / 2T)^2)
           sinc(B t / 2T) w(t / 2T)

with rho = 0.7, B = 1.25 and a window w that is one up to T1 = 1.5 and falls
as a raised cosine over T2 = 0.5, so the pulse lasts eight symbols. A is set
so that the phase pulse q(t), the integral of g, rises from 0 to 1/2. The
phase is pi times the sum of alpha(i) q(t - (i - 1/2) T), so every transition
turns the phase by pi/2. The removable pole of the shaping term at
rho B t / 2T = 1/2 is evaluated at its limit, pi/4.

The precoder and bit convention are those of the specification. Before the
first bit the model assumes a(-2) = a(-1) = +1 and an initial phase of pi/4,
which makes exp(j theta(m)) equal to rho0(m) for every m. A test checks this
identity on 5,000 random bits to 1e-9.

Symbol m's frequency pulse is centred half a symbol before sample 2m, at two
samples per symbol, which centres the first Laurent pulse on sample 2m.

Pseudo-symbols
~~~~~~~~~~~~~~

The second pseudo-symbol is the mid-phase of a transition::

    rho1(m) = |alpha(m)| rho0(m-1) exp(j pi alpha(m) / 4)

It is zero where alpha(m) = 0 and otherwise a unit value on an axis (1, j, -1
or -j), and it depends on a(m), a(m-1) and a(m-2) only. Note that
alpha(m) rho0(m-1), and every other choice of the form rho0(m-1) f(alpha(m)),
spans the same signals together with rho0. The mid-phase form is the one whose
pulse comes out real, so its spectrum needs no complex multiply.

Pulses
~~~~~~

The pulses are fitted by least squares on 40,000 random symbols, as real
pulses symmetric about sample 2m with taps c_k(d) for abs(d) <= 8 samples.
Longer pulses gain less than 0.05% of the energy, and their outer taps are
poorly conditioned. A separate fit is made for each value of
``NUM_COMPONENTS``, because rho1 is correlated with rho0 and the best c0 of a
one-component model is not the c0 of the two-component fit.

==========================================  ===============
Model                                       Energy captured
==========================================  ===============
one component (c0 alone)                    97.61%
two components, c1 centred on sample 2m     98.50%
two components, c1 centred on sample 2m-1   99.84%
==========================================  ===============

The natural centre of c1 is half a symbol earlier than that of c0, at the
midpoint of the transition. With two samples per symbol that is one sample,
which no renumbering of rho1 can remove, so a c1 centred there would give
P1(f) a linear phase. The table uses the centred fit, which keeps P1 real at
the cost of 1.3% of the energy. The committed taps are in
``model/nopal_model/pulse_taps.py``, at 2^15 per unit, written by
``model/gen_pulse_table.py``.

The pulse spectrum is the unnormalized 256-point DFT of the circular pulse::

    Pk(f) = c_k(0) + 2 sum over d = 1..8 of c_k(d) cos(2 pi f d / 256)

It is real and even, so that with unnormalized DFTs of the samples and of
rho_k the received spectrum is H(f) sum_k Pk(f) Bk(f mod 128).

Because rho0 holds each bit for two symbols, every block's B0(f') carries the
factor 1 + exp(-j 2 pi f' / 128), which is zero at f' = 64. Bins 64 and 192
therefore carry no information about rho0 in any block. The estimator's delta
keeps Rp finite there.

Pulse table
~~~~~~~~~~~

``rtl/nopal_pulse_table.sv`` is generated with the taps and must not be
edited. It holds Pk(f) for bins 0 to 128 and reads bin 256 - f for f above
128.

==================  ======  ============================================
Port                Width   Function
==================  ======  ============================================
``clk``             1       clock
``bin``             8       bin f, 0 to 255
``p0``              16      P0(f), signed, registered (latency 1)
``p1``              16      P1(f), signed, registered, zero for L = 1
==================  ======  ============================================

Both outputs are signed with 13 fraction bits (8192 per unit), rounded half up.
P0(0) is 18,077 for L = 1, the largest value in either table.

Pilot
~~~~~

The pilot bits are d(m) = bit m of the 128-bit word
``0x19f05127b4f197e8e988dc53d850d818``, written to PILOT0 (bits 31:0) to
PILOT3 (bits 127:96). Rp divides by ``|Xp|^2``, so a bin in which the pilot has
little energy amplifies the noise of the channel estimate there. The pattern
was chosen by a random search with single-bit improvement for the largest
minimum of ``|B0(f')|^2 / |1 + exp(-j 2 pi f' / 128)|^2`` over f' other than
64, relative to its mean. That minimum is 0.22 of the mean.

Input timing
~~~~~~~~~~~~

The front end places each block's 256-sample window 10 samples (5 symbols)
after the symbol grid of the cyclic model. The early half of c0 and the last
frequency pulses of the block then end inside the window, and the window is a
cyclic convolution to within the model's own residual. Without this delay the
last 16 samples of a block see the next block's prefix and their residual is
2.6 times that of the rest. The delay and the channel's own phase are part of
the estimated H(f).

Channel and noise
~~~~~~~~~~~~~~~~~

Channels are tap lists at two samples per symbol, scaled to unit energy.

=================  ==================================================  ===========
Name               Taps (delay in samples: gain)                        Peak abs(H)
=================  ==================================================  ===========
``flat``           0: 1                                                 1.00
``ground_bounce``  0: 1, 5: -0.9 exp(0.6 j)                             1.41
``three_ray``      0: 0.85, 3: 0.45 exp(-1.1 j), 9: -0.3 exp(0.4 j)     1.58
=================  ==================================================  ===========

The ground-bounce case is the two-ray aeronautical channel with a strong
reflection 2.5 symbols late. Complex white noise is added at a given Es/N0,
with a variance of 2 / (Es/N0) per sample for the unit-power signal. The
samples are then scaled by 512, rounded half up and saturated to 12 bits. A
unit envelope gives parts of 362 rms, 15 dB below full scale, and the largest
G of the estimator, 4 x 2.21 x 512 abs(H), stays within its 14 bits up to a
channel gain of 1.8.

Reference receivers
~~~~~~~~~~~~~~~~~~~

The floating-point receiver uses the same structure with exact arithmetic:
a float FFT, H = Yp Rp with delta at 1e-3 of the mean of ``|Xp|^2``, the MMSE
weights over each bin pair, mu_k from the specification's formula, and a
max-log BCJR on the four-state trellis with Gaussian metrics. Soft means are
the expectations of rho0 and rho1 over the bit probabilities from the pass-1
LLRs, taken as independent. The noise of each pass is computed from the
weights: the noise part ``2 sigma^2 sum |W|^2 / 128`` and the interference part
``(1/128) sum |W G|^2 - mu^2``, the latter scaled in pass 2 by the mean residual
variance of the soft means.

The bit-exact receiver composes the unit models in the order of the block:
engine (``fft.py``), estimator (``est.py``), equalizer (``eq.py``), canceller
(``ic.py``) and detector (``det.py``). Only the reordering between memories and
the packing of bus words are its own.

Register settings are derived from the link as software would derive them:

==============  =============================================================
Register        Value
==============  =============================================================
FRAME_BLOCKS    data blocks per frame
SIGMA2          32 sigma^2 in the estimator's mantissa and exponent format,
                sigma^2 being 512^2 (2 / (Es/N0) + 1 - captured energy)
DELTA           1e-3 of the mean of ``|Xp|^2`` in the
                estimator's units
LLR_SCALE       the value that makes output words 1/16 nat at the detector's
                metric scale, from mu and the pass-1 noise N of the float
                receiver, limited to 1 to 255
PILOT0..3       the pilot word
==============  =============================================================

On the ground-bounce channel at Es/N0 = 14 dB over 32 blocks (4,096 bits),
the float receiver makes 69 bit errors in pass 1 and 36 in pass 2.

Test cases
~~~~~~~~~~

``python3 model/gen_cases.py`` writes one directory per case under
``tests/cases/``. The expected outputs come from the bit-exact receiver, with
the region on (``expected.hex``) and off (``expected_sbs.hex``) for every
case.

============  =============  ===============  ========  ======  =============================================
Case          Frames x K     Channel          Es/N0     Blocks  Use
============  =============  ===============  ========  ======  =============================================
``workload``  3 x 8          ground_bounce    14 dB     24      sustained two-pass throughput and activity
``sbs``       2 x 4          three_ray        16 dB     8       symbol-by-symbol output with the region off
``single``    4 x 1          ground_bounce    16 dB     4       one data block per frame
``framing``   4 x 4          flat             16 dB     12      damaged blocks in the input stream
``init``      1 x 2          flat             20 dB     2       register and pilot initialization
============  =============  ===============  ========  ======  =============================================

Blocks is the number of output blocks. The ``init`` case uses a different
pilot pattern (search seed 31), so a block that ignores the PILOT registers
fails it.

=====================  ========================================================
File                   Content, one hexadecimal word per line
=====================  ========================================================
``stimulus.hex``       26-bit input words {tuser, tlast, Q, I}
``expected.hex``       18-bit output words {tuser, tlast, LLR}, region on
``expected_sbs.hex``   the same with the region off
``registers.hex``      register address and value, alternating lines
``settings.json``      the link, the settings, mu per frame and the bit errors
=====================  ========================================================

The first line of each file is a comment that names the generator.

In the ``framing`` case, frame 1 holds an extra run of 200 samples with
tlast on its last sample, which the input buffer drops as too short. Frame 2
is cut after its second data block by 88 samples without tlast, followed by
the tuser of frame 3's pilot, so the partial block is dropped and frame 2 has
two data blocks instead of four. The second data block of frame 3 has no
tlast on its 288th sample, so it and the block after it are discarded up to
that block's tlast. The expected output holds every other data block in
order, and frame 2's blocks use frame 2's pilot.

``model/tests/test_block.py`` regenerates every case into a temporary
directory and fails if a committed file differs.
