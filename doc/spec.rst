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

The low-pass filter has 16 taps h[0..15], symmetric (h[k] = h[15-k]), fixed
16-bit signed coefficients that sum to 65,536, with exact nulls at fs/4 and
fs/2 so that a DC offset of the ADC and the beat's image cancel after
decimation. The coefficients are

    h[0..7] = -28, -366, -880, -722, 1373, 5944, 11686, 15761

and h[8..15] mirror them. The response is -3 dB at 0.1 fs and at least
56 dB down from 0.275 fs, with exact zeros at fs/4 and fs/2. The odd and the
even taps each sum to 32,768, so I and Q see the same gain. For the pulse
word w the filter output is

    acc_I = sum over odd k of  h[k] * Re(y[4w+3-k])
    acc_Q = sum over even k of h[k] * Im(y[4w+3-k])
    z = (sat16(rnd(acc_I, 14)), sat16(rnd(acc_Q, 14)))

where y is the mixed sample. A full-scale beat gives |z| of about 16,380. The
filter history is cleared by an accepted trigger: samples of words before the
trigger word count as zero, so no bin sees a sample from before its trigger.
The filter spans four words, so the gate delay is at least three words.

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
* a, for the offset average, uses the bin's stored exponent s (0 to 15):
  a = sat16(rnd(P, s)).

Offset estimate
~~~~~~~~~~~~~~~

Each bin holds an offset estimate e (16-bit I and Q) and its exponent s.
The pair (e, s) stands for the phasor e * 2^s on the scale of P, so the
estimate averages the differential phasors themselves, with weights that do
not depend on the angle. With gain 2^-g (g = 4 to 10) the update of each
component is

    diff = a - e
    step = rnd(diff, g)
    if step = 0 and diff != 0: step = sign(diff)
    e' = e + step

The one-LSB step removes the dead band, so a constant input is reached
exactly. Then e' is renormalized, with m the larger of |e'_I| and |e'_Q|:

* m >= 2^14 and s < 15: s' = s + 1, e'' = rnd(e', 1);
* m < 2^12 and s > 0: s' = s - 1, e'' = e' * 2;
* otherwise s' = s, e'' = e'.

On the seeding pulse the estimate is taken from the bin's own differential:
s_seed = min(15, max(0, 16 - n)), and e' = a computed with s_seed, followed
by the same renormalization.

Rotation and angle
~~~~~~~~~~~~~~~~~~

The rotated phasor is R = d * conj(e), in 33 bits:

    R_I = d_I * e_I + d_Q * e_Q
    R_Q = d_Q * e_I - d_I * e_Q

n_r is the smaller count of redundant sign bits of R_I and R_Q in 33 bits,
Y = R * 2^n_r, and r = sat16(rnd(Y, 17)). A zero R sets the zero flag.

The angle comes from a CORDIC in vectoring mode.

1. Fold: if r_I < 0, negate both components and start the angle at pi.
2. x = r_I * 8 and y = r_Q * 8 in 21 bits. The angle accumulator z has
   20 bits with LSB pi/2^19.
3. For i = 0 to 15, with arithmetic shifts and both updates from the old
   x and y: if y >= 0, x += y >> i, y -= x >> i, z += T[i]; otherwise
   x -= y >> i, y += x >> i, z -= T[i].
   T[i] = round(atan(2^-i) * 2^19 / pi) = 131072, 77376, 40884, 20753,
   10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
4. The angle is rnd(z, 4) modulo 2^16, a signed 16-bit value with LSB
   pi/32768.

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

Memory words
------------

Lane j (0 to 3) holds the bins with b mod 4 = j at address b div 4, in one
512x64 and one 512x32 SRAM.

==========  ===============
64-bit bits  field
==========  ===============
[13:0]      p_I
[27:14]     p_Q
[43:28]     e_I
[59:44]     e_Q
[63:60]     s
==========  ===============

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

=====  ==============================================
edge   register loaded
=====  ==============================================
E0     ADC port register
E1-E3  filter products, compression, rounding (z at E3)
E4     bin value v; previous word (p, e, s) from the lane
E5-E7  P = v * conj(p): products, add and sign count, shift and
       rounding (d, a at E7)
E8-E10 R = d * conj(e) in the same three steps, (e'', s'') at E10
E11    quadrant fold
E12-19 CORDIC, two iterations a stage; phase of the bin from the lane at E19
E20    angle rounding and phase add
E21    output register
=====  ==============================================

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

Clocks and resets
-----------------

``core_clk`` is 120 MHz (8.333 ns) and ``ring_clk`` 25 MHz (40 ns),
asynchronous to each other. ``core_rst_n`` and ``ring_rst_n`` are active low,
assert asynchronously and release through a two-stage synchronizer in their
own domain. Each reset must be held low for at least four ``ring_clk``
periods (160 ns) with both clocks running.
