closure-7: release 1.1 signed off
=================================

``henan_rx-final-12``, the top rebuilt at the frozen outline
(``runs/closure-6.rst``), was judged by a whole sign-off run with
``--record`` from a clean checkout of ``ace32e2``, then by a release run
(``--release``) from a clean checkout of ``63a6d78``, which holds the
renewed record, and by the project's own checks. The partition is
``ldpc_dec-final-7`` throughout, unchanged since its release run from a
clean checkout of ``cd49e8f``, and the top's runs read its views and its
sign-off results. No RTL, bench, constraint or flow file changed in this
pass.

Sign-off runs
-------------

.. list-table:: Sign-off of henan_rx-final-12 (signoff 1.6d)
   :header-rows: 1
   :widths: 26 24 50

   * - Run
     - Verdict
     - Notes
   * - whole run with ``--record``, ``-j 12``, clean checkout of
       ``ace32e2``
     - SIGNOFF PASS, 30 checks
     - record written, not compared; the longest checks were mutants
       (3,145 s), drc (2,390 s) and gatesim (1,402 s)
   * - release run with ``--release``, ``-j 8``, clean checkout of
       ``63a6d78``
     - SIGNOFF PASS, 31 checks
     - record compared, 24 of 24 items; mutants 4,289 s, gatesim 2,071 s,
       drc 1,199 s. The drc check notes that the kit's extra rules were not
       run, since the release has over 10,000 cells, and that density was
       not checked

Both runs give the same figures. Not applicable in both: ``frozen`` and
``rebuilt`` (the configuration lists no frozen or rebuilt view) and
``faults`` (no fault is listed).

.. list-table:: Sign-off's figures of henan_rx-final-12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - henan_rx-final-12
     - Release 1.0 (``henan_rx-final-9``)
   * - setup, worst (function and BIST, slow)
     - +0.404 ns
     - +0.333 ns
   * - hold, worst (every mode, fast)
     - +0.083 ns
     - +0.020 ns
   * - static drop, ``VDD`` / ``VSS``
     - 0.745% (8.94 mV) / 0.774% (9.29 mV), fed at the taps at the die
       edge
     - 0.837% / 0.862%, fed at the straps behind the taps
   * - power at full load, typical
     - 280.93 mW
     - 280.93 mW
   * - die
     - 2,896.32 x 2,215.08 um, 6.4156 mm2
     - the same
   * - standard-cell area
     - 649,621 um2
     - 645,193 um2
   * - wire length
     - 1.831 m
     - 1.811 m
   * - timed / excepted endpoints
     - 47,894 / 5,408
     - 47,900 / 5,412
   * - ``apb_pclk`` port-register skew, slow (bound 0.6 ns)
     - 0.498 ns
     - 0.501 ns
   * - ``clk`` port-register skew, slow (bound 0.5 ns)
     - 0.183 ns
     - 0.182 ns
   * - mean ``clk`` insertion, slow / fast
     - 7.095 / 2.956 ns
     - 6.486 / 2.712 ns

``runs/signoff.csv`` was renewed from the record run, since the top's
layout is new. Setup and hold moved within the record check's tolerance
(2% of the period, 0.195 ns), and the standard-cell area (+0.7%), wire
length (+1.1%) and timed endpoints within its 2%. The excepted endpoints
(5,412 to 5,408), which the check holds exactly, did not. The partition's
rows did not change. Setup and hold rose with
the rebuild; the cell area and wire with its diodes and hold buffers
(below); the endpoints with the scan chains, which are stitched by
location (integration notes, section "Release 1.1").

The mutants check passes in both runs with the three survivors in the draw
of all logic that design review R27, R28 and R29 argue no port can see
(mutants 1, 24 and 26). The rise of the mean ``clk`` insertion is the
tree's: the registers are held back until the partitions' clock pins, on
their own trunk, lie the partition's latency ahead of them, so the mean
follows the deepest branches and the hold-back chain. The tree stage put it
at 6.832 ns against 6.601 ns in release 1.0 (its own estimates), and
routing added the rest: the ECO stage read 7.103 ns on the routed database
before its first round, where ``henan_rx-final-11`` had read 6.722 ns at
the tree stage and 6.682 ns at the same point. A probe with the flow's
slow SPEF on the two final databases (OpenSTA, no derate; a script of the
probe was not kept in the repository) puts 0.35 of the 0.41 ns between
them in the clock's path through the hold-back chain, in two parts.

* The clock reaches the chain's first cell 0.13 ns later (0.447 against
  0.313 ns). The net from the clock port's buffer to the chain and the
  partitions' trunk runs about 1,450 um along the spine. Its first
  detailed route broke the antenna rule on Metal3 at the chain's first
  gate (cumulative ratio 651 against 180 with the margin,
  ``route/antenna_0.rpt``). The repair gave the net a diode
  (``ANTENNA_49``) and routed it again, and it came out as 1,258 um of
  Metal5 in pieces joined by 155 um of Metal4 jogs (191 segments), where
  ``henan_rx-final-11``'s first route had passed with 1,451 um of Metal3
  (61 segments). With about the same capacitance, its resistance in the
  slow SPEF is 2.30 kOhm against 0.86 kOhm. The extra 1.44 kOhm times half
  of the net's 0.22 pF is 0.16 ns, of the order of the 0.13 ns seen.
* The chain of 17 ``sg13g2_dlygate4sd1_1`` cells and one buffer takes
  4.371 ns against 4.155 ns, although the tree stage sized both chains to
  about the same hold-back on its estimates (3.283 and 3.342 ns). The tree
  stage creates every cell of the chain at one point, beside the root's
  first load, and detailed placement spreads them, so the chain's order
  is not kept. The hops from cell to cell add up to 454 um against 391 um,
  and the chain's 17 nets carry 99 fF against 83 fF in the slow SPEF. The
  tree stage's estimates see none of this wire, since it times the chain
  before the cells are legalized.

Both are fixes for the next top rebuild: cells of the chain placed in
order along one row, and the long clock net given a diode at the chain's
first gate before routing (or a buffer halfway), so that it keeps one
layer. The rise moves the block's Liberty arcs and
``.latency`` views by the same amount (integration notes, section
"Clocks").

Project checks
--------------

All on ``henan_rx-final-12`` and ``ldpc_dec-final-7``. The checks that
read sign-off's netlists, parasitics or drop analysis read the release
runs' folders (``CHECK_SIGNOFF_DIR=build/release``,
``TAP_CURRENT_IR=build/release/henan_rx/ir``).

.. list-table:: Project checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make check-flat-timing``
     - FLAT TIMING PASS: worst setup +0.172 ns (function, slow), hold
       +0.036 ns (shift, fast, and the same in function and BIST modes), 6
       sessions with 5% OCV; across the
       boundaries setup at least +2.787 ns and hold +0.153 ns
   * - ``make check-skew``
     - SKEW PASS: mean skew up to -0.060 ns slow and -0.088 ns fast (both
       on ``u_dec1``'s outputs) against 0.10 ns; crossing hold at least
       +0.550 ns slow and +0.153 ns fast
   * - ``make check-scan-shift``
     - SCAN SHIFT PASS: partition 6 chains, 3,057 of 3,057 flops; top 28
       chains, 17,681 of 17,681 flops
   * - ``make check-mbist-netlist``
     - MBIST NETLIST PASS: clean, partition and record runs as expected on
       all 18 SRAMs (3 runs, 44,466 clk cycles)
   * - ``make check-tap-current``
     - TAP CURRENT PASS: worst TopMetal2 5.25 of 16 mA/um (32.8%) at 1.25
       x full load, 12 taps, 236.2 mA into the ``VDD`` taps and 234.6 mA
       out of the ``VSS`` taps
   * - ``make check-antenna-strict``
     - ANTENNA STRICT PASS on both GDS: 0 gates over the kit's ratios in
       ``ldpc_dec`` and in ``henan_rx``
   * - ``make check-power-figures``
     - POWER FIGURES PASS: idle 7.5% and one satellite 29.4% of the
       161.55 mW full load (standard cells; bars 15% and 40%)
   * - ``make check-xstate``, ``check-gated-flops``,
       ``check-region-util``
     - XSTATE PASS (no control output unknown after reset); GATED FLOPS
       PASS, 98.1% of 17,681 flops behind clock gates; REGION UTIL PASS,
       partition shape 1.600:1, both channels 29.76 um
   * - ``make handoff``, ``make handoff-check``
     - HANDOFF CHECK PASS: 22 views of both levels read back, 0 with
       warnings
   * - ``make exceptions``
     - 17 exception lines and 5,381 endpoints at the top, 7 and 375 in the
       partition (integration notes, section "Timing exceptions")
   * - ``make checks-reject``
     - every check above that has a bad input rejects it: xstate, gated
       flops, region utilization (shape and channel), scan shift, stricter
       antenna deck, MBIST netlist, power figures and tap current
   * - ``make cell-kinds``
     - top 28,875 standard cells, 937 of them antenna diodes and 958 hold
       buffers; 91,423 in the block with four partitions

The stricter antenna deck, OpenROAD's ``check_antennas`` in the flow's
final stage and sign-off's antenna check (which runs ``check_antennas``
with the partitions' LEF antenna figures) all find nothing on
``henan_rx-final-12``, so on this layout they agree. They differed on
``henan_rx-final-11``: the deck flagged ``hold3650`` inside ``u_dec1`` at
853.6, where the top's diode and the partition's joined the net only
through Metal5. The deck gives no credit to such a diode for the layers
below it, and the other two checks passed the net (``runs/closure-6.rst``).

Before and after
----------------

.. list-table:: Release 1.0 against release 1.1 (sign-off's figures unless named)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition setup, worst
     - +0.507 ns
     - +0.494 ns
   * - partition hold, worst (fast)
     - +0.051 ns
     - +0.051 ns
   * - partition port-register skew, slow
     - 0.499 ns (bound 0.5)
     - 0.498 ns
   * - partition IR, ``VDD`` / ``VSS``
     - 0.059 / 0.223%
     - 0.059 / 0.223%
   * - partition power, decoder iterating
     - 64.96 mW
     - 64.96 mW
   * - partition diodes / standard cells
     - 189 / 15,472
     - 354 / 15,637
   * - partition, stricter antenna deck
     - 0 gates
     - 0 gates
   * - top setup, worst
     - +0.333 ns
     - +0.404 ns
   * - top hold, worst (fast)
     - +0.020 ns
     - +0.083 ns
   * - top ``apb_pclk`` port-register skew, slow
     - 0.501 ns (bound 0.6)
     - 0.498 ns
   * - top IR, ``VDD`` / ``VSS``
     - 0.84 / 0.86% (fed at the straps behind the taps)
     - 0.745 / 0.774% (fed at the taps at the die edge)
   * - top power at full load
     - 280.93 mW
     - 280.93 mW
   * - top diodes / hold buffers / standard cells
     - 807 / 736 / 28,524
     - 937 / 958 / 28,875
   * - top, stricter antenna deck
     - 16 gates on 8 nets, worst 847.6
     - 0 gates
   * - skew across the hierarchy, worst (slow / fast, project check)
     - -0.058 / -0.057 ns
     - -0.060 / -0.088 ns
   * - standard cells in the block
     - 90,412
     - 91,423

Figures that got worse:

- Partition setup fell by 0.013 ns in the rebuild that added its port
  diodes (``ldpc_dec-final-7``); its worst path was not compared with
  release 1.0's.
- The partition gained its 165 port diodes, the top 130 diodes (the
  antenna stage's diodes on partition pins and on the gates that partition
  outputs drive, the input ports' and the ECO's), 222 hold buffers and 18
  clock tree cells, less 19 repair buffers. Of the top's 958 hold buffers
  the tree stage's repair put in 874 (658 in function mode, 216 in shift
  mode), the ECO 83 and the load repair 1. The ECO's logs report 77 of its
  83 (22 in function mode, 55 in shift mode), and the other six were not
  traced to a step; release 1.0's split by stage
  was not kept, so the rise was not traced to a stage.
- Skew across the hierarchy at the fast corner: the top's registers that
  face a partition output are lined up with it at the slow corner by the
  ECO, and come about 0.08 ns early at the fast corner. It stays within
  the check's 0.10 ns, and every crossing pair meets hold by at least
  +0.153 ns.

Rebuild from an empty build folder
----------------------------------

A clean checkout of ``63a6d78`` rebuilt the top by ``make henan_rx-gds``
(10 threads, as the top's stages are pinned) in a build folder that held
only the partition's stages, those of the partition's own rebuild from an
empty folder (closure-5). It took 3 h 57 min beside the sign-off runs.
Every stage's database, from the synthesized netlist through the
floorplan, grid, placement, tree, routing, ECO, load repair and antenna
stages to the final database, DEF and netlist, is byte for byte that of
``henan_rx-final-12``; the final SPEF views differ only in their date line,
and the GDS only in the dates of its library and structure records (465
of them, compared with the dates blanked). So the release databases
rebuild from committed files. The top's stages and the partition's were
not run together from one empty folder.

Not done
--------

- The partition's port diodes stand where legalization found room, half of
  them more than 44 um from their gate, and ``llr_data[65]`` has none
  (design review R31); in shift mode the partition's bound and false hold
  path from ``rst_n`` also cover three clock gate enables (R30). Both wait
  for a partition rebuild.
- The top bench's runs took 245 s and 244 s of CPU in the record and
  release runs against the 40 s of sign-off's guidance (``tb/pending``).
- The rise of the top's mean clock insertion (above) comes from the
  antenna repair of the clock net to the hold-back chain and from the
  chain's cells being spread by legalization. Neither is fixed.
