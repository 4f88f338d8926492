closure-10: output-port hold against the partitions' flops, and the top's own checks
====================================================================================

Flat timing of ``henan_rx-final-13`` (runs/closure-9.rst) missed hold on the
output path of ``m_axis_tdata[4]``, in every mode, while sign-off's slack
check of the same top passed. This record traces the miss, gives the stage
that mends it, and gives sign-off and every own check of the project on the
top that came out, ``henan_rx-final-14``, on ``ldpc_dec-final-10``.

The miss
--------

``make check-flat-timing`` on ``henan_rx-final-13`` with sign-off's
parasitics read hold -0.019 ns at the slow corner and -0.017 ns at the fast
one, from ``m_axis_tdata[4]``'s register to its port. A probe of every
output in the same flat sessions put four more ``m_axis_tdata`` bits under
zero at the slow corner and eleven at the fast one. In a session of the top
alone, with the partition's Liberty views and the same parasitics, the same
path held by +0.257 ns (slow) and +0.099 ns (fast).

The path and its launch are the same in both sessions. What differs is the
reference of the output budget. The SDC sets every ``clk`` output's minimum
delay of 0 against the register nearest the mean ``clk`` arrival
(``-reference_pin``). At the top a partition is a macro and has no
registers, so that register is a top register,
``u_sample_ring.count[162]``. In the flat sessions most registers are the
partitions' flops, and the one chosen was
``u_dec0/u_datapath.g_prefetch[2].g_full.slot[21]``, whose late arrival at
the slow corner was 3.037 ns against the launch's early 2.619 ns.

The partitions' flops sit later than the top's registers. The top's
registers have a mean arrival of 2.935 ns (slow) and 1.258 ns (fast).
Each partition's clock pin is reached at 1.391 to 1.395 ns (slow) and 0.584
to 0.588 ns (fast), and its views give a mean of 1.968 and 0.857 ns behind
the pin. So the partitions' flops come 0.428 ns and 0.187 ns after the top's
registers. The tree stage's lead left the partition pins late (closure-9,
section "Top layout"), and the ECO delayed the 225 top registers that face
the partitions, not the ones at the block's ports.

A probe with clock reconvergence pessimism removal turned off gave the same
slacks at the top, so the difference is the reference alone, not the
common part of the two clock paths.

Port-hold stage
---------------

The stage ``henan_rx-port-hold`` (``flow/top_port_hold.tcl``, ``39ce6ce``)
runs after shift hold, on a fresh extraction. For each corner it computes a
margin: the latest partition flop mean (pin arrival plus the view's mean)
less the top registers' mean, times the SDC's late derate of 1.05. The
margin is at least 0. Each output whose worst hold path is on ``clk`` and
whose hold slack at either corner is under that margin gets a delay cell
ahead of its port buffer. The cell is the shortest of
``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` whose smallest-load delay
(times the early derate of 0.95) covers the shortfall at both corners. A
port that would keep less than 1.0 ns of setup is left and listed instead.
What changed is routed and extracted again, and the summary lists every
port still under its margin (``ports_short``).

The margin is the later of the two clock populations. The block's mean lies
between them, so the margin bounds any register that a flat session can
choose. It is larger than the difference seen on ``henan_rx-final-13``
(0.276 ns slow, 0.116 ns fast).

The session setup that ``flow/top_shift_hold.tcl`` had repeated from the
ECO's shift round is now one file, ``flow/top_eco_session.tcl``, which both
stages read. The ECO's own scripts keep their copy, since changing them
would rebuild the ECO.

Build
-----

``make henan_rx-gds`` at 10 threads from ``39ce6ce``, on the databases of
``henan_rx-final-13`` up to the ECO (``henan_rx-eco-13``, whose inputs did
not change):

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - ``henan_rx-shift-hold-3``
     - the same summary as ``henan_rx-shift-hold-2``: one delay cell at
       ``u_apb_regs.reg_wdata[7]``, shift hold +0.103 / +0.015 ns
   * - ``henan_rx-port-hold-1``
     - margins 0.449 ns (slow) and 0.196 ns (fast); 65 delay cells, 28
       ``sd1_1`` and 37 ``sd2_1``, on the 64 ``m_axis_tdata`` bits and
       ``scan_out[0]``; no port left or short after extraction; no
       marker and no antenna net; function setup +0.293 ns and hold
       +0.146 / +0.035 ns, unchanged; 6 minutes
   * - ``henan_rx-loads-12``, ``henan_rx-antenna-6``, ``henan_rx-final-14``
     - no load to repair; the antenna stage moved 21 diodes and left no
       gate exposed; final setup +0.295 ns, hold +0.147 / +0.035 ns (slow /
       fast, function mode)

Sign-off and own checks
-----------------------

``signoff run signoff/henan_rx.toml --record -j 8`` from a clean checkout
of ``39ce6ce``, with ``ldpc_dec-final-10``'s sign-off of closure-9 in place:
**SIGNOFF PASS**, 30 checks, ``runs/signoff.csv`` renewed. Against
``henan_rx-final-13`` the record moved by the 65 cells alone: cell area
585,061 um2 against 584,117, wire length 1,667,030 um against 1,666,020,
setup +0.538 ns and hold +0.039 ns as before, 244.76 mW at full load.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``henan_rx-final-12`` (release 1.1)
     - ``henan_rx-final-14``
   * - setup / hold (sign-off, worst mode and corner)
     - +0.404 / +0.083 ns
     - +0.538 / +0.039 ns
   * - mean ``clk`` insertion, slow / fast
     - 7.095 / 2.956 ns
     - 2.956 / 1.259 ns
   * - port-register skew, slow: ``clk`` / ``apb_pclk`` / ``jtag_tck``
     - 0.183 / 0.498 / 0.296 ns
     - 0.223 / 0.512 / 0.335 ns
   * - power at full load (Clock group)
     - 280.93 mW
     - 244.76 mW (5.03 mW)
   * - worst static drop, VDD / VSS
     - 0.745% / 0.774%
     - 0.634% / 0.657%
   * - placed standard cells (``make cell-kinds``)
     - 28,875
     - 27,712, of which 1,658 on the clock tree (173 gates), 930 hold
       buffers and delay cells, 923 diodes
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 99.3% / 97.8%
   * - mutants
     - the three survivors of design review R27 to R29
     - the same three survivors; 27 of 30 caught, control 20 of 20

The bench's twelve runs took 259 s of CPU in the bench check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``henan_rx-final-14`` and ``ldpc_dec-final-10``
   * - ``make check-flat-timing`` (sign-off's parasitics)
     - PASS in three modes at both corners: worst setup +0.295 ns (function, slow), worst hold +0.018 ns (fast, ``u_dec0/sts_busy`` into ``u_dispatcher.busy_q[0]``); every ``m_axis_tdata`` bit holds by at least +0.254 ns (slow) and +0.083 ns (fast)
   * - ``make check-skew``
     - PASS: mean skew up to -0.047 ns slow (``u_dec1`` inputs) and +0.056 ns fast (``u_dec2`` outputs) against 0.10; mean arrival at the top 2.935 / 1.258 ns, in the partitions 3.375 to 3.378 / 1.445 to 1.448 ns
   * - ``make check-scan-shift``
     - PASS: top 28 chains, 17,664 of 17,664 flops in 2,918 cycles; partition 6 chains, 3,057 of 3,057 flops in 1,220 cycles
   * - ``make check-mbist-netlist``
     - PASS: clean, partition and record runs as expected on all 18 SRAMs (3 runs, 44,466 ``clk`` cycles)
   * - ``make check-power-figures``
     - PASS: idle 5.41 mW (4.3%), one satellite 33.88 mW (27.0%) of 125.39 mW at full load, standard cells, partitions counted by their own runs
   * - ``make check-antenna-strict``
     - PASS on both GDS: no gate over the kit's ratios
   * - ``make check-tap-current``
     - PASS: at most 28.5% of the density limit at 1.25 x full load (TopMetal2 at a ``VSS`` tap), 12 taps
   * - ``make check-region-util``
     - PASS: partition band 66.5%, columns 55.6% and 63.0%, shape 1.600:1; channels 29.76 um
   * - ``make check-gated-flops``
     - PASS: 98.1% of 17,664 flops behind clock gates
   * - ``make check-xstate``
     - PASS: no control output unknown after reset
   * - ``make handoff``, ``make handoff-check``
     - 22 views of both levels written and read back with no warning
   * - ``make cell-kinds``
     - every cell of both final databases has a kind (the script now counts the two hold stages' delay cells as hold buffers)

Trial of the lead
-----------------

The lead (``clock_partition_lead``) sits in ``flow/levels/henan_rx.tcl``,
which every stage of the top hashes, so a new value rebuilds the top from
synthesis. To see what a new value gives, the stages from the tree on were
built once more in a scratch build folder, from ``f75b42a`` with one line
added to ``flow/top_cts.tcl`` ahead of its use, ``set
clock_partition_lead 0.35``, as ``henan_rx-cts-15t`` to
``henan_rx-final-15t`` (``runs/runs.csv``, where the commit column gives
``f75b42a`` without that line). Nothing else of this trial is committed,
and its database was not signed off. Figures are the flow's own, at the
slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``henan_rx-final-14`` (lead -0.26 ns)
     - trial (lead +0.35 ns)
   * - tree stage: registers' mean, hold-back cells
     - 3.085 ns, 3 cells (``henan_rx-cts-14``)
     - 3.712 ns, 6 cells (0.987 ns)
   * - ECO's first extraction: registers' mean
     - 2.911 ns
     - 3.611 ns
   * - partition pins against the ECO's target
     - 0.46 ns late; 225 facing registers delayed with 256 buffers
     - 0.16 to 0.27 ns early, delayed with 2 or 3 buffers each; 84
       buffers at facing registers
   * - ECO rounds to no miss, function / shift
     - 3 / 3
     - 1 / 1
   * - shift-hold and port-hold delay cells
     - 1 and 65
     - 0 and 8 (margins 0.039 / 0.041 ns)
   * - final setup, hold slow / fast (function mode)
     - +0.295, +0.147 / +0.035 ns
     - +0.535, +0.055 / +0.042 ns
   * - standard cells; clock tree (173 gates); hold buffers
     - 27,712; 1,658; 930
     - 27,394; 1,486; 809

Routing made the registers 0.10 ns faster than the tree stage's estimate,
not 0.17, so every pin came early. The latest pin (``u_dec2``) was 0.16 ns
early, where the ECO needs 0.055 ns, so a lead near +0.25 ns would meet the
target with the same margin and put the registers' mean near 3.5 ns at the
slow corner. That is 0.55 ns above ``henan_rx-final-14``'s top registers,
and at the partitions' flops (3.36 to 3.38 ns there), so the block's mean
arrival would be one for both levels.

Left open
---------

- The tree stage's lead (``clock_partition_lead``, -0.26 ns) still leaves
  the partitions' flops 0.43 ns after the top's registers at sign-off
  (slow). The port-hold stage mends the effect at the ports. The trial
  above puts the new lead near +0.25 ns; it goes into
  ``flow/levels/henan_rx.tcl`` with the next rebuild of the top from
  synthesis, together with its sign-off and own checks, which did not fit
  in this build.
- ``duplicates`` lists the ECO's shift round (``flow/top_eco_shift.tcl``)
  against ``flow/top_eco_session.tcl``. Folding it changes the ECO's
  inputs, so it waits for the next top rebuild.

Afterwards the two hold stages' ends (write, extraction, summary) were
made one set of procedures in ``flow/top_eco_session.tcl`` (``b43e2e8``).
Built again from ``henan_rx-eco-13`` in a scratch build folder
(``henan_rx-shift-hold-5`` to ``henan_rx-final-16``), the shift-hold and
port-hold summaries and the final DEF and netlist came out
the same byte for byte, and the GDS differed only in its date fields, so
``henan_rx-final-14`` and its sign-off stand for that commit too.
