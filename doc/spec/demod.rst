Burst demodulator
=================

``burst_demod`` turns the payload of each detected burst into 2,304 LLRs and
hands them to the dispatcher in the decoder's load order. It has one burst
slot per antenna and a single datapath that the four slots share, one block
column (48 symbols) at a time. For every column the datapath makes two passes
over the sample ring. The first pass walks the column in time order and runs a
decision-directed tracker of phase, frequency and Doppler rate, keeping one
phase correction per ring word. The second pass reads the symbols again in the
decoder's word order, derotates each one with the correction of its own ring
word and forms its two LLRs. The LLR words therefore leave in the decoder's
memory layout and no transpose buffer is needed. The Python model in
``model/henan/demod.py`` is the bit-exact reference for everything below.

Slots
-----

Slot ``s`` serves antenna ``s``, so a detection goes to slot
``det_carrier[5:4]``. The detection is registered once and decided in the
next cycle:

.. list-table::
   :header-rows: 1

   * - Slot state
     - ``dec_available``
     - Outcome
   * - free
     - 1
     - the slot opens: ``slot_open`` pulses in that cycle with ``slot_open_id``
       and ``slot_meta``
   * - free
     - 0
     - the detection is dropped and ``evt_burst_lost`` pulses one cycle later
   * - open
     - any
     - the detection is ignored, since the same pilot is often found by two
       overlapping search windows

``slot_open`` depends on ``dec_available`` in the same cycle, so the
dispatcher's claim of a decoder and the slot opening always agree. A slot
closes when the last word of its codeword (``llr_last``) has been accepted.

.. list-table:: ``slot_meta``
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - carrier tag (``det_carrier``)
   * - 8:6
     - Doppler-rate hypothesis (``det_hypothesis``)
   * - 14:9
     - ring index of pilot symbol 0 (``det_start``)
   * - 19:15
     - pilot alignment in the search window, (``det_start`` -
       ``det_carrier``) mod 32
   * - 31:20
     - zero

While ``flush`` is high every slot is closed and holds its cleared state, the
datapath returns to idle, ``llr_valid`` is low and detections are ignored.

Columns in the ring
-------------------

Payload symbol 0 is burst symbol 32, so it sits at ring index ``det_start`` +
32 and column ``c`` covers indices ``det_start`` + 32 + 48 ``c`` onwards
(modulo 64). The slot keeps the ring index of its next column's last symbol.
When the ring reports that sample (``smp_valid`` with the slot's carrier and
that ``smp_index``) the column is ready. Because a detection comes at least 15
samples before the end of column 0, the first such report is always the right
one.

A ring word holds four samples at fixed lanes, while a pilot can start at any
index. The payload's lane offset ``l0`` = ``det_start`` mod 4 is the same for
every column, since 32 and 48 are multiples of 4. With ``l0`` = 0 a column
fills 12 ring words exactly. With any other ``l0`` it touches 13: its first
word holds only lanes ``l0`` to 3 and its last word only lanes 0 to ``l0`` - 1.
Symbol ``s`` of a column lies in word ``k`` = (``l0`` + ``s``) div 4 of the
column (counted from 0) at lane (``l0`` + ``s``) mod 4. Every read fetches a
whole word and takes the one lane it needs, so lanes outside the column are
never used and the tracker sees every symbol exactly once. The datapath keeps
13 corrections, and the second pass looks each symbol's correction up by its
own ``k``. The model test runs all four lane offsets.

Both passes must end before the ring overwrites the column. The first sample
of a column is overwritten 17 samples after its last one is written, so the
deadline is 16 symbol periods (16,384 cycles) after the column becomes ready.

First pass and tracker
----------------------

The first pass reads the column's 48 samples in time order, one ring read per
symbol, and takes the angle of each sample with the CORDIC in vectoring mode.
The tracker compares that angle with its own phase and updates itself once per
symbol. All phases are in units of 1/4096 of a turn.

.. list-table:: Tracker registers
   :header-rows: 1

   * - Register
     - Width
     - Kept by the slot
     - Format
   * - phase ``theta``
     - 20
     - bits 19:8
     - 12 integer and 8 fraction bits, modulo one turn
   * - frequency ``omega``
     - 24
     - bits 23:8
     - turns per symbol, 12 integer and 12 fraction bits, modulo one turn
   * - rate ``rho``
     - 23
     - bits 22:8
     - turns per symbol squared, signed, 4 integer and 19 fraction bits,
       modulo 2^23
   * - error ``e``
     - 10
     -
     - signed, -512 to 511

For a sample of angle ``psi`` the error is the distance to the nearest QPSK
point, ``e`` = (``psi`` - ``theta[19:8]`` - 512) taken as a 10-bit two's
complement number, so that a point at 45 degrees gives 0. With the gear ``g``
the update is

    theta += (omega >> 4) + (e << (6 - g))

    omega += (rho >> 7) + (e << (7 - 2g))

    rho += e << (9 - 3g)

where every right shift is arithmetic (floor) and all three use the old
values. In loop terms the phase, frequency and rate gains are 2^-(2+g),
2^-(5+2g) and 2^-(10+3g), a third-order loop whose bandwidth halves with each
gear.

Before the first symbol of each ring word is processed, the pass stores the
word's correction: ``theta[19:10]`` and ``omega[23:14]`` (10 bits each), the
phase used for that symbol and the frequency at that moment.

Seed
^^^^

The tracker starts at payload symbol 0 from the pilot phase. The search reports
``C`` = (``det_corr_i``, ``det_corr_q``) after derotating its window about the
window centre, so the phase at pilot symbol 16 is arg(``C``) + pi ``rate_h``
``d``^2 with ``d`` = ``a`` - 16 and ``a`` the alignment (see Detection output).
With ``rate_h`` = (2h - 7) 2^-13 cycles per sample squared the added term is
(2h - 7) ``d``^2 / 4 units. We compute it by stepping the tracker ``|d|`` times
with ``e`` = 0 from ``theta`` = 0, ``omega`` = (2h - 7) / 4 and ``rho`` =
(2h - 7) / 2, which needs no multiplier. The angle of ``C`` comes from the
CORDIC: the slot stores ``C`` (in its frequency field, unused until then)
shifted right by 0 to 3 bits, the least shift that brings both parts into -128
to 127, which is enough because the search's correlation fits 11 bits. The seed
is then ``theta`` = the stepped phase + arg(``C``), with ``omega`` and ``rho``
at 0.

The payload is not derotated by the hypothesis's quadratic phase, and the
rate register starts at 0. Over a 32-symbol pilot two neighbouring grid rates
differ by at most 0.2 rad, so the search's hypothesis follows the frequency
term ``rate_h d`` more than the rate itself. In the model, with a rate midway
between grid points and no noise, the reported hypothesis was off by up to 11
units of 2^-13 (400 bursts), which is more than the real rate itself ever is
within the searched range of +-8 units.

Gears and mode
^^^^^^^^^^^^^^

A burst runs in one of two modes. The wide mode uses gear ``g`` = ``c`` for
columns 0 to 2 and ``g`` = 3 from column 3 on, so it can catch a Doppler rate
of several grid steps within column 0 and then settles to a narrow loop. The
narrow mode uses ``g`` = 3 throughout, which is what a burst near the
decoding threshold needs, because a wide loop slips a quarter turn there.

Column 0 is first run in wide mode while the pass sums ``|e|``. If the sum
exceeds 7,800 (a mean error of 0.25 rad) the burst is taken as noisy: the
slot switches to narrow mode, the tracker is seeded again and the first pass
of column 0 is repeated. Otherwise the wide run stands. At the end of the
first pass the slot keeps ``theta``, ``omega`` and ``rho`` without their low 8
bits, and the mode. The next column starts from these with the low bits at
zero. Dropping them costs nothing measurable and saves a third of the slots'
tracker store.

In the RTL a symbol's step takes two cycles: the prediction (``theta`` +=
``omega`` >> 4, ``omega`` += ``rho`` >> 7) in the cycle that captures ``e``,
and the error terms in the next. The sums are the same as above, with one
two-input adder per register.

Second pass and LLRs
--------------------

Load word ``w`` (0 to 7) of a column holds LLRs ``w``, ``w`` + 8, ...,
``w`` + 88, that is the I (``w`` even) or Q (``w`` odd) LLRs of symbols ``r``,
``r`` + 4, ..., ``r`` + 44 with ``r`` = ``w`` div 2. The second pass builds the
eight words in order, reading and rotating the twelve symbols of each word
once per word, so each symbol is rotated twice (once for I and once for Q) and
the results are the same.

For symbol ``s`` in word ``k`` at lane ``l`` with correction (``p``, ``f``),
the derotation angle is

    phi = 4 (``p`` + (``l`` - ``l_first``) ``f``) modulo 4096

where ``l_first`` is ``l0`` for ``k`` = 0 and 0 otherwise, so the correction is
carried from the word's first symbol to its own lane at the tracker's
frequency. The CORDIC turns the sample by -``phi`` and gives ``x`` and ``y``
with two fraction bits and a gain of 1.6468. Then

    LLR = (29 ``x`` + 256) >> 9   (and the same for ``y``)

A noiseless symbol at the nominal level of +-32 gives ``x`` = 211 and an LLR
of +-12, the decoder model's channel LLR for a noiseless bit, with positive
meaning bit 0. The largest sample (-128, -128) gives 68, so the LLR never
needs saturating to -127 to 127. The LLR of lane ``m`` goes into bits 8m + 7
to 8m of ``llr_data``.

CORDIC
------

One CORDIC serves both passes, one micro-rotation per cycle over nine steps.
It first turns the input by half a turn when needed (in vectoring mode when
``I`` < 0, in rotation mode when the angle is 1,024 to 3,071). In rotation mode
the residual starts at the angle to turn by (-``phi`` in the second pass), less
the half turn where one was taken, and each step turns counter-clockwise when
the residual, as a 12-bit two's complement number, is 0 or more, and clockwise
otherwise. In vectoring mode each step turns clockwise when ``y`` is 0 or
more. The arctangents of 2^-i for i = 0 to 8 are 512, 302, 160, 81, 41, 20,
10, 5 and 3 units. ``x`` and ``y`` are 12 bits with two fraction bits, and
shifts are arithmetic.

Timing
------

.. list-table:: Cycles without ring contention or output backpressure
   :header-rows: 1

   * - Step
     - Cycles
   * - first-pass symbol: read (1), wait for the word (2), CORDIC (10),
       update (1)
     - 14
   * - second-pass symbol: read (1), wait (2), CORDIC (10)
     - 13
   * - load word: 12 symbols and the handshake
     - 157
   * - column 1 to 23: 48 first-pass symbols, 8 load words and 5 cycles of
       control
     - 1,933
   * - column 0: seed (the CORDIC alongside up to 16 chirp steps) added
     - up to 1,950
   * - column 0 with a repeated first pass
     - up to 2,641

The smoke simulation of the RTL measured these figures with an immediate
grant and ``llr_ready`` held high, apart from a cycle or two lost to ring
writes. Slots are served in turn, lowest index first. In the worst case all
four slots finish a column 0 with a repeated pass in the same frame, and the
last one is done 10,564 cycles after its column became ready, within the
16,384 of the deadline. Ring writes and search reads come first on the ring
port, and the decoder accepts a load word at least once every 17 cycles while
it decodes, which leaves several thousand cycles of margin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``flush``
     - in
     - 1
     - close every slot and hold the cleared state
   * - ``det_valid``, ``det_carrier``, ``det_hypothesis``, ``det_start``,
       ``det_corr_i``, ``det_corr_q``
     - in
     - 1, 6, 3, 6, 16, 16
     - detection from the search
   * - ``smp_valid``, ``smp_carrier``, ``smp_index``
     - in
     - 1, 6, 6
     - ring write notification
   * - ``demod_rd_req``, ``demod_rd_carrier``, ``demod_rd_word``
     - out
     - 1, 6, 4
     - ring read request, held until granted
   * - ``demod_rd_gnt``, ``demod_rd_valid``, ``ring_rd_data``
     - in
     - 1, 1, 64
     - grant, and the word two cycles later
   * - ``dec_available``
     - in
     - 1
     - a decoder can take a new codeword
   * - ``slot_open``, ``slot_open_id``, ``slot_meta``
     - out
     - 1, 2, 32
     - slot opened
   * - ``llr_valid``, ``llr_data``, ``llr_slot``, ``llr_last``
     - out
     - 1, 96, 2, 1
     - load word of the slot's codeword, 192 per codeword
   * - ``llr_ready``
     - in
     - 1
     - the dispatcher takes the word
   * - ``evt_burst_lost``
     - out
     - 1
     - a detection was dropped because no decoder was free

Performance
-----------

The model's tests give the figures below, each from bursts with a 20 Hz
frequency offset and a random phase, a pilot at a random alignment found by
the model's search, and the bit-exact decoder with 10 iterations and early
stop.

.. list-table:: Bursts decoded, of those the search detected
   :header-rows: 1

   * - Doppler rate (2^-13 cycles/sample^2)
     - Es/N0
     - Decoded
     - Wide mode
   * - 0 (midway between -1 and +1)
     - 3 dB
     - 42 of 56
     - 0
   * - 0
     - 4 dB
     - 56 of 59
     - 0
   * - 0
     - 6 dB
     - 59 of 60
     - 1
   * - 0
     - 8 dB
     - 58 of 60
     - 26
   * - +-2, +-4, +-6 (midway)
     - 10 dB
     - 45 of 60
     - 47
   * - +-2, +-4, +-6
     - 12 dB
     - 59 of 60
     - 60
   * - +-2, +-4, +-6
     - 15 dB
     - 60 of 60
     - 60

For comparison, with the phase known exactly the decoder took 13 of 20
bursts at 1.5 dB and 20 of 20 at 2 dB. Near the threshold the demodulator
therefore costs about 2 dB, most of it in cycle slips of the narrow loop.
A burst whose Doppler rate is more than a fraction of a grid step from zero
needs about 12 dB, because column 0 must be tracked before the rate is known
and only the wide mode can do that. The tests check rate 0 at 4 dB at each of
the four lane offsets and the six midway rates at 15 dB.
