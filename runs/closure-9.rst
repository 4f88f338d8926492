closure-9: the search's input hold, the ring's BIST_EN at reset, and the top on them
=====================================================================================

Two faults of the top level's RTL were seen at its ports in simulation. A
legal order of carriers lost search jobs, and with them the bursts whose
pilots lay in their windows (design review R39). A core reset during a BIST
run changed the ring SRAMs' ``BIST_EN`` on the edge after a March access
(R40). Both are mended in the top's RTL, the partition's RTL is unchanged,
and the top is laid out again on the repaired RTL and on release 1.2's
partition. Figures at the tree and global-route stages are estimates on the
stage's own parasitics.

Search jobs
-----------

A waiting job held no copy of its window. ``acq_search`` copied a window
only when the search was free, and a ring write of the job's carrier
before that dropped the job. The ring keeps 64 samples of a carrier, so a
job could wait a whole job time (211 + ``W`` cycles with ``LANES`` = 3) while
its carrier's next sample could come 16 cycles, or one cycle, after the one
that queued it. In frame order the next sample comes 1,024 cycles later,
which is the only order that R1 had worked through.

We first held the sample at the head of the input FIFO. On a trial placement
(``make henan_rx-place`` with the partition's placement views) the hold put
the count lookup, the mask and the queue compares between the FIFO's read
pointer and its own counters, and that path read +0.089 ns at the global
route estimate. The hold now acts on the ring's write stage, whose carrier
and index are already in flops (``5da9cd2``): the write waits while its
carrier has a job whose copy has not ended, or while its job would find both
queue entries taken, and the FIFO waits behind it. Grants and SRAM enables
follow the write that goes ahead, so a held write never blocks the copy it
waits for. The same trial then read +0.417 ns, its worst path into a ring
SRAM's ``A_MEN``. The drop logic is gone, ``JOBS_DROPPED`` is tied to 0, and
the assertions ``queue_room`` and ``window_kept`` check the rule in every
run. Synthesis of the top gives 17,714 cells against 17,827.

The top bench's ``mbist_abort`` run plays three orders while its bursts come
in. The first sends carrier 57 at position 62 and carrier 25 at 63 in the
frame that queues the job holding carrier 25's noiseless pilot, and 25 first
in the next. The second plays 40 frames in groups of four at one sample a
cycle, one group every 4,096 cycles. The third plays 1,018 frames, each in a
new order. With the RTL before the repair (``4bfca27``), and the run's first
error allowed to continue:

.. list-table::
   :header-rows: 1

   * - Phase
     - Jobs dropped, ``LANES`` = 3
     - ``LANES`` = 2
     - Longest wait for ``s_axis_tready`` after the repair (3 / 2 lanes)
   * - order change
     - 1
     - 1
     - 156 / 220 cycles
   * - bunched frames
     - 58
     - 59
     - 192 / 256 cycles
   * - shuffled frames
     - 5
     - 10
     - 26 / 90 cycles

Carrier 25's burst was never delivered, and the run ended on its watchdog.
After the repair no job is dropped in any phase, every burst is delivered,
and the waits stay under the specification's bounds (460 and 600 cycles).
``make check-lanes`` runs the bench on a copy of the top with ``LANES`` = 2.
It passes 11 runs and leaves out the pool run, whose guard case is timed for
three lanes.

Ring BIST_EN at reset
---------------------

``mbist_ctrl`` cleared ``ring_en_q`` asynchronously in the same block as the
ring's BIST enables, so ``BIST_EN`` fell right after an edge that carried a
March access. The SRAM model stopped the run at every reset point with a
March address below 512. ``ring_en_q`` is now a flop without reset that
follows the run state (``c30be38``), as the decoders' collars already do. The
decoders' own ``BIST_EN`` was checked for the same pattern and needs no
change, since their collars delay it by one flop. The ``mbist_abort`` run
now starts with a BIST run cut by ``rst_n`` 240 cycles after the start
(element 0, near March address 230). Before the repair it fails with
``access on an edge next to a BIST_EN change`` on both ring SRAMs.

Function sign-off
-----------------

``signoff run signoff/henan_rx.toml --only lock,design,bench,coverage`` on
``3889d33``'s bench: the 12 runs pass (254 s of CPU together), and coverage
reads 99.3% of lines and 97.8% of branches.

``make check-lanes`` passes 11 runs, and its reject case (the hold tied off
by a patch) fails on the ``window_kept`` assertion. The mutants check passes
(``signoff run --only mutants``, 3,380 s at ``-j 4``): the three survivors
of release 1.1 remain (design review R27 to R29), and a fourth, ``accept``
stuck at 1 in the logic of ``write_index`` (``sample_ring``), was new. It
writes a held sample at the count of the FIFO's next carrier, and in the
order change that carrier was always at the held sample's count when the
write went ahead. The frame after the change now sends carrier 25 first and
a carrier one sample behind it second (``e1aca03``), so the list of carriers
differs from the reported input in that carrier's place. With the mutant on
(the sign-off run's mutated build), ``mbist_abort`` fails with ``DETECTIONS
3, expected 2 to 2 from the jobs queued so far``; the mutants check was not
run again on the changed bench at first. Its second run (``signoff run
--only mutants`` on ``e1aca03``, 3,245 s at ``-j 4``) passes with the
three survivors of release 1.1 alone.

Partition
---------

The build folder started empty, so ``make ldpc_dec-handoff`` rebuilt the
partition from synthesis at ``4bfca27`` (8 threads), as
``ldpc_dec-place-9`` to ``ldpc_dec-final-10``. Every stage's figures are
those of release 1.2's ``ldpc_dec-place-8`` to ``ldpc_dec-final-9``
(``runs/runs.csv``): setup -0.355 ns after the route and +0.883 ns after
one ECO round, hold +0.057 ns, 1,335 hold buffers and 334,414 um2 of cells.
The files of ``ldpc_dec-final-9`` were not kept, so the two were not
compared byte for byte. ``signoff run signoff/ldpc_dec.toml`` from a clean
checkout of ``e1aca03`` (``-j 4``) gives **SIGNOFF PASS** (30 checks), its
record check among them: 57.78 mW with the decoder iterating, of which the
Clock group 7.05 mW, as recorded for ``ldpc_dec-final-9``.

Top layout
----------

The top was built by make at 10 threads on ``ldpc_dec-final-10``'s views.
The stages and the decisions taken on the way:

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Figures
     - Outcome
   * - ``henan_rx-place-17`` (``842edb1``)
     - setup +1.287 ns after placement, +0.704 ns at the global-route
       estimate; 529,705 um2, 53.6%
     - kept
   * - ``henan_rx-cts-13`` (``842edb1``)
     - registers' mean 2.646 ns (slow), hold-back of one buffer (0.135 ns);
       ``u_dec1`` and ``u_dec3`` +0.26 ns after their target, fed from the
       trunk's end with no stage left
     - stopped in its global route
   * - ``henan_rx-cts-14`` (``0005942``)
     - registers' mean 3.085 ns behind three chain cells (0.413 ns);
       partition pins -0.037 to +0.002 ns from their target, SRAMs +0.004
       and +0.020 ns; 1,227 clock-tree cells; after the hold sessions
       function setup +1.273 ns, shift hold -0.017 ns (slow)
     - kept
   * - ``henan_rx-route-12`` (``0005942``)
     - no overflow, setup +0.743 ns and hold -0.026 ns at the estimate; no
       markers, no antenna net after one round
     - kept
   * - ``henan_rx-eco-13`` (``0005942``)
     - function setup +0.293 ns, hold +0.146 / +0.035 ns after three rounds;
       shift hold -0.115 / -0.074 ns on extraction
     - kept, its last shift round's figures were estimates
   * - ``henan_rx-shift-hold-1`` (``0ee3c00``)
     - one delay cell at ``u_apb_regs.reg_wdata[7]``; shift hold +0.103 /
       +0.015 ns
     - database written after its own extraction; the antenna stage's
       detailed route stopped on DRT-1010
   * - ``henan_rx-shift-hold-2`` (``fda6b5b``), loads, antenna, final
     - the same figures; the load repair found nothing to do; the antenna
       stage moved 21 diodes and left no gate exposed; final setup +0.295
       ns, hold +0.147 / +0.035 ns (slow / fast, function mode)
     - ``henan_rx-final-13``

The tree stage now sets every tap again after its repairs, and extends the
hold-back chain when a partition pin stays late on the trunk's end
(``842edb1``, ``0005942``). At the ECO's first extraction, though, the
registers' mean was 2.911 ns, 0.174 ns earlier than the tree stage's
estimate, and the partition pins came at 1.40 ns against the ECO's target
of 0.943 ns, 0.46 ns late. The lead of -0.26 ns in ``flow/top_cts.tcl`` was
derived from release 1.1, where routing made the registers 0.27 ns slower
behind a chain of 17 cells; behind three cells routing made them faster.
The ECO can only delay, so it moved the 225 top registers that face the
partitions onto the partitions' late port registers with 256 clock
buffers. The lead is not derived again in this build.

The ECO's shift rounds repair hold on the resizer's estimate of the
changed routes. Two rounds counted ``apb_pwdata[7]`` into
``u_apb_regs.reg_wdata[7]`` as fixed while extraction left it at -0.115 ns,
and the third moved no cell and so reported its estimate (+0.087 ns),
which ended the stage without a miss. The new stage ``henan_rx-shift-hold``
(``flow/top_shift_hold.tcl``) extracts the ECO's database afresh and puts a
delay cell ahead of every data pin that still misses hold in shift mode.

Sign-off and own checks
-----------------------

``signoff run signoff/henan_rx.toml --record -j 13`` from a clean checkout
of ``e1aca03``: **SIGNOFF PASS**, 30 checks, ``runs/signoff.csv`` renewed.
A first whole run, started before the partition's, stopped on LVS
(``nothing shows that this macro is clean``) and was ended; the partition
was signed off and the top's run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``henan_rx-final-12`` (release 1.1)
     - ``henan_rx-final-13``
   * - setup / hold (sign-off, worst mode and corner)
     - +0.404 / +0.083 ns
     - +0.538 / +0.039 ns
   * - mean ``clk`` insertion, slow / fast
     - 7.095 / 2.956 ns
     - 2.956 / 1.259 ns
   * - power at full load (Clock group)
     - 280.93 mW
     - 244.76 mW (5.03 mW)
   * - worst static drop
     - 0.774%
     - 0.657%
   * - placed standard cells (release 1.1 by make cell-kinds, now by sign-off)
     - 28,875
     - 27,647

Own checks on ``henan_rx-final-13`` with this run's files: memory BIST on
both final netlists, skew across the hierarchy (mean skew -0.047 ns slow,
+0.056 ns fast), the tap current (1.9% of the limit) and region
utilization pass. Flat timing misses: hold -0.019 ns at the slow corner
and -0.017 ns at the fast one on the output path from ``m_axis_tdata[4]``'s
register, in every mode, not traced. Scan shift, the power figures, the
stricter antenna deck on the top's GDS and the hand-off views were not run.
