Burst signal
============

Every carrier runs at 100 ksps and the receiver takes one sample per symbol. A
burst is 32 pilot symbols followed by 1,152 payload symbols, 1,184 symbols in
all. The reference model of the receiver defines every function named in this
chapter (``pilot_symbols``, ``modulate``, ``make_burst``, ``quantize``,
``sample_stream``, ``acquire``).

Pilot
-----

The pilot is a fixed sequence of 32 QPSK symbols. Symbol index ``m`` stands for
the point exp(j(pi/4 + m pi/2)) scaled to components of +-1, so 0 is (+1, +1),
1 is (-1, +1), 2 is (-1, -1) and 3 is (+1, -1).

.. list-table::
   :header-rows: 1

   * - Pilot symbols
     - Indices ``m``
   * - 0 to 15
     - 2 2 2 2 1 3 1 3 3 1 1 3 2 2 0 0
   * - 16 to 31
     - 0 0 2 2 3 1 1 3 1 3 1 3 0 0 0 0

The pilot is a quaternary Golay sequence, so that a search lane can correlate
with it in five lattice stages of two additions each instead of 32 additions
per alignment. The sequence ``a_k`` comes from the recursion

    a_i(k) = a_(i-1)(k) + w_i b_(i-1)(k - D_i),
    b_i(k) = a_(i-1)(k) - w_i b_(i-1)(k - D_i),

starting from a single 1 in both, with delays ``D`` = 16, 2, 8, 1, 4 and
weights ``w`` = 1, 1, j, 1, j. The pilot is ``p_k`` = (1 + j) conj(a_(31-k)).
Over all 122,880 choices of delay order and weights, the lowest peak aperiodic
autocorrelation sidelobe is 8 against a main lobe of 64 (-18.1 dB). This
sequence reaches it, and its delay order needs the fewest delay flops among
those that do, because the long delays sit in the early, narrow stages. Its symbols sum to zero, so a DC offset at the input does not
leak into the correlation.

Payload mapping
---------------

Payload symbol ``s`` (0 to 1,151) carries code bits 2s on I and 2s+1 on Q with
Gray QPSK: bit 0 gives +1 and bit 1 gives -1. An LLR greater than zero therefore
means bit 0, as in the decoder.

Channel
-------

The model's ``make_burst`` applies a carrier phase, a frequency offset and a
Doppler rate. All three are taken at pilot symbol 16, so symbol ``k`` of the
burst is turned by

    phase + 2 pi f (k - 16) / 100 kHz + pi a ((k - 16) / 100 kHz)^2

for an offset ``f`` in Hz and a rate ``a`` in Hz/s. It then adds complex white
noise with a deviation of 10^(-SNR/20) per component, where SNR is Es/N0 in dB
and the symbol components are +-1.

Doppler-rate hypotheses
-----------------------

The search derotates a 64-sample window by the quadratic phase

    phi_h(n) = pi rate_h n^2,    n = -32 .. 31,

where ``n`` counts samples from the middle of the window (window sample 32 is
``n`` = 0) and ``rate_h`` is in cycles per sample squared. The eight
hypotheses are the odd multiples of 2^-13:

.. list-table::
   :header-rows: 1

   * - Hypothesis ``h``
     - ``rate_h`` (2^-13 cycles/sample^2)
     - Rate at 100 ksps (MHz/s)
   * - 0, 7
     - -7, +7
     - -8.545, +8.545
   * - 1, 6
     - -5, +5
     - -6.104, +6.104
   * - 2, 5
     - -3, +3
     - -3.662, +3.662
   * - 3, 4
     - -1, +1
     - -1.221, +1.221

The grid spacing of 2^-12 was chosen as the widest at which a rate midway
between two grid points still keeps the pilot correlation within 0.3 dB of its
ideal value at every alignment, phase quantization included. One step coarser
(spacing 2^-11) costs 1 dB, one step finer halves the covered range for a
gain of 0.2 dB. A quadratic phase of rate ``r`` taken about a point ``d``
samples away from the pilot's middle looks like an extra frequency of ``r d``
cycles per sample across the pilot. Taking ``n`` from the middle of the window
rather than its start keeps ``d`` within 16 samples instead of 48, which is
what makes this spacing possible. Rates outside +-8 x 2^-13 are not searched.
The 0.3 dB figure is for exact arithmetic. With the lanes' 1/8 scaling and pi/4
phase steps, a clean pilot at nominal level correlates to at least 0.9 of its
ideal value (256) for every grid and midpoint rate at alignments 0, 16 and 31.

Note that at these rates the quadratic phase across the 32 pilot symbols is at
most 0.7 rad, so the correlation power of neighbouring hypotheses differs by a
few percent. The reported hypothesis is the template that fitted the pilot best
and not an estimate of the rate to one grid step. In the model, a clean pilot
at the window's middle with the rate of hypothesis 0 or 7 gives at least 15%
more power at that hypothesis than at the opposite one, while at alignments 0
and 31 the middle hypotheses 3 and 4 usually win, because a pilot off centre
sees the derotation as an extra frequency.

Samples
=======

The input carries one complex sample of one carrier per transfer, as 8-bit
two's complement I and Q. The nominal signal level puts each QPSK component at
+-32, so full scale (+-127) leaves 12 dB of headroom for noise and level
variation. The model's ``quantize`` multiplies symbols of components +-1 by 32,
rounds, and clips at +-127. The value -128 is accepted at the port but never
produced by the model.

.. list-table:: ``s_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - I
   * - 15:8
     - Q
   * - 21:16
     - carrier tag: antenna in bits 21:20, carrier within the antenna in 19:16
   * - 31:22
     - zero, ignored

A frame is one sample of each of the 64 carriers, so a frame lasts one symbol
(1,024 cycles) and a sample arrives every 16 cycles on average. The model's
``sample_stream`` produces frames in tag order 0 to 63 unless it is given
another order ("reverse", "shuffle" for a new order in every frame, or a list of
64 tags). Sample ``j`` of frame ``f`` comes at cycle 1024 f + 16 j. Carriers
without a burst carry noise.

Sample ring
===========

The ring holds the last 64 samples of every carrier in two single-port 512 x 64
SRAMs. Antennas 0 and 1 are in the first SRAM, antennas 2 and 3 in the second.
Every carrier counts its own samples from 0 (after reset or a flush), and the
count modulo 64 is the sample's index. A word holds four samples of one carrier
with consecutive indices.

.. list-table:: Ring addressing of sample ``i`` of carrier ``c``
   :header-rows: 1

   * - Item
     - Value
   * - SRAM
     - ``c[5]`` (antenna / 2)
   * - word address
     - ``c[4:0]`` x 16 + (``i`` mod 64) / 4
   * - 16-bit lane
     - ``i`` mod 4, bits 16l+15 .. 16l, I in the low byte and Q in the high byte

After every write the ring sends a one-cycle pulse on ``smp_valid`` with
``smp_carrier`` and ``smp_index`` (the index of the sample just written). The
pulse comes after the SRAM has taken the write, so a read requested in the
cycle after the pulse returns the new sample. At that point the ring holds
samples ``smp_index`` - 63 to ``smp_index`` (modulo 64) of the carrier, and
the sample with index ``smp_index`` + 1 is the oldest.

Reads
-----

Two requesters share one read port: the search (``search_rd_*``) and the
demodulator (``demod_rd_*``). A requester holds ``*_rd_req`` with a carrier and
a word number (``*_rd_word``, 0 to 15) until it sees its grant in the same
cycle. A write always wins, and the search wins over the demodulator. The word
comes on ``ring_rd_data`` exactly two cycles after the grant, marked by
``search_rd_valid`` or ``demod_rd_valid``.

.. list-table:: Ring port priority in one cycle
   :header-rows: 1

   * - Write pending
     - Search request
     - Demodulator request
     - Outcome
   * - yes
     - any
     - any
     - write, no grant
   * - no
     - yes
     - any
     - search read granted
   * - no
     - no
     - yes
     - demodulator read granted

Acquisition search
==================

The search looks for a pilot in the last 64 samples of a carrier every 32
samples, so that every pilot start falls inside one window at one of 33
alignments (0 to 32, the position of pilot symbol 0 in the window).

Jobs
----

A carrier ``c`` whose bit is set in ``cfg_search_mask`` queues a search job
when its sample count modulo 32 equals ``c`` modulo 32, that is when
(``smp_index`` + 1) mod 32 = ``c`` mod 32. In frame order the carriers then
queue in turn, two per frame and 512 cycles apart. The window of a job is the
64 samples up to and including the one that queued it, so its oldest sample has
the index ``w`` = (``smp_index`` + 1) mod 64, which is ``c`` mod 32 or that plus
32.

A job starts when the search is free and the read of the ring word holding the
oldest sample is granted. It copies the carrier's 16 ring words into a snapshot
buffer, oldest word first, and every pass reads the snapshot. A new sample of
the carrier overwrites the oldest sample first, so a sample written after the
first word's grant does not disturb the copy. The job is dropped, and
``evt_job_dropped`` pulses once for it, in these cases:

* a sample of its carrier is written before the job starts;
* a sample of its carrier is written during the copy into a word not yet read
  (only possible when one carrier receives more than four samples in a row);
* it is queued while two jobs are already waiting.

Two jobs can wait. A job that is dropped loses its window for good, and a burst
whose pilot falls in that window is missed.

Correlation
-----------

A job tests the 8 hypotheses of the Doppler-rate grid at all 33 alignments.
For hypothesis ``h`` the window sample ``x(n)`` (``n`` = 0 to 63 from the
oldest) is turned by -phi_h(n - 32), with the phase rounded to a multiple of
pi/4:

    q_h(n) = floor(((2h - 7) (n - 32)^2 + 1024) / 2048) mod 8.

The turn by a multiple of pi/2 is exact. An odd ``q`` adds a turn by -pi/4,
which sums and differences I and Q and scales them by 23/256 in place of
1/(8 sqrt 2). An even ``q`` scales by 1/8. The result is rounded (adding half
before the shift) and clipped to +-15 per component, giving ``y_h(n)``. The
correlation at alignment ``a`` is

    C_h(a) = sum over k = 0..31 of y_h(a + k) conj(p_k),

with ``p_k`` the pilot symbol of components +-1, so it takes only additions.
Its components fit 11 bits.

Peak and threshold
------------------

The peak is the candidate with the largest ``M`` = max(\|Re C\|, \|Im C\|) +
min(\|Re C\|, \|Im C\|) / 2 (the halving truncates) over all hypotheses and
alignments. A tie goes to the lower hypothesis and then to the lower
alignment. The window energy is

    E = sum over n of (r(Re x(n))^2 + r(Im x(n))^2),

where r() scales by 1/8 with rounding and clips to +-15 like the correlation
input. The peak is a detection when

    8 (Re C^2 + Im C^2) > ``cfg_threshold`` x E

and its alignment is not 32. A pilot at alignment 32 is also alignment 0 of the
carrier's next window, so it is reported by the next job, once. Searching
alignment 32 still keeps a pilot there from showing up as a weaker peak at
alignment 31.

For noise alone, 8 \|C\|^2 / E is about 8 on average at one candidate and the
peak over a job's 264 candidates is about 39. The model gave the figures below
(pilot at a random alignment 0 to 31, random phase, no frequency offset or rate,
200 bursts per point; noise figures from 2,000 windows of noise). The default
threshold used by the tests is 160.

.. list-table:: Detection rate in the model
   :header-rows: 1

   * - ``cfg_threshold``
     - Es/N0 0 dB
     - 3 dB
     - 6 dB
     - 10 dB
   * - 128
     - 0.725
     - 0.995
     - 1.0
     - 1.0
   * - 160
     - 0.41
     - 0.895
     - 0.995
     - 1.0
   * - 192
     - 0.09
     - 0.66
     - 0.935
     - 1.0

Over the 2,000 noise windows the peak statistic had a median of 39, 99% and
99.9% quantiles of 68 and 97, and a largest value of 105, so none of the three
thresholds gave a false detection there.

Detection output
----------------

A detection is a one-cycle pulse on ``det_valid`` with the fields below, held
until the next detection.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``det_carrier[5:0]``
     - carrier tag
   * - ``det_hypothesis[2:0]``
     - ``h`` of the peak
   * - ``det_start[5:0]``
     - index of pilot symbol 0 in the ring, (``w`` + ``a``) mod 64
   * - ``det_corr_i[15:0]``, ``det_corr_q[15:0]``
     - C_h(a), sign-extended

Because ``w`` mod 32 = ``c`` mod 32 and alignment 32 is never reported, the
alignment follows from the outputs as ``a`` = (``det_start`` - ``det_carrier``)
mod 32. The carrier phase at pilot symbol 16 is close to arg(C) + pi rate_h
(``a`` - 16)^2, because the derotation is taken about window sample 32 and not
about the pilot's middle. ``evt_burst_detected`` pulses with ``det_valid``.
