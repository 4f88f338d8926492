============================
Henan-RX ports and registers
============================

``henan_rx`` has three clock domains. The core (``clk``, 102.4 MHz) holds the
sample input, the receiver, the decoders, the output stream and every
register. The APB3 slave front end runs on ``apb_pclk`` (50 MHz) and the TAP
on ``jtag_tck`` (20 MHz). Both are asynchronous to ``clk`` and reach the core
only through request and acknowledge handshakes. This document gives what is
seen at the ports. How the units behind them work is in the specification.

Parameter
=========

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Name
     - Default
     - Meaning
   * - ``LANES``
     - 3
     - Doppler-rate hypothesis lanes of the acquisition search, 2 or 3. A
       search job takes ceil(8 / ``LANES``) passes of 64 cycles.

The default follows the rule in the specification's section on hypothesis
lanes. The first synthesis counted about 53,800 logic cells for the whole
design with two lanes, and the third lane adds about 2,000, which brings the
design nearer the planned 72,000 cells. The ports and registers do not depend
on ``LANES``.

Ports
=====

All ports are sampled or launched on the rising edge of their clock, except
``jtag_tdo``, which is launched on the falling edge of ``jtag_tck``. The
reset value is the value held while the domain's reset is asserted and until
the domain's logic is ready after its release.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 102.4 MHz (9.765625 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, also resets the four decoders
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     -
     - APB front end reset, active low
   * - ``jtag_tck``
     - in
     - 1
     -
     -
     - TAP clock, 20 MHz, asynchronous to ``clk``
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function. At 1 the ``apb_pclk`` and ``jtag_tck`` flops take
       ``clk`` and every reset synchronizer passes its raw reset.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     -
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 28
     - ``clk``
     -
     - chain inputs. Chains 0 to 3 are the top's own, chain 4 + 6p + k is
       chain k of decoder ``u_dec``\ p.
   * - ``scan_out``
     - out
     - 28
     - ``clk``
     -
     - chain outputs, numbered as ``scan_in``

The resets, what each of them clears and their minimum lengths are given in
the section on resets of the specification.

Sample input
------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     -
     - one sample: ``[7:0]`` I and ``[15:8]`` Q (two's complement),
       ``[21:16]`` carrier tag, ``[31:22]`` zero
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 0
     - the block takes the sample at this edge if ``s_axis_tvalid`` is high

The carrier tag ``c`` names antenna ``c[5:4]`` and carrier ``c[3:0]`` of that
antenna. Samples of one carrier must arrive in time order, one every 10 us
(1,024 ``clk`` cycles) on average. Carriers may be interleaved in any order,
and the stream carries at most 6.4 Msps on average (one sample per 16 cycles).
A short input FIFO absorbs bunching of the tags.

``s_axis_tready`` follows AXI4-Stream. It is low while ``rst_n`` is asserted
and rises on the third rising edge of ``clk`` after ``rst_n`` goes high. It is
also low while the memory BIST runs (from the start of the run until the ring
has been cleared) and while the input FIFO is full. The FIFO fills only when
the acquisition search holds a sample back so as not to lose a search job. It
holds a sample while a search job of the sample's carrier has not yet copied
its window, and while two jobs wait and the sample would queue a third.
``s_axis_tready`` then falls in the cycle after the FIFO's second entry is
written and rises again once the held sample has been written to the ring,
less than 600 ``clk`` cycles later with ``LANES`` = 2 and less than 460 with
``LANES`` = 3.
In frame order (tags 0 to 63, one sample every 16 cycles) no sample is held,
so ``s_axis_tready`` stays high there. Samples offered while it is low are not
taken and are not lost, because AXI4-Stream keeps them at the source in their
order. A source that cannot wait loses them there.

Decoded burst output
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - 0
     - header or data word
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - the sink takes the word at this edge if ``m_axis_tvalid`` is high
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - last word of a burst (the 18th data word)
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - 0
     - with ``m_axis_tlast``: 1 if the burst failed (CRC, parity or abort),
       0 if it is good. It is 0 on every other word.

Every decoded burst leaves as one packet of exactly 19 words: a header word
followed by 18 data words. Once ``m_axis_tvalid`` is high, the word and its
``tlast`` and ``tuser`` stay unchanged until the sink takes it. The sink may
hold ``m_axis_tready`` low for as long as it likes. The decoded words then wait
in the decoders, and nothing is lost (see `Where requests meet`_).

The header word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[31:0]``
     - burst descriptor from the demodulator, passed through unchanged:
       carrier, Doppler-rate hypothesis, pilot alignment and the rest, as
       defined for ``slot_meta`` in the demodulator section of the
       specification
   * - ``[33:32]``
     - antenna (the demodulator slot that carried the burst)
   * - ``[35:34]``
     - decoder that decoded the burst (0 to 3)
   * - ``[47:36]``
     - zero
   * - ``[63:48]``
     - sequence number, counting the packets begun since ``rst_n``, modulo
       65,536, starting at 0

Data word ``j`` (``j`` = 0 to 17) holds info bits ``64j`` to ``64j + 63``,
with info bit ``i`` in word ``i / 64`` at bit ``i % 64``. Info bits 0 to 1,135
are the burst's data bits and 1,136 to 1,151 its CRC-16, with CRC bit 15 at
info bit 1,136. The CRC uses the polynomial 0x1021 and the initial value
0xFFFF, with no final XOR, over info bits 0 to 1,135 in ascending order, each
bit entering as the next most significant message bit. Because the initial
value is all ones, an all-zero codeword fails the check.

A burst has failed, and its last word carries ``m_axis_tuser`` = 1, when its
CRC does not match, when the decoder ended without satisfying every parity
check, or when the memory BIST aborted the packet. The data words of a failed
burst are delivered as decoded. A packet aborted by the BIST is completed with
zero data words up to the 19th word.

Example: a burst whose info bit 70 is 1 and all other data bits 0 has data word
1 equal to 0x0000_0000_0000_0040 and its CRC in bits 48 to 63 of data word 17.

APB3 slave
----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - byte address of a 32-bit register
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     -
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     -
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     -
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - error, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``clk``
     - 0
     - interrupt, level, high while any enabled status bit is set

The slave follows APB3 with wait states. Every register lives in the ``clk``
domain, so an access is carried across by a four-phase handshake and takes 3 to
6 ``apb_pclk`` cycles of wait states when no reset intervenes. ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come straight from flops. ``apb_pslverr`` is
1 for an access to an unmapped address or with ``apb_paddr[1:0]`` not zero,
which has no effect and reads 0, and for an access interrupted by a core reset
(see `Where requests meet`_). Writes to read-only registers are ignored without
an error. An access starts in its setup phase and ``apb_pready`` rises only in
its access phase.

JTAG TAP
--------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck``
     -
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     -
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - 0
     - test data out, 0 outside Shift-IR and Shift-DR

The TAP has the IEEE 1149.1 state machine, reset by ``jtag_trst_n`` or by five
rising edges of ``jtag_tck`` with ``jtag_tms`` high. ``jtag_trst_n`` resets the
state machine and the instruction register directly, so the TAP follows
``jtag_tms`` from the first rising edge of ``jtag_tck`` after the release. As
IEEE 1149.1 requires, ``jtag_tms`` must be high while ``jtag_trst_n`` rises,
so that the state machine stays in Test-Logic-Reset whichever edge the release
meets. The data registers and the BIST start request leave reset two rising
edges after the release, through the TAP's reset synchronizer, which is
before the earliest Capture-DR can reach them.

``jtag_tdo`` comes from a flop on the falling edge of ``jtag_tck``, as IEEE
1149.1 has it. It changes shortly after each falling edge, and the controller
samples it at the next rising edge, the one at which the register shifts. For
example, the falling edge after the TAP enters Shift-DR puts bit 0 of the
selected register on ``jtag_tdo``, and the controller takes it at the rising
edge that shifts bit 1 into its place. Registers shift least significant bit
first.

The instruction register has 4 bits. Capture-IR loads 0b0001. Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Instruction
     - Code
     - Data register
     - Action
   * - ``IDCODE``
     - 0b0001
     - 32-bit IDCODE
     - Capture-DR loads 0x1485_2001
   * - ``MBIST_RUN``
     - 0b1000
     - 1-bit bypass
     - starts a memory BIST run when the TAP enters Run-Test/Idle from
       Update-IR or Update-DR
   * - ``MBIST_STATUS``
     - 0b1001
     - 21-bit status
     - Capture-DR loads the BIST status below
   * - ``BYPASS``
     - 0b1111
     - 1-bit bypass
     - Capture-DR loads 0
   * - any other code
     -
     - 1-bit bypass
     - as ``BYPASS``

The IDCODE holds version 1 in ``[31:28]``, part number 0x4852 in ``[27:12]``,
a zero manufacturer field in ``[11:1]`` and 1 in ``[0]``. The block has no
JEDEC code of its own, so the chip's TAP carries the chip's identity. The block
has no boundary scan, so EXTEST and SAMPLE are not provided.

The BIST status register, in the TAP and as the APB register ``BIST_STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Meaning
   * - ``[0]``
     - done
     - a run has completed since ``rst_n``. It falls when the next run starts.
   * - ``[1]``
     - pass
     - done and no SRAM failed
   * - ``[19:2]``
     - fail
     - per-SRAM fail flags of the last completed run, 0 unless done
   * - ``[20]``
     - running
     - a run is in progress

Fail flag ``n`` names one SRAM: flag 0 is sample ring SRAM 0 (antennas 0 and
1), flag 1 is sample ring SRAM 1 (antennas 2 and 3), and flag 2 + 4p + k is
SRAM k of decoder ``u_dec``\ p, where k = 0, 1 and 2 are the posterior
memories post0, post1 and post2 and k = 3 is the record memory. In the TAP the
bits are synchronized to ``jtag_tck`` one by one, so for about three
``jtag_tck`` cycles at the end of a run done and running can both read 0.

A run of March C- over 1,024 addresses takes about 10,300 ``clk`` cycles
(about 101 us).

Registers
=========

Addresses are byte offsets. Every register is 32 bits wide, and unused bits
read 0. Access types are RW (read and write), RO (read only, writes ignored)
and W1C (write 1 to clear). A counter counts events since ``rst_n`` modulo
65,536, and a write of any value to it clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_0100
     - block identity 0x4852 in ``[31:16]``, version 1.0 in ``[15:0]``
   * - 0x010
     - ``SEARCH_MASK_LO``
     - RW
     - 0
     - bit n enables the search of carrier tag n (n = 0 to 31)
   * - 0x014
     - ``SEARCH_MASK_HI``
     - RW
     - 0
     - bit n enables the search of carrier tag 32 + n
   * - 0x018
     - ``THRESHOLD``
     - RW
     - 0x0000_00A0
     - ``[7:0]`` detection threshold (``cfg_threshold``), which the
       acquisition search compares with the peak scaled by the window energy
   * - 0x01C
     - ``DECODER``
     - RW
     - 0x0000_010A
     - ``[4:0]`` maximum iterations (1 to 31, a write of 0 stores 1), ``[8]`` early stop
       when every parity check is satisfied. A decoder samples both when a
       codeword starts decoding.
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` burst delivered good, ``[1]`` burst delivered failed, ``[2]``
       search job dropped (never set, because the search drops no job),
       ``[3]`` burst lost, ``[4]`` BIST run done
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit. ``[2]`` can be written and read,
       but its status bit is never set.
   * - 0x030
     - ``DETECTIONS``
     - counter
     - 0
     - ``[15:0]`` pilots detected by the search
   * - 0x034
     - ``JOBS_DROPPED``
     - counter
     - 0
     - ``[15:0]`` search jobs dropped. It always reads 0, because the search
       holds its input back rather than drop a job (see `Sample input`_).
   * - 0x038
     - ``BURSTS_LOST``
     - counter
     - 0
     - ``[15:0]`` detected bursts dropped because no decoder could take them
   * - 0x03C
     - ``BURSTS_DELIVERED``
     - counter
     - 0
     - ``[15:0]`` packets whose last word the sink has taken, failed and
       aborted ones included
   * - 0x040
     - ``CRC_ERRORS``
     - counter
     - 0
     - ``[15:0]`` delivered bursts whose CRC did not match. A packet aborted
       by the BIST counts as failed but not here.
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - 0
     - as the TAP's BIST status register above

Every other address in 0x000 to 0xFFC is unmapped. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows a change of either by
one ``clk`` cycle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write against snapshot and demodulator reads of the same ring
     - The write always wins. The reads wait, and the ring's arbitration,
       given in the sample ring section of the specification, bounds the wait.
   * - Sample of a carrier whose search job has not yet copied its window, or
       a sample that would queue a third waiting job
     - The sample waits in the input FIFO, and the samples behind it wait in
       the FIFO and at the port (see `Sample input`_). No search job is
       dropped.
   * - Burst detected while no decoder can take it (``dec_available`` low)
     - The burst is dropped and counted in ``BURSTS_LOST`` and ``IRQ_STATUS[3]``.
       Bursts already assigned go on.
   * - Several decoders finish at once
     - They are collected one codeword at a time, round robin starting after
       the decoder served last. The others wait in their decoders. After
       ``rst_n`` the round robin starts at decoder 0, and a BIST run leaves it
       where it was.
   * - Output held back by ``m_axis_tready`` low
     - The packet waits, then the decoded words wait in the decoders, which
       stop draining. No word is lost or reordered. A decoder that still holds
       an undelivered codeword takes no new one after its second, so long
       backpressure ends in bursts lost, each counted.
   * - Core reset during an APB access, that is with ``apb_psel`` high at the
       first rising edge of ``apb_pclk`` after ``rst_n`` falls
     - ``apb_pready`` goes low when ``rst_n`` falls and stays low while it is
       low. The access completes a few ``apb_pclk`` cycles after ``rst_n``
       rises, once the core is armed again, with ``apb_pslverr`` = 1 and read
       data 0. It has no effect, because it is never executed after the reset
       and the reset clears every register. An access that is still waiting
       for the front end to leave an earlier reset when ``rst_n`` falls is not
       cut. It waits and then executes normally.
   * - APB access that starts later, while ``rst_n`` is asserted or while the
       core comes out of reset
     - ``apb_pready`` stays low until the core is out of reset and the
       handshake is idle. The access then executes normally.
   * - Core reset after an access has completed
     - The access keeps its normal response. The reset clears what it wrote.
   * - APB reset during an access
     - The access ends without a response. It takes effect once or not at
       all, never twice. ``apb_pready`` stays low after the release until the
       core has seen the request withdrawn.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle its event sets it
     - The event wins and the bit stays set.
   * - Write to a counter in the cycle of an event it counts
     - The counter becomes 1.
   * - Read of a counter or status bit in the cycle of an event
     - The read returns the value before the event.
   * - ``MBIST_RUN`` while a run is in progress or a start is pending
     - Ignored. The running run goes on.
   * - ``MBIST_STATUS`` while a run is in progress
     - Captures running = 1 and done, pass and fail = 0.
   * - ``IDCODE`` or ``BYPASS`` while a run is in progress
     - Work as usual.
   * - ``jtag_trst_n`` or Test-Logic-Reset while a run is in progress
     - The run goes on and its result can be read after the TAP reset. A
       start that the core had already seen may still start a run.
   * - ``rst_n`` while a run is in progress or a start is pending
     - The run or the start is cancelled, and done and running read 0.
       ``MBIST_RUN`` while the core is in reset is ignored.
   * - BIST started during traffic
     - Every burst slot, dispatcher entry and decoder codeword is discarded,
       and the sample ring and search state are cleared. A packet already
       begun on ``m_axis`` is completed with zero words and ends with
       ``m_axis_tuser`` = 1. Bursts whose packets had not begun are lost
       without a count. Input samples are refused for the whole run.
   * - APB writes to ``SEARCH_MASK_*``, ``THRESHOLD`` or ``DECODER`` during
       traffic
     - The mask and threshold take effect at the next search job, and
       ``DECODER`` at the next codeword start. Work in progress keeps the old
       values.
