closure-11: a gap between the partition's back-to-back SRAMs
=============================================================

The kit's DRC decks, run on areas cut out of the GDS of ``ldpc_dec-final-10``
and ``henan_rx-final-14``, found NW.b and M2.b where the partition's two
central SRAMs meet. Sign-off had passed both levels. This record gives the
cause, the floorplan's fix, the project check that now covers macro outlines,
and both levels built again from an empty build folder on that floorplan.

The fault
---------

``u_post_mem.u_bank1.u_macro`` (R270, pins west) and
``u_post_mem.u_bank2.u_macro`` (R90, pins east) stood back to back at x =
618.96 um of the partition, with no gap. The kit's GDS of the two-port
512 x 32 SRAM has its NWell reaching the outline on that edge and its
Metal2 0.03 um inside it (read from the kit's GDS with KLayout; the
1024 x 32 SRAM is drawn the same way, and the top's one-port 512 x 64 has
its Metal2 0.025 um inside).
Abutted, the two NWells stand closer than NW.b's 0.62 um in places, and
the two Metal2 edges 0.06 um apart against M2.b's 0.21 um. At the top the
same markers repeat in each partition copy (x = 648.715 um in ``u_dec0``).

Sign-off's DRC takes the kit's SRAMs as black boxes (its note: "black
boxes, not checked inside"): it judges the design's shapes against a
macro's metal, but not one macro's shapes against another's, so its DRC
check passed.

The fix
-------

``flow/floorplan.tcl`` puts ``macro_gap`` (1.92 um, in
``flow/levels/ldpc_dec.tcl``) between two macro strips that follow each
other; the two columns share what is left, 178.46 um each against 179.42.
On the database grid the gap is 1.91 um (``u_bank1`` ends at 618.00,
``u_bank2`` starts at 619.91). The gap also clears NW.b1 (1.8 um between
NWells of different nets). The scripts that find the columns from the gaps
between macros (placement densities, crossing buffers, the tree's columns,
the region check) take a gap of two halos or less as no column.

A pair of the kit's 512 x 32 SRAMs in that turn, cut to a window 12 um
either side of the shared edge and run through the kit's ``run_drc.py``
(main and extra rules, flat), gave NW.b (4) and M2.b (1,034) within 3 um
of the edge at a gap of 0, and nothing there at 0.62 and 1.8 um. The
other markers of those runs lay at the window's cut edges.

Check of the macro outlines
---------------------------

``make check-macro-edges-drc`` (``checks/macro_edges_drc``) cuts windows
10 um either side of every macro outline out of each level's GDS: the
SRAMs in the partition, the partitions and the sample SRAMs at the top
(the partitions' own SRAMs are judged in the partition's run). It runs the
kit's ``run_drc.py`` on them flat with the main and the extra rules
(density and antennas left out, since the windows are no whole die) and
fails on any marker within 3 um of an outline. Markers further out come
from the windows' own cut edges and are counted apart. A deck part whose
log lacks its completion line, a report it cannot read or a crash is a
check that could not run (exit 2).

Its bad input, ``make check-macro-edges-drc-reject``, draws two of the
partition's SRAMs back to back with no gap from the kit's GDS
(``tests/cases/checks/macro_edges_pair.py``); the check reports NW.b (4)
and M2.b (1,034) and fails. The same pair at 1.92 um passes.

Both sign-off configurations now set ``[decks] extra_rules = true``, so
that a release run of these designs (over 10,000 cells) keeps the kit's
extra rules as the whole runs already do.

The partition
-------------

``make THREADS=8 ldpc_dec-handoff`` from an empty build folder at
``07d90b7`` built ``ldpc_dec-place-10`` to ``ldpc_dec-final-11``. Sign-off
passed on it (29 checks, whole run from a clean checkout of ``c798e8b``),
and ``check-macro-edges-drc-partition`` found no marker at the four SRAM
outlines, but the stricter antenna deck (``make check-antenna-strict``)
read four gates over the ratio: 200.9 and 200.3 against 200, on Metal4 to
TopMetal2, at ``u_bank1``'s ``B_MEN`` and ``B_WEN``. The two pins share
one net, which the router joined to its driver only through TopMetal2.
The ECO's list of diode pins (``flow/eco.tcl``) now holds them, and the
stages from the ECO were built again at ``2a407d7`` as ``ldpc_dec-eco-14``
and ``ldpc_dec-final-12`` (one more ECO diode; 14,438 cells, as before).
A top build that had started on ``ldpc_dec-final-11``'s views was stopped
at its antenna stage, since ``ldpc_dec-final-12``'s views differ (clock
latency and timing arcs by about 0.01 ns, antenna areas of one pin); its
stages are in ``runs/runs.csv`` as ``henan_rx-place-18s`` to
``henan_rx-loads-15s``.

.. list-table:: The partition before and after the gap (sign-off's whole runs)
   :header-rows: 1

   * - Figure
     - ``ldpc_dec-final-10``
     - ``ldpc_dec-final-12``
   * - Verdict
     - SIGNOFF PASS (30 checks, record compared)
     - SIGNOFF PASS (29 checks, record written), clean checkout of ``2a407d7``
   * - Setup / hold
     - +1.066 / +0.078 ns
     - +0.436 / +0.086 ns
   * - Port-register skew, slow
     - 0.386 ns
     - 0.305 ns
   * - Static drop VDD / VSS
     - 0.059% / 0.318%
     - 0.065% / 0.219%
   * - Power, decoder iterating (Clock group)
     - 57.78 mW (7.05 mW)
     - 57.86 mW (7.02 mW)
   * - Cell area, routed
     - 334,414 um2
     - 332,255 um2
   * - Kit's decks at the SRAM outlines
     - NW.b and M2.b between ``u_bank1`` and ``u_bank2``
     - no marker (``make check-macro-edges-drc``)

The setup slack fell in the ECO's second round, which resized two cells
for load (``ldpc_dec-eco-14``: +0.727 ns before, +0.236 ns after at the
flow's extraction). The worst path, from
``u_datapath.g_lane[5].u_cnu.next_record[20]`` to ``min2[1]`` of the same
unit, runs through four
``sg13g2_buf_1`` repair buffers in a row that take 0.38 to 1.10 ns each
at slews up to 1.1 ns; it is left as it is (it meets timing). On ``ldpc_dec-final-12`` the
stricter antenna deck finds no gate over the ratio, and scan shift passes
through its six chains (3,057 of 3,057 flops).

The top
-------

``make henan_rx-gds`` at ``2a407d7`` built ``henan_rx-place-18`` to
``henan_rx-final-17`` on ``ldpc_dec-final-12``'s views (stage figures in
``runs/runs.csv``). At the flow's extraction it reads setup +0.525 ns and hold +0.124 ns
(slow) and +0.042 ns (fast), with no router marker and no antenna net.
The port-hold stage gave 64 delay cells and lists one port a little under
its own margin (``m_axis_tdata[44]``, fast hold 0.156 ns against 0.159);
flat timing below holds it.

Sign-off of the top, whole run from a clean checkout of ``db05231``:
**SIGNOFF FAIL**, 29 checks passed and crossings failed (15 of 16 items).
Setup +0.774 ns, hold +0.046 ns, drop 0.630% / 0.653%, 244.58 mW at full
load, DRC 3 of 3 and LVS 11 of 11, mutants, bench and gate-level
simulation passed. The failed item is the JTAG status synchronizer
``u_jtag_tap.u_running_sync``: its first stage's scan successor is the
lockup latch ahead of ``jtag_tdo``, so the stage feeds the latch as well
as its second stage, ``u_jtag_tap.running_sync``. The placement stage's
step that puts a synchronizer's second stage right after its first
(``flow/scan_order.tcl``) looked it up as ``NAME.stage2``; ``sync_bit``
names its second stage after its output net, so the step never acted on
the top's ``sync_bit`` pairs, and ``henan_rx-final-14`` passed by its
chain order alone. The step now takes the one scan flop whose D the first
stage drives (``9d09c1a``). Run on ``henan_rx-place-18`` it moves eight
second stages, ``running_sync`` then follows its first stage, and a second
pass moves none. A trial of the placement stage alone at ``738cbe8``, in a
scratch build folder on the same floorplan (``henan_rx-place-19t``),
moved 11 second stages (3 before: the three reset synchronizers named
``stage2``), put ``running_sync`` right after its first stage, and gave
the same cells, area and slack as ``henan_rx-place-18``. The top has not
been rebuilt from there on, so it is not signed off at the head.

Own checks on ``henan_rx-final-17`` and ``ldpc_dec-final-12``:

- flat timing (``make check-flat-timing``, sign-off's parasitics): passes
  in three modes at both corners, worst setup +0.236 ns (function, slow,
  inside a partition) and worst hold +0.026 ns (fast, at ``u_dec3``'s
  outputs);
- skew across the hierarchy (``make check-skew``): -0.035 ns (slow) and
  +0.042 ns (fast) of mean skew against 0.10; the registers' mean arrival
  is 2.912 / 1.251 ns at the top and 3.260 to 3.265 / 1.402 to 1.406 ns
  in the partitions, so the partitions' flops still sit 0.35 ns (slow)
  after the top's registers (the tree stage's lead, README, Status);
- memory BIST on both final netlists: passes on all 18 SRAMs;
- the stricter antenna deck: no gate over the ratio at either level;
- scan shift: the partition's six chains (3,057 of 3,057 flops) and the
  top's 28 (17,664 of 17,664) shift;
- power figures: idle 3.9% and one satellite 26.7% of the 125.21 mW full
  load;
- tap current: at most 28.4% of the LEF's limits at 1.25 x full load
  (TopMetal2 at a VSS tap);
- region utilization: the partition's placed rows 67.5% (band), 55.6%
  and 61.0% (columns) on ``ldpc_dec-place-10``, 74.6%, 64.9% and 70.2% on
  ``ldpc_dec-final-12``; outline 1.600:1; channels 29.76 um;
- the kit's decks at the macro outlines: the partition passes (four
  SRAMs, no marker). The top fails with 16 markers of
  ``metal1_pin_Offgrid`` within 3 um of the west sample SRAM's outline,
  at (31.651, 1175.340) and along the same row. They are the kit's own
  Metal1 pin shapes of ``RM_IHPSG13_1P_512x64_c2_bm_bist``: 256 of that
  GDS's 11,995 pin shapes lie off the 5 nm grid (the first at (1.471,
  33.600) in the macro), and the SRAM stands on the grid at (30.180,
  1141.740). No marker of any other rule lies within 3 um of the six
  outlines (four partitions, two SRAMs), and none between the partitions'
  SRAMs, which the partition's run covers. The check counts the kit's
  off-grid pins as it counts any marker at an outline, so it stays
  failed and the miss is listed (README, Status);

``make cell-kinds``: 27,622 standard cells at the top (1,595 in the
clock tree with 173 gates, 909 hold buffers, 914 diodes) and 14,438 in
the partition (796 in the clock tree, 1,201 hold buffers), fill aside.
``make handoff`` and ``make handoff-check`` on both databases: 22 views
read back in fresh sessions, no warning.
