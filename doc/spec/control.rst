Decoder pool and output
=======================

The dispatcher sits between the demodulator and the four decoders. It hands
each new codeword to a decoder with a free load buffer, routes the codeword's
LLR words there, opens that decoder's root clock gate for as long as the
decoder has work, and collects the decoded codewords for the output. The CRC
check and the output stage then turn each codeword into one packet on
``m_axis``.

Claiming a decoder
------------------

``dec_available`` is a registered level. It is high when some decoder can take
a new codeword, and the dispatcher has already picked that decoder (the lowest
numbered one that qualifies). When ``burst_demod`` raises ``slot_open`` in a
cycle in which ``dec_available`` is high, the picked decoder is claimed for
slot ``slot_open_id`` at that edge, and ``slot_meta`` with the slot number is
stored for the codeword's header. ``dec_available`` in the next cycle already
leaves that decoder out, so two slots can be opened in consecutive cycles. A
detection while ``dec_available`` is low is dropped by ``burst_demod`` and
counted as a burst lost.

A decoder qualifies when all of these hold:

* it is not claimed by a slot;
* at least 7 cycles have passed since it took the last word of a codeword,
  because its ``sts_load_free`` needs that long to show the new state;
* it holds fewer than two codewords whose status word has not been taken,
  because it has only two codeword buffers;
* its ``sts_load_free`` is high, or its root clock gate is closed. A closed
  gate means the decoder is idle, and its status outputs then hold whatever
  they had when the clock stopped.

``burst_demod`` must keep to these rules: at most one ``slot_open`` per cycle,
the first LLR word of a slot at least one cycle after its ``slot_open``,
exactly 192 words per slot in the decoder's load order with ``llr_last`` on
the 192nd, and no new ``slot_open`` for a slot before that slot's last word has
been taken.

LLR words
---------

The dispatcher takes a word from ``burst_demod`` when ``llr_valid`` and
``llr_ready`` are both high, looks up the decoder claimed by ``llr_slot``, and
presents the word to that decoder from its own flops (``llr_valid`` to that
decoder only, ``llr_data`` shared by all four). ``llr_ready`` towards
``burst_demod`` is registered and is low while a word waits for its decoder,
so one word is in flight at a time and a word takes at least two cycles. At
the demodulator's rate of 8 words per 48 symbols this is far more than
enough. A word for a slot that holds no decoder is taken and dropped, so that
the demodulator can never stall on it.

When a decoder takes the last word of a codeword, its claim ends and the slot
is free.

Root clock gates
----------------

Each decoder's ``clk_en`` comes from one flop in the top placed at the
partition's pin, with no logic after it. The flop is set when any of these is
true for its decoder:

* the BIST is running (from the start of a run until ``flush`` falls);
* the decoder is claimed, or within the 7-cycle guard after its last word;
* the decoder holds a codeword whose status word has not been taken;
* the decoder is being collected;
* its ``sts_busy`` (registered at the top's side) is high.

The decoder must keep ``sts_busy`` high while any codeword is loaded, decoding
or draining, including its output register. The gate opens one cycle after a
claim, and the dispatcher presents a word to a decoder only while the
decoder's ``clk_en`` flop is high, so the first word always finds the clock
running. An idle pool has every gate closed. The top's decoder side flops
(``llr_valid``, ``dout_ready``) only count a transfer in a cycle whose edge the
decoder has seen, that is while its ``clk_en`` flop is high.

Collecting codewords
--------------------

A decoder is ready for collection when its ``dout_valid`` is high, its gate is
open, and it holds a codeword with a stored header. Several ready decoders are
served round robin, starting after the decoder served last. After ``rst_n`` the
round robin starts at decoder 0, and a BIST run leaves it where it was. The
chosen decoder is collected to the end of its codeword before the next is
chosen. Its stored descriptor is sent first, as two 32-bit beats, then its 36
info words and its status word are taken one at a time with ``dout_ready`` from
a flop, so ``dout_ready`` is high at most every second cycle. While the output
is held back, ``dout_ready`` stays low and the codeword waits in the decoder.
The stored descriptor is released when the status word is taken, so a
codeword counts against its decoder's two buffers from its claim until it has
left the decoder completely.

A codeword that no claim put there (a decoder that kept or resumed one after a
BIST abort, for example) has no stored header and is never collected.

The beats to the output stage are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Contents
   * - 0
     - ``slot_meta`` of the codeword
   * - 1
     - antenna in ``[1:0]``, decoder in ``[3:2]``
   * - 2 to 37
     - info words 0 to 35 as the decoder sends them
   * - 38
     - the decoder's status word (iterations in ``[4:0]``, converged in
       ``[5]``)

Output held back
----------------

While ``m_axis_tready`` is low, the packet waits in the output register, the
next beat waits in the dispatcher, and the decoded codewords wait in their
decoders. Because a codeword keeps its buffer until its status word has been
taken, a decoder whose first codeword waits on the output takes no third
codeword, whether its second one is loading, decoding or decoded. Once every
decoder is claimed or holds two codewords, ``dec_available`` stays low, and
each new detection is a burst lost, counted in ``BURSTS_LOST`` and
``IRQ_STATUS[3]``. Bursts already assigned go on and are delivered when the
output runs again.

The same rule means that a new codeword always loads into a buffer that has
been drained completely. Its LLR words never wait for a drain, so the
demodulator never stalls behind the output, however long the output is held.

In ordinary operation the rule never acts. A decoder takes a codeword's LLR
words over the whole burst, about 1.2 million cycles, and decodes and drains a
codeword in under 30,000 cycles even at 31 iterations. A decoder's first
codeword has therefore left long before a third one could claim it, unless
the output has been held back for about the length of a burst.

CRC check
---------

``crc_check`` runs the CRC-16 of the specification (polynomial 0x1021, initial
value 0xFFFF, no final XOR) over info bits 0 to 1,151, 32 bits a cycle, bit 0
of each word first. It is cleared with beat 0. Running on through the 16 CRC
bits leaves zero exactly when they hold the CRC of bits 0 to 1,135, so the
check is a comparison with zero after beat 37. The all-ones initial value makes
an all-zero codeword fail.

Output stage
------------

``tx_output`` pairs the beats into 64-bit words (the even beat in the low half)
and presents them on ``m_axis`` from flops. The header takes the sequence
number into bits 63 to 48 when it is loaded into the output register. The last
data word (beats 36 and 37) is loaded but not presented until the status beat
has arrived. It then goes out with ``m_axis_tlast`` = 1 and ``m_axis_tuser`` =
1 unless both the CRC matched and the status word says converged.

``m_axis_tready`` only clears the output register's valid flag. The stage
accepts a beat that completes a word only when the output register will be
empty, and the ready flag towards the dispatcher is registered, so a word
takes at least two cycles. That is 38 cycles for a 19-word packet at best,
against one codeword every 2,000 cycles or so from four busy decoders.

The output stage raises the delivery events when the sink takes a last word:
good or failed for ``IRQ_STATUS`` and ``BURSTS_DELIVERED``, and CRC error for
``CRC_ERRORS`` when the CRC did not match.

Registers
---------

The register map is in the port and register document. The registers are
flops in the ``clk`` domain behind ``apb_sync``, which carries each APB access
across with a four-phase request and acknowledge handshake, described with the
resets. An access executes in one ``clk`` cycle. Writes change the register at
that edge, reads take the value before it. Events arrive as one-cycle pulses
and are never lost: a counter cleared in the cycle of an event reads 1, and an
interrupt status bit set and cleared in one cycle stays set.
``cfg_max_iter`` is never 0, because a write of 0 stores 1.

Memory BIST
===========

``mbist_ctrl`` tests all 18 SRAMs at once at ``clk`` speed with March C- over
1,024 addresses. It drives the two sample ring SRAMs itself and broadcasts one
operation per cycle to the collars in the four decoders. A run is started from
the TAP.

Sequence
--------

The cycle numbers below count from the edge at which the controller takes the
start, as seen in a simulation of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - 0
     - ``flush`` and the run flag rise. ``s_axis_tready`` and every
       functional SRAM enable of the ring go low, and the receiver, the
       dispatcher tables and the collector are held clear.
   * - 1
     - every decoder's ``clk_en`` flop is high
   * - 5
     - ``bist_en`` (to the decoders) and ``ring_bist_en`` rise, with
       ``bist_clear`` for one cycle
   * - 9
     - first March operation, ``bist_men`` high
   * - 10,248
     - last March operation (10,240 operations, one per cycle)
   * - 10,265
     - ``bist_en`` and ``ring_bist_en`` fall. The fail flags were taken one
       cycle earlier.
   * - 10,268
     - ``flush`` and the run flag fall, done rises, ``IRQ_STATUS[4]`` is set
   * - 10,269
     - every ``clk_en`` flop follows its decoder's own state again

So ``clk_en`` is high 4 cycles before ``BIST_EN`` rises and ``flush`` 5 cycles
before. ``flush`` stays high 3 cycles after ``BIST_EN`` falls. No operation is
issued in the 4 cycles after ``BIST_EN`` rises or the 17 before it falls. The
ring takes its functional enable low directly from ``flush``, so its
functional ``MEN`` is low from 5 cycles before the ``BIST_EN`` rise until 3
cycles after its fall. Each decoder takes its functional enables low from its
registered ``bist_en``, and its macros' ``BIST_EN`` pins follow one register
later, as the decoder section describes. ``ring_bist_en`` comes from a flop
without reset that follows the run state. A ``rst_n`` during a run therefore
clears the ring's BIST enables (``ring_bist_men``, ``ring_bist_wen``,
``ring_bist_ren``) at once and ``ring_bist_en`` on the next rising edge of
``clk``, as the decoders' collars do, so no access lies on the edges next to
the ``BIST_EN`` change. A run takes 10,268 cycles, about 100.3 us.

March C-
--------

The six elements run over addresses 0 to 1,023, up or down as listed, with one
read or write per cycle. ``bist_din`` carries the data background for a write
and the expected value for a read.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

The 512-word SRAMs see only addresses 0 to 511. For the ring the controller
holds ``ring_bist_men``, ``ring_bist_wen`` and ``ring_bist_ren`` low while
address bit 9 is set, and the decoders' collars do the same for their
posterior memories. The record memory sees all 1,024 addresses.

Comparing
---------

The ring passes ``ring_bist_*`` straight to both SRAMs' BIST pins and returns
their ``A_DOUT`` as ``ring_bist_rdata``. The SRAM takes a read on the edge
after the controller's pin flops, and the controller captures the 128 data
bits on the next edge, with no logic before the flops, since the access takes
6.4 ns of the cycle at the slow corner. One cycle later each 64-bit half is
compared with the expected value, and a mismatch sets that SRAM's sticky fail
flag. The decoders compare in their collars and keep four sticky flags each
(``bist_fail``), cleared by ``bist_clear``. At the end of the run the
controller takes the two ring flags and the 16 decoder flags into the result,
which the TAP and ``BIST_STATUS`` read. Pass means done with all 18 flags
clear.

BIST during traffic
-------------------

A run started while bursts are in flight must not let any of them through as a
good burst. A decoder that kept or resumed a codeword after the run could
otherwise send an all-zero codeword, which satisfies every parity check. The
rules are:

* When a run starts, ``flush`` clears every burst slot, every dispatcher table
  (claims, stored headers, the LLR word in flight, the collection in progress)
  and holds them clear until ``flush`` falls. The ring and the search state are
  cleared too, since the March overwrites the ring.
* Every decoder discards all its codewords, loaded or in flight, while its
  ``bist_en`` is high, and holds its control idle.
* A packet already begun on ``m_axis`` (its header presented) is completed:
  the word on the port stays until taken, and the rest are zero words up to
  the 19th, which carries ``m_axis_tlast`` and ``m_axis_tuser``. A last data
  word still waiting for its status word is replaced by a zero word.
* A codeword found in a decoder after the run has no stored header and is not
  collected, and one that did get through would fail the CRC.

Test access port
================

``jtag_tap`` has the IEEE 1149.1 state machine on ``jtag_tck``, a 4-bit
instruction register, and the data registers listed in the port and register
document. Every action happens on a rising edge of ``jtag_tck`` while the TAP
is in the named state: Capture loads, Shift shifts towards ``jtag_tdo``, and
Update-IR loads the instruction. ``jtag_tdo`` shows bit 0 of the selected
register during Shift-IR and Shift-DR and is 0 otherwise. It comes from the
TAP's only falling-edge flop, which takes that value half a period after each
rising edge and holds it through the next rising edge. In test mode the flop
takes the inverted test clock. Stitching places it among rising-edge flops
in chain 0, and there it would copy its predecessor half a cycle after that
changes, so the chain would shift one bit fewer than it has flops. A lockup
latch (``scan_lockup_0``, ``sg13g2_dllrq_1``) is therefore placed ahead of
it. The latch is open while the flop's clock is high and holds the
predecessor's old bit through the rising edge, so the flop shifts a bit of
its own. The same holds at a chain's end, which is why the flop is not
moved there.

``MBIST_RUN`` raises the start request when the TAP leaves Update-IR or
Update-DR for Run-Test/Idle with ``MBIST_RUN`` as the instruction (the new one
in the case of Update-IR). The request is raised only when the core side is
armed and the previous start has been acknowledged, and it is dropped once
acknowledged or when the core side loses ``armed`` (a core reset). The core
starts a run on a request only when no run is in progress.

``MBIST_STATUS`` captures done and running through two synchronizers. The fail
flags change only while done is low, and done rises four cycles after they
are written, so the TAP captures them without a synchronizer, gated by the
synchronized done. Pass is formed in the TAP from the synchronized done and
the flags.
