closure-2: the closing run, ldpc_dec-final-6 and henan_rx-final-8
=================================================================

This is the closing pass of both levels, built by make from a clean
checkout with the fixes of ``runs/closure-1.rst`` in: the partition's ECO
moves late port registers up their chain of delay buffers, and the top's
ECO leaves clock gates out of its port registers, sizes the scan enable's
buffer tree, resizes the driver of a pin over its slew limit, delays each
register that faces a partition onto the latency of the partition port it
meets, and repairs setup and hold in shift mode after each round.

Runs
----

The checkout was a clean clone of commit ``6ad66f9`` (``a7a317c`` and
``8ebd716`` after it change only ``tb/pending``, the Makefile's sign-off
arguments, records and documents). Its ``build/`` was the cache of the
earlier pass, not an empty folder: make compared each stage's inputs by
content and kept the partition's synthesis, floorplan, placement, clock
tree and routing from ``ldpc_dec-final-5`` (commit ``c74d56a``), whose
inputs had not changed, and the top's synthesis. Everything after them was
built again: the partition's ECO, final database, GDS and views, and the
whole top from its floorplan on those views. The steps were
``make ldpc_dec-handoff`` (8 threads), then ``make signoff-henan_rx`` (the
top's stages at 10 threads) with ``make signoff-ldpc_dec`` beside it; the
sign-off runs went with ``--record`` where the layout's figures had moved
(signoff 1.6d). The project's checks followed as ``make checks`` and
``make checks-reject`` do, target by target, as their inputs became ready.

.. table:: Stage times (wall clock)

   ============ ================================ ==================================
   Stage        ldpc_dec                         henan_rx
   ============ ================================ ==================================
   up to route  kept from ``ldpc_dec-final-5``   synthesis kept; floorplan to tree
                                                 11 min
   routing      (kept)                           78 min (two antenna rounds)
   ECO          105 min (2 rounds)               70 min (2 rounds, each with a
                                                 shift session)
   final, GDS   1 min                            3 min
   views        3 min                            (none)
   sign-off     24 min (-j 4), twice             52 min (-j 11)
   ============ ================================ ==================================

Partition
---------

The partition's stages up to routing were unchanged in content since
``ldpc_dec-final-5`` (commit ``c74d56a``), so make kept them. Its ECO ran
again for the port-register step of ``c94d08f``, in two rounds:

.. table:: Partition ECO rounds (flow extraction)

   ======================= ================ ================ ================
   Figure                  before round 1   after round 1    after round 2
   ======================= ================ ================ ================
   setup, slow             +0.224 ns        +0.210 ns        +0.084 ns
   hold, slow              +0.082 ns        -0.045 ns        +0.084 ns
   hold, fast              -0.003 ns        +0.001 ns        +0.036 ns
   port registers moved    (none)           6                3
   misses                  (none)           3                0
   ======================= ================ ================ ================

Round 1 moved bank 0's ``bank_rd_en``, ``bank_wr_en`` and
``bank_wr_data[0]`` from 5.065 to 4.762 ns and three control registers
from 4.96 to 4.83 ns. It left one hold miss at the slow corner
(``rec_rd_data[22]`` to a prefetch slot through ``place2209``, -0.045 ns),
a slew miss on an SRAM's ``B_BIST_ADDR[7]`` and a fanout miss. Round 2
made ``place2209`` a delay cell (-0.045 to +0.074 ns), repaired the loads,
moved the three collars' ``fail`` registers from 4.98 to 4.85 ns, and
left no miss.

Sign-off on ``ldpc_dec-final-6``. The first whole run (``--record``)
passed every check but failed ``clocks`` on the pending list alone::

   fail pending/*: nothing fails under the pending row ldpc_dec:clocks: remove the row

With the row removed, the whole run by ``make signoff-ldpc_dec`` gave::

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.507 ns, hold +0.051 ns, 64.96 mW with the decoder iterating,
23,629 timed endpoints, 374 under exceptions. Its figures moved less than
2% from ``ldpc_dec-final-5``'s.

Top
---

The tree stage repaired both modes on the new views (function: hold -0.761
to +0.142 ns slow; shift: setup -0.190 to +0.319 ns, hold -0.584 to +0.151
ns). Routing had no overflow (setup +0.992 ns, hold -0.138 ns at global
route) and two antenna rounds. The ECO ran two rounds, each a
function-mode session and then the new shift-mode session:

.. table:: Top ECO rounds (flow extraction)

   ============================ ============== ============== ============== ==============
   Figure                       round 1        round 1 shift  round 2        round 2 shift
   ============================ ============== ============== ============== ==============
   setup, slow, before          +0.115 ns      +1.939 ns      +0.160 ns      +1.915 ns
   hold, fast, before           -0.031 ns      -0.057 ns      +0.043 ns      +0.022 ns
   setup, slow, after           +0.155 ns      +1.938 ns      +0.161 ns      +1.915 ns
   hold, slow, after            +0.046 ns      +0.221 ns      +0.195 ns      +0.218 ns
   hold, fast, after            -0.016 ns      +0.023 ns      +0.036 ns      +0.052 ns
   new or resized cells         1,013          38             47             5
   misses                       1              0              0              0
   ============================ ============== ============== ============== ==============

In round 1 the function-mode session resized 753 buffers of the scan enable
tree, put 222 delay buffers ahead of early port registers, delayed the four
partition pins onto 1.458 to 1.499 ns (target 1.497 ns, the top's mean
5.917 ns less the partition's 4.419 ns) and delayed 118 of the 225
registers that face a partition onto their ports' latencies (105 were
already late, two are clock gates or on other clocks). Its one miss (fast hold, -0.016 ns, ``u_apb_core_reset``
into ``apb_prdata[20]``) was gone after the shift session's buffers and
round 2's re-extraction. The shift session's first round repaired 40 hold
endpoints with 38 buffers, mostly scan paths into ``cfg_*`` and APB
registers.

Sign-off on ``henan_rx-final-8`` (whole run with ``--record``)::

   FAIL  crossings    15 of 16 items passed
         fail reset/jtag_trst_n: jtag_trst_n to u_tap_reset.stage1: stage 1 of 2
         (u_tap_reset.stage1) must feed one flip-flop of its own clock and nothing
         else, and feeds scan_lockup_0, u_tap_reset.stage2
   SIGNOFF FAIL henan_rx (not signed off): 28 passed; failed: crossings;
         not applicable: lock, frozen, rebuilt, faults, record

Every other check passes: slack (setup +0.413 ns, hold +0.036 ns, all
modes and corners), clocks (port-register skew within 0.5 ns), electrical,
DRC, LVS, antennas, IR (10.1 mV on VDD, 10.4 mV on VSS: 0.84% and 0.86%),
power (281.0 mW with each partition at 64.96 mW), gate-level simulation
24 of 24, mutants, and levels (the partition's PASS).

Cause of the crossings miss. The top's own chains are stitched by
location. This placement put ``jtag_tdo`` right after
``u_tap_reset.stage1`` in chain 0, with ``u_tap_reset.stage2`` one flop
later, so the lockup latch that the falling-edge ``jtag_tdo`` needs takes
its data from the synchronizer's first stage. On ``henan_rx-final-7`` the
order differed and the check passed.

Fix (``dfaee78``). After stitching, the placement stage moves each
synchronizer's second stage to follow its first. On the
``henan_rx-place-11`` database it moved the second stages of
``u_core_reset``, ``u_tap_reset``, ``u_apb_reset`` and
``u_apb_core_reset``, left the four chains at 1,364, 1,364, 1,364 and
1,361 flops, and moved nothing when run again. The top has not been
rebuilt with it; that rebuild starts at placement.

.. table:: Top before and after

   =============================== ==================== ====================
   Figure                          henan_rx-final-7     henan_rx-final-8
   =============================== ==================== ====================
   verdict                         FAIL (3 checks)      FAIL (crossings)
   setup, all modes (sign-off)     -0.164 ns (shift)    +0.413 ns
   hold (sign-off)                 +0.019 ns            +0.036 ns
   port-register skew, slow        0.832 ns             within 0.5 ns
   slew misses                     1 (A_WEN)            none
   power, full load                280.4 mW             281.0 mW
   IR drop, VDD / VSS              9.84 / 10.3 mV       10.1 / 10.4 mV
   =============================== ==================== ====================

Skew and flat timing
--------------------

``make check-flat-timing`` passes in all six sessions (three modes, two
corners): worst setup +0.158 ns (function, slow), worst hold +0.002 ns
(shift, fast); across the boundaries setup +2.344 ns and hold +0.564 /
+0.084 ns (slow / fast).

.. table:: Mean clock arrival (ns) and mean skew, from ``make check-skew``

   =============================== ==================== ====================
   Figure                          henan_rx-final-7     henan_rx-final-8
   =============================== ==================== ====================
   top registers, slow / fast      5.983 / 2.619        5.926 / 2.602
   partitions, slow                6.009 to 6.061       5.920 to 5.967
   partitions, fast                2.508 to 2.529       2.461 to 2.484
   SRAM clock pins, slow / fast    6.102 / 2.579        6.006 / 2.533
   mean skew at inputs, slow       +0.002 to +0.118     -0.045 to -0.091
   mean skew at outputs, slow      -0.157 to -0.213     -0.013 to -0.061
   mean skew at inputs, fast       up to -0.086 (all)   -0.121 to -0.136
   mean skew at outputs, fast      (within the above)   +0.064 to +0.088
   crossing setup / hold           +2.773 / +0.210      +2.344 / +0.084
   =============================== ==================== ====================

The port-by-port latencies closed the slow corner's output skew. The
fast corner now misses at the partition inputs: the ECO lines the top's
registers up with each partition at the slow corner through chains of
clock buffers whose delay falls less between the corners than the
partitions' own trees do (insertion 5.926 / 2.602 ns at the top against
about 5.93 / 2.47 ns in the partitions), so each partition's input
registers capture about 0.13 ns ahead of the top's launch registers at the
fast corner. Early capture at a crossing adds hold margin and costs setup,
which has 6.7 ns there; the check's bound is two-sided and stands. The
miss is listed in ``tb/pending``.

Own checks
----------

All on this build, from the clean checkout:

- ``make check-scan-shift``: 6 chains and 3,057 flops in the partition, 28
  chains and 17,681 flops at the top.
- ``make check-mbist-netlist`` on both final netlists: clean, partition and
  record runs as expected on all 18 SRAMs (44,466 clk cycles).
- ``make check-power-figures``: idle 7.5% and one satellite 29.4% of the
  161.64 mW full load (standard cells, typical corner; the partitions'
  share counts each partition as idle or busy by its own runs, so it is an
  estimate).
- ``make check-xstate``, ``check-gated-flops`` (98.1% of 17,681 flops) and
  ``check-region-util`` (partition 1.600:1, channels 29.76 um) pass.
- ``make checks-reject``: every check fails on its bad input.
- ``make check-flat-timing`` passes; ``make check-skew`` fails at the fast
  corner as above.

Hand-off views
--------------

``make handoff handoff-check`` on the final databases of this build wrote
both levels' views (GDS, LEF, Liberty and SPEF at three corners, netlist,
the resolved SDC of each mode) and read each back in a fresh session::

   HANDOFF CHECK PASS: 22 views of ldpc_dec henan_rx read back, 0 with warnings

These views come from a top that is not signed off; they serve
integration trials, not release 1.0.
