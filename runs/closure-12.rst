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

A build from the ECO at ``0b87613`` (``henan_rx-final-19``, from
``henan_rx-route-15``) moved ``u_core_reset.stage1`` onto its second
stage's net and ended at setup +0.560 ns, hold +0.053 ns (slow) and
+0.050 ns (fast) at the flow's extraction. It was not signed off, and its
stage figures were not kept; the build below replaces it.
