Pahrump-DEMOD specification
===========================

Pahrump-DEMOD turns the ADC samples of one sensing fiber into an unwrapped
optical phase for every range bin of every pulse. Each ``core_clk`` cycle it
takes one word of four 14-bit samples, mixes the beat at a quarter of the
sample rate to baseband, filters and decimates by four, and sums K complex
samples into each range bin. For each bin it forms the pulse-to-pulse
differential phasor, removes a tracked per-bin offset, takes the angle and
adds it into a 32-bit per-bin phase. One beat per bin leaves on an
AXI4-Stream port. The block is one flat hard macro, ``pahrump_demod``, in
IHP SG13G2 at 120 MHz with eight single-port SRAMs.

This document fixes every bit position, timing rule and reset behaviour. The
ports and ring registers are in the interface description. The reference
model (``model/``) implements exactly what is written here.

Notation
--------

All words are two's complement unless marked unsigned. ``rnd(x, s)`` is
division by 2^s rounded half up, ``floor((x + 2^(s-1)) / 2^s)`` for s >= 1
and ``x`` for s = 0. ``satN(x)`` clips x to the N-bit signed range
[-2^(N-1), 2^(N-1) - 1]. Every saturation acts on the rounded result.
Bits are dropped without ``rnd()`` in two places only. One is the
CORDIC's shifts, whose error the guard bits bound. The other is the
dithered step of the offset estimate, whose expected value is exact.

A *word* is one ``core_clk`` cycle with ``adc_valid`` high. Edge E0 is the
``core_clk`` rising edge that samples a word into the ADC port register, and
Ek is the k-th edge after it.

Data path
---------

Mixer and filter
~~~~~~~~~~~~~~~~

``adc_data[14n+13:14n]`` holds sample x[4w+n] of word w, n = 0 earliest.
The mixer multiplies sample m by (-j)^m, so within a word

=====  ===========  ============
n      real part    imaginary part
=====  ===========  ============
0      x            0
1      0            -x
2      -x           0
3      0            x
=====  ===========  ============

The low-pass filter has 12 taps h[0..11], symmetric (h[k] = h[11-k]), fixed
16-bit signed coefficients that sum to 65,536, with exact nulls at fs/4 and
fs/2 so that a DC offset of the ADC and the beat's image cancel after
decimation. The coefficients are

    h[0..5] = -287, -292, 1344, 5524, 11147, 15332

and h[6..11] mirror them. The response is -3 dB at 0.089 fs and at least
50 dB down from 0.275 fs (the highest stopband lobe is -50.03 dB, near
0.329 fs), with exact zeros at fs/4 and fs/2. The odd and the even taps each
sum to 32,768, so I and Q see the same gain. For the pulse word w the filter
output is

    acc_I = sum over odd k of  h[k] * Re(y[4w+3-k])
    acc_Q = sum over even k of h[k] * Im(y[4w+3-k])
    z = (sat16(rnd(acc_I, 14)), sat16(rnd(acc_Q, 14)))

where y is the mixed sample. A full-scale beat gives ``|z|`` of about 16,380.
The taps of one branch sum to 33,926 in magnitude, so ``|z|`` never exceeds
16,963 and the saturation cannot act. The filter history is cleared by an
accepted trigger: samples of words before the trigger word count as zero,
so no bin sees a sample from before its trigger.

The filter spans three words, the current pulse word and the two before it,
so on its own it would allow a gate delay of two words. The minimum gate
delay is nevertheless three words (the ring field holds D - 3). The control
issues the read of a bin's previous word three valid words before the bin
closes, and it cannot issue a read before the trigger is accepted. At K = 1
bin 0 must therefore close on pulse word 3 or later.

Range-bin averager
~~~~~~~~~~~~~~~~~~

The trigger word is pulse word 0. With gate delay D (at least 3), bin count N
(1 to 2,048) and K = 2^k (k = 0 to 3), bin b sums z over pulse words
D + bK to D + bK + K - 1 and closes on the last of them. With bin gain G
(0 to 3) the bin value is

    v = sat16(rnd(sum * 2^G, k))

per component. G = 0 gives the mean, which never saturates.

Differential phasor
~~~~~~~~~~~~~~~~~~~

Each bin stores its previous value as p = sat14(rnd(v, 2)) per component.
The product with the previous pulse is

    P_I = v_I * p_I + v_Q * p_Q
    P_Q = v_Q * p_I - v_I * p_Q

held in 31 bits. Two scaled copies of P are formed.

* d, for the rotation, is normalized every pulse. n is the smaller count of
  redundant sign bits of P_I and P_Q in 31 bits (0 to 30; 30 for a zero
  word). X = P * 2^n, and d = sat16(rnd(X, 15)). The larger component of a
  nonzero d then lies in [2^14, 2^15].
* a, for the offset average, uses the bin's working exponent s_a, given
  below: a = sat16(rnd(P, s_a)).

Offset estimate
~~~~~~~~~~~~~~~

Each bin holds an offset estimate e (16-bit I and Q) and its exponent s
(0 to 15). The pair (e, s) stands for the phasor e * 2^s on the scale of P,
so the estimate averages the differential phasors themselves, with weights
that do not depend on the angle.

Before the update the estimate is aligned to this pulse's product. A bin
can grow faster than the average follows (a change of G, or a bin coming out
of a fade), and without the alignment a would clip and turn the average
toward the clipped angle. With n from the normalization of d:

    s_min = min(15, max(0, 15 - n))
    if s < s_min:  s_a = s_min,  e_a = rnd(e, s_min - s)   (per component)
    otherwise:     s_a = s,      e_a = e
    a = sat16(rnd(P, s_a))

With s_a >= 15 - n the larger component of P / 2^s_a lies in [-2^15, 2^15),
so sat16 only acts on a rounding carry. With gain 2^-g (g = 4 to 10) the
update of each component is then

    diff = a - e_a
    step = (diff + u) >> g        (arithmetic shift, so floor)
    e' = e_a + step

where u is a dither in [0, 2^g). Its expected value makes the expected step
exactly diff / 2^g, so the estimate is an unbiased exponential average with
no dead band. A rounded step would stop e anywhere in a band about 2^g LSB
wide whenever the input alternates (0 and 40 degrees, say), and the unwrap
would integrate the error. The step never carries e past a, so e' needs no
saturation.

The dither comes from a 31-bit linear feedback shift register x with the
polynomial x^31 + x^28 + 1. One step is x = {x[29:0], x[30] ^ x[27]}. A core
reset sets x to 0x2545F491 in release 1.1 and to 1 in release 1.0. For every bin that closes, in any mode, x first advances
by 20 steps, and the update of that bin then uses u_I = x[g-1:0] and
u_Q = x[g+9:10]. The 20 new bits are each the XOR of two older bits, so the
advance is one level of logic. From 1, the register gives too few ones for
a few million steps after the reset, which adds to the phase walk at high g
(see Phase walk below). Release 1.1's reset value removes that excess.

Then e' is renormalized downward, with m the larger of ``|e'_I|`` and
``|e'_Q|``:

* m < 2^13 and s_a > s_min: s' = s_a - 1, e'' = e' * 2;
* otherwise s' = s_a, e'' = e'.

So e stays between 2^13 and 2^15 while the bin's amplitude is steady, and
the exponent only falls when a lower one still holds this pulse's product.
It rises only through the alignment.

On the seeding pulse the estimate is taken from the bin's own differential:
s' = s_min and e'' = a computed with s_a = s_min, with no step and no
renormalization. The priming pulse writes e = 0 and s = 0.

The rotation below uses e as it was stored, before this pulse's alignment
and update.

Rotation and angle
~~~~~~~~~~~~~~~~~~

The rotated phasor is R = d * conj(e), in 33 bits:

    R_I = d_I * e_I + d_Q * e_Q
    R_Q = d_Q * e_I - d_I * e_Q

n_r is the smaller count of redundant sign bits of R_I and R_Q in 33 bits,
Y = R * 2^n_r, and r = sat16(rnd(Y, 17)). A zero R sets the zero flag.

The angle comes from a CORDIC in vectoring mode.

1. Fold: if r_I < 0, negate both components and start the angle at pi.
2. x = r_I * 32 and y = r_Q * 32 in 23 bits. The angle accumulator z has
   24 bits with LSB pi/2^23.
3. For i = 0 to 15, with arithmetic shifts and both updates from the old
   x and y: if y >= 0, x += y >> i, y -= x >> i, z += T[i]; otherwise
   x -= y >> i, y += x >> i, z -= T[i].
   T[i] = round(atan(2^-i) * 2^23 / pi) = 2097152, 1238021, 654136,
   332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326,
   163, 81.
4. The angle is rnd(z, 8) modulo 2^16, a signed 16-bit value with LSB
   pi/32768.

The guard bits set the mean error, which the unwrap integrates on every
pulse. With 3 guard bits in x and y and 4 in z the CORDIC read +0.08 LSB
high on average, mostly from half-up ties of a z that is always even. With 5
and 8 guard bits it reads +0.004 LSB (model, 100,000 random r).

A zero flag gives angle zero. The angle is also zero on the priming and
seeding pulses.

Unwrap and output
~~~~~~~~~~~~~~~~~

Each bin holds a 32-bit phase, 16 bits of turns and 16 of fraction. The new
phase is phase + sign-extended angle, modulo 2^32, and on a priming pulse it
is zero. The beat carries the new phase.

=============  ===========================================
tdata bits     content
=============  ===========================================
[31:0]         new phase of the bin
[42:32]        bin index b
[63:43]        pulse count (21 bits, wraps)
=============  ===========================================

``m_axis_tlast`` is high on bin N - 1. There is no ``tready``.

Accuracy
~~~~~~~~

The figures below come from ``model/figures.py`` and ``model/test_model.py``
on the reference model. Angles are in LSB of pi/32768.

The CORDIC alone, against an exact atan2 of its own input, errs by at most
0.85 LSB, 0.34 LSB rms, over 100,000 random r. Its mean error over random
angles is +0.004 LSB, but r sits near angle zero once the offset is
removed, and there the mean of one operating point lies between -0.033 and
+0.041 LSB (12 points within 0.01 rad of zero). The unwrap integrates that
mean, up to 4e-6 rad per pulse.

The 14-bit p sets the angle error of weak bins, since the arithmetic after
it adds only about 0.4 LSB rms:

==========  =============  ==========================
bin level   ``|v|``        angle error with p, rms
==========  =============  ==========================
0 dB        16,382         0.9 LSB
-10 dB      5,180          2.7 LSB
-20 dB      1,638          8.2 LSB
-30 dB      518            26 LSB
-40 dB      164            82 LSB
==========  =============  ==========================

Phase walk
^^^^^^^^^^

The offset estimate keeps 16 bits, and each dithered step leaves an error
of up to about half an LSB in e that e keeps for about 2^g pulses. The
unwrap integrates the angle of that error, so the phase walks away from an
exact exponential average of the same products. This walk is the largest
error of the block at high g. Removing it needs about g fraction bits in e,
which the 64-bit word does not have, so the system software has to allow
for it.

The table gives the rms walk in radians after 1,000 and after 10,000
tracked pulses from a core reset, for release 1.0. Each figure is
the mean over 10 runs (seeds 1 to 10) of the rms over 32 bins of the
unwrapped phase less a floating-point exponential average of the same
integer products. The average E is seeded with the seeding pulse's
product. Each tracking pulse adds the angle of P conj(E) to the reference
phase, and E then moves by (P - E) 2^-g. Every bin has ``|v|`` = 4,000
and a constant differential phase, uniform in +-0.5 rad per pulse, to
which 1e-6 rad is added on every pulse as a slow drift of the offset. The SNR is ``|v|^2 / (2 sigma^2)``
for complex noise of sigma per component. The figure of one run scatters
by up to 18% (one standard deviation), so the mean of ten is good to about
6%.

======  ============  ============  ============  ============  ============
g       20 dB         30 dB         40 dB         50 dB         no noise
======  ============  ============  ============  ============  ============
4       0.016 / 0.05  0.013 / 0.05  0.008 / 0.03  0.008 / 0.03  0.008 / 0.03
5       0.032 / 0.09  0.026 / 0.07  0.017 / 0.05  0.017 / 0.05  0.016 / 0.05
6       0.095 / 0.25  0.073 / 0.20  0.045 / 0.12  0.047 / 0.12  0.039 / 0.09
7       0.123 / 0.37  0.106 / 0.32  0.061 / 0.19  0.067 / 0.20  0.049 / 0.12
8       0.191 / 0.88  0.169 / 0.76  0.102 / 0.41  0.102 / 0.43  0.059 / 0.17
9       0.309 / 1.38  0.235 / 1.20  0.162 / 0.71  0.142 / 0.61  0.069 / 0.29
10      0.668 / 3.48  0.502 / 2.94  0.342 / 1.66  0.203 / 1.05  0.067 / 0.54
======  ============  ============  ============  ============  ============

Once the pulse count T is well above 2^g, the walk grows about as the
square root of T. It grows with the noise for two reasons. Without noise, diff
repeats from pulse to pulse and many steps come out nearly exact, while
noise spreads diff over the whole dither range. A noisy bin also needs the
next exponent for its product now and then. The alignment lifts e to it,
and e can then stay between 2^13 and 2^14 instead of near 2^15, because
it only falls back when it drops below 2^13. Its quantization is then
relatively up to twice as coarse, which matches the step from 40 dB to
20 dB in the table.

At high g and with few bins per pulse, part of the walk in the table comes
from the dither register rather than from the width of e. In release 1.0 the register is
reset to 1, and it has only two feedback taps, so ones spread through it
slowly. Only 22% of its new bits are ones in steps 256 to 511, 44% in
steps 4,096 to 8,191 and 49.87% in steps 2^20 to 2^21. The shortfall is
uneven. It falls mostly on certain positions of each 20-bit draw (x[19],
x[15], x[11], x[7] and x[3]) and more on some steps than on others. A bin
takes its draw 20N steps after its draw of the previous pulse, and for bin
counts such as 16, 31, 32 and 64 it meets the same short steps pulse after
pulse. At g = 10 with 32 bins, the mean of u_Q = x[19:10] over the first
1,000 pulses lies 25 LSB rms away from 511.5 over the bins (random bits
give 9 LSB), and 105 LSB low in the worst bin. The estimate settles that
far from a, and the unwrap integrates the constant angle that this leaves.

We found the cause by replacing one part of the dither at a time with
independent random numbers. The figures are rms walks in radians after
1,000 / 10,000 pulses, with 32 bins at 40 dB, averaged over 10 runs as
above:

======================================  =============  =============
dither                                  g = 10         g = 7
======================================  =============  =============
register reset to 1 (release 1.0)       0.342 / 1.658  0.061 / 0.192
independent u_I and u_Q                 0.176 / 1.216  0.045 / 0.154
u_Q independent                         0.166 / 1.181  0.052 / 0.167
u_I independent                         0.338 / 1.654  0.059 / 0.189
draws dealt to the bins at random       0.345 / 1.643  0.066 / 0.181
pulses taken in a random order          0.169 / 1.557  0.048 / 0.195
top half of the bits independent        0.174 / 1.215  0.048 / 0.151
bottom half of the bits independent     0.338 / 1.644  0.060 / 0.183
31 steps per bin instead of 20          0.254 / 1.358  0.054 / 0.148
reset to 0x2545F491 (release 1.1)       0.166 / 1.273  0.051 / 0.161
register started at random              0.166 / 1.166  0.043 / 0.167
======================================  =============  =============

So the excess lies in the top bits of u_Q and in the register's start.
Sharing between I and Q plays no part, since u_I and u_Q never share a bit,
and neither do neighbouring bins, since the walk of a bin depends only on
its own draws. Taking the pulses in a random order helps at 1,000 pulses
but not at 10,000, because each bin keeps the same bias in sum, so this is
a bias that lasts for thousands of pulses and not a correlation between
successive pulses. The register's period, 2^31 - 1, is prime and aliases
with no bin count. How much a bin count suffers depends on 20N. At g = 10
after 10,000 pulses, 16 bins walk 2.11 rad against 1.16 with independent
dither, 33 bins 1.17 against 1.12 and 2,048 bins 1.21 against 1.17.

The smallest change that reaches the independent figure is the reset
value of the register, which needs no added logic. Reset to 0x2545F491,
the excess over the independent figure after 10,000 pulses at g = 10
falls from up to 0.95 rad (16 bins) to at most 0.14 rad (64 bins) for
every bin count from 16 to 2,048, which is close to the scatter of a mean
of ten runs. Every run from reset sees the same fixed sequence, so the
runs do not average over the dither, while a random start state per run
gives the independent figure. More steps per bin only pass the short
stretch in fewer pulses, and no slice of consecutive bits of x avoids the
short positions. The stretch still comes once per register period,
2^31 - 1 steps or about 3.4 million pulses of 32 bins, when the register
passes state 1. At g = 10 and 32 bins it then adds about 1.1 rad rms (the
quadrature difference of the first two rows) to a walk that has reached
about 22 rad by that time (1.22 rad scaled by the square root of the
pulse count). Over the rest of the period the draws are balanced. Of the
335 windows of 10,000 pulses of 32 bins in one period, only the first
after state 1 shows a per-bin imbalance of u_Q beyond that of random bits
(1.75 times what independent draws give, against at most 1.37 in the
others).

Release 1.1 resets the register to this value. Its walk, in the layout of
the table above, is:

======  ============  ============  ============  ============  ============
g       20 dB         30 dB         40 dB         50 dB         no noise
======  ============  ============  ============  ============  ============
4       0.013 / 0.04  0.010 / 0.04  0.006 / 0.02  0.007 / 0.02  0.007 / 0.02
5       0.023 / 0.09  0.016 / 0.07  0.012 / 0.04  0.012 / 0.04  0.012 / 0.04
6       0.049 / 0.18  0.040 / 0.15  0.024 / 0.08  0.025 / 0.08  0.020 / 0.07
7       0.106 / 0.33  0.077 / 0.30  0.051 / 0.16  0.053 / 0.17  0.029 / 0.09
8       0.179 / 0.61  0.145 / 0.51  0.094 / 0.31  0.089 / 0.32  0.039 / 0.14
9       0.249 / 1.31  0.200 / 1.22  0.115 / 0.65  0.105 / 0.57  0.043 / 0.23
10      0.343 / 2.68  0.261 / 2.37  0.166 / 1.27  0.111 / 0.85  0.041 / 0.40
======  ============  ============  ============  ============  ============

The model keeps 1 as its default, as release 1.0 does, and takes release
1.1's value as an option, ``Demod(dither_reset=DITHER_RESET_BALANCED)``.
The 1.1 test cases are generated with it.

These figures come from ``model/walk_study.py``, which runs the tracking
path of the model over many bins at once with numpy. The check
``study_path_exact`` in ``model/test_model.py`` holds that path to the
model bit for bit. Every run is seeded and repeats exactly.
``python3 model/walk_study.py table`` gives the table against g and SNR
in about 70 s on four processes (``--dither reset`` for the reset value
above), ``dither`` the dither and bin-count figures in about 180 s, and
``period`` the register's own figures in about 14 s.

Memory words
------------

Lane j (0 to 3) holds the bins with b mod 4 = j at address b div 4, in one
512x64 and one 512x32 SRAM.

===========  ===============
64-bit bits  field
===========  ===============
[13:0]       p_I
[27:14]      p_Q
[43:28]      e_I
[59:44]      e_Q
[63:60]      s
===========  ===============

The 32-bit word holds the phase.

Pulses
------

A trigger is a word with ``adc_trigger`` high. It is accepted when no pulse
is running and the core is out of reset. A pulse runs from its trigger word
until the edge at which the framer samples its last beat. A trigger during a
pulse is ignored and counted in the status. At full valid the minimum
trigger interval is D + N*K + 22 cycles, and a trigger exactly at it is
accepted.

Configuration written over the ring is adopted when the next trigger is
accepted, so a pulse never mixes two configurations.

Each accepted pulse has a mode.

* Priming: the first pulse after a core reset, after a change of D, N or K,
  or after a restart request. It reads no memory, writes p with e = 0 and
  s = 0, writes phase zero and puts out phase zero. The pulse count restarts
  at zero.
* Seeding: the pulse after priming. It seeds (e, s) from the bin's own
  differential, puts out angle zero and keeps the phase.
* Tracking: every later pulse.

Pipeline and latency
--------------------

The arithmetic pipeline advances every cycle, with a valid bit per stage, so a
gap in ``adc_valid`` delays when a bin closes, never how long it takes
afterwards. The latency is 22 cycles for every bin and every K: the bin
closes on the word sampled at E0, and the framer samples its beat at E22.

======  ==============================================================
edge    register loaded
======  ==============================================================
E0      ADC port register
E1-E3   filter products, compression, rounding (z at E3)
E4      bin value v; previous word (p, e, s) from the lane
E5-E7   P = v * conj(p): products, add and sign count, shift and
        rounding (d, a at E7)
E8-E10  R = d * conj(e) in the same three steps, (e'', s'') at E10
E11     quadrant fold
E12-19  CORDIC, two iterations a stage; phase of the bin from the lane at E19
E20     angle rounding and phase add
E21     output register
======  ==============================================================

Memory schedule
---------------

The previous word of bin b is read ahead of its close, counted in valid
words, so that it reaches the data path at E4. It waits in one holding
register beside its lane. The write of the new word is timed from the bin's
close by the bin's own valid bit, so a gap in ``adc_valid`` cannot move a
write away from its data. The phase is read and written at fixed offsets
from the close as well. When a read and a write meet on one macro in one
cycle the read goes first and the write follows one cycle later, a cycle that
is always free because accesses to a lane are at least four cycles apart.

Read after write across pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bin is written once per pulse and read once by the next pulse, so we
have to show that the write always lands before that read. We count edges
from C, the edge E0 of bin 0's closing word in one pulse, and use two
figures of the lane and control RTL:

* W, the write offset. The 64-bit word of a bin is written at the SRAM edge
  E(W) after its close, or at E(W + 1) when a read takes that cycle. The new
  word is registered at E10 and passes the register beside the macro, so
  W is at least 12.
* L_read, the read lead. The next pulse reads bin 0's word at the SRAM edge
  L_read edges before that bin's close, at full valid. A read counted in
  valid words only moves later when ``adc_valid`` drops.

The worst case is one bin at K = 1 with the next trigger exactly at the
minimum interval. The first pulse ends at C + 22, when the framer samples
the beat of bin 0, so the earliest next trigger word is sampled at C + 23,
and its bin 0 closes D words later:

    C' >= C + 23 + D

    read edge = C' - L_read >= C + D + 23 - L_read

    latest write edge = C + W + 1

For more bins or a larger K, C' moves later by (N*K - 1) edges, and gaps
in ``adc_valid`` in either pulse only move C' later too. The read must come
at least one edge after the latest write:

    (C + D + 23 - L_read) - (C + W + 1) >= 1

    L_read < D + 22 - W

The rule allows for the one-cycle deferral, so it holds at every N. At the
smallest gate delay, D = 3, it reads L_read < 25 - W, and the margin in
edges is 25 - W - L_read. With the smallest write offset, W = 12, the lead
must stay below 13.

The control and lane RTL give these figures:

=========================  ================================================
figure                     value
=========================  ================================================
W (64-bit word)            12: ``next_word`` at E10, lane port register at
                           E11, SRAM edge E12 (E13 when deferred)
L_read (64-bit word)       0: the read is issued three valid words ahead,
                           so at full valid the SRAM reads on the close's
                           own E0
margin at D = 3            25 - 12 - 0 = 13 edges
phase word                 W = 22, read at E16 (L_read = -16), margin 19
=========================  ================================================

Note that the read of bin 0 cannot be issued before its trigger is
accepted, so L_read is also bounded by the D + K - 1 words from the
trigger word to bin 0's close. The phase word follows the same rule with
its own W and a negative lead, because it is read after the close (so that
it reaches E19) and written after E20. Its margin is therefore much wider.
Assertions in ``demod_ctrl`` check read after write on every read in
simulation, and the ``gaps`` run of the testbench drives one bin at the
minimum interval and checks its beats bit-exactly.

Clocks and resets
-----------------

``core_clk`` is 120 MHz (8.333 ns) and ``ring_clk`` 25 MHz (40 ns),
asynchronous to each other. ``core_rst_n`` and ``ring_rst_n`` are active low,
assert asynchronously and release through a two-stage synchronizer in their
own domain. Each reset must be held low for at least four ``ring_clk``
periods (160 ns) with both clocks running.

Outside a reset of either domain, ``ring_clk`` may stop at any time and
``core_clk`` between pulses. The block keeps its state and resumes when
the clock returns, and the status bound (Configuration and status
crossing) and the 65 ns between an update and the trigger that adopts it
count from the restart. A clock that stops and restarts must do so
without a high or low phase shorter than the clock's own.

Resets
~~~~~~

Each reset clears its own domain and nothing else. While a domain is in
reset no port in it accepts anything. A trigger is neither accepted nor
counted during a core reset, and ``m_axis_tvalid`` stays low. During a ring
reset ``ring_shift``, ``ring_update`` and ``ring_capture`` are ignored and
``ring_out`` is low.

=====================  ==========================================  ==========================================
effect                 ``core_rst_n`` alone                        ``ring_rst_n`` alone
=====================  ==========================================  ==========================================
cleared                pipeline valid bits, pulse state, word,     ring register, update request,
                       gate and bin counters, pulse count,         ``update_refused``, status mirror,
                       dropped-trigger count, working              ring side of the status handshake
                       configuration (to its defaults), core side
                       of both handshakes, dither register (to
                       its reset value)
kept                   SRAM contents, status snapshot register,    configuration holding register, the whole
                       the whole ring side                         core, including a pulse in progress
running pulse          ends at once, ``m_axis_tvalid`` falls with  continues unchanged
                       the reset and the pulse gets no ``tlast``
afterwards             the next accepted pulse is priming, and an  a pending update not yet adopted is
                       update still pending is adopted with it     withdrawn, unless the core accepts a
                                                                   trigger word sampled at or before the
                                                                   first ``core_clk`` edge after
                                                                   ``ring_rst_n`` falls, when it is
                                                                   adopted whole
=====================  ==========================================  ==========================================

Note that a configuration the core had already adopted goes back to the
defaults with a core reset and has to be written again over the ring,
because the holding register is no longer pending. A core reset less than
one ``ring_clk`` period plus two ``core_clk`` periods after the adopting
trigger can leave the update pending. The first trigger after the reset
then adopts it again, whole, and ``config_pending`` shows which happened.

Each reset must be held low for at least four ``ring_clk`` periods
(160 ns) with both clocks running. Assertion clears the registers at once,
but the far side of each handshake must also see the dropped request and
drop its own acknowledge before the reset side starts a new transfer. A
change is sampled at the first receiving edge after it, passes the second
synchronizer stage at the next, and the acknowledge register follows at the
third. On ``ring_clk`` that is at most 120 ns after the reset asserts, so a
core reset of 160 ns releases at least one ring period after the ring's
acknowledge has fallen, and the core's first new status request is seen as
a new transfer. The ``handshake`` run of the testbench sweeps a reset of
each domain across every cycle of a transfer at this length.

Each reset is released through ``demod_sync`` in its own domain. When
``core_rst_n`` rises between two ``core_clk`` edges, the first and second
rising edges after it clock the synchronizer, and the word sampled at the
third edge is the first that can be an accepted trigger. The ring controls
behave the same way on ``ring_clk``: the first taken are those sampled at
the third ``ring_clk`` edge after ``ring_rst_n`` rises. In ``scan_mode`` the
reset ports drive the internal resets directly.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only two words cross between the clocks, each with a four-phase handshake
through ``demod_sync``.

The configuration goes from the ring to the core:

1. A ring update with nothing pending loads the holding register from ring
   register bits [34:0] and raises the request.
2. The core sees the request. When it next accepts a trigger it copies the
   holding register into its working configuration and raises the
   acknowledge.
3. The ring sees the acknowledge and drops the request.
4. The core sees the request low and drops the acknowledge.

The update stays pending from step 1 until the ring sees the acknowledge
low again, and a second update in that time is refused. The holding
register therefore only changes while the core cannot be copying it.

The status goes the other way. The core loads its status fields into a
snapshot register and raises its own request, the ring copies the snapshot
into its mirror and acknowledges, and the core loads a new snapshot only
after it has seen that acknowledge fall again. The transfers follow each other
without pause, so a change in the core reaches the mirror within one round
trip and the first half of the next. We count a synchronized edge as
acting within four cycles of the receiving clock, one more than the three
edges above to cover the register that loads on it, so a round trip takes
at most 8 ``ring_clk`` plus 8 ``core_clk`` cycles (387 ns) and the whole
bound is about 560 ns, under 16 ``ring_clk`` periods. Around a reset of
either domain the 16 periods count from its release, plus three cycles of
that reset's clock. Until then a capture can show the status from before
the reset, or zero after a ring reset: a ring reset clears the mirror and
the ring side of the status handshake, and the first transfer after it can
carry a snapshot taken before the reset, while a core reset drops the
core's request.

Neither word is ever cleared by the reset of the domain that writes it. A
reset ends a transfer by dropping its request and leaves the word as it
was. The far side either completes its copy of the whole word or sees the
request fall and makes no copy, so a reset of one domain alone never hands
the other a half-changed word. The ring's synchronizer of the
configuration acknowledge is not reset. An update that the core has
already adopted therefore stays pending through a ring reset until the core
drops its acknowledge, and no new update can start under it.

Size and power
--------------

The filter's tap count T is the one parameter that moves size. The plan
started from T = 16 and accepted 12, 20 or 24 taps after the first synthesis
and placement, whichever lands nearest 32,000 placed cells among the counts
that keep the K = 4 ratio within its limit (see below). At 16 taps the first
placement gave 43,329 placed cells, from 38,549 synthesized cells of which
the front end took 7,506. We therefore chose T = 12, the accepted count
nearest 32,000 cells.

A step of four taps is one ADC word of history. In a stand-alone synthesis
of the front end (yosys and ABC against the slow Liberty) 12 taps take 4,627
cells and 16 taps 6,570, so the step saves about 30% of the front end, or
about 2,200 of the flow's 7,506 cells. The placement stayed above the
target, because 12 is the smallest count accepted and other units grew. The filter keeps its three stages at every T, so latency and
throughput do not change.

Tap count and power (DR-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end runs on every word of a pulse at every K, while the
differential, CORDIC and lanes only work once per bin. Its share therefore
decides the K = 4 ratio, which has the least room. These are estimated
shares of full-load standard-cell power (K = 1, 2,048 bins, minimum trigger
interval) at 16 taps, until the first routed power run replaces them:

=============================================  =========  =======  ======
part                                           full load  K = 4    idle
=============================================  =========  =======  ======
front end                                      25%        25%      0%
differential, rotation, CORDIC, lanes          60%        15%      0%
clock tree above the gates, ungated registers  8%         8%       8%
control, ring, leakage                         7%         5%       3%
total                                          100%       53%      11%
limit                                                     55%      15%
=============================================  =========  =======  ======

At 20 taps the front end grows to about 30.8% and the K = 4 ratio breaks
the limit:

    (30.8 + 15 + 8 + 5) / (30.8 + 60 + 8 + 7) = 58.8 / 105.8 = 55.6%

The rule is that T is chosen, among the tap counts that keep K = 4 within
55% of full load, as the one nearest 32,000 placed cells. A count above 16
is only taken after a routed power run has shown its K = 4 ratio.

At 12 taps the front end's share falls with its size. Scaled by the
stand-alone cell counts (4,627 against 6,570) it is about 17.6%, and the
K = 4 ratio becomes

    (17.6 + 15 + 8 + 5) / (17.6 + 60 + 8 + 7) = 45.6 / 92.6 = 49.2%

which keeps 5.8 points below the limit. The routed power run (run 04,
bench activity on the routed netlist with its extracted parasitics, typical
corner) measured:

=========  ================  ==================
workload   standard cells    share of full load
=========  ================  ==================
full load  59.5 mW           100%
K = 4      26.9 mW           45.3%
idle       7.0 mW            11.7%
=========  ================  ==================

Idle is mostly the clock tree above the gates and the ungated registers
(5.4 mW of clock power), which the plan had at 8% of full load. It came out
at 9.1%, and the idle ratio keeps 3.3 points of margin.

Cell count
~~~~~~~~~~

The plan estimated about 28,000 synthesized and 32,000 placed cells at
16 taps. With 12 taps, the smallest count accepted, the design
synthesizes to 39,667 cells, and the planned size is corrected to the
design's own, about 45,000 placed cells. Nothing was padded or cut to move
the count. The differential and offset unit is most of the difference,
because the kit has no full-adder cell for its eight multipliers and every
flop carries a reset pin. The figures below come from ``make cell-census``
on run 06 (synthesized netlist and final database), macros not counted.

================================================  =======  ============  =========
unit                                              planned  synthesized   registers
================================================  =======  ============  =========
front end (``u_frontend``, 12 taps)                 6,500         5,706        390
bin averager (``u_binavg``)                           700           961         71
differential and offset unit (``u_diffrot``)       11,600        20,592      1,109
CORDIC (``u_atan``)                                 5,800         7,296        509
unwrap (``u_unwrap``)                                 400           506        110
lanes (four ``u_lane``)                             2,200         2,228      1,604
control (``u_ctrl``)                                  500         2,035        379
register ring (``u_ring``)                            900           321        146
reset synchronizers and top level                                    22          4
total                                              28,600        39,667      4,322
================================================  =======  ============  =========

The back end removes 2,083 synthesized cells (2,077 of them buffers, when
the floorplan stage strips the synthesis buffering) and adds 7,481:

=====================================================  =====
cells added by the back end                            count
=====================================================  =====
clock tree buffers, dummy loads and delay buffers      1,527
clock trunk and leaf buffers                             157
clock wire buffers and useful-skew buffers                26
hold delay cells                                         581
placement and repair buffers                           4,246
port buffers, scan port buffers                          147
shared tie cells                                         629
antenna diodes                                           168
total                                                  7,481
=====================================================  =====

Scan adds only the 18 buffers on its ports, because every flop is replaced
by a scan flop in place, and the chains are stitched through the flops' own
scan inputs. The fill around the cells holds 80,257 decap cells and 22,810
plain fill cells, which are not counted.
The placed count is therefore 39,667 - 2,083 + 7,481 = 45,065 cells (run
06), against the plan's estimate of 32,000 and the corrected planned size of
about 45,000. The locked ceiling of 64,000 cells guards against gross
errors only.

Floorplan
---------

The core is a rectangle, 1.6 times as wide (east to west) as it is high,
at a starting utilization of 54%:

    core area = (standard-cell area + 919,300 um2) / 0.54

    height = sqrt(core area / 1.6),  width = 1.6 * height

The macro term is the eight SRAMs:

===================================  =====  ================  ==========
macro                                count  size (um)         area (um2)
===================================  =====  ================  ==========
``RM_IHPSG13_1P_512x64_c2_bm_bist``  4      784.48 x 191.34   600,410
``RM_IHPSG13_1P_512x32_c2_bm_bist``  4      416.64 x 191.34   318,880
total                                8                        919,290
===================================  =====  ================  ==========

For example, with 500,000 um2 of standard cells the core is
1,419,300 / 0.54 = 2,628,300 um2, or 2,051 by 1,282 um, and the macros take
35% of it. The first synthesis gives the real cell area, and the figures
below are set from it.

Macro rows
~~~~~~~~~~

The data flow runs west to east along a center band, with the front end
nearest the ADC pins and the output register nearest the framer. The
previous/offset macros line both sides of the band with their pins facing
it, and the phase macros sit at the north and south edges.

===========  =====================================  ===========  ======================
row          macros                                 orientation  pins face
===========  =====================================  ===========  ======================
north edge   phase 0 and 1 (512x32), east half      R0           south, a port channel
north inner  previous/offset 0 and 1 (512x64)       R0           south, the center band
south inner  previous/offset 2 and 3 (512x64)       MX           north, the center band
south edge   phase 2 and 3 (512x32), east half      MX           north, a port channel
===========  =====================================  ===========  ======================

The inner rows start 250 um from the west edge, which leaves a column for
the front end beside the ADC pins. Macros in a row keep 40 um apart, so an
inner row is 250 + 2 x 784.48 + 40 = 1,859 um long and the east column
beside it is the core width less that (192 um in the example). If the core
comes out narrower than 2 x 784.48 + 40 + 430 um, the west and east columns
share what is left in the ratio 250 to 180. A 10 um halo keeps cells off
every macro edge. The
port channels are 60 um high, so the center band is

    band = height - 4 x 191.34 - 2 x 60 = height - 885.4 um

which is 396 um in the example. The phase rows end in line with the inner
rows, so that the phase traffic runs along the port channels and down the
east column into the east end of the band, where the unwrap stage and the
output register sit. Each read-data register is placed in the first rows
of cells facing its macro's pin edge, within 50 um of the pins.

Pins
~~~~

====================================================  ======  ===============================
ports                                                 edge    place
====================================================  ======  ===============================
``core_clk``, ``core_rst_n``, ``adc_*``               west    centered on the center band
``m_axis_*``                                          east    within the center band
``ring_*``, ``scan_*``                                south   west of the south phase row
====================================================  ======  ===============================

The flow writes the pin order, and the LEF carries it.

Clock tree and gating
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge and is buffered along the band to a
root in the middle of the center band, from which the tree spreads north
and south into the macro rows. Every buffer and gate drives at most eight
sinks. Each SRAM clock pin is balanced against its read-data register,
because the read path has the least room (see the budgets below).
``ring_clk`` enters on the south edge and drives only the ring domain.

Register groups (a pipeline stage, a lane port, a counter group) sit behind
one ``sg13g2_slgcp_1`` each, instantiated through ``demod_icg`` and enabled
by the group's valid or load condition. The stage valid bits, the ADC port
register and the synchronizers run ungated, about 130 flops by the plan's
count. The requirement is that at least 90% of flops are gated, and the
plan's count gives over 95%. The valid bits stay ungated on purpose: a
valid flop behind its own gate can load a one and never clear it.

Power grid
~~~~~~~~~~

Standard cells are fed by Metal1 follow-pin rails, joined by stacked vias to
vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins.
Over each SRAM, horizontal Metal5 straps cross the macro's vertical Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps,
and ``VDDARRAY!`` connects to VDD. Nothing of the block is drawn on
TopMetal2, which belongs to the chip grid. The static IR drop must stay
within 3% of 1.2 V, 36 mV, on each rail at the workload's power, fed at
the crossings of an assumed chip TopMetal2 grid.

Timing budgets
--------------

The budgets are taken at the slow corner (1.08 V, 125 C) with the 5% OCV
derate, a setup uncertainty of 3% of the period (0.25 ns on ``core_clk``,
1.2 ns on ``ring_clk``) and a hold uncertainty of 50 ps.

Register to register, with about 0.8 ns for the clock-to-q and setup of a
scan flop (the kit's slow Liberty at moderate slew and load):

    (8.333 - 0.25 - 0.8) / 1.05 = 6.9 ns of logic and wire

This is why a CORDIC stage holds two iterations and not three, since one
iteration takes 2.3 to 2.7 ns.

SRAM read, from the macro's clock-to-data of 6.48 ns:

    6.48 x 1.05 + 0.25 = 7.05 ns,  8.333 - 7.05 = 1.28 ns

The 1.28 ns must cover the wire to the read-data register, its setup and the
skew between the macro clock pin and that register. We place the register
beside the macro with nothing else on the path.

ADC input, with 3.75 ns of input delay:

    8.333 - 3.75 - 0.25 = 4.33 ns to the setup of the ADC port register

Stream output, with 3.3 ns of output delay:

    8.333 - 3.3 - 0.25 = 4.78 ns from the output register's clock to the pin

Ring ports, with 20 ns of input and output delay:

    40 - 20 - 1.2 = 18.8 ns

The scan ports get half the 40 ns shift period. SRAM input hold is up to
1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner, against
about 0.3 ns of clock-to-q from the register beside the macro:

    1.05 + 0.05 - 0.3 = 0.80 ns to add on A_DIN

    0.85 + 0.05 - 0.3 = 0.60 ns to add on A_ADDR

so each SRAM data and address input gets about one delay cell.

Release 1.1 ECO
---------------

Release 1.1 differs from release 1.0 in one value, the reset value of the
dither register ``u_diffrot.dither8``, which goes from 1 to 0x2545F491 (see
Phase walk above). It is made as a functional ECO on 1.0's final layout, so
that the placement, clock tree, pins and every other net stay as they were.
The change is a patch (``eco/dither_reset/dither_reset.patch``) that make
applies to a copy of the RTL and testbench, and a scripted stage
(``eco/dither_reset/eco.tcl``) on 1.0's final database, taken after its
timing ECO rounds and its decaps.

=============================  ==================  ==================
dither register                release 1.0         release 1.1
=============================  ==================  ==================
reset value                    0x00000001          0x2545F491
bits reset to 1                0                   0, 4, 7, 10, 12, 13, 14,
                                                   15, 16, 18, 22, 24, 26, 29
=============================  ==================  ==================

Thirteen register bits (4, 7, 10, 12, 13, 14, 15, 16, 18, 22, 24, 26 and 29)
change from reset-to-0 to reset-to-1. The other seventeen bits and bit 0 keep
their 1.0 behaviour.

The kit has no scan flop with only an asynchronous set. Synthesis builds a
set-to-1 register from ``sg13g2_sdfrbpq_1``, the scan flop with an active-low
reset, which stores the inverse of the register. The inversion sits on the
flop's D and Q sides, and in 1.0's netlist bit 0 is built this way, with both
inversions absorbed into the gates around it. The alternative is
``sg13g2_sdfbbp_1``, which has both ``SET_B`` and ``RESET_B`` and stores the
true value. The two compare as follows.

=================================  ================================  ================================
                                   ``sg13g2_sdfrbpq_1``, inverted    ``sg13g2_sdfbbp_1``
=================================  ================================  ================================
size                               16.80 x 3.78 um (the same cell)   16.80 x 3.78 um
clock to Q (slow, light load)      0.27 ns, plus an inverter         0.48 ns
reset connection                   ``RESET_B`` unchanged             ``SET_B`` on the reset net,
                                                                     ``RESET_B`` tied high
new cells                          two inverters a bit               a tie cell or a tie net
nets routed again                  D and Q nets                      every net of the flop, the
                                                                     clock leaf and reset included
scan chain                         shifts the stored (inverted)      shifts the true value
                                   value
=================================  ================================  ================================

We keep each flop and add the inverters, because that leaves the clock
tree's sinks, the clock leaf wiring, the reset net and the scan connections
exactly as they are, and gives the same structure as synthesis of the 1.1
RTL. Each of the 13 flops gets an ``sg13g2_inv_2`` in front of D and
another behind Q. Each inverter takes the sites of the ``sg13g2_decap_4``
nearest to the flop pin that it serves (2 to 24 um away), which it fills
exactly, so no cell moves and no gap needs new fill. The D and Q nets
of the 13 flops are routed again and the 26 short nets between flop and
inverter are new.

Only those nets, and neighbours in their way, get new wiring. A detailed
route of the whole block would also redraw about 50 clock nets, because 1.0
places its decaps after routing and some sit nearer a clock via than the
tree's non-default spacing allows, although the kit's rules pass them. The
stage therefore routes the changed nets in a session of its own, read from
the edited DEF, in which every other net is held as special wiring with its
segments, vias and the router's patches, and copies only their wiring back
into 1.0's database. Two kinds of neighbour are routed with them. A net
with Metal1 within spacing of a new inverter is routed from the start,
because the router checks no held wire against a placed pin. A held net
named in a violation that the router cannot clear is released for a
further round. Clock nets are never released, and the stage stops if
violations are left after four rounds. The router keeps only the LEF
spacing to special wiring, so in the routing session each held net with
the tree's non-default rule is widened by the rule's extra spacing, and new
wires keep 1.0's clock spacing.

The scan chains keep their order. The chain's link from a changed flop to
the next scan input stays on the flop's own Q pin, ahead of the new
inverter, so the chains shift exactly the bits that they shifted in 1.0.
What changes is the meaning of 13 chain positions. A 1 shifted into one of
them now loads a 0 into the register, as bit 0 already did in 1.0, so test
patterns for 1.1 must come from 1.1's netlist. The clock gate and the clock
of ``dither8`` are untouched. The register stays on the ungated clock with
its enable, and its ``RESET_B`` pins stay on the same reset net, which in
``scan_mode`` comes straight from ``core_rst_n``. A core reset now loads
0x2545F491 in both modes.

The touched paths have room. Before the change the slow-corner setup slack
through the Q pins of the 13 flops is 2.43 to 7.09 ns and to their D pins
4.97 to 6.82 ns, and the fast-corner hold slack is 0.14 ns or more
through Q and 0.24 ns or more at D. The Q-side inverter adds delay only on
the functional paths. The scan link from each changed flop gets faster,
because its Q now drives only the inverter and the next scan input, which
takes some of its hold slack. One inverter delay fits in these margins, so
the stage repairs nothing and stops if timing misses.

After the ECO the block has 45,091 placed cells, 26 more than 1.0, and
26 decap cells fewer. The figures of both releases are in
``runs/08_dither_route.rst``, and the first ECO run, which routed the
whole block, is in ``runs/07_dither_eco.rst``.

Release 1.2 power recovery
--------------------------

Release 1.2 implements 1.1's RTL again, for lower power, as a drop-in
replacement for 1.1. The function, the testbench and its cases are 1.1's,
and the chip keeps the block's outline, pins, pin order and TopMetal1
supply straps. Everything inside the core is placed, clocked and routed
again in a flow variant of its own (``flow/power``). The aim is a
full-load standard-cell power at least 10% below 1.1's, at most 53.6 mW at
the typical corner by ``make check-power``, with every target above still
met.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown-dither`` takes 1.1's routed netlist and SPEF with the
activity of the bench windows that ``make check-power`` uses, and gives the
power of every cell by group, unit and kind. Register power is split into
what the clock pin draws with every other pin held (the register clock pins)
and the rest. The clock network is every buffer, inverter and gate that a
clock port reaches, and a cell counts below the gates when a clock gate lies
between it and the port.

==========================================  =========  =======  ======
1.1, standard cells (mW)                    full load  K = 4    idle
==========================================  =========  =======  ======
clock network above the gates               5.27       5.27     5.27
clock gates                                 0.54       0.34     0.15
clock network below the gates               17.37      6.50     0.02
register clock pins                         13.99      6.09     1.12
register internal and output switching      7.03       2.70     0.22
combinational logic                         15.31      6.04     0.19
fill and decap (leakage)                    0.06       0.06     0.06
total                                       59.57      26.99    7.03
==========================================  =========  =======  ======

The clock network takes 23.2 mW of the 59.6, and the part below the gates is
the largest single group. By kind, the tree's 1,377 buffers take 19.9 mW
and its 105 delay buffers 2.1 mW, while the 3,911 buffers that placement
added take 3.3 mW and the 581 hold cells 0.3 mW. The differential unit
alone draws 7.1 mW in the tree below its gates. Idle is mostly the network
above the gates (5.3 of 7.0 mW), which runs whatever the load.

Two causes stand out in the tree. First, every buffer that the tree
builder placed is ``sg13g2_buf_16`` (1,194 tree and 105 delay buffers). It
uses the root buffer for every branch and leaf of the H-tree that it builds
below each gate, so 1,106 buffers that each drive at most eight pins over a
few hundred um draw 14.4 uW apiece at full load.
Second, the gates do not sit with their registers. In a fresh placement of
1.2's netlist the placer put clock gates up to 600 um from the middle of
their registers, and one gate's registers spread over up to 1,300 um (a
pipeline stage across the eight multipliers, or a lane's word registers
along its SRAM). Such a gate gets a deep tree, and the builder delays every
other branch to match it: with 1.0's tree settings on that placement the
port registers were clocked at 3.34 ns at the slow corner, against 2.59 ns
in 1.1, and 154 delay buffers were needed.

Changes
~~~~~~~

Each change below was judged after the clock tree, with parasitics
estimated from placement, against 1.1's own database at the same stage.
The final comparison simulates each database's own netlist over the bench
windows (``checks/power_ratios.py --placement``), because synthesis
renumbered the differential unit's gates and another netlist's activity
does not fit them (PR-11). While the settings were tried, the estimate
reused 1.1's activity by instance name (``checks/stage_power.py``), which
reads the clock network right and the differential unit's logic about
1.7 mW high. The figures are estimates at that stage, and the routed ones
are in the run record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - no.
     - change
     - cause
     - expected effect
   * - P1
     - the tree builder's root, branch and leaf buffers ``sg13g2_buf_8``
       (``flow/power/clock_tree.tcl``)
     - oversized branch buffers
     - clock network from 22.2 to 12 mW at full load
   * - P2
     - a gate whose registers span over 400 um gets a copy for each
       400 um, with the same enable, and every gate moves to the mean
       place of its registers (``flow/power/clock_gates.tcl``)
     - deep trees below far or wide gates, and the delay buffers that
       balance them
     - port registers back at 1.1's clock arrival within 40 ps
   * - P3
     - global placement starts from 1.0's cell positions
       (``flow/power/seed_placement.tcl``)
     - a fresh placement of the same logic missed the CORDIC's first
       stage by 0.9 ns at the tree
     - setup at the tree from -0.93 to -0.11 ns

With the reused activity, 1.0's tree settings on a fresh 1.2 placement gave
60.4 mW at the tree stage, P1 50.4 mW, and P1 with P2 49.5 mW, with the port
registers at 2.57 ns (slow) and 1.22 ns (fast) against 1.1's 2.59 and
1.27 ns. With all three changes, and each netlist simulated on its own:

===========================  ===========  ===========
at the tree stage            1.1          1.2
===========================  ===========  ===========
full load, standard cells    56.8 mW      48.2 mW
clock network                20.4 mW      11.8 mW
K = 4 / full load            45.0%        43.9%
idle / full load             11.0%        8.8%
setup, slow corner           -0.012 ns    -0.105 ns
port registers, slow / fast  2.59 / 1.27  2.62 / 1.24
===========================  ===========  ===========

P2 adds 50 gates, which draw about 0.2 mW at full load. The clock slew
limit of 150 ps at typical is checked by the sign-off command's clocks
check.

Some candidates were judged and left out. The register clock pins (14.0
mW) are set by the 4,322 flops and the gating of the RTL, which 1.2 keeps.
Synthesis is 1.1's, because the synthesized logic (11.3 mW) is not where
the power goes, and equal settings let both releases be proved against one
netlist. The placement buffers (3.3 mW) carry the timing across the macro
rows and the hold cells draw 0.3 mW, so neither is worth a closure risk.
Sizing down cells on paths with slack after closure is kept in reserve, for
the case that the routed figure misses the aim.

Boundary timing
~~~~~~~~~~~~~~~

The chip times the block from its models, which carry the clock insertion
delay to the port registers. The tree of 1.2 is therefore held to 1.1's:
the port registers' clock arrival is compared at each stage
(``port_register_arrival_*`` in the stage figures), and ``make
check-models-power`` compares 1.2's slow and fast models with 1.1's at every
pin and fails where 1.2 is worse by more than 0.020 ns. The supply pins of
the LEF are compared with 1.1's too, because the sign-off command's frozen
pins leave supply pins out.

Holding the mean arrival is not enough. Each port register has its own
arrival in 1.1 (0.48 ns apart at the slow corner), and 1.2's
``sg13g2_buf_8`` branches have a higher slow-to-fast ratio than 1.1's
``sg13g2_buf_16`` ones, so no added or removed delay puts most port
registers within 0.020 ns of 1.1's at both corners. 1.2's models fail the
comparison in 424 arcs (run 09). The next build copies 1.1's clock paths
to the port registers (251 cells) and hangs 1.2's trees below them. That
costs about 2.6 mW at full load at the tree stage, and it matched every
port register at that stage, but the copied nets must also be wired as in
1.1 before the arcs hold after routing (``runs/09_power_recovery.rst``).

Goals
~~~~~

The sign-off configuration (``signoff/pahrump_demod_power.toml``) holds
1.2's outline, ports, pins and pin order to 1.1's final database and proves
the final netlist against 1.1's synthesized netlist and the RTL. Its goals
follow the plan. The workload power of the sign-off command includes the
SRAMs, whose power does not move, so the goal is on the rest:

================================  ==========  ==================================
figure                            1.1         1.2 goal
================================  ==========  ==================================
power_mw - macro_power_mw         46.215 mW   at most 41.593 mW (0.9 times 1.1)
clock_power_mw                    18.745 mW   at most 13.1 mW (0.7 times 1.1)
================================  ==========  ==================================

The full-load figure of ``make check-power`` is held to 53.6 mW by the
project, and a miss stands as an own pending row with its figure.
