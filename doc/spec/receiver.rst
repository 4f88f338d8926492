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
     - 3 0 0 1 1 3 1 3 0 2 0 3 1 3 0 0
   * - 16 to 31
     - 1 2 0 1 2 2 1 3 2 1 1 0 3 3 3 2

The sequence was chosen by a local search over QPSK sequences for the lowest
peak aperiodic autocorrelation sidelobe. Its largest sidelobe is 7.2 against a
main lobe of 64 (-18.9 dB), and the sum of its symbols is 2 + 2j, so a DC offset
at the input hardly leaks into the correlation.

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
