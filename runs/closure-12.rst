closure-12: the top's synchronizer pairs
=========================================

Sign-off of ``henan_rx-final-17`` failed one crossings item: the scan
chain put the lockup latch ahead of ``jtag_tdo`` right after
``u_jtag_tap.u_running_sync.stage1`` (runs/closure-11.rst). This record
gives the top built with the placement stage's pairing by connection
(``henan_rx-final-18``), a second fault of the same kind that it carried,
the flow's mend for both, and the top built again with it.

The pairing at placement
------------------------

``make henan_rx-gds`` at ``dc67e6a``, from placement on
``ldpc_dec-final-12``'s views, built ``henan_rx-place-19`` to
``henan_rx-final-18`` (stage figures in ``runs/runs.csv``). The placement
stage moved 11 second stages so that each follows its first stage in its
chain, as the trial ``henan_rx-place-19t`` did. At the flow's extraction
``henan_rx-final-18`` read setup +0.569 ns and hold +0.074 ns (slow) and
+0.049 ns (fast).

Sign-off's whole run with ``--record`` from a clean checkout of
``0263592`` (``-j 7``) gave **SIGNOFF PASS**, 30 checks: crossings 16 of 16,
setup +0.819 ns, hold +0.077 ns, 244.60 mW at full load. Its record was
not committed, since the next section's fault superseded the database.

A delay cell between two stages
-------------------------------

A read of each first stage's loads on ``henan_rx-final-18`` (what ``make
synchronizers`` now writes to ``build/reports/henan_rx-synchronizers.rpt``)
found ``hold11025`` (``sg13g2_dlygate4sd3_1``) between
``u_core_reset.stage1`` and its second stage. The core reset
synchronizer's second stage drives the partitions' reset, so the ECO had
delayed its clock with the top registers that face the partitions (four
buffers, about 0.75 ns at the slow corner) and left its first stage on
the tree. Hold repair then put the delay cell between them, which took
about 0.56 ns from the first stage's settling time. Sign-off's crossings
check passed it (design review R44).

The mend
--------

- ``0b87613``: the ECO moves a synchronizer's first stage onto its second
  stage's delayed clock net, and keeps the net between the stages out of
  its function-mode hold repair. Its summary lists the first stages moved
  (``synchronizer_first_stages_moved``).
- ``d6362c0``: ``flow/synchronizer_pairs.tcl`` holds every first stage's
  output net out of the repairs of each top stage that adds or sizes
  cells: placement, the tree and its hold sessions, routing, the ECO and
  its shift rounds, and the load stage. The shift-hold stage leaves out a
  late pin on such a net and lists it (``synchronizer_pins_left``); the
  shared delay-cell insertion of the shift- and port-hold stages refuses
  one; the load stage's capacitance buffers refuse one, and its clock-slew
  groups take both stages of a pair on one clock net together.

A build from the ECO at ``0b87613``, on ``henan_rx-route-15``, moved
``u_core_reset.stage1`` onto its second stage's net and ended at setup
+0.560 ns, hold +0.053 ns (slow) and +0.050 ns (fast) at the flow's
extraction. It was not signed off, and its stage figures were not kept,
so it has no run name; the build below replaces it.

Both levels from an empty build folder
--------------------------------------

``make THREADS=8 ldpc_dec-handoff`` at ``0b87613`` rebuilt the partition
(``ldpc_dec-place-11`` to ``ldpc_dec-final-13``). Its flow's inputs are
those of ``2a407d7``, and it came out with ``ldpc_dec-final-12``'s
figures in every stage summary: 14,438 cells, 332,255 um2, setup
+0.236 ns and hold +0.070 ns at the flow's extraction. Sign-off's whole
run from a clean checkout of ``1e69642`` (``-j 4``, record compared, not
written) gave **SIGNOFF PASS**, 29 checks, the record check 23 of 23:
setup +0.436 ns, hold +0.086 ns, 57.86 mW, as recorded for
``ldpc_dec-final-12``.

``make henan_rx-gds`` at ``1e69642`` then built ``henan_rx-place-20`` to
``henan_rx-final-19`` on those views (stage figures in
``runs/runs.csv``):

- placement moved the same 11 second stages next to their first stages
  and gave ``henan_rx-place-19``'s figures (setup +1.016 ns, 529,262 um2);
- the ECO's first round moved ``u_core_reset.stage1`` onto
  ``port_register_delay_net_8`` with its second stage, and its shift
  round left -0.031 ns at the fast corner, which the second round
  mended; the shift-hold stage then found no late pin
  (``synchronizer_pins_left 0``), and the port-hold stage put 64 delay
  cells ahead of output ports, none short of its margin;
- the antenna stage moved 33 diodes and added 3, and left four partition
  input pins with a stub above Metal2 (``u_dec1/llr_data[31]``, ``[34]``,
  ``[42]``, ``u_dec2/llr_data[2]``), which the stricter antenna deck
  judges below;
- at the flow's extraction ``henan_rx-final-19`` reads setup +0.560 ns,
  hold +0.053 ns (slow) and +0.050 ns (fast), no router marker and no
  antenna net: the same figures as the build from the ECO at ``0b87613``,
  so the wider hold-out of ``d6362c0`` changed nothing in this layout.

``make synchronizers`` on ``henan_rx-final-19`` lists 12 first stages.
Each drives only its second stage's D and SCD, and both stages of each
pair hang on one clock net (``u_core_reset``'s on
``port_register_delay_net_8``, the others on the tree's leaf nets).
``make cell-kinds``: 27,610 standard cells at the top (1,602 in the
clock tree with 173 gates, 902 hold buffers, 904 diodes), fill aside.

Sign-off of the top
-------------------

Two whole runs of ``henan_rx-final-19``, each from a clean checkout:

- from a checkout of ``1e69642`` in a folder where sign-off found no
  copy of the specification's locked limits to compare (``-j 8``,
  ``--record`` written there and not committed): **SIGNOFF PASS**, 29
  checks, the lock check not applicable;
- from a checkout of ``4bb9b0a`` where it found them (``-j 8``,
  ``--record``, whose top rows ``runs/signoff.csv`` now holds):
  **SIGNOFF PASS**, 30 checks, the lock check among them.

Both gave the same figures: crossings 16 of 16 items; setup +0.810 ns
(``u_rx_input.read_pointer`` to ``u_sample_ring.count[65]``, slow) and
hold +0.077 ns (``det_start[5]`` to ``slot_meta[14]``'s scan input, fast)
over 60 items of every mode and corner; 244.60 mW at full load; drop
0.631% on VDD and 0.653% on VSS; port-register skew ``clk`` 0.221 ns,
``apb_pclk`` 0.509 ns, ``jtag_tck`` 0.352 ns at the slow corner, every
``clk`` register in shift mode 0.928 ns; clock slew 88.4 ps; DRC 3 of 3,
LVS 11 of 11, gate-level simulation 24 of 24; coverage 99.3% of lines and
97.8% of branches; mutants 27 of 30 caught, the same three survivors as
before. The bench's twelve runs took 125 s and 147 s in all in the two runs.

The partition's whole run from the checkout of ``4bb9b0a`` gave **SIGNOFF PASS**, 30 checks, with the record check matching
``ldpc_dec-final-12``'s rows (23 of 23).

Own checks
----------

On ``henan_rx-final-19``, with ``ldpc_dec-final-13`` where a check reads
both levels:

- flat timing (``make check-flat-timing``, sign-off's parasitics): passes
  in three modes at both corners, worst setup +0.236 ns (function, slow,
  inside a partition) and worst hold +0.014 ns (fast, from ``u_dec3``'s
  BIST fail flag of bank 1 to ``status_fail[15]``, the same in every
  mode; +0.026 ns on ``henan_rx-final-17``);
- skew across the hierarchy (``make check-skew``): -0.045 ns (slow,
  ``u_dec1`` inputs) and +0.043 ns (fast, ``u_dec1`` outputs) of mean
  skew against 0.10; the registers' mean arrival is 2.930 / 1.259 ns at
  the top and 3.280 to 3.291 / 1.409 to 1.418 ns in the partitions;
- memory BIST on both final netlists: passes on all 18 SRAMs;
- scan shift: the partition's six chains (3,057 of 3,057 flops) and the
  top's 28 (17,664 of 17,664) shift;
- the stricter antenna deck: no gate over the ratio at the top, the four
  partition pins that the antenna stage left with a stub above Metal2
  among them;
- the kit's NWell and Metal2-to-Metal5 tables over the whole GDS (``make
  check-kit-tables-top``): no marker, the four partition copies and the
  SRAMs' insides included;
- the kit's main and extra rules at the six macro outlines (``make
  check-macro-edges-drc-top``): fails with the same 16
  ``metal1_pin_Offgrid`` markers on the kit's own pin shapes of the west
  sample SRAM as on ``henan_rx-final-17`` (runs/closure-11.rst), and no
  other marker within 3 um of an outline;
- power figures (``make check-power-figures``, sign-off's power check in
  each window): idle 4.952 mW (4.0%) and one satellite 33.505 mW (26.8%)
  of the 125.235 mW full load of the standard cells, against 15% and
  40%; the partitions' share is an estimate from their own runs;
- tap current: at most 28.4% of the LEF's limits at 1.25 x full load
  (TopMetal2 at a VSS tap);
- region utilization: the partition's placed rows 67.5% (band), 55.6%
  and 61.0% (columns), outline 1.600:1, channels 29.76 um;
- ``make handoff`` and ``make handoff-check``: 22 views read back in
  fresh sessions, no warning.
