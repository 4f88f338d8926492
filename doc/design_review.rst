=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and a second review of the plan followed. Each row gives the failing case that
was shown, its severity, the fix now in the design and the run or check that
covers it. No requirement was eased. Test names refer to runs of the top bench
(``tb/henan_rx_tb.sv``, ``+test=NAME``), of the partition bench
(``tb/ldpc_dec_tb.sv``) or to flow reports, as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all 64 carriers in frame order, every carrier reached its search
       point in the same 1,024-cycle frame, so later jobs found their windows
       partly overwritten and about 45% of pilot alignments were never
       searched, while the drop rule never fired.
     - high
     - Carrier c queues a job when its sample count modulo 32 equals c modulo
       32, so jobs arrive evenly every 512 cycles. A job copies its window to
       a snapshot buffer at start and fits 480 cycles at ``LANES`` = 2. The
       ring's write of a sample whose carrier has a job still to copy waits
       (R39), so no job is dropped.
     - top bench ``alignment``: pilots at every alignment 0 to 32, all
       detected, no job dropped
   * - R2
     - The payload phase was fixed open-loop at the pilot. A 20 Hz residual
       offset turns the phase by about 1.5 rad by the end of the payload, and
       a Doppler-rate error left by the hypothesis grid grows faster still, so
       LLR signs flip and the CRC fails.
     - high
     - Two passes per 48-symbol block column: a time-ordered pass with a
       decision-directed phase and frequency tracker seeded from the pilot,
       keeping one correction per ring word, then the decoder-order pass that
       applies them.
     - top bench ``workload``: a burst with a 20 Hz offset and a Doppler
       rate midway between grid points decodes and matches the model
   * - R3
     - Decoding used both posterior ports in every cycle, so loading the next
       codeword could not overlap decoding and throughput fell short.
     - medium
     - One free cycle on both ports after every second row group (816 cycles
       an iteration). Loads use the free write cycles and drains the free read
       cycles.
     - partition bench ``workload`` (``FIGURE codeword_cycles``, goal at most
       8,500) and the RTL assertion on the 16-cycle write-back bound
   * - R4
     - BIST normally starts with the pool idle, so every partition's root
       clock gate was closed and 16 of the 18 SRAMs saw no clock. Their fail
       flags stayed clear and a faulty die passed.
     - high
     - The top's ``clk_en`` flop takes the dispatcher's enable or the BIST
       run flag, and ``BIST_EN`` rises at least two cycles later.
     - top bench ``mbist_clean`` and ``mbist_fault`` from an idle pool
   * - R5
     - One broadcast address served both 512- and 1,024-word SRAMs. A 10-bit
       March aliases the small memories, and a 9-bit March leaves record words
       512 to 767 untested.
     - medium
     - 10-bit broadcast address. Collars of 512-word SRAMs hold their BIST
       enables and compare off while address bit 9 is set.
     - top bench ``mbist_fault`` with a fault on a record word above 511;
       partition bench ``mbist_fault``
   * - R6
     - Reset synchronizers on a scan chain reset their domain during shift
       when a 0 passes their second stage.
     - medium
     - In test mode each reset synchronizer passes its raw reset port, and the
       tester holds the resets inactive during shift.
     - ``checks/scan_shift`` through every chain of both levels on the
       final databases: all 28 top chains, 17,681 of 17,681 flops, on
       ``henan_rx-final-9`` (runs/closure-3.rst)
   * - R7
     - Samples kept arriving during BIST. A ring write could land in the
       cycle before or after a ``BIST_EN`` edge, which the SRAM forbids, and
       samples accepted during BIST were lost silently.
     - medium
     - During BIST ``s_axis_tready`` is low and every functional ``MEN`` is
       held low from one cycle before a ``BIST_EN`` rise to one cycle after
       its fall. The ring and search state are cleared after the run.
     - top bench ``mbist_clean`` with samples at the full rate
   * - R8
     - Turned by 90 degrees, the SRAMs' Metal4 supply bars run parallel to
       the Metal5 straps, which then meet them only by chance, and supply pins
       stay open.
     - high
     - A macro grid over each strip joins every bar to the vertical TopMetal1
       straps with stacked vias.
     - power grid check of the partition floorplan stage, and the CI check
       for unconnected supplies
   * - R9
     - The first partition outline gave 51% utilization, not 56%, and the
       band under the strips would have had to hold nearly all the logic at
       about 90% density.
     - medium
     - Outline from the formula, recomputed from the measured cell area.
       Pipeline registers and write-back storage are placed in the columns
       beside their strips.
     - placement report of density per region and the global-route
       congestion summary
   * - R10
     - A payload that does not start on a ring-word boundary spans 13 ring
       words per block column. Reading only 12 leaves the last symbols of the
       column without their own phase correction, which loses bursts near the
       working SNR.
     - high
     - The demodulator reads 13 words and keeps 13 corrections when the
       payload is not word-aligned, and masks samples outside the column so
       that the tracker uses each symbol once.
     - top bench ``workload``: four payloads starting at the four sample
       positions of a ring word, at 4 dB, all decoded; the demodulator
       model's tests at each lane offset
   * - R11
     - In the top-level workload each decoder iterates for under 1% of the
       time, so power and IR drop taken over the whole run describe idle
       decoders, and the power ratios use the wrong full-load figure.
     - high
     - The workload ends four bursts in the same symbol period with early
       stop off. Full-load power is taken only over the window in which all
       four decoders iterate, and one-satellite power while its decoder
       iterates.
     - top bench ``workload`` and ``one_satellite`` power windows
   * - R12
     - Choosing ``LANES`` by cell count alone could select one lane, whose
       jobs take longer than their mean interval, so nearly half the jobs, and
       their bursts, are dropped at full load.
     - medium
     - ``LANES`` is chosen from 2 and 3 only. The 64-carrier workload in
       frame order must never hold the input back.
     - top bench ``workload`` and ``alignment``: ``s_axis_tready`` high at
       every sample slot
   * - R13
     - BIST started through the TAP while a decoder iterates overwrites its
       posterior memory. A March ending on a zero background leaves an
       all-zero codeword, which meets every parity check and a zero-seeded
       CRC, and was delivered as a good burst.
     - high
     - Starting BIST aborts every burst slot, dispatcher entry and decoder
       codeword and holds them cleared until the ring is cleared. A packet
       already begun ends with ``m_axis_tuser`` set. The CRC starts from all
       ones, so an all-zero codeword fails it.
     - top bench ``mbist_abort``; partition bench ``bist_abort``
   * - R14
     - The register crossing had no rule for one side being reset alone. A
       core reset could replay the last APB write, and a write started during
       the reset could complete at once and be lost.
     - medium
     - Four-phase request and acknowledge handshake that either reset clears
       on both sides through synchronizers, ``apb_pready`` held low until both
       sides are ready, a stated outcome for an interrupted access and a
       minimum length for each reset.
     - top bench ``resets`` and ``reset_crossing``
   * - R15
     - The dispatcher released a codeword's descriptor with its first header
       beat. Under long backpressure on ``m_axis`` a decoder still draining
       its first codeword and holding a second was claimed for a third, so
       the burst was not counted as lost and its LLR words could wait on the
       drain, stalling the demodulator.
     - high
     - A codeword counts against its decoder until its status word has been
       taken. A decoder holding two undelivered codewords is not claimed,
       and the burst is counted in ``BURSTS_LOST`` and ``IRQ_STATUS[3]``.
     - top bench ``pool`` (``BURSTS_LOST`` at 1) and the dispatcher's
       assertion ``llr_during_drain``, active in every top bench run, that a
       word presented to a decoder is never held back while it drains
   * - R16
     - A decoder held in reset from power-up with its root clock gate closed
       got neither a reset edge nor a clock edge, so in gate-level simulation
       of the top, where the decoders run as RTL, its flops kept their random
       start (22 of 22 gatesim items failed from random starts).
     - medium
     - Each decoder clock gate that clocks a flop with a reset opens while
       the synchronized reset is held, so those flops clear on clock edges
       too. After reset the gates follow their enables and an idle pool
       stays gated.
     - sign-off gatesim of the top from all four starts on both netlists,
       and of the partition
   * - R17
     - With the decoder clocked during reset (R16), a reset in the middle of
       a BIST run cleared the SRAM's ``BIST_EN`` and its BIST enables at the
       same instant, so the next edge came next to a ``BIST_EN`` change after
       an access, which the SRAM forbids.
     - medium
     - The collar's ``BIST_EN`` flop has no reset and follows the registered
       enable one edge after the BIST enables have dropped.
     - top bench ``resets`` (seed 7)

   * - R18
     - The top's tree clocked each partition about 0.7 to 0.9 ns later than
       the top's own port registers on ``henan_rx-final-6``, and the flat
       netlist's mean arrival moved with the partitions' registers, so two
       top port paths missed in flat timing.
     - medium
     - The top's tree taps each partition pin 0.6 ns early, and the ECO
       delays the pin until the partition's registers meet the top's mean,
       then delays the top registers that face a partition onto its port
       registers' latency from the views, port by port (R22), and the
       tree's hold-back chain scales between the corners as the partitions'
       trees do (R24). Flat timing passes, and the mean skew passes at both
       corners (up to 0.058 ns slow and 0.057 ns fast).
     - ``make check-skew`` and ``make check-flat-timing`` on
       ``henan_rx-final-9`` (runs/closure-3.rst)
   * - R19
     - The top ECO took a clock gate whose enable comes from a port for an
       early port register and delayed it, which made 44 port registers late
       (0.832 ns against 0.5). Its setup repair runs with ``scan_en`` held,
       so a half-cycle shift path through sg13g2_buf_1 cells missed by
       0.164 ns, and an SRAM pin stayed over its slew limit.
     - high
     - Clock gates are left out of the ECO's port registers, the scan
       enable's buffer tree is sized for its load, the driver of a pin over
       its slew limit is resized, and electrical misses call for another
       round. The faster scan enable broke shift hold on registers that run
       on other clocks in function mode, so each ECO round now ends with a
       setup and hold repair on the shift constraints (R21).
     - whole ``signoff run`` on ``henan_rx-final-8`` (runs/closure-2.rst);
       the misses on ``henan_rx-final-7`` (runs/closure-1.rst)
   * - R20
     - The partition's tree put three port registers of one SRAM bank at
       the end of a chain of delay buffers, 0.557 ns after the mean against
       0.5.
     - medium
     - The partition's ECO moves a port register more than 0.45 ns late up
       its leaf's chain to within 0.35 ns. On ``ldpc_dec-final-6`` it moved
       nine registers in two rounds, bank 0's from 5.065 to 4.762 ns, and
       the clock check passes.
     - whole ``signoff run`` on ``ldpc_dec-final-6``, SIGNOFF PASS
       (runs/closure-2.rst); the miss on ``ldpc_dec-final-5``
       (runs/closure-1.rst)
   * - R21
     - The top ECO's hold repair reads the function constraints, where the
       APB and TAP registers run on ``apb_pclk`` and ``jtag_tck``, so the
       scan paths into them, which run on ``clk`` in shift mode, were never
       repaired after the tree stage. Sizing the scan enable tree made them
       0.15 ns short of hold at the fast corner.
     - high
     - Each ECO round ends with a session on the shift constraints
       (``flow/top_eco_shift.tcl``): setup and hold repair with 0.05 ns of
       hold margin, legalization of the new cells only, incremental route.
       On ``henan_rx-final-8`` its first round took shift hold from
       -0.057 to +0.023 ns (fast) with 38 buffers.
     - whole ``signoff run`` on ``henan_rx-final-8`` (runs/closure-2.rst);
       trial on ``henan_rx-eco-5t``
   * - R22
     - The top ECO delayed the registers that face a partition onto one
       latency per direction from the partition's views, but the registers
       behind ``dout_valid`` and ``dout_last`` stand 4.85 ns behind the
       partition's clock pin against 4.59 ns over all outputs, so flat
       timing read 0.16 to 0.21 ns of mean skew at the partition outputs.
     - medium
     - The views' latency file gives each port's own register latency, and
       the ECO delays each facing register onto the ports it meets, with
       registers that also meet a top port capped 0.40 ns after the mean.
     - ``make check-skew`` on ``henan_rx-final-8`` with ``ldpc_dec-final-6``
       (runs/closure-2.rst)
   * - R23
     - Scan stitching by location put the falling-edge ``jtag_tdo``, with
       its lockup latch, right after the TAP reset synchronizer's first
       stage, so that stage fed the latch besides its second stage, which
       sign-off's crossings check forbids.
     - medium
     - After stitching, the placement stage moves each synchronizer's
       second stage to follow its first. On ``henan_rx-place-12`` it moved
       the second stages of the four reset synchronizers of the top.
     - whole ``signoff run`` on ``henan_rx-final-9`` (runs/closure-3.rst);
       the miss on ``henan_rx-final-8`` (runs/closure-2.rst)
   * - R24
     - The top's registers were held back behind the partitions' trunk by
       31 lightly loaded ``sg13g2_buf_8``, whose delay is 2.30 times as
       long at the slow corner as at the fast one, against 2.45 in the
       partitions' trees. Registers lined up with a partition at the slow
       corner came about 0.13 ns after it at the fast one, and the project's
       skew check missed at the fast corner on ``henan_rx-final-8``.
     - medium
     - The hold-back chain is made of ``sg13g2_dlygate4sd1_1`` cells (2.44
       to 2.48 in the Liberty tables) with one clock buffer at its end, and
       cells are added until the whole hold-back is reached.
     - ``make check-skew`` on ``henan_rx-final-9`` (runs/closure-3.rst)
   * - R25
     - Two flops beside a sample SRAM sat 800 um from the buffer of their
       gated leaf net and reached 149.5 ps of clock slew at the typical
       corner on ``henan_rx-final-8``, against sign-off's 150 ps.
     - low
     - The top ECO puts a clock buffer beside any register clock pin over
       0.15 ns at the slow corner. On ``henan_rx-eco-7`` it buffered that
       net's two pins (0.178 ns slow before).
     - whole ``signoff run`` on ``henan_rx-final-9`` (runs/closure-3.rst)
   * - R26
     - A stricter copy of the kit's antenna deck, which credits a diode
       only where it joins the net on the layer being judged, finds 8 nets
       over the ratio of 200 in ``henan_rx-final-9`` (up to 847.6), five of
       them at gates inside a partition near its ``llr_data`` inputs, two at
       hold cells on partition outputs and one in the spine. Sign-off's
       antenna and DRC checks pass the layout.
     - medium
     - Fixed in release 1.1. The partition puts a diode beside the first
       gate of each input and at each output pin, its LEF carries antenna
       figures, and the top's route and ECO repair antennas within the 10%
       margin and give diodes to the input ports and to new cells on
       partition outputs. A top stage (``flow/top_antenna.tcl``) gives each
       gate that a partition output drives, and each partition input pin, a
       diode on its own Metal2, repairs the pins of a shared net together
       and moves a tie cell where no site is free. On ``henan_rx-final-11``
       one net had remained, 853.6 from Metal4 up at ``hold3650`` inside
       ``u_dec1``, behind its ``llr_data[31]`` pin, where both the top's
       diode and the partition's joined the net only through Metal5. The
       release build ``henan_rx-final-12`` passes the stricter deck with no
       gate over the ratio, as does ``ldpc_dec-final-7``.
     - ``make check-antenna-strict`` on ``ldpc_dec-final-7`` and
       ``henan_rx-final-12`` (both pass), and earlier on
       ``henan_rx-final-10`` (2 nets) and ``henan_rx-final-11`` (1 net);
       runs/closure-4.rst to runs/closure-7.rst
   * - R27
     - The top's mutants check leaves a survivor with the reset of the
       CORDIC angle register ``u_burst_demod.u_cordic.z`` removed
       (``demod_cordic``). No run of the top bench fails with it.
     - low
     - None needed, because no port can see it in any mode. Every start
       loads ``z``, and the demodulator reads the angle only at the end of a
       run (``cordic_done`` and the states that follow it), while the run
       and step flops do have their reset. A run cut by a core reset is
       never finished, so the value held through the reset is never read.
       In shift mode the RTL's scan outputs are tied low.
     - The angle path through every decoded packet, compared with the
       model in the ``workload``, ``one_satellite``, ``mbist_abort`` and
       ``pool`` runs of the top bench
   * - R28
     - The top's mutants check leaves a survivor with ``flush`` stuck at 0
       where it clears ``busy`` in ``u_acq_search.u_decide``
       (``acq_decide``). No run of the top bench fails with it.
     - low
     - None needed, because no port can see it in any mode. ``flush`` is
       the BIST's, high for a whole run of about 10,300 cycles. A threshold
       test that runs on, or starts in the first cycle of the flush, ends
       within 28 cycles, while the flush still clears ``det_valid``. The
       next job's start loads every register of the test again.
     - ``mbist_clean`` run of the top bench, which starts the BIST as the
       first pilot's job is queued and checks every detection after the
       run. ``mbist_abort`` checks the counters after a BIST started in
       traffic.
   * - R29
     - The top's mutants check leaves a survivor with the clock of the
       drain's word 1 gate in ``u_dec0`` inverted
       (``u_drain.g_word[1].u_gate_hard``). No run of the top bench fails
       with it.
     - low
     - None needed, because no port can see it in zero-delay simulation.
       The word's 12 flops then load at the falling edge in the middle of
       the cycle in which the gate is enabled, not at the rising edge that
       ends it. Their data comes from the capture register, which changes
       only at rising edges, so they load the same bits. They are read
       only after the column's eighth word, and the next column's reads
       wait for its third output word.
     - Every decoded data word in both benches covers the hard decisions.
       Sign-off's timing of the built netlist covers the gate's clock edge,
       where a falling-edge load would show as a half-cycle path.
   * - R30
     - In shift mode the partition's bound and false hold path from
       ``rst_n`` (``shift.sdc`` lines 49 and 50) reach, besides the 178
       register reset pins that their reason names, the enables of three
       clock gates (``u_gate_root``, ``u_gate_bist`` and
       ``u_drain.u_gate_output``) through the reset bypass. Those enables
       then have no gating hold check in shift mode.
     - low
     - Fixed in release 1.2. Both lines end at
       ``[all_registers -async_pins]`` in shift mode (and in function mode
       alike, where nothing else is reached), so the three enables keep
       their gating checks. With the exceptions narrowed, sign-off's sdc
       check asks ``rst_n`` for an input budget in shift mode, and it takes
       the other inputs' half period there. The partition was rebuilt from
       placement with the change.
     - ``make exceptions`` (integration notes, section "Timing
       exceptions"); sign-off of the partition, runs/closure-8.rst
   * - R31
     - The rows along the partition's port edge are full, so the diodes
       that ``flow/port_diodes.tcl`` adds on the routed database sit where
       legalization finds room: half of them more than 44 um from their
       gate or pin, the farthest 106.9 um. ``llr_data[65]``'s diode made
       its net break the Metal4 antenna rule (232 against 200), and repair
       could not mend it.
     - low
     - Fixed in release 1.2. The placement stage puts the diodes with
       the cells, beside each input's first gate and at each output pin,
       and legalizes them together with every other cell, so that the port
       rows make room; from the tree stage on they are held (FIRM). All 177
       signal ports have a diode, ``llr_data[65]`` among them. The placement
       stage reports them 17.2 um from their gate or pin at the median and
       59.1 um at most; the global route stage and the final database,
       where hold buffers have become the first gates of some inputs, 29.2
       and 97.9 um. The diodes stage after the ECO is gone.
     - place and groute stage reports (``port_diodes.rpt``), runs/closure-8.rst;
       the stricter antenna check on the partition's GDS
   * - R32
     - The top's mutants check leaves a survivor with decoder 0's 7-cycle
       guard in the dispatcher cut to 3 cycles (``u_dispatcher.guard_q[10]``
       stuck at 0 in the guard countdown; bit 10 of the flattened array is
       bit 1 of ``guard_q[0]``). A port sees it only when a pilot is
       detected 4 to 7 cycles after decoder 0 takes its last word while
       decoders 1 to 3 are busy.
     - low
     - Fixed in the bench. Holding the source alone moves the detection in
       steps of 13 or 14 cycles, because the search's 16-word copy has
       priority over the demodulator's ring reads (``sample_ring.sv``). The
       pool run's second-codeword phase now plays a generated guard case:
       antenna 0's burst moves to carrier 9, so decoder 0 takes it first,
       and a lone pilot on carrier 12 follows; the source is held 653 cycles
       and then sends 14 samples in consecutive cycles, whose ring writes
       hold back one demodulator read, so the slot sees the detection 6
       cycles after decoder 0's last word and the pilot must be lost in both
       plays.
     - ``pool`` run (guard case from ``model/gen_top_cases.py``); mutant 93
       is caught in ``signoff run signoff/henan_rx.toml --only
       bench,mutants``
   * - R33
     - The top's mutants check left a survivor with the value after
       ``iteration_done <= 1'b0`` stuck at 1 in ``u_dec0``'s
       ``ldpc_control``. None of the top cases had a codeword in which
       every parity check passes on the reads while an earlier write-back
       of the same iteration changes a hard decision.
     - low
     - The pool case's second codeword for decoder 0 is now such a burst,
       found by ``model/gen_top_cases.py``. With the mutant the decoder stops
       early and the packet ends with ``tuser`` 0 instead of 1.
     - ``pool`` run of the top bench, on the mutated netlist with this
       mutant selected (it fails there and passes without it)
   * - R34
     - The plan widens the west and east margins if the top's drop
       analysis does not conduct through the partitions' pins, but the
       outline is fixed at RTL freeze (6.416 mm2), and the die cannot grow
       in x without a wider margin or channel. With the taps at the die
       edge, ``henan_rx-final-10`` read 1.273% / 1.196% against the top's
       1.0% share at the frozen outline, and ``henan_rx-final-11`` met the
       share (0.754% / 0.725%) only with margins of 45.6 um and a die of
       6.486 mm2, over the outline goal.
     - high
     - Fixed in release 1.1. The top is back at the frozen outline
       (margins of 29.76 um) with the grid fixes of closure-5, feed straps
       widened to 11.38 um in every column and TopMetal2 straps of 18 um.
       The release run of ``henan_rx-final-12`` reads 0.745% on ``VDD`` and
       0.774% on ``VSS`` and a die of 6.4156 mm2 within the goal, with
       SIGNOFF PASS.
     - sign-off's goals and ir checks on ``henan_rx-final-10`` and
       ``henan_rx-final-11``, the whole and the release runs on
       ``henan_rx-final-12``, runs/closure-5.rst to runs/closure-7.rst
   * - R35
     - The top's mean ``clk`` insertion rose from 6.486 ns (release 1.0)
       to 7.095 ns at the slow corner in ``henan_rx-final-12``. The tree
       stage creates every cell of the hold-back chain at one point and
       times it there, so detailed placement spreads the chain out of
       order (454 um of hops against 391 um in ``henan_rx-final-11``). The
       1,450 um net from the clock port's buffer to the chain broke the
       antenna rule on Metal3 at the chain's first gate in its first
       detailed route, and the repair left it in pieces of Metal5 joined by
       Metal4 jogs, at 2.30 kOhm against 0.86 kOhm.
     - low
     - Open. No bar applies to the insertion, and the port budgets, skew
       and flat timing are met with it. The tree stage now sets the chain's
       cells in order along one row from the clock port's side and gives
       the chain's first gate a diode before any route
       (``flow/top_cts.tcl``); with the partition's shallower tree the
       chain shortens too. ``henan_rx-final-13`` is built with it, behind a
       chain of three cells; the release 1.2 aims that would close the row
       are not judged on it yet.
     - probe of the final databases with the flow's slow SPEF,
       runs/closure-7.rst
   * - R36
     - The partition's registers saw ``clk`` 4.4 ns after its pin at the
       slow corner, through up to 26 buffers, and its tree held 1,563 cells
       besides the 62 gates. The tree builder gave each gate's registers an
       H-tree of binary levels and balanced every gated tree against the
       slowest with 307 delay buffers (43 ahead of the reset
       synchronizer), and the root gate and the synchronizer stood 250 and
       750 um from the clock pin. In the top, the partition's depth set a
       hold-back of 3.3 to 4.4 ns at the head of the register tree.
     - medium
     - Fixed in the partition in release 1.2: the flow's own builder
       (``flow/clock_tree.tcl``) cuts each net's sinks into nested parts
       of at most 8, gives every gate's tree the same levels, keeps each
       branch in one column and pads the early groups; the floorplan fixes
       the root gate and the synchronizer beside the clock pin. Tree stage:
       mean 2.148 ns, 734 cells on clock nets besides the gates; sign-off of
       ``ldpc_dec-final-9``: mean 2.014 ns at the slow corner. The top's tree stage uses the same
       builder (``henan_rx-cts-11``: mean 2.684 ns, 1,145 cells on clock
       nets), and the top is built with it as ``henan_rx-final-13``
       (runs/closure-9.rst).
     - ``ldpc_dec-cts-4`` (``tree.rpt``), ``make clock-latency``,
       runs/closure-8.rst
   * - R37
     - With the reset synchronizer beside the clock pin, stitching scan
       chains by location ended chain 0 on the synchronizer's first
       stage, which the floorplan check rejects.
     - low
     - Fixed: the placement stage swaps a chain's last flop with the one
       before it when the last is a synchronizer's first stage.
     - ``make ldpc_dec-check`` (chain 0 ends on the second stage)
   * - R38
     - The floorplan took every flop joined to an SRAM signal pin for an
       SRAM pin register, tie nets included: synthesis gives each
       constant one tie cell, so the synchronizer's first stage, whose D
       is tied high, was fixed beside an SRAM.
     - low
     - Fixed: nets that a tie cell drives do not make pin registers (349
       pin registers, one fewer).
     - floorplan stage report
   * - R39
     - A waiting search job held no copy of its window, so any sample of its
       carrier written before the search was free dropped it. Legal inputs
       did so: carrier X + 32 at frame position 62 and X at 63 with X first
       in the next frame (X's job waits 211 + ``W`` cycles behind X + 32's,
       and X's next sample comes 16 cycles after the one that queued it), a
       new tag order in every frame (about 0.15% of jobs), and four frames
       at one sample a cycle every 4,096 cycles (about 236 of 512 jobs). A
       pilot in a dropped window is never searched, so its burst is lost.
       R1 had worked through frame order alone.
     - high
     - Fixed: the ring's write of a sample waits while its carrier has a
       job whose copy has not ended, or while its job would find both queue
       entries taken, and the FIFO and ``s_axis_tready`` wait behind it. No
       sample can drop a job, so ``JOBS_DROPPED`` reads 0. Frame order is
       never held.
     - top bench ``mbist_abort`` (the three orders while its bursts come
       in, no job dropped, every burst delivered, the wait for
       ``s_axis_tready`` within its bound); ``make check-lanes`` (the same
       with ``LANES`` = 2); the RTL assertions ``queue_room`` and
       ``window_kept`` in every run
   * - R40
     - A ``rst_n`` during a BIST run cleared the ring SRAMs' ``BIST_EN``
       together with their BIST enables, so ``BIST_EN`` fell right after an
       edge that carried a March access, which the macro forbids. R17 had
       mended the decoders' collars only.
     - medium
     - Fixed: ``ring_bist_en`` comes from a flop without reset that follows
       the run state, so it falls on the first edge of the reset, with the
       enables already low.
     - top bench ``mbist_abort`` (``rst_n`` near March address 230 of
       element 0, the SRAM models' access rule on)
   * - R41
     - Flat timing of ``henan_rx-final-13`` missed hold by 0.019 ns at the
       slow corner (0.017 ns fast) from ``m_axis_tdata[4]``'s register to
       its port, in every mode, while sign-off's slack check of the top
       passed. An output's budget counts from the register nearest the mean
       ``clk`` arrival. At the top, where a partition is a macro, that is a
       top register; in the flat block it is a partition flop, and the
       partitions' flops came 0.43 ns (slow) and 0.19 ns (fast) after the
       top's registers, since the tree stage's lead left the partitions'
       pins late and the ECO delayed only the registers that face them.
     - medium
     - Fixed for the ports: a stage after shift hold
       (``flow/top_port_hold.tcl``) gives each output on ``clk`` whose hold
       slack at the top lies under the partitions' lateness (times the
       late derate) a delay cell ahead of its port buffer, on a fresh
       extraction. On ``henan_rx-port-hold-1`` that is 64 ``m_axis_tdata``
       bits and ``scan_out[0]``. The lead that leaves the partitions late
       stays open (README, Status).
     - ``make check-flat-timing``; the stage's summary
       (``ports_short``), runs/closure-10.rst
   * - R42
     - The kit's decks found NW.b (NWell space, 0.62 um) and M2.b (Metal2
       space, 0.21 um) along the shared edge of the partition's two central
       SRAMs, which stood back to back with no gap, in the partition's GDS
       and in each partition copy at the top. Each SRAM's NWell reaches its
       outline and its Metal2 comes to 0.03 um of it. Sign-off's DRC
       passed, since it takes the kit's SRAMs as black boxes and does not
       judge one against another.
     - high
     - The two SRAMs stand ``macro_gap`` (1.92 um) apart, which also clears
       NW.b1 (1.8 um between NWells of different nets); the columns beside
       them give up the width. A project check runs the kit's main and
       extra rules in windows around every macro outline of both levels,
       and another runs the kit's NWell and Metal2-to-Metal5 tables over
       each level's whole GDS.
     - ``make check-macro-edges-drc``, ``make check-kit-tables`` and their
       bad input (two of the SRAMs abutted), runs/closure-11.rst
   * - R43
     - Sign-off's crossings check failed on ``henan_rx-final-17``: the
       scan chain put the lockup latch ahead of ``jtag_tdo`` right after
       ``u_jtag_tap.u_running_sync.stage1``, which then fed the latch as
       well as its second stage. The placement step that keeps a
       synchronizer's stages together looked for ``NAME.stage2``, and
       ``sync_bit``'s second stage is named after its output net, so the
       step never acted on the top's ``sync_bit`` pairs.
     - medium
     - The step takes the one scan flop whose D the first stage's Q drives
       as the second stage (``flow/scan_order.tcl``). On the top's
       placement it moves 11 second stages, and every one of the top's 12
       synchronizers has its second stage as its first stage's only scan
       successor.
     - sign-off's crossings check (16 of 16 items on
       ``henan_rx-final-19``), runs/closure-12.rst
   * - R44
     - The core reset synchronizer's second stage drives the partitions'
       reset, so the ECO delayed its clock onto the partitions' port
       registers (four buffers, about 0.75 ns at the slow corner) and left
       its first stage on the tree. Hold repair then put a delay cell
       between the two stages, which took about 0.56 ns from the first
       stage's settling time. Sign-off's crossings check passed it.
     - medium
     - The ECO moves a synchronizer's first stage onto its second stage's
       delayed clock net (``flow/top_eco.tcl``). Every top stage that adds
       or sizes cells holds the nets between the stages out of its repairs,
       the stages that insert delay cells at chosen pins leave such pins
       out, and the load stage's clock buffers take both stages of a pair
       or neither (``flow/synchronizer_pairs.tcl``).
     - the ECO's summary (``synchronizer_first_stages_moved``) and ``make
       synchronizers`` (each first stage's loads and both stages' clock
       nets) on ``henan_rx-final-19``, runs/closure-12.rst
