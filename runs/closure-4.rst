closure-4: release 1.1, antenna protection across the partition edge and taps at the die edge
==============================================================================================

A stricter copy of the kit's antenna deck (``make check-antenna-strict``)
failed release 1.0's top, ``henan_rx-final-9``, with 8 nets over the ratio
of 200 (up to 847.6), and half of the top's supply taps stood behind the
other rail's outer strap, out of the chip ring's reach. This pass fixes both
at both levels:

- the partition gets an antenna diode beside the first gate of each signal
  input and at each output pin, as a scripted stage on its routed database
  (``flow/port_diodes.tcl``);
- both levels' LEF abstracts carry antenna figures, so the top's own
  antenna repair and the chip's checker see the gates behind each pin
  (``flow/antenna_lef.tcl``);
- the top's route and ECO stages check and repair antennas within the
  level's 10% margin of the kit's cumulative limits, give each input port's
  gates a diode, and give each cell that the ECO adds on a partition output
  or an input port a diode of its own;
- the top's outer TopMetal2 strap of each edge is cut around the other
  rail's taps, whose strap is carried out to the die edge, and sign-off's
  drop analysis is fed there (``flow/top_pdn.tcl``, ``signoff/henan_rx.toml``).

The RTL and constraints are unchanged.

Partition
---------

The diodes could not go in before global routing without running the
partition's routing and its 100-minute ECO again, so they are a stage of
their own between the ECO and finishing. It touches only the port nets:
each new diode is legalized with every other cell locked, the port nets
lose their wires and are routed again, and the rest of the routed
database stays as it was. Finishing, the views and sign-off then ran on the
result (``ldpc_dec-final-7``).

The rows along the port edge are full. A first trial put the diodes where
legalization found room, and ``llr_data[65]``'s diode landed 106 um from its
gate; the longer net then broke the Metal4 rule (232 against 200) through
three repair rounds, because the repair's own diodes landed just as far
away. The stage now takes the diodes of such a net out again and routes it
once more::

   port_diodes 166
   ports_with_diodes_before 11
   nets_without_diodes 1 {llr_data[65]}
   diodes_taken_out 4 ANTENNA_192 ANTENNA_191 ANTENNA_190 port_diode_108
   diode_to_gate_um median 44.1 worst 106.9
   drc_markers 0
   antenna_nets 0

So 118 of the 119 inputs without a diode and all 47 outputs got one, but
half of them sit more than 44 um from their gate, not beside it; the deck's
verdict below is what shows whether they are joined low enough. Finishing
gave setup +0.069 ns and hold +0.036 ns on the flow's extraction (+0.075 and
+0.036 on ``ldpc_dec-final-6``).

Top
---

The partition's new views (the LEF now with antenna figures) are inputs of
the top's floorplan, so the top was rebuilt from its floorplan by make, at
``0461247``; synthesis was kept. The grid change does not touch placement:
a trial placement on the new grid with release 1.0's views gave
``henan_rx-place-12``'s figures exactly. With the new views placement gave
setup +1.860 ns at placement and +1.278 ns at global route (+1.977 and
+1.566 on ``henan_rx-place-12``), with no overflow, because the partition's
Liberty views changed with its diodes.

The tree reached the registers' mean at 6.832 ns at the tree's estimates
(6.601 ns on ``henan_rx-cts-6``), and the partition pins came 0.34 to 0.44 ns
ahead of their targets, inside the 0.45 ns that the ECO delays them by. The
same tree script at ``51b2aec`` gave the same figures on this placement, so
the shared procedures of ``flow/tree_steps.tcl`` change nothing there.

Routing put 111 diodes beside the input ports' gates and 716 beside the
partitions' pins and the gates that partition outputs drive. Its antenna
repair within the 10% margin took 36 nets to 7 to 0 at global route and 28
to 0 after the first detailed route. Setup at global route was +0.655 ns
(+1.088 ns on ``henan_rx-route-6``), hold -0.166 ns, no overflow.

.. table:: Top ECO rounds (flow extraction), ``henan_rx-eco-8``

   ================== ========== ========== ========== ========== ========== ==========
   Figure             round 1    shift 1    round 2    shift 2    round 3    shift 3
   ================== ========== ========== ========== ========== ========== ==========
   setup slow before  +0.302     +1.812     +0.371     -0.835     +0.372     +1.547
   hold fast before   -0.042     -0.075     +0.052     +0.006     +0.050     +0.050
   setup slow after   +0.321     -0.844     +0.372     -0.232     +0.368     +1.547
   hold fast after    -0.009     +0.047     +0.006     +0.050     +0.050     +0.050
   misses             3          3          2          3          1          1
   ================== ========== ========== ========== ========== ========== ==========

The first shift round's hold repair put one delay cell, ``hold11210``
(``sg13g2_dlygate4sd3_1``), at the root of the scan enable's tree. Once
routed it drove 0.36 pF against its 0.30 pF limit and took 2.37 ns, which
left the half-cycle shift path from ``scan_en`` to the falling-edge
``jtag_tdo`` 0.844 ns short::

   20.000   27.295 ^ input external delay
    0.388   27.683 ^ scan_en (in)
    2.371   30.054 ^ hold11210/X (sg13g2_dlygate4sd3_1)
    0.870   30.924 ^ fanout10231/X (sg13g2_buf_8)
   ...
   -0.844   slack (VIOLATED)

The second and third function rounds buffered its load, and the third shift
round found the path at +1.547 ns. One miss stayed through all three
rounds: the sample SRAM output ``A_DOUT[63]`` at 0.065 pF against its
0.06 pF limit. The ECO resizes a driver over its load, which an SRAM output cannot be, and
its repair_design left the pin as it was. A new stage between the ECO and finishing
(``flow/top_loads.tcl``, first run at ``ca4ddbf``) gives each driver still
over its capacitance limit a buffer beside it, found by its exact pin name.
Its first three runs stopped on errors of the stage itself (an output net
found by a name that ``insert_buffer`` does not give, no buffer inserted on
the SRAM's escaped net name, a setting left out), each mended in a commit
of its own; the fourth buffered ``A_DOUT[63]`` and gave the first final
database, ``henan_rx-final-10t``.

The first sign-off run on that build (``henan_rx-final-10t``, stopped by
hand once its clocks check had failed) passed every check it reached but
clocks: two write-data flops of sample
SRAM 0 had 192.5 ps of clock slew at the typical corner against 150 ps.
The ECO had buffered that net's seven slow pins at their common centre in
each of its three rounds, but they sit in four groups far apart. The load
repair stage now groups a net's slow clock pins by distance (60 um) and
gives each group its own clock buffer. That left ``write_index[2]`` of the
sample ring 0.011 ns short of hold at the fast corner, which its hold
repair could not see while the new buffers had no wires, so the stage now
runs twice, the second pass on the first's extracted wires.

Sign-off
--------

The partition ran ``signoff run --record`` on ``ldpc_dec-final-7`` (-j 3):
SIGNOFF PASS, 29 checks. A plain run before it had failed only its record
item, because the excepted endpoints moved from 374 to 380 (the new diode
on ``rst_n`` lies under its bound in three modes, counted for setup and
hold). The release run from a clean checkout of ``cd49e8f`` gave SIGNOFF
PASS with ``--release``, 30 checks with the lock and record compared.

The top ran ``signoff run --record`` on ``henan_rx-final-10`` from a clean
checkout of ``8a8fde6`` (-j 11): when this record was written it had
finished every check but mutants. Every timing, clock, electrical,
crossing, grid, antenna, DRC, LVS, power, bench and gate-level check
passed; the clock
slew that failed ``henan_rx-final-10t`` is within the bar. The drop misses
the top's share::

   fail drop/VDD: 1.2731 % (at most 1), 15.3 mV at clock_balance_19 (2081.24, 1076.85)
   fail drop/VSS: 1.1956 % (at most 1), 14.3 mV at clock_balance_173 (2100.44, 1043.58)

Release 1.0 read 0.837% and 0.862%, with the drop analysis fed at six
points on the edge straps behind the taps. Each source of the analysis
covers the metal within 12.5 um of its point, which was 25 um of a 10 um
strap there; on the new taps, 10 um wide, it is a 10 by 10 um square. The
largest current in one resistor of the grid rose from 24.8 to 55.4 mA, at
the north ``VDD`` tap of the channel. The power is the same (280.9 mW). So
the narrower feed, not the grid, raised the drop by half. The two levels'
drops still add to 1.33% and 1.42% at full load, within the
specification's 1.6% (2% at 1.25 x full load), but the top misses its
share. Wider taps would widen the feed; in the west and east margins, which
are 29.76 um wide, a wider tap has to reach over the partitions' edges,
where TopMetal2 is free. That needs the top's grid stage and so a rebuild
of the top, which this pass had no time for. The item stands in
``tb/pending`` as ``henan_rx:ir``.

``make check-tap-current`` on the run's resistor currents passes at 1.25
times full load: at most 6.93 mA/um on TopMetal2 (16 allowed), 4.57 mA in
one TopVia2 cut (10) and 3.86 mA/um on TopMetal1 (15). The taps carry 25.1
to 55.4 mA each at full load.

Checks of our own
-----------------

All on ``henan_rx-final-10`` and ``ldpc_dec-final-7`` unless named:

.. table:: Project checks of release 1.1

   ========================== ===================================================================
   Check                      Result
   ========================== ===================================================================
   antenna, stricter deck     partition passes (0 gates); top fails with 4 gates on 2 nets, worst
                              334.3, at ``hold10512`` and ``hold10445`` on ``u_dec1``'s outputs
                              (the same on ``henan_rx-final-10t``)
   flat timing                passes: setup +0.364 ns (function, slow), hold +0.036 ns (shift,
                              fast), six sessions
   skew across the hierarchy  misses at the fast corner: mean skew -0.109 ns on ``u_dec1``'s
                              outputs against 0.10 ns; -0.087 ns worst at the slow corner
   scan shift                 passes: 6 chains and 3,057 flops in the partition, 28 chains and
                              17,681 flops at the top
   MBIST on final netlists    passes: clean, partition and record runs, all 18 SRAMs
   gated flops, four-state    pass on ``henan_rx-final-10t`` (98.1% of 17,681 flops behind
   reset, region utilization  gates; no control output unknown; shapes and channels); their
                              inputs did not change after it
   power figures              passes: idle 7.4% and one satellite 29.3% of the 161.49 mW full
                              load of the standard cells
   tap current                passes at 1.25 x full load: TopMetal2 6.93 of 16 mA/um, TopVia2 4.57 of
                              10 mA a cut, TopMetal1 3.86 of 15 mA/um
   hand-off                   ``make handoff`` and ``make handoff-check``: 22 views read back,
                              0 warnings
   ========================== ===================================================================

Where the two antenna checks differ: on ``henan_rx-final-10`` sign-off's
antenna check, which runs OpenROAD's ``check_antennas`` with the new LEF
figures, passes with 0 nets, and its earlier note that the inputs of
``ldpc_dec`` went unchecked for want of ``ANTENNAGATEAREA`` is gone. On
release 1.0's database the same OpenROAD check with the new partition LEF
flagged 6 of the ``llr_data`` nets that the deck flagged. The two nets that
the deck still flags end at hold cells in the spine that partition outputs
drive; OpenROAD passes them, and their routes were not traced.


Before and after
----------------

.. table:: Release 1.0 against release 1.1 (sign-off's figures unless named)

   ===================================== ======================== ========================
   Figure                                Release 1.0              Release 1.1
   ===================================== ======================== ========================
   partition setup, worst                +0.507 ns                +0.494 ns
   partition hold, worst (fast)          +0.051 ns                +0.051 ns
   partition port-register skew          0.499 ns (bound 0.5)     0.498 ns
   partition IR, VDD / VSS               0.059 / 0.223%           0.059 / 0.223%
   partition power, decoder iterating    64.96 mW                 64.96 mW
   partition diodes / standard cells     189 / 15,472             354 / 15,637
   partition stricter antenna check      0 gates                  0 gates
   top setup, worst                      +0.333 ns                all 60 slack items pass 
   top hold, worst (fast)                +0.020 ns                +0.050 ns (flow)
   top ``apb_pclk`` port-register skew   0.501 ns (bound 0.6)     27 of 27 clock items
   top IR, VDD / VSS                     0.84 / 0.86%             1.273 / 1.196% (missed)
   top power at full load                280.93 mW                280.9 mW
   top diodes / standard cells           807 / 28,524             957 / 28,884
   top stricter antenna check            16 gates on 8 nets,      4 gates on 2 nets,
                                         worst 847.6              worst 334.3
   skew across the hierarchy, worst      -0.058 / -0.057 ns       -0.087 / -0.109 ns
   (slow / fast, project check)
   ===================================== ======================== ========================

Release 1.0's top drop was fed at the inner straps as ideal sources; release
1.1's at the die edge. The top's drop rose by half because each source now covers a 10 um tap
in place of 25 um of strap (above). The partition's figures hardly move: the
diodes add 165 cells and about 900 um2, and its excepted endpoints went from
374 to 380. The top's extra cells are 150 diodes, 213 hold buffers and 13
clock buffers, less 16 repair buffers. Setup at the top's flow extraction fell from +1.088 to
+0.655 ns at global route, with the partition's new views, and recovered in
the ECO.


Not done
--------

- The top's record run had not finished its mutants check when this landed,
  so ``runs/signoff.csv`` keeps release 1.0's top figures, and no
  ``--release`` run of the top was made for release 1.1.
- Neither level was rebuilt from an empty build folder for this release.
  Make reran each stage whose inputs changed, in the cache that release
  1.0 was built in.
- Mutant 93 of the top has no bench check (design review R32), and the
  whole mutants check of the top was not run again after the pool case
  changed for mutant 106; the bench's own runs pass (17 of 17).
