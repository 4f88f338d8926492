ldpc_dec-place-4 and -5: repair on the global route
===================================================

With the overflow gone, the global route's parasitics still gave -2.07 ns
(run 3) where the placement estimate gave +1.35 ns. The worst paths start at
the rotator's select registers, which fan out to 96 multiplexers across the
whole band, and the routed wires came out far longer than the estimate:

::

   0.538 ^ rotate_select[7]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.495 pF  3.061 ns slew  place2176/X (sg13g2_buf_1)
   0.366 pF  2.307 ns slew  _11055_/X (sg13g2_mux2_1)
   ...
   -2.163   slack (VIOLATED)   to u_datapath.g_lane[1].u_cnu.q[0]

The placement stage now repeats ``repair_design`` and ``repair_timing
-setup`` on the global route's parasitics, legalizes and routes the changed
nets again. Run 5 also moved the Metal5 straps to their midpoints (see
``ldpc_dec-pdn-1``).

.. table:: Slow corner, 5% derates, 0.29 ns uncertainty, ideal clocks

   ===== ============== =============== ===================== ==================== ========== ===========
   Run   Commit         Placement WNS   Global route, before  Global route, after  Overflow   Stage time
   ===== ============== =============== ===================== ==================== ========== ===========
   4     c18e660        +1.346 ns       -2.066 ns             +0.188 ns            0          51 s
   5     749fbc0        +1.308 ns       -2.163 ns             +0.718 ns            0          71 s
   ===== ============== =============== ===================== ==================== ========== ===========

On the placement estimate the worst paths are the record memory's reads
into their capture flops (7.80 ns of access, +1.31 ns). After the repair
the worst is the rotator and the check-node unit's first stage in one
cycle, 12 to 15 logic cells deep:

::

   0.551 v rotate_select[0]$_SDFF_PP0_/Q
   1.334 v wire2636/X (sg13g2_buf_8)
   2.733 ^ _09719_/Y (sg13g2_a22oi_1)
   3.667 v _09720_/Y (sg13g2_nand4_1)
   4.665 ^ _09740_/X (sg13g2_xor2_1)
   ...
   8.348 v u_datapath.g_lane[9].u_cnu.q[3]$_SDFF_PN1_/D
   0.718   slack (MET)

Congestion after run 5: Metal2 54.4%, Metal3 48.4%, Metal4 32.1% and
Metal5 18.0% of the resources, no overflow. Densities by region: band
64.3%, column 1 59.1%, column 2 62.2% of the row area. Hold reads -0.658 ns
with ideal clocks, at the SRAM write-data pins, whose hold time (0.96 ns)
exceeds a flop's clock-to-output; hold repair belongs to the clock-tree
stage. Shift and mbist modes were not timed in this stage. An early
sign-off run on this database (``--early``, with the partition's port
budgets added to a local copy of its configuration) gave SIGNOFF PARTIAL:
lock, constrained, exceptions and sdc passed.
