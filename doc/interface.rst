Pahrump-DEMOD interface
=======================

``pahrump_demod`` has three interfaces. ADC words come in from the west on
``core_clk``, one beat per range bin leaves to the framer on an
AXI4-Stream port on the east, and a daisy-chained register ring on its own
``ring_clk`` carries the configuration in and the status out. The arithmetic
behind the beats and the internal timing are in the specification. This
document gives what can be seen at the ports, and is meant to be enough to
write a testbench from.

Ports
-----

===================  =====  =====  ==========  ==========================================================
port                 dir    width  clock       description
===================  =====  =====  ==========  ==========================================================
``core_clk``         in     1                  core clock, 120 MHz
``core_rst_n``       in     1      async       core reset, active low
``adc_data``         in     56     core_clk    four 14-bit samples, sample n in [14n+13:14n], n = 0 earliest
``adc_valid``        in     1      core_clk    the word on ``adc_data`` is valid
``adc_trigger``      in     1      core_clk    pulse launch, taken only together with ``adc_valid``
``m_axis_tdata``     out    64     core_clk    beat data (see below)
``m_axis_tvalid``    out    1      core_clk    beat valid, no ``tready``
``m_axis_tlast``     out    1      core_clk    last bin of the pulse
``ring_clk``         in     1                  ring clock, 25 MHz, asynchronous to ``core_clk``
``ring_rst_n``       in     1      async       ring reset, active low
``ring_in``          in     1      ring_clk    serial data from the previous block of the ring
``ring_shift``       in     1      ring_clk    shift the ring register one place
``ring_update``      in     1      ring_clk    copy ring register bits [34:0] to the configuration
``ring_capture``     in     1      ring_clk    load the status word into the ring register
``ring_out``         out    1      ring_clk    serial data to the next block, ring register bit 0
``scan_mode``        in     1      static      test mode, low in functional use
``scan_en``          in     1      scan        scan shift enable
``scan_in``          in     9      scan        chain inputs, [7:0] on ``core_clk``, [8] on ``ring_clk``
``scan_out``         out    9      scan        chain outputs, in the same order
===================  =====  =====  ==========  ==========================================================

Every input is sampled on the rising edge of its clock. In the RTL
``scan_out`` is tied low, and the chains are stitched during placement.

ADC input
---------

A *word* is a ``core_clk`` cycle with ``adc_valid`` high. Sample n of the
word sits in ``adc_data[14n+13:14n]``, two's complement, with n = 0 the
earliest in time. A trigger is a word with ``adc_trigger`` high, so
``adc_trigger`` in a cycle with ``adc_valid`` low is ignored and not
counted.

A trigger is accepted when no pulse is running and the core is out of
reset. The accepted trigger word is pulse word 0. After a gate delay of D
words, each of the N bins sums K words, and the pulse runs until the edge
at which the framer samples the beat of bin N - 1. At full valid the
minimum trigger interval is D + N*K + 22 cycles.

Output stream
-------------

Each bin of each pulse gives exactly one beat, in bin order, with
``m_axis_tvalid`` high for one cycle. There is no ``tready``, so the framer
must take every beat as it comes.

=============  =====================================================
tdata bits     content
=============  =====================================================
[31:0]         unwrapped phase of the bin, 16 bits of turns and 16 of
               fraction (LSB 2*pi / 65,536 rad)
[42:32]        bin index b, 0 to N - 1
[63:43]        pulse count, 21 bits, wraps, 0 on the priming pulse
=============  =====================================================

``m_axis_tlast`` is high with the beat of bin N - 1 and low in every other
cycle. ``m_axis_tvalid`` is low between pulses and during a core reset.
``m_axis_tdata`` is only meaningful with ``m_axis_tvalid``. Between beats
it holds the last beat, with one exception: a core reset that asserts in
the cycle before the framer would sample a beat leaves that beat's data on
``m_axis_tdata`` with ``m_axis_tvalid`` low. It is not reset, so it is
unknown until the first beat after power-up.

The latency is 22 cycles for every bin and every K. If bin b's closing word
is sampled at edge E0, the framer samples its beat at E22. At full valid,
with the trigger word sampled at edge T, bin b closes at
T + D + (b + 1)K - 1 and its beat is sampled at T + D + (b + 1)K + 21. For
example, with D = 3 and K = 1 the beat of bin 0 is sampled at T + 25, and
with D = 3 and K = 4 the beat of bin 2 at T + 36. A cycle with
``adc_valid`` low before a bin's close moves that bin's beat one cycle later.

Configuration ring
------------------

Every block on the ring holds a 64-bit ring register. ``ring_in`` enters at
bit 63, bit 0 leaves on ``ring_out``, and ``ring_shift``, ``ring_update``
and ``ring_capture`` go to every block alike. To load a block, the ring
controller shifts in 64 bits per block, bit 0 of the word first, and then
pulses ``ring_update``. To read status it pulses ``ring_capture`` and
shifts 64 bits per block out.

At each rising edge of ``ring_clk``, with the ring out of reset:

================  ==============================================================
control           effect at the edge
================  ==============================================================
``ring_update``   With no update pending, the holding register takes bits
                  [34:0] of the ring register as they were before the edge,
                  and the update becomes pending. With one pending, the
                  update is refused, the holding register is unchanged and
                  ``update_refused`` is set.
``ring_capture``  The ring register takes the status word, with
                  ``config_pending`` and ``update_refused`` as they were
                  before the edge. ``update_refused`` is then cleared,
                  unless an update is refused at the same edge.
``ring_shift``    The ring register shifts one place toward bit 0, with
                  ``ring_in`` entering bit 63. A capture at the same edge
                  takes priority and no shift happens.
================  ==============================================================

``ring_out`` shows bit 0 of the ring register, so each block adds 64 bits
to the chain and ``ring_out`` changes only after a rising edge of
``ring_clk``. A pending update is adopted by the core when it accepts the
next trigger, and a pulse never runs with a mix of two configurations.

Configuration word
~~~~~~~~~~~~~~~~~~

The holding register keeps ring register bits [34:0]. Until the first
update is adopted after a core reset, the core runs on the defaults below.
The holding register itself is not reset.

=======  ====================  ==============================  ==========
bits     field                 meaning                         default
=======  ====================  ==============================  ==========
[15:0]   ``gate_delay_code``   D = 3 + code words              D = 3
[26:16]  ``bins_minus1``       N = code + 1 bins               N = 2,048
[28:27]  ``k_log2``            K = 2^code words per bin        K = 1
[30:29]  ``bin_gain``          G, bin gain 2^G                 G = 0
[33:31]  ``offset_gain_code``  g = 4 + min(code, 6)            g = 4
[34]     ``restart``           next accepted pulse is priming  0
=======  ====================  ==============================  ==========

D therefore runs from 3 to 65,538 words, and codes 6 and 7 both give
g = 10. The pulse that adopts a word with a different D, N or K, or with
``restart`` set, is a priming pulse. A change of G or g alone does not
prime.

Status word
~~~~~~~~~~~

=======  =====================  ===========================================================
bits     field                  meaning
=======  =====================  ===========================================================
[20:0]   ``pulse_count``        pulse count of the last accepted pulse, 0 after a core reset
[36:21]  ``dropped_triggers``   triggers ignored since the core reset, saturates at 65,535
[37]     ``busy``               a pulse is running
[39:38]  ``mode``               mode of the next pulse: 0 priming, 1 seeding, 2 tracking
[40]     ``config_pending``     an update is pending, from the update until its handshake
                                ends; an update is refused while this bit is set
[41]     ``update_refused``     an update was refused since the last capture
[63:42]                         zero
=======  =====================  ===========================================================

Bits [39:0] come from the core through a handshake, and a capture shows
them as they were in one core cycle. A change in the core is seen by a
capture that comes at least 16 ``ring_clk`` periods later. Around a reset
of either domain the 16 periods count from its release, plus three cycles
of that reset's clock. Until then a capture can show the status from
before the reset, or zero after a ring reset. ``mode`` is the mode with
the current working configuration, so an update adopted with the next
trigger can still make that pulse a priming pulse.

Resets
------

Each reset acts only on its own domain, as the specification gives under
Resets. At the ports this means:

* During a core reset, no trigger is accepted or counted and
  ``m_axis_tvalid`` and ``m_axis_tlast`` are low. The ring keeps working,
  and an update written during the core reset is adopted with the first
  trigger after it.
* During a ring reset, the ring controls are ignored, the ring register
  reads zero and ``ring_out`` is low. The core keeps running its pulses and
  beats.

A core reset also restarts the offset estimate's dither register, which
the ports do not show but which sets the phase values of the first
tracking pulses after the reset:

=======  ====================  ========================================
release  dither reset value    effect
=======  ====================  ========================================
1.0      0x00000001            extra phase walk at some bin counts
                               (specification, Phase walk)
1.1      0x2545F491            walk as with an independent dither
=======  ====================  ========================================

The two releases give the same beats up to and including the first
tracking pulse after a reset, which rotates with the seeded estimate, and
differ from the second tracking pulse on in the low bits of the phase.

Both resets must be held low for at least 160 ns with both clocks running.
When a reset rises between two rising edges of its clock, the first two
edges after it still belong to the reset and the third is the first at
which its ports accept anything:

================  ==================================  ==============================
reset released    ignored (not counted)               first taken
================  ==================================  ==============================
``core_rst_n``    trigger at the 1st and 2nd          trigger sampled at the 3rd
                  ``core_clk`` edge                   ``core_clk`` edge
``ring_rst_n``    ring controls at the 1st and 2nd    ring controls sampled at the
                  ``ring_clk`` edge                   3rd ``ring_clk`` edge
================  ==================================  ==============================

A release that comes too close to an edge can take one edge more, so the
testbench releases each reset half a period away from its clock's rising
edge.

Requests that meet
------------------

Every case in which two requests or events meet on one resource has the
outcome below.

======================================================  ==============================================================
case                                                    outcome
======================================================  ==============================================================
trigger while a pulse runs                              ignored, ``dropped_triggers`` counts it
trigger during a core reset                             ignored, not counted
trigger at the 1st or 2nd edge after a core reset       ignored, not counted
trigger exactly at the minimum interval                 accepted
trigger one cycle before the minimum interval           ignored and counted, since the pulse runs until that edge
``adc_trigger`` high for several words                  the first word starts the pulse, each later one is counted
``adc_trigger`` with ``adc_valid`` low                  ignored, not counted
``ring_update`` while a pulse runs                      pending, adopted when the next trigger is accepted
``ring_update`` while an update is pending              refused, ``update_refused`` set, holding register unchanged
``ring_update`` just before an accepted trigger         adopted by that trigger if written at least one ``ring_clk``
                                                        period plus three ``core_clk`` periods (65 ns) before the
                                                        trigger word's edge, otherwise by that trigger or the next
                                                        one, always whole
``ring_update`` and ``ring_capture`` at one edge        both act, the update takes the register as it was before the
                                                        edge and the capture shows ``config_pending`` and
                                                        ``update_refused`` from before the edge
``ring_capture`` and ``ring_shift`` at one edge         capture wins, no shift, the ``ring_in`` bit of that edge is
                                                        not taken
``ring_update`` and ``ring_shift`` at one edge          both act, the update takes the register before the shift
ring control at the 1st or 2nd edge after a ring reset  ignored
ring reset while an update is pending                   withdrawn if not yet adopted, unless the core accepts a
                                                        trigger word sampled at or before the first ``core_clk``
                                                        edge after ``ring_rst_n`` falls, in which case it is
                                                        adopted whole
core reset during a pulse                               the pulse ends at once, with no ``tlast``, and the next pulse
                                                        is priming
core reset just after an adopting trigger               if the reset asserts less than one ``ring_clk`` period plus
                                                        two ``core_clk`` periods after the trigger word's edge, the
                                                        update can stay pending, and the first trigger after the
                                                        reset then adopts it again, whole; ``config_pending`` shows
                                                        which happened
SRAM read and write on one lane in one cycle            the read goes first, the write one cycle later
``adc_valid`` low during the gate delay                 D counts words, so bin 0 closes later, latency stays 22
``adc_valid`` low in the middle of a bin                the bin still sums K words and closes later, latency stays 22
``adc_valid`` low on the closing word                   the bin closes when that word comes, latency stays 22
``adc_valid`` low during the drain                      no effect, every beat comes 22 cycles after its close
======================================================  ==============================================================

In every ``adc_valid`` case only the time at which bins close moves. The
beat of a bin always comes 22 cycles after its closing word, and the number
of beats and their content do not change. The SRAM collision is not visible
at the ports, and the testbench checks it through the bit-exact beats and
an assertion on every write. A gap in ``adc_valid`` delays the end of a
pulse, so the minimum trigger interval counts from the pulse's real end.

Scan
----

``scan_mode`` is static and low in functional use. When it is high, every
clock gate is open, the internal resets come straight from ``core_rst_n``
and ``ring_rst_n``, and every SRAM enable is held low so shifting never
writes a memory. ``scan_en`` selects shift in every scan flop. Chains 0 to 7
are clocked by ``core_clk`` and chain 8 by ``ring_clk``, so no chain
changes clock. In shift mode both clocks run at 25 MHz.
