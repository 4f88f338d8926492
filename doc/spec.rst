=========================
Henan-RX specification
=========================

Henan-RX is the burst receiver and LDPC decoder pool of a VDE-SAT ground
gateway. It takes one tagged complex sample stream of 64 carriers (four
antennas of 16 carriers each, 100 ksps per carrier, 6.4 Msps in all), finds
each burst by its 32-symbol pilot, demodulates the 1,152 payload symbols into
2,304 LLRs, decodes the rate-1/2 codeword in one of four LDPC decoders, checks
the CRC and sends the decoded burst out on a 64-bit AXI4-Stream.

The block is built in IHP SG13G2 at 102.4 MHz as one top level (``henan_rx``)
that contains four copies of one hardened decoder partition (``ldpc_dec``).

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - SRAMs
   * - ``henan_rx``
     - 1
     - input, sample ring, acquisition search, demodulator, dispatcher, CRC,
       output, APB registers, memory BIST controller, TAP
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``ldpc_dec``
     - ``u_dec0`` (NW), ``u_dec1`` (NE), ``u_dec2`` (SW), ``u_dec3`` (SE)
     - layered min-sum decoder with 12 check-node units
     - 3 x RM_IHPSG13_2P_512x32_c2_bm_bist, 1 x RM_IHPSG13_2P_1024x32_c2_bm_bist

The planned size is 16,000 logic cells for the top's own logic and 14,000 for
each partition, about 72,000 in all. Cells are counted as the logic cells of
the synthesized netlist, buffers and tie cells aside.

RTL freeze
==========

The RTL is frozen at commit ``28fb2b0``. A later RTL change needs a reason
from a report, a review or a failing test, and is listed in this section with
that reason. Six have been made.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - ``a51123b``
     - In the decoder (``ldpc_dec``, ``ldpc_drain``), the clock gates that
       clock a flop with a reset open while the synchronized reset is held.
       These are the root gate, the BIST broadcast gate and the drain's
       output gate. Their flops now clear on clock edges during reset as well
       as by their reset pins. After the reset the gates follow their enables
       again, so an idle pool stays gated.
     - In gate-level simulation of the top, the decoders are simulated as RTL
       and get no reset edge. A decoder held in reset from power-up with its
       gates closed left those flops at their power-up state.
   * - ``313a30a``
     - The dispatcher releases a codeword's burst descriptor when the
       codeword's status word is taken, no longer with its first header beat.
       A codeword now counts against its decoder's two buffers until it has
       left the decoder, as described in Decoder pool and output. The second
       header beat takes the antenna from the descriptor, so the flop that
       kept it is gone.
     - The top testbench's pool run (``+test=pool``) failed with
       ``BURSTS_LOST`` at 0 against 1. With ``m_axis`` held, decoder 0 had
       sent the first header beat of its first codeword and also held a
       second, yet it was claimed for antenna 0's third burst. Henan-RX
       ports and registers (Where requests meet) has a decoder that still
       holds an undelivered codeword take no new one after its second.
   * - ``f7ee570``
     - In each BIST collar, the flop that drives the SRAM's ``BIST_EN`` has
       no reset of its own and follows the registered ``bist_en`` on the next
       clock edge. A reset during a BIST run clears the BIST enables at once
       and ``BIST_EN`` one edge later.
     - With the decoder's clock running during reset (``a51123b``), the top
       testbench's resets run (seed 7) put an SRAM access on the edge next
       to a ``BIST_EN`` change, which the SRAM's datasheet forbids, because
       the reset pin had cleared ``BIST_EN`` together with the enables.
   * - ``4fa5f2d``
     - The dispatcher holds an assertion for each decoder that an LLR word
       offered while the decoder drains a codeword is taken on the same edge
       (``llr_during_drain``). A decoder drains from its first output word
       until its status word is taken. The state behind the assertion feeds
       nothing else, and synthesis removes it.
     - The claim rule of ``313a30a`` exists so that the demodulator never
       waits on a decoder's output, as Henan-RX ports and registers (Where
       requests meet) asks. The testbench sees only the decoders' ports in
       the netlists, so the rule is checked in the RTL, in the pool run and
       every other run.
   * - ``343ef27``, ``5da9cd2``
     - The search decides a sample's job when the ring writes it and holds
       that write while the carrier has a job whose copy has not ended, or
       while the job would find both queue entries taken. The drop logic is
       gone and ``JOBS_DROPPED`` is tied to 0. Assertions check the queue's
       room and that no sample of a waiting carrier is written.
     - A legal order of carriers (X + 32 at frame position 62, X at 63 and
       X first in the next frame), a new order in every frame, and four
       frames at one sample a cycle dropped search jobs, and the bursts
       whose pilots lay in those windows were lost (design review R39).
   * - ``c30be38``
     - In ``mbist_ctrl`` the flop that drives the ring SRAMs' ``BIST_EN``
       has no reset and follows the run state, as in the decoders' collars.
     - A ``rst_n`` at a March address below 512 put a ring SRAM access on
       the edge next to a ``BIST_EN`` change, which the SRAM model reports
       (design review R40).

The frozen netlists give the cell areas below (Yosys, slow corner, scan
flops swapped in by the floorplan stage). The partition's outline follows
from its SRAM area and its cell area at 56% utilization as a 1.6:1 core,
as derived in section "Floorplan and clocking". The top's die follows from
the partition outline, the channels and the spine, as derived in section
"Top floorplan".

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Cell area, synthesized
     - Cell area, scan flops in
     - SRAM area
     - Core
     - Die
   * - ``ldpc_dec``
     - 9,629
     - 227,372 um2
     - 271,755 um2
     - 716,118 um2
     - 1,403.52 x 869.40 um (1,220,220 um2)
     - 1,403.52 x 876.96 um
   * - ``henan_rx``, own logic
     - 17,991
     - 403,375 um2
     - 482,576 um2
     - 300,205 um2
     - 2,896.32 x 2,215.08 um (6.416 mm2)
     - 2,896.32 x 2,215.08 um

The first build of release 1.1 that met the top's drop share
(``henan_rx-final-11``) widened the top's west and east margins from 29.76
to 45.6 um for the supply's feed straps, so its die was 2,928.00 x 2,215.08
um (6.486 mm2), over the outline fixed here, and it was not signed off. The
next build (``henan_rx-final-12``), which release 1.1 signs off, is back at
2,896.32 x 2,215.08 um and widens the feed straps inside the frozen columns
instead. The partition's outline is unchanged.

At RTL freeze the four partitions and the top held 17,991 + 4 x 9,629 =
56,507 logic cells. The partition's core target is 716,118 + 271,755 / 0.56 =
1,201,395 um2. Its height is rounded up to 230 rows (869.40 um) and its
width is then widened to 1,403.52 um, so that the die, one row taller at
the north and south, keeps the 1.6:1 shape. The settings fix this core with
``core_size``, so the outline no longer follows the netlist.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 102.4 MHz (9.765625 ns), 16 times the aggregate sample rate
     - everything except the two below
   * - ``apb_pclk``
     - 50 MHz, asynchronous to ``clk``
     - APB3 slave front end
   * - ``jtag_tck``
     - 20 MHz, asynchronous to ``clk``
     - TAP

Every domain has its own active-low reset (``rst_n``, ``apb_presetn``,
``jtag_trst_n``), asserted asynchronously and released through a reset
synchronizer. The partition has only ``clk`` and ``rst_n``. Resets are
specified in the section on resets below.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, no BIST running
     - every clock at its own frequency
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - ``clk`` at 20 MHz (50 ns); the ``apb_pclk`` and ``jtag_tck`` flops take
       ``clk`` through test clock multiplexers, so shift and capture are both
       timed
   * - ``mbist``
     - as ``func`` with the memory BIST running
     - every SRAM's BIST pins at 102.4 MHz

Hypothesis lanes
================

The acquisition search has ``LANES`` Doppler-rate hypothesis lanes (parameter
of ``henan_rx``). A search job tests 8 hypotheses, so it takes ceil(8 /
``LANES``) passes. Jobs arrive every 512 cycles on average when all 64 carriers
are searched. A burst has one pilot and would be lost with its job, so the
search drops no job. It holds its input back instead while a job waits for its
window. With one lane a job needs eight passes and cannot finish in 512 cycles
even at one sample per cycle (8 x 64 + 16 = 528 cycles), so the input would be
held back below the full rate, and ``LANES`` = 1 is excluded although the
requirements accept it. ``LANES`` is chosen from 2 and 3, whichever brings the
whole design nearer 72,000 cells after the first synthesis, and the 64-carrier
workload in frame order must never be held back.

.. include:: spec/decoder.rst
.. include:: spec/receiver.rst
.. include:: spec/demod.rst
.. include:: spec/control.rst
.. include:: spec/resets.rst
.. include:: spec/floorplan.rst
.. include:: spec/top_floorplan.rst
