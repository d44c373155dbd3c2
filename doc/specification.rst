Nopal-FDE specification
=======================

Nopal-FDE is the frequency-domain equalizer and iterative detector of an
airborne telemetry modem for SOQPSK-TG. It takes the front end's samples at two
samples per symbol, removes the cyclic prefix of each 128-symbol block,
transforms the block, equalizes it against a channel estimate made once per
frame from the pilot block, and detects it in two passes of a max-log SISO
detector with soft interference cancellation between the passes. The LLRs of
the second pass go to the LDPC decoder. The block is one flat level,
``nopal_fde``, in IHP SG13G2 at 150 MHz (6.667 ns) from release 1.6, and
at 133 MHz (7.5 ns) up to release 1.5. At one block of 128 symbols per
2,400 cycles it carries 8.0 Msymbol/s at 150 MHz. The canceller and the
detector sit in a region on the switched rail VDD_IT. With that rail off, the
block sends the equalizer's symbol-by-symbol decisions instead.

The reference model in ``model/`` is part of this specification. Where this
text and the model disagree on an arithmetic detail, the model is right and the
text is corrected. Framing and everything seen at the ports follow the
interface document.


Block format
------------

A frame is one pilot block followed by K data blocks, with K in the
``FRAME_BLOCKS`` register. On the input stream a block is 288 complex samples: a
32-sample prefix (16 symbols) and 256 samples (128 symbols). ``s_axis_tuser``
marks the first sample of a frame, which is the first prefix sample of the
pilot block, and ``s_axis_tlast`` marks the last sample of every block. Each
sample carries I in ``tdata[11:0]`` and Q in ``tdata[23:12]``, both signed.

The transmitter sends 144 bits per block: the block's 128 bits preceded by a
copy of its last 16 bits. The modulated signal is continuous across blocks.
Because the pulses are shorter than the prefix, the 256 samples that remain
after prefix removal are a cyclic convolution of the block's pseudo-symbols
with the pulses, provided the front end aligns its timing so that the window
of 256 samples starts with the block's first symbol. The model does this by
delaying the modulated signal by 10 samples, the delay of its pulses.


Signal model
------------

Bits and pseudo-symbols
~~~~~~~~~~~~~~~~~~~~~~~

Bit d(m) of symbol m maps to a(m) = 1 - 2 d(m). The SOQPSK precoder gives the
ternary symbol

    alpha(m) = (-1)^(m+1) a(m-1) (a(m) - a(m-2)) / 2

and the phase advances by pi/2 alpha(m) each symbol. With the initial phase of
the model, the phase state is an offset QPSK point:

    rho0(m) = (a_even(m) + j a_odd(m)) / sqrt(2)

where a_even(m) is the most recent even-indexed bit up to m (a(m) or a(m-1))
and a_odd(m) the most recent odd-indexed one. rho0 is the pseudo-symbol of the
first Laurent component. The second, rho1(m), is nonzero only where alpha(m) is
nonzero and depends on a(m), a(m-1) and a(m-2); the model defines it. Symbol
indices inside a block are cyclic modulo 128.

Received spectrum
~~~~~~~~~~~~~~~~~

With L Laurent components (``NUM_COMPONENTS``, built as 1, supported 1 and 2),
the 256-point spectrum of a block is modelled as

    Y(f) = H(f) sum_k Pk(f) Bk(f mod 128) + N(f),   f = 0..255

where Bk is the 128-point DFT of rho_k, Pk the spectrum of component k's pulse
at two samples per symbol (a constant table), H the channel and
Gk(f) = H(f) Pk(f) the channel of component k. Bins f' and f'+128 observe the
same Bk(f'), so the equalizer works on bin pairs.

Estimation and weights
~~~~~~~~~~~~~~~~~~~~~~

Once at initialization the block computes the reciprocal of the pilot's
modelled spectrum, Rp(f) = conj(Xp(f)) / (|Xp(f)|^2 + delta), with
Xp(f) = sum_k Pk(f) Bpk(f mod 128), from the pilot bit pattern in the
``PILOT_BITS`` registers. Per frame the pilot gives H(f) = Yp(f) Rp(f).

For each bin pair the weights are the MMSE solution over the pair. With G the
2 x L matrix of the pair's channels (rows f' and f'+128, one column per
component), W = G^H (G G^H + sigma^2 I)^-1. For L = 1 this is
W0(f) = conj(G0(f)) / D(f'), with the common denominator
D(f') = |G0(f')|^2 + |G0(f'+128)|^2 + sigma^2. For L = 2 the same solution is
formed from det(G) with one reciprocal per pair, as the estimator's unit
section derives. The block is built with L = 1, because two components take
105,963 cells against 56,327 for one (synth-6 gives both counts).

The own-symbol gain is mu_k = (1/128) sum over f = 0..255 of Wk(f) Gk(f), the
centre tap of component k's folded response in the scale of the inverse
transform. A new mu_k takes effect when the frame's weight sweep has finished.

Per data block
~~~~~~~~~~~~~~

1. Forward 256-point transform of the block's 256 samples gives Y.
2. Pass 1: for each pair, Ak(f') = Wk(f') Y(f') + Wk(f'+128) Y(f'+128), and an
   inverse 128-point transform per component gives ak(m).
3. Detector pass 1 gives LLRs and the soft means of the pseudo-symbols.
4. A forward 128-point transform of the soft means gives their spectra S_k(f').
5. Pass 2: the residual R(f) = Y(f) - sum_k Gk(f) S_k(f mod 128) replaces Y in
   step 2, and the detector's front end adds mu_k times the soft mean back.
6. Detector pass 2 gives the LLRs that are sent.

LLRs are ln(P(d = 0) / P(d = 1)), so the sign bit of an output word is the
hard decision on d.


Boundary formats
----------------

Every value that crosses a unit boundary or is stored in an SRAM has the format
below. Complex words hold the real part in the low half.

=====================  ==================  ============================================
Quantity               Parts               Scale
=====================  ==================  ============================================
input sample           12-bit signed       as received
engine word            16-bit signed       input sample shifted left by 4
Y(f), rxspec           16-bit signed       engine output of the 256-point transform
H(f), Rp(f), chest     16-bit signed       see the estimator's unit section
Wk(f), weights         16-bit signed       see the estimator's unit section
Gk(f), channel bus     14-bit signed       64 times Y per unit of Bk
S_k(f'), smspec        14-bit signed       engine output, saturated to 14 bits
interference bus       14-bit signed       same scale as Y
ak(m), detin           14-bit signed       engine output, saturated; 256 per unit
soft means, smean      8-bit signed        127 per unit
mu_k                   16-bit unsigned     16384 per unit
LLR, llr               16-bit signed       1/16 nat at the ``LLR_SCALE`` of the region section
forward metrics        12-bit modulo       four per step
=====================  ==================  ============================================

On the soft-mean bus each 8-bit part is sign-extended to 14 bits, and the
engine's input register shifts it left by 6.


The engine
----------

The engine is a 256-point single-path delay-feedback pipeline in radix 2^2,
with one complex word in and one out every cycle. Its stage delays are 128,
64, 32, 16, 8, 4, 2 and 1 words; the first two are the two-port SRAMs fftdl0
and fftdl1 and the rest are flops. Every stage divides by two with rounding, so
no stage overflows and a 256-point transform is scaled by 1/256 and a 128-point
one by 1/128. The forward and inverse directions differ only in the sign of the
twiddle phase.

The pipeline shifts every cycle whether or not a transform is in it. A
transform enters as 256 consecutive words starting with a first mark, and its
256 outputs leave as consecutive words in bit-reversed order, a fixed latency
later. Transforms may follow each other with no gap. Each transform carries a
4-bit tag through the pipeline; bits 1:0 name the source and select the mode,
bits 3:2 come from the equalizer (pass 2, symbol-by-symbol).

=========  ====================  ==========================================
Source     Mode                  Use
=========  ====================  ==========================================
rx         forward, 256-point    received transform; output to rxspec
eq         inverse, two-comp.    pass sweeps; output to detin or decisions
sm         forward, two-comp.    soft-mean spectra; output to smspec
pilot      forward, two-comp.    pilot pseudo-symbols at initialization
=========  ====================  ==========================================

In the two-component mode the input interleaves two 128-point sequences
(component 0 at even input positions), stages 1 to 7 use the twiddle index
with its least significant bit cleared, and stage 8 is bypassed. Output n then
holds component n mod 2 at bin bitrev7(n div 2), so each output pair is one
memory word. In the 256-point mode output n holds bin bitrev8(n), so bins f'
and f'+128 are outputs 2 i and 2 i + 1 with f' = bitrev7(i).

The engine also sends its output to the region on the engine-out bus, one
pair per word, saturated to 14-bit parts, for the eq (iterative) and sm
sources.


Memories
--------

All memories are 256 words and all addressing is by the engine's output order,
so every reordering is an address pattern. Address i of rxspec, chest and
weights holds bins (bitrev7(i div 2) + 128 (i mod 2)). A pass sweep that
processes bin pairs in natural order f' = 0..127 reads addresses 2 bitrev7(f')
and 2 bitrev7(f') + 1.

========  ======================  =======  ======  =================================================
Name      Macro                   Domain   Word    Content
========  ======================  =======  ======  =================================================
in0, in1  1P_256x32               AO       32      one sample: I in 11:0, Q in 23:12, 31:24 zero
rxspec    1P_256x32               AO       32      Y(f); decisions of a symbol-by-symbol block
fftdl0    2P_256x32               AO       32      engine stage delay of 128 words
fftdl1    2P_256x32               AO       32      engine stage delay of 64 words
chest     1P_256x64               AO       64      H(f) in 31:0, Rp(f) in 63:32, written by mask
weights   1P_256x64               AO       64      W0(f) in 31:0, W1(f) in 63:32
detin     1P_256x64               SW       64      a0 in 31:0, a1 in 63:32; pass 1 at 0..127, pass 2 at 128..255
fwdmet    1P_256x48               SW       48      four 12-bit forward metrics per step
llr       1P_256x16               SW       16      LLRs of pass 2, two halves by block parity
smean     1P_256x32               SW       32      soft means of rho0 in 15:0 and rho1 in 31:16
smspec    1P_256x64               SW       64      S_0 in 31:0, S_1 in 63:32
========  ======================  =======  ======  =================================================

Macro names are RM_IHPSG13_ followed by the short name and _c2_bm_bist. Every
read is captured by flops at the macro's pins with no logic in between. Bit
masks are all ones except on chest. BIST inputs are tied inactive and A_DLY and
B_DLY are tied to 1.

detin address i of a half holds symbol bitrev7(i). smean and fwdmet are
addressed by symbol m. llr is addressed by symbol within its half.


Size
----

The plan estimated 33,000 standard cells, 22,000 always-on and 11,000
switched, from lower bounds per unit. The switched region is within its
estimate, but the always-on side is twice its estimate. Its planned size is
corrected below to the netlist of synth-6 (RTL of release 1.1), whose
always-on area, with every register counted at its scan flop's area, is
771,889 um2.

=======================  =======  =======  =========  =========================================================
Part                     Plan     synth-6  Corrected  Cause of the difference
                         (cells)  (cells)  plan
=======================  =======  =======  =========  =========================================================
engine (``u_fft``)       13,200   20,524   20,500     Each complex multiplier is about 4,200 cells with its 212
                                                      flops (planned 2,300 to 3,000), because the kit has no
                                                      adder cell, and the flop delay lines are 2,016 flops.
estimator (``u_est``)    3,600    14,638   14,600     The sweep forms a pair every four cycles, which keeps
                                                      products worth six 16 by 16 multipliers busy, beside a
                                                      pipelined reciprocal and 1,510 registers.
equalizer (``u_eq``)     6,000    6,098    6,100      On its estimate.
input, output, control   none     4,882    4,900      Not planned by unit (``u_in``, ``u_out``, ``u_regs``,
                                                      ``u_seq``, ``u_iso``).
always-on                22,000   46,142   46,100
switched (``u_it``)      11,000   10,185   11,000     Within the estimate.
whole block              33,000   56,327   57,100
=======================  =======  =======  =========  =========================================================

The plan's figures for the engine, estimator and equalizer are its lower
bounds at two components, and its totals those at one. The floorplan is sized
from the netlist, not from these figures. The netlist of release 1.6
(synth-8) has 48,144 always-on and 9,941 switched cells (58,085), with 2.4%
more cell area than release 1.5's (``runs/synth-8.rst``).


Units and their interfaces
--------------------------

The unit sections that follow give each unit's function, pipeline and
latency. Between units, data moves as valid-qualified streams with a first
mark; the four region buses and the LLR bus start and end at registers at
the crossing gateway, with only a clamp between.

Pass sweeps
~~~~~~~~~~~

In pass 1 the equalizer reads Y and W for one bin pair every two cycles and
feeds the engine A0(f') then A1(f') (zero for L = 1), 256 consecutive words.

In pass 2 the estimator streams G0 and G1 on the channel bus, one bin per
cycle in the order f', f'+128 for f' = 0..127. The canceller reads smspec at
bitrev7(f') when bin f' arrives and returns one interference word for each
pair, I(f') in 27:0 and I(f'+128) in 55:28, on the interference bus every two
cycles. The equalizer processes a pair when its interference word arrives, so
the data paces the sweep and no unit needs another's latency.

Soft-mean transform
~~~~~~~~~~~~~~~~~~~

The region reads smean for m = 0..127 and sends rho0 and rho1 soft means of
symbol m as one soft-mean bus word every two cycles. The engine's sm port
expands each word into two consecutive inputs.

LLR drain
~~~~~~~~~

After detector pass 2 the region reads the llr half in symbol order and sends
it on the LLR bus with a last mark on symbol 127, while ``llr_ready`` from the
output stage is high. ``llr_ready`` falls when the output FIFO has fewer free
places than the round trip, so no word is lost. Decisions of a
symbol-by-symbol block come from rxspec to the output stage the same way.

Decision range
~~~~~~~~~~~~~~

A decision is the sum of two equalized parts (``decision_sum`` in
``nopal_eq``) saturated to 16 bits. A unit pseudo-symbol leaves the inverse
transform at 256 per part, so the sum reaches -32,768 only for a block whose
equalized bins add up in phase at one symbol. The weights of a bin pair are
at most 2^23 / sigma in magnitude, with sigma^2 the value that ``SIGMA2``
encodes, and a block of 12-bit samples then gives a sum of at most
sqrt(2) 2^23 / sigma. A decision can therefore saturate only with a
``SIGMA2`` value below 131,072 (2^17), as after a weak pilot for which
software has set a small ``SIGMA2``.

From release 1.3 a decision of -32,768 leaves as -32,767, so that the output
stays in the decoder's range. Bit 0 is set at the D input of ``dec_data``,
after the hold:

    next = fifo_pop ? fifo_data[fifo_read][15:0] : dec_data
    dec_data <= {next[15:1], next[0] | (next == 16'h8000)}

Release 1.3 wired this in metal on the base layers of release 1.2, and from
release 1.4 it is part of the RTL at the same register stage. The path from
``m_axis_tready`` (``dec_ready`` is a register in ``nopal_out``), the path
from the register to the port and the rxspec read path do not pass it.


.. include:: units/model.rst

.. include:: units/schedule.rst

.. include:: units/fft.rst

.. include:: units/est_eq.rst

.. include:: units/region.rst

.. include:: units/control.rst

.. include:: floorplan.rst

.. include:: scan.rst

.. include:: clocks.rst
