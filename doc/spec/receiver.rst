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
The 0.3 dB figure is for exact arithmetic. With the search's 1/8 scaling and
pi/4 phase steps, a clean pilot at nominal level correlates to at least 0.9 of its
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

Sample input
============

``rx_input`` takes the stream into a two-entry FIFO. ``s_axis_tready`` comes
from a flop and is gated only by ``flush``, so it is low while ``rst_n`` is
asserted, in the first cycle after the reset ends, in every cycle in which
``flush`` is high, and in every cycle that begins with both FIFO entries full.
The FIFO passes one sample a cycle to the ring, which takes it unless ``flush``
is high or the ring's write is held (see Jobs). Without a hold the port can
accept a transfer in every cycle and the FIFO never holds more than one sample.
While the search holds a write, the next two transfers fill the FIFO and
``s_axis_tready`` is then low until the held write has gone ahead, so the
samples keep their order. A flush empties the FIFO, and the samples in it are
lost. Bits 31:22 of ``s_axis_tdata`` are ignored and every tag value is valid.

Sample ring
===========

The ring holds the last 64 samples of every carrier in two single-port 512 x 64
SRAMs. Antennas 0 and 1 are in the first SRAM, antennas 2 and 3 in the second.
Every carrier counts its own samples from 0 after reset or a flush, and the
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

A sample leaves the FIFO in cycle ``t``, when its carrier's count is read and
incremented. It is written in cycle ``t`` + 1 with the bit mask of its lane,
or in the first later cycle in which the search does not hold it (``sample_hold``,
see Jobs). The FIFO passes no sample while a write is held. In the cycle after
the write the ring pulses ``smp_valid`` with ``smp_carrier`` and ``smp_index``
(the index of the sample just written). A read requested in the
cycle of the pulse therefore returns the new sample. At that point the ring
holds samples ``smp_index`` - 63 to ``smp_index`` (modulo 64) of the carrier,
and the sample with index ``smp_index`` + 1 is the oldest. Two samples of one
carrier may come in consecutive cycles.

Reads
-----

Two requesters share one read port: the search (``search_rd_*``) and the
demodulator (``demod_rd_*``). A requester holds ``*_rd_req`` with a carrier and
a word number (``*_rd_word``, 0 to 15) until it sees its grant, which comes
combinationally in the cycle the read is accepted. A write always wins, unless
the search holds it, and the search wins over the demodulator. The word comes
on ``ring_rd_data`` exactly two cycles after the grant, marked by
``search_rd_valid`` or ``demod_rd_valid``. A sample written in the cycle after
a grant is not in the data returned for it.

.. list-table:: Ring port priority in one cycle
   :header-rows: 1

   * - Write in this cycle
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

Writes take at most one cycle in 16 on average, so a requester waits rarely,
but it can wait several cycles when the FIFO passes a burst.

Memory BIST
-----------

The BIST pins go straight to both SRAMs, so both are tested in parallel at the
same address.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Use
   * - ``ring_bist_en``, ``ring_bist_men``, ``ring_bist_wen``, ``ring_bist_ren``
     - in
     - the SRAMs' BIST select, enable, write and read
   * - ``ring_bist_addr[8:0]``
     - in
     - word address
   * - ``ring_bist_din``
     - in
     - data background, written to all 64 bits with the full mask
   * - ``ring_bist_rdata[127:0]``
     - out
     - {second SRAM's output, first SRAM's output}, straight from the macros

While ``flush`` is high the ring holds every functional SRAM enable low, grants
no read, and clears the counts and any write in progress.

Acquisition search
==================

The search looks for a pilot in the last 64 samples of a carrier every 32
samples, so that every pilot start falls inside one window at one of 33
alignments (0 to 32, the position of pilot symbol 0 in the window).

Jobs
----

A carrier ``c`` whose bit is set in ``cfg_search_mask`` queues a search job
when its sample count modulo 32 equals ``c`` modulo 32, that is when
(``smp_index`` + 1) mod 32 = ``c`` mod 32, and it has received at least 64
samples since reset or the last flush. In frame order the carriers then queue
in turn, two per frame and 512 cycles apart. The window of a job is the 64
samples up to and including the one that queued it, so its oldest sample has
the index ``w`` = (``smp_index`` + 1) mod 64, which is ``c`` mod 32 or that
plus 32. Whether a sample queues a job is decided in the cycle in which the
ring writes it, one cycle before its ``smp_valid``, and the mask is read then.
The job joins the queue with that ``smp_valid``.

A job starts when the search is free and the read of the ring word holding the
oldest sample is granted. It copies the carrier's 16 ring words oldest first
into a snapshot, and every pass reads the snapshot. Two jobs can wait, and the
older starts first.

The search holds the ring's write of a sample (``sample_hold``) in every
cycle in which either of these is true:

* its carrier has a job whose copy has not ended: a job queued by the sample
  written in the cycle before, a job waiting in the queue, or the job being
  copied;
* it would queue a job while two jobs are waiting, counting the job of the
  sample written in the cycle before.

No sample of a job's carrier is therefore written from the one that queued it
until the copy ends, and the queue always has room. Every job copies its own
window and no sample can drop a job, whatever the order and rate of the input,
so ``JOBS_DROPPED`` always reads 0 and ``IRQ_STATUS[2]`` is never set. Only a
flush discards jobs (see Flush).

A held sample waits at most for the job in progress, one waiting job and the
copy of its own carrier's window, that is 56 + 128 ceil(8 / ``LANES``) + 3 ``W``
cycles, where each of the three copies meets at most ``W`` ring writes. No
other write goes ahead while one is held, so ``W`` is at most 1, and the wait
is under 600 cycles with ``LANES`` = 2 and under 460 with ``LANES`` = 3. In
frame order no sample is held (see Passes and timing).

Snapshot and derotation
-----------------------

The copy converts every sample to coarse form, r(v) = floor((v + 4) / 8)
clipped to +-15, for I and Q. For hypothesis ``h`` the coarse window sample
``x(n)`` (``n`` = 0 to 63 from the oldest) is turned by -phi_h, with the phase
rounded to a multiple of pi/4:

    q_h(n) = floor(((2h - 7) (n - 32)^2 + 1024) / 2048) mod 8.

The turn by a multiple of pi/2 is exact and comes first. An odd ``q`` then
adds a turn by -pi/4, which takes the sum and difference of I and Q,
multiplies by 23/32 in place of 1/sqrt(2), rounds (adding 16 before the shift
by 5) and clips to +-15. The result is ``y_h(n)``.

Correlation
-----------

The correlation at alignment ``a`` is

    C_h(a) = sum over k = 0..31 of y_h(a + k) conj(p_k),

with ``p_k`` the pilot symbol of components +-1. Its components fit 11 bits. A
lane computes it with the Golay lattice in place of the sum: the input is
(1 - j) y_h(n), and each stage adds and subtracts its ``b`` branch delayed by
``D`` samples and turned by ``w``, exactly as in the pilot's recursion. Once 32
samples of a pass are in, the lattice gives C_h(n - 31) for every further
sample ``n``. The model's ``golay_correlate`` is the same lattice and the
tests check it against the sum.

Passes and timing
-----------------

A pass streams the 64 snapshot samples, one a cycle, to all ``LANES`` lanes,
and lane ``l`` of pass ``p`` tests hypothesis ``p`` x ``LANES`` + ``l``. A job
takes ceil(8 / ``LANES``) passes back to back. The last pass of ``LANES`` = 3
has one idle lane.

.. list-table:: Cycles of one job
   :header-rows: 1

   * - Step
     - Cycles
   * - first grant to first snapshot read: 16 reads, the read latency, one
       cycle to line up the snapshot lanes, and one cycle for every ring write
       in between (``W``)
     - 19 + ``W``
   * - one pass
     - 64
   * - last snapshot read to the start of the threshold test
     - 10 + ``LANES``
   * - start of the threshold test to ``det_valid``
     - 29

The search is busy with a job from its first grant to its last snapshot read,
and the next job can be granted in the cycle after that read, so a job occupies
the search for 19 + ``W`` + 64 ceil(8 / ``LANES``) cycles: 275 + ``W`` with
``LANES`` = 2 and 211 + ``W`` with ``LANES`` = 3. In frame order a job arrives
every 512 cycles and a copy meets about one ring write, so with ``LANES`` = 2 a
job ends more than 200 cycles inside the 480 cycles that the plan allows, and
the queue is empty when the next job arrives, so no sample is ever held. With
``LANES`` = 1 a job would take 19 + 512 = 531 cycles, longer than the mean
interval of 512 cycles, so jobs would pile up and the search would hold the
input back below the full rate.
``LANES`` must therefore be 2 or 3.

Peak and threshold
------------------

Each lane keeps its candidate with the largest ``M`` = max(\|Re C\|,
\|Im C\|) + min(\|Re C\|, \|Im C\|) / 2 (the halving truncates), and after
every pass the lane peaks are merged into the job's peak, lowest lane first. A
candidate replaces the peak only when its ``M`` is strictly larger, so a tie
goes to the lower hypothesis and then to the lower alignment. The window energy
is

    E = sum over n of (r(Re x(n))^2 + r(Im x(n))^2)

over the coarse samples. The peak is a detection when

    8 (Re C^2 + Im C^2) > ``cfg_threshold`` x E

and its alignment is not 32. A pilot at alignment 32 is also alignment 0 of the
carrier's next window, so it is reported by the next job, once. Searching
alignment 32 still keeps a pilot there from showing up as a weaker peak at
alignment 31. ``cfg_threshold`` is read when the threshold test starts.

For noise alone, 8 \|C\|^2 / E is about 8 on average at one candidate, and its
largest value over a job's 264 candidates has a median of 39. The model gave
the figures below (pilot at a random alignment 0 to 31, random phase, no
frequency offset or rate, 200 bursts per point). Over 2,000 windows of noise
the largest value had 99% and 99.9% quantiles of 69 and 84 and a maximum of 95,
so none of the three thresholds gave a false detection there. The tests use a
threshold of 160.

.. list-table:: Detection rate in the model
   :header-rows: 1

   * - ``cfg_threshold``
     - Es/N0 0 dB
     - 3 dB
     - 6 dB
     - 10 dB
   * - 128
     - 0.80
     - 0.995
     - 1.0
     - 1.0
   * - 160
     - 0.35
     - 0.935
     - 0.99
     - 1.0
   * - 192
     - 0.12
     - 0.585
     - 0.935
     - 1.0

Detection output
----------------

A detection is a one-cycle pulse on ``det_valid``. The fields below are valid
in that cycle only, and ``evt_burst_detected`` pulses with it.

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
about the pilot's middle. The detection pulse comes 57 + ``LANES`` + ``W``
+ 64 ceil(8 / ``LANES``) cycles after the job's first grant (315 + ``W`` with
``LANES`` = 2, 252 + ``W`` with ``LANES`` = 3), and the pilot's last symbol can
be the newest sample in the ring at that point.

Flush
-----

While ``flush`` is high the search empties its queue and ends any job in
progress without counting them, holds ``search_rd_req`` low, starts no
detection, and forgets how many samples each carrier has received, so a carrier
queues again only after 64 new samples. The snapshot, lane contents and peaks
left over are never used.
