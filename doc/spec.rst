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
are searched, and a job that cannot start before its carrier's next sample is
dropped, which loses the burst because a burst has one pilot. With one lane a
job needs eight passes and cannot finish in 512 cycles even at one sample per
cycle (8 x 64 + 16 = 528 cycles), so ``LANES`` = 1 is excluded although the
requirements accept it. ``LANES`` is chosen from 2 and 3, whichever brings the
whole design nearer 72,000 cells after the first synthesis, and the 64-carrier
workload must drop no job.

.. include:: spec/decoder.rst
.. include:: spec/receiver.rst
.. include:: spec/demod.rst
.. include:: spec/control.rst
.. include:: spec/resets.rst
.. include:: spec/floorplan.rst
.. include:: spec/top_floorplan.rst
