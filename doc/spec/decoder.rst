Decoder partition
=================

The partition ``ldpc_dec`` decodes one rate-1/2 codeword of 2,304 bits at a
time by layered min-sum, while the next codeword loads and the previous one
drains. It holds two codeword buffers of posterior LLRs, one record memory for
the check-node messages of the codeword being decoded, twelve check-node units
(CNUs) and a 96-bit rotation network. The Python model in
``model/henan/ldpc.py`` is the bit-exact reference for everything below.

The code
--------

The parity-check matrix is a 12 x 24 base matrix lifted by 96. Every entry is
either empty or a cyclic shift ``s`` of the 96 x 96 identity: lifted check row
``r`` (0 to 95) of base row ``l`` checks bit ``(r + s) mod 96`` of block column
``c``, that is code bit ``96c + (r + s) mod 96``. Columns 0 to 11 carry the
1,152 info bits (info bit ``i`` is code bit ``i``), columns 12 to 23 the parity.
Every row has weight 8. The parity part is a dual diagonal with shift 0, so
base row 0 has one parity block and every other row two.

.. table:: Base matrix (shift per block, ``.`` for an empty block)

   ===== === === === === === === === === === === === === === === === === === === === === === === === ===
   Layer   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20  21  22  23
   ===== === === === === === === === === === === === === === === === === === === === === === === === ===
   0      62   .  71   .  65   .  35  68   .   5  45   .   0   .   .   .   .   .   .   .   .   .   .   .
   1       .  44   .  67   .  74  83   .  56   .   .  69   0   0   .   .   .   .   .   .   .   .   .   .
   2      70   .  33  94   .   7   .   .   .  18  21   .   .   0   0   .   .   .   .   .   .   .   .   .
   3       .  45   .   .  24   .   8  22  62   .   .  65   .   .   0   0   .   .   .   .   .   .   .   .
   4      56  86   .   .  68   .   .  38   .   .  85  17   .   .   .   0   0   .   .   .   .   .   .   .
   5       .   .  29  31   .  56   .   .  15  47   5   .   .   .   .   .   0   0   .   .   .   .   .   .
   6      75  62   .  81  75   .  91   .  88   .   .   .   .   .   .   .   .   0   0   .   .   .   .   .
   7       .  81  24   .   .  78   .  36   .  93   .  80   .   .   .   .   .   .   0   0   .   .   .   .
   8      29   .   .  93   .  95   .   .   .  31  60  42   .   .   .   .   .   .   .   0   0   .   .   .
   9       .   .  41  46  87   .  95  88  40   .   .   .   .   .   .   .   .   .   .   .   0   0   .   .
   10      .   .   .   .  90  71  84  72  11  32   .   .   .   .   .   .   .   .   .   .   .   0   0   .
   11      5  81  78   .  93   .   .   .   .   .  83  46   .   .   .   .   .   .   .   .   .   .   0   0
   ===== === === === === === === === === === === === === === === === === === === === === === === === ===

The info columns have weight 6 (column 4 has 7), the parity columns weight 2
and column 23 weight 1. The shifts come from a seeded search in the model
(``random.Random(2024)``): rows are filled in order, each info block takes the
first value of a shuffled list 0 to 95 that closes no 4-cycle in the lifted
graph and keeps the schedule rule below. The model counts 4-cycles of the
lifted graph and finds none. Encoding runs down the dual diagonal: with
``s_l`` the syndrome of layer ``l`` over the info bits alone, parity block
``p_0 = s_0`` and ``p_l = s_l + p_(l-1)``.

Decoding algorithm
------------------

We use offset min-sum with offset 2, layer by layer. The numbers are integers
throughout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Channel and posterior LLR ``P``
     - 8-bit two's complement, -127 to 127
     - positive means bit 0; hard decision is the sign bit
   * - Variable-to-check value ``Q``
     - 8 bits, -127 to 127
     - ``Q = sat(P - R_old)``
   * - Check-to-variable message ``R``
     - sign and 5-bit magnitude
     - magnitude ``m = min(max(abs(Q) - 2, 0), 31)``
   * - Record of a check row
     - 21 bits
     - min1 (5 b), min2 (5 b), index (3 b), 8 signs
   * - New posterior
     - 8 bits, -127 to 127
     - ``P_new = sat(Q + R_new)``

``sat`` clips to -127 to 127. The eight ``Q`` of a row arrive in read order
``j`` = 0 to 7. A CNU starts from min1 = min2 = 31 and index 0, and for each
``m_j`` in turn: if ``m_j`` < min1 then min2 takes min1, min1 takes ``m_j``
and index takes ``j``; otherwise if ``m_j`` < min2, min2 takes ``m_j``. The
new message to position ``j`` has magnitude min2 where ``j`` equals the index
and min1 elsewhere, and is negative when the signs of the other seven ``Q`` of
the row have odd parity. The record keeps min1, min2, index and the eight
``Q`` sign bits, from which ``R_old`` is rebuilt in the next iteration. In the
first iteration of a codeword ``R_old`` is 0 and the record memory is not
read, so it never needs clearing.

The receiver scales its LLRs so that a noiseless bit gives 12: an LLR is
``clip(floor(12 y + 0.5), -127, 127)``, with ``y`` the received amplitude of
the bit over the noiseless amplitude. The offset of 2 was chosen for this
scale. In the model at 2.0 dB Eb/N0 (BPSK or Gray QPSK over AWGN) a codeword
typically needs five to seven iterations with early stop.

Early stop
----------

An iteration converges when every one of the 1,152 checks is satisfied by the
hard decisions of the posteriors it reads, and no write-back of that iteration
changes a hard decision. Both are cheap in hardware: a parity bit per CNU
over the signs of the words it reads, and a compare of the sign written with
the sign read. If an iteration converges, its hard decisions never changed
while it ran, so they satisfy every check and form a codeword.

With ``cfg_early_stop`` = 1 decoding ends after the first iteration that
converges, or after ``cfg_max_iter`` iterations. With ``cfg_early_stop`` = 0 it
always runs ``cfg_max_iter`` iterations. A ``cfg_max_iter`` of 0 is taken as 1.
Both are sampled when a codeword starts decoding. The status word reports the
iterations run and whether the last one converged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Address
     - Contents
   * - Posterior, 3 x 2P 512x32 side by side
     - ``u_post_mem.u_bank0`` to ``u_bank2``
     - ``{buffer, c[4:0], w[2:0]}``
     - word ``(c, w)`` of a codeword, lanes 0 to 3 in bank 0, 4 to 7 in bank 1,
       8 to 11 in bank 2
   * - Records, 2P 1024x32
     - ``u_rec_mem.u_bank``
     - ``64 layer + 8 g + m``, 0 to 767
     - records of row group ``g`` of a layer, word ``m`` of 8

A posterior word ``(c, w)`` holds the LLRs of code bits ``96c + w + 8k`` in lane
``k`` (bits ``8k+7`` to ``8k``), the same layout as the load words. Each buffer
takes 192 of the 256 addresses of its half, and the other 64 are never
accessed. The twelve records of a row group are packed as one 256-bit value,
record ``k`` in bits ``21k+20`` to ``21k`` with min1 in the low bits, then
min2, index and the eight signs (sign ``j`` at bit 13 + ``j``), and bits 252 to
255 zero. Word ``m`` holds bits ``32m+31`` to ``32m``.

Schedule
--------

A layer is one base row. Its 96 check rows form 8 row groups of 12 rows, row
group ``g`` holding rows ``g``, ``g+8``, ..., ``g+88``, one per CNU (CNU ``k``
takes row ``g + 8k``). For a block of shift ``s = 8 q + o`` (``o`` the shift
mod 8) row ``g + 8k`` needs bit ``(g + o) + 8 (k + q) mod 96`` of the column.
All twelve rows therefore sit in one posterior word, ``w = (g + o) mod 8``,
and CNU ``k`` takes lane ``(k + rho) mod 12`` with ``rho = q + 1`` when ``g + o``
reaches 8 and ``rho = q`` otherwise. The schedule ROM
(``ldpc_schedule_rom.sv``, generated by ``model/gen_schedule_rom.py``) holds
the column, ``o`` and ``q`` of every layer and read position.

Layers run in the natural order 0 to 11, the row groups of each layer in order
0 to 7, and each row group reads its eight columns in increasing column order.
A row group takes 8 read cycles, and one free cycle follows every second row
group, so an iteration is 12 x 4 x 17 = 816 cycles. Reads follow each other
without a gap across layers, iterations and codewords.

Every read is written back exactly 14 cycles later (macro edge to macro edge),
which is within the specification's 16 cycles. A word read in layer ``l`` at row
group ``g`` is read again in the next layer that contains its column, at row
group ``g' = (g + s - s') mod 8``. When ``(s - s') mod 8`` is 1 or 2 a word
read in the last row groups of one layer comes back in the first row groups of
the next, less than 15 cycles later. The shift search rejects exactly these
steps between neighbouring layers (11 and 0 included). Other steps leave at
least 19 cycles. ``check_schedule()`` in the model replays the read and
write-back edge of every word over two iterations, asserts that no word is read
on or before the edge of its pending write-back, and finds the closest re-read
of a word 24 cycles after the previous read. An RTL assertion checks the same
in simulation.

Pipeline
--------

Times are clock edges relative to the edge at which the macro samples a read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers loaded
   * - t - 1
     - issue
     - read address and enable, one copy per bank
   * - t + 1
     - capture
     - 96-bit read data, at the macros
   * - t + 2
     - rotate
     - word rotated by ``rho`` lanes; the row group's records move from the
       prefetch to the active register with its first word
   * - t + 3
     - subtract
     - ``Q`` and the read signs
   * - t + 4
     - check node
     - running min1, min2, index, signs and parity; after the eighth word the
       CNU result register
   * - t + 4 to t + 11
     - delay
     - ``Q`` and read signs held in an 8-stage shift register
   * - t + 12
     - update
     - ``P_new``, write address
   * - t + 13
     - inverse rotate
     - write data and address at the macros
   * - t + 14
     - write
     - posterior word written back

The first word of a row group reaches the update stage on the edge at which the
CNU result of its row group is complete, so every word of the row group is
updated and written back in the eight cycles that follow, in read order. The
records of that row group are written in the same eight cycles (word ``m``
with read position ``m``). Records of the next row group are read one row group
ahead, in step with the posterior reads, and land in a 256-bit prefetch
register.

Load and drain
--------------

Codewords take the two posterior buffers in turn. A buffer is loaded, waits,
is decoded, and is then drained while the next codeword decodes in the other
buffer. The load of the codeword after that begins in the drained buffer at
once, and a load word below 96 is written only after the drain has read that
word. Decode reads have the read port first and write-backs the write port
first. Drain reads take every read cycle that the decode leaves free, and load
writes every write cycle. During decoding that is one cycle in 17, so 96 drain
reads and 192 load writes take about 3,300 cycles of the 8,160 of a ten
iteration decode, and the load is hidden.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``llr_ready``
     - registered; high when the one-word load register is empty and a buffer
       is free for loading. A word is taken at most every second cycle. Low in
       reset and while ``bist_en`` is high
   * - ``sts_load_free``
     - registered; high when no word of a new codeword has been taken yet and
       a buffer is free for it (its previous codeword may still be draining)
   * - ``sts_busy``
     - registered; high while any codeword is loading, loaded, decoding or
       draining
   * - ``dout_valid``, ``dout_data``, ``dout_last``
     - registered valid/ready output, held while ``dout_ready`` is low

A codeword starts decoding when its 192nd word is written and the decoder has
finished the reads of the previous codeword. The drain reads the 96 info words
of the decoded buffer column by column. After the eight words of a column it
emits the column's 96 hard decisions as three output words in natural bit
order (info bit ``i`` in word ``i/32``, bit ``i mod 32``), and then reads the
next column. After 36 data words comes the status word with ``dout_last``.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - iterations run, 1 to 31
   * - 5
     - the last iteration converged
   * - 31:6
     - zero

A lone codeword at ten iterations, with ``dout_ready`` held high, gives its
status word 8,346 cycles after its last load word is taken: 8,160 cycles of
reads, the 14-cycle write-back tail and about 170 cycles of drain. A noiseless
codeword with early stop takes 1,002 cycles. While the next codeword decodes,
the drain has only the free read cycles, so in a sustained run a codeword's
status word comes about 1,600 cycles after its decode ends.

In a sustained run the reads of one codeword follow the last read of the
previous one, so codewords complete every 816 x ``cfg_max_iter`` cycles, 8,160
at ten iterations. With early stop on, the decoder waits after each iteration
until its last write-back has decided convergence, which adds 14 cycles per
iteration (a codeword that converges in six iterations takes 4,980 cycles from
the start of its decode to the decision).

Clocks and gating
-----------------

``clk`` passes the root clock gate (``rtl/lib/clock_gate``, enable ``clk_en``,
test enable ``scan_en``) beside the pin. Behind it every register group has
its own gate with ``scan_en`` as test enable: port registers, read issue,
capture, rotate, subtract, each CNU register group, each delay stage, update,
write, the record prefetch words, the active records, the drain and the
output. A group's gate opens only in cycles in which the group loads. Only the
reset synchronizer runs on the ungated clock. With the root gate closed no SRAM
sees a clock edge, and an idle decoder never raises an SRAM enable.

Memory BIST
-----------

The broadcast ``bist_*`` is registered once at the port. A collar per SRAM
drives the macro's BIST pins from those registers: ``bist_men`` and
``bist_ren`` give the read port's BIST enables, ``bist_men`` and ``bist_wen``
the write port's, ``bist_addr`` the address and ``bist_din`` all 32 data bits.
The collars of the three 512-word SRAMs hold their BIST enables and their
compare off while ``bist_addr[9]`` is set. The read data is captured at the
macro on the edge after the read and compared with ``bist_din`` as broadcast
with the read on the edge after that. A mismatch sets the SRAM's sticky fail
flag (``bist_fail[0]`` to ``[2]`` for the posterior banks, ``[3]`` for the
records), and ``bist_clear`` clears all four.

While ``bist_en`` is high the decoder drops every codeword, loaded or in
flight, holds its control idle, and keeps ``llr_ready``, ``dout_valid`` and
``sts_load_free`` low. The port input ``bist_en`` also clears the functional
SRAM enables directly, and the macros' ``BIST_EN`` pins take ``bist_en`` one
register later than the others. The functional enables are therefore low on
the edges next to every ``BIST_EN`` change, as the SRAM datasheet requires. The
BIST controller must keep ``bist_men`` low in the first two cycles in which
``bist_en`` is high. It may lower ``bist_en`` in the cycle after its last
operation.

Reference model
---------------

The benches use these functions of ``model/henan/ldpc.py``.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``base_matrix()``
     - the 12 x 24 shifts, -1 for an empty block
   * - ``encode(info_bits)``
     - 2,304 code bits for 1,152 info bits
   * - ``channel_llrs(code_bits, ebn0_db, seed)``
     - 2,304 LLRs at the receiver's scale
   * - ``llr_words(llrs)``
     - the 192 load words (96-bit integers) in load order
   * - ``decode(llrs, max_iter=10, early_stop=False)``
     - ``(info_bits, iterations, parity_ok)``, bit-exact with the RTL
   * - ``output_words(info_bits, iterations, parity_ok)``
     - the 37 output words (32-bit integers), status word last

Assertions
----------

The RTL carries three assertions, which simulation checks and synthesis
ignores. Every posterior write-back must land exactly 14 cycles after the read
of the same word. No decode read may address a word that was read in the 14
cycles before, because that word's write-back is still pending. A decoder that
is idle (nothing loaded, decoding or draining) must leave every SRAM enable
low. The read history that the first two need exists only for them and
disappears when synthesis reads the RTL without assertions
(``read_slang --ignore-assertions``).

