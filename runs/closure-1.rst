closure-1: both levels rebuilt by make, ldpc_dec-final-5 and henan_rx-final-7
==========================================================================

This pass rebuilt both levels from an empty build folder with make and the
committed scripts, with the RTL changes since the last layouts in (decoder
clock gates open during reset, the dispatcher's claim rule and its drain
assertion, the BIST collar's ``BIST_EN`` flop) and the top's new clock tree
and ECO steps for the partition boundaries. Neither level signs off yet.
The partition is OPEN on one clock check, and the top fails three checks
that trace to its ECO stage. Each has a fix in the scripts that has been
tried on a copy of the database but not yet built through.

Runs
----

``make ldpc_dec-handoff`` built the partition from commit ``c74d56a`` at 8
threads and wrote its views. ``make henan_rx-gds`` built the top on those
views from ``23fddcc`` at 10 threads. The whole ``signoff run`` of each
level followed (signoff 1.6d), then ``make check-skew``,
``check-flat-timing``, ``check-mbist-netlist`` and ``check-scan-shift``.

.. table:: Stage times (wall clock)

   ============ ================== ==================
   Stage        ldpc_dec           henan_rx
   ============ ================== ==================
   synthesis    under 1 min        under 1 min
   floorplan    under 1 min        under 1 min
   placement    1 min              2 min
   clock tree   2 min              6 min
   routing      67 min             66 min
   ECO          71 min (2 rounds)  16 min (1 round)
   final, GDS   1 min              4 min
   views        4 min              (none)
   sign-off     23 min (-j 4)      about 40 min (-j 11)
   ============ ================== ==================

The top's GDS rule first depended on the partition's final GDS. A change to
the partition's ECO script, committed while the top was routing, made
``make henan_rx-gds`` start the partition's ECO again below a top built on
the earlier views. That run was stopped within two minutes, and the rule now
takes the partition's GDS from the copy beside its views (``36b1e0d``), as
the top's other stages already did.

Partition
---------

Sign-off on ``ldpc_dec-final-5``::

   SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: clocks
   fail port_skew/func/slow_1p08V_125C/clk: 0.55672 ns (at most 0.5),
        u_post_mem.g_bank[0].bank_rd_en$_DFF_PN0_/CLK at 5.063, mean 4.507;
        3 of 204 port registers over

Setup +0.491 ns, hold +0.051 ns, 64.93 mW with the decoder iterating, IR
drop 0.222%, DRC, LVS, gatesim (22 of 22) and mutants pass. The first
whole run also failed ``record``: the exceptions now cover 374 endpoints
against 370 recorded on ``ldpc_dec-final-4``. The RTL changes since then
are the only change in the constraints' reach, and the figures were
recorded again with ``--record``. The four endpoints have not been traced
one by one.

Cause of the port skew. The tree builder balanced the leaf of SRAM bank 0's
port registers with a chain of delay buffers behind the root gate, so
``bank_rd_en``, ``bank_wr_en`` and ``bank_wr_data[0]`` end 0.55 ns after the
mean. The typical (0.357 ns) and fast (0.261 ns) corners pass.

Fix (``c94d08f``). The partition's ECO moves a port register that stands
more than 0.45 ns after the mean up its leaf's chain, one buffer at a time,
to the buffer's input net, until it is within 0.35 ns. It stays below the
same clock gates. A trial round on the ECO database (``ldpc_dec-eco-8t``,
not a build) moved 13 registers, bank 0's from 5.062 to 4.760 ns, and
routed with no marker, antenna or miss (setup +0.213 ns, hold +0.068 /
+0.031 ns). Sign-off's clock check has not been run on it.

Top
---

The tree taps each partition's clock pin 0.6 ns ahead of the arrival that
lines the partition up with the top (registers' mean 6.227 ns at the tree
stage, partition latency 4.408 ns). The ECO then delayed the pins and the
facing registers on the extracted wires::

   partition_latency_ns mean 4.408 input 4.512 output 4.586
   u_dec0   target   1.560,   0.945 ->   1.597 ns, 7 buffers
   u_dec1   target   1.560,   1.276 ->   1.554 ns, 3 buffers
   u_dec2   target   1.560,   1.108 ->   1.572 ns, 5 buffers
   u_dec3   target   1.560,   1.274 ->   1.553 ns, 3 buffers
   facing_registers 225, already late 102

Sign-off on ``henan_rx-final-7`` passes lock, design, bench, coverage,
equivalence, RTL, crossings, placement, routing, antenna, grid, LVS, power
(280 mW with each partition at 64.93 mW), IR (9.84 mV on VDD and 10.3 mV on
VSS, 0.86%) and gate-level simulation, 24 of 24 items. The gate-level
simulation failed 38 of 88 runs before the decoders' clock gates opened
during reset, so its ``tool:`` row is gone. Three checks fail:

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_sample_ring.g_sram[0].u_sram.u_macro/A_WEN 0.7114 ns (at most 0.5952)
   fail setup/shift/slow_1p08V_125C: -0.16362 ns (at least 0),
        scan_en to jtag_tdo$_DFF_NN0_/SCE; 1 of 17654 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.83227 ns (at most 0.5),
        u_rx_input.entry[0][5]$_DFF_P_/CLK at 6.818, mean 5.985;
        44 of 128 port registers over

Causes, from the clock paths and the ECO's summary:

- Port skew. The ECO's step for early port registers took the clock gate
  ``_24022_``, whose enable comes from ``s_axis_tvalid``, for a port
  register and put seven clock buffers (0.66 ns) ahead of it. Every
  register behind that gate, the input stage among them, then came late.
  The same buffers cost the gate's enable its hold, which the flat check
  reads at -0.105 ns.
- Shift setup. ``scan_en`` reaches the falling-edge flop ``jtag_tdo``
  through sg13g2_buf_1 cells (1.08 ns in one driving 230 fF), with half the
  test period. The ECO's setup repair runs with ``scan_en`` held, so it
  never sees these paths. The top's registers now sit 0.7 ns later than on
  ``henan_rx-final-6``, which took the remaining margin.
- Slew. A sg13g2_nor3_1 drives the SRAM's ``A_WEN`` from about 420 um. The
  ECO repaired loads before its clock and hold changes and did not count
  electrical misses, so it stopped after one round.

Fixes. In ``flow/top_eco.tcl``, clock gates are left out of the port
registers, each buffer of the scan enable's tree is sized for its load
(buf_4 above 40 fF, buf_8 above 120 fF), and electrical misses call for
another round. In the shared load repair, the driver of a pin still over
its slew limit after ``repair_design`` takes the next size of its function.

A trial round with the scan enable sizing and the electrical count on the
ECO database (``henan_rx-eco-5t``, not a build) resized 757 buffers of the
scan enable's tree and routed with no marker or antenna (setup +0.058 ns,
hold +0.145 / +0.021 ns, flow extraction). It left the A_WEN slew, since
``repair_design`` found the pin and changed nothing, which is why the slew
step was added. On the same database that step made the ``sg13g2_nor3_1`` a
``nor3_2`` and left no slew miss. The trial's script was edited while it
ran, and the session stopped with a Tcl error after writing its summary,
so its database was not used for anything else. The clock gate change
came after it (its port register search ran on ``henan_rx-eco-5`` without
error).

Timed on the shift constraints with the flow's extraction, the trial fixes
the setup path and breaks hold:

.. table:: Shift mode, flow extraction

   ========================= ===================== =====================
   Figure                    henan_rx-eco-5        henan_rx-eco-5t
   ========================= ===================== =====================
   scan_en to jtag_tdo, slow -0.21 ns              +2.07 ns
   worst hold, fast          -0.07 ns (gate _24022_) -0.15 ns (u_apb_regs SCE)
   ========================= ===================== =====================

The ``u_apb_regs`` flops run on ``apb_pclk`` in function mode and on
``clk`` in shift, so the ECO's hold repair, which reads the function
constraints, never times their scan enable. The scan enable sizing needs a
hold repair on the shift constraints in the ECO, as the tree stage has
(``hold_shift``), and that is not written yet.

Skew and flat timing
--------------------

.. table:: Mean clock arrival (ns) and mean skew at the port registers, from ``make check-skew``

   =============================== ==================== ====================
   Figure                          henan_rx-final-6     henan_rx-final-7
   =============================== ==================== ====================
   top registers, slow             5.256                5.983
   partitions' registers, slow     5.652 to 5.753       6.009 to 6.061
   SRAM clock pins, slow           5.573                6.102
   top registers, fast             not recorded         2.619
   partitions' registers, fast     not recorded         2.508 to 2.529
   mean skew at inputs, slow       +0.69 to +0.91       up to +0.118 (u_dec0)
   mean skew at outputs, slow      -0.78 to -0.89       -0.157 to -0.213
   mean skew, fast                 up to -0.30          up to -0.086
   crossing setup / hold           +1.187 / +0.034      +2.773 / +0.210
   =============================== ==================== ====================

Each partition's own insertion delay at sign-off on ``ldpc_dec-final-5`` is
4.507 ns slow, 2.791 typical and 1.846 fast (4.419 ns slow on
``ldpc_dec-final-4`` by its views). The skew check still fails at the slow
corner, by up to 0.113 ns at the outputs. The ECO delays the capture
registers onto the output-port latency of the partition's views (4.586 ns),
but inside the top the partitions' registers come about 0.05 ns later than
the views say (4.464 against 4.408 ns for u_dec0's mean), and the ECO stops
each register up to 0.055 ns short of its target. The rest has not been
traced.

Flat timing passes every path across the boundaries (setup +2.773 ns,
hold +0.879 / +0.210 ns, against +1.187 / +0.147 / +0.034 ns before) and
misses two top paths: the clock gate's hold above, and ``scan_en`` to
``jtag_tdo`` at -0.326 ns in shift, both from the causes above.

Own checks
----------

``make check-mbist-netlist`` passed on both final netlists (all 18 SRAMs,
3 runs, 44,466 clk cycles). ``make check-scan-shift``, now with 9,000 s a
simulation, passed: 6 chains and 3,057 flops in the partition, 28 chains
and 17,681 flops at the top in 2,928 cycles. ``make ci-checks`` passed on
this build's synthesized netlists: the four-state reset simulation and
98.1% of 17,681 flops behind clock gates, each also failing on its bad
input. ``make check-region-util`` passed on ``ldpc_dec-place-7`` and
``henan_rx-place-10`` (partition shape 1.600:1, channels 29.76 um). The power
figures were not run on these databases.
