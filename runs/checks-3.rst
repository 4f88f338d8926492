checks-3: the project's own checks on ldpc_dec-final-4 and henan_rx-final-6
==========================================================================

These checks ran on the partition's final database ``ldpc_dec-final-4``
(flow at commit ``f78e880``) and the top's ``henan_rx-final-6`` (flow at
commit ``f19db49``, the ECO round ``henan_rx-eco-4`` with the lockup latch,
finished on the partition's final views). Flat timing and skew read the
netlists and extractions that the two whole sign-off runs wrote
(``build/signoff/LEVEL/layout`` and ``parasitics``).

.. table:: Verdicts

   ============================================ ===================================================================
   Check and input                              Verdict line
   ============================================ ===================================================================
   ``make check-mbist-netlist``, final          MBIST NETLIST PASS: clean, partition, record as expected on all
   netlists of both levels                      18 SRAMs (3 runs, 44466 clk cycles, 462 s CPU)
   ``make check-power-figures`` (the five       POWER FIGURES PASS: idle 6.5% of full load (bar 15%), one
   sign-off runs, then ``checks/power_figures``) satellite 28.6% (bar 40%), full load 158.11 mW
   ``make check-flat-timing``                   FLAT TIMING FAIL: shift slow all setup -0.088 ns; shift fast all
                                                hold -0.011 ns
   ``make check-skew``                          SKEW FAIL: slow u_dec0 in mean skew +0.913 ns ... (bound +-0.10 ns)
   ``checks/scan_shift --only ldpc_dec``        SCAN SHIFT PASS: every chain shifts random bits from scan_in to
                                                scan_out (ldpc_dec 6 chains, 3057 of 3057 flops)
   ``checks/scan_shift --only henan_rx``        SCAN SHIFT PASS: every chain shifts random bits from scan_in to
   (``--timeout 9000``)                         scan_out (henan_rx 28 chains, 17683 of 17683 flops)
   ============================================ ===================================================================

Scan shift
----------

All 28 chains of the top shift, and each matches its flop count. Chain 0
holds 1,364 flops, ``jtag_tdo$_DFF_NN0_`` among them, and now shifts in
1,364 cycles: the lockup latch ahead of that falling-edge flop
(``runs/eco-4.rst``) holds its predecessor's old bit through the rising
edge, so the flop carries a bit of its own. On ``henan_rx-final-5`` the
chain shifted in 1,363 cycles. The latch is not a flop and is not counted.

Power figures
-------------

Standard-cell power at the typical corner from sign-off's own power check,
on extracted parasitics. Each partition counts as idle or busy by its own
runs on ``ldpc_dec-final-4``, so the partitions' share is an estimate::

   window            top cells    partitions  busy       total  of full   bar
   idle               8.389 mW      1.922 mW     0   10.310 mW     6.5%   15%
   one_satellite      9.096 mW     36.132 mW     1   45.228 mW    28.6%   40%
   full_load         19.351 mW    138.761 mW     4  158.112 mW   100.0%

Flat timing
-----------

.. table:: Worst slack by mode and corner (ns)

   ======= ====== ======== ======= ================================ ================================
   Mode    Corner Setup    Hold    Worst setup path                 Worst hold path
   ======= ====== ======== ======= ================================ ================================
   func    slow   +0.208   +0.017  u_rx_input to u_sample_ring      m_axis_tdata[2] register to port
   func    fast   +3.949   +0.026
   shift   slow   -0.088   +0.011  scan_en to jtag_tdo SCE
   shift   fast   +2.981   -0.011                                   apb_paddr[8] to reg_addr[8] D
   mbist   slow   +0.208   +0.017
   mbist   fast   +3.949   +0.026
   ======= ====== ======== ======= ================================ ================================

The two misses are the same top-level port paths as on ``henan_rx-final-5``
(-0.099 and -0.009 ns there). Their budgets count from the register whose
clock arrives nearest the mean (``at_mean_arrival``), and in the flat
netlist that mean also takes in the partitions' registers, which the tree
clocks about 0.4 to 0.5 ns later than the top's. Sign-off, which times the
top on the partition's views, passes both. Every path across the partition
boundaries passes: setup +1.187 ns, hold +0.147 ns at the slow corner and
+0.034 ns at the fast one, and the ``clk_en`` paths have at least +43.98 ns
setup in shift and +3.39 ns hold. Both misses are listed in ``tb/pending``.

Skew
----

Mean clock arrival at the slow corner: 5.256 ns over the top's registers,
5.652 to 5.753 ns over each partition's, 5.573 ns at the SRAMs. The mean
skew between the top's port registers and each partition's is +0.69 to
+0.91 ns at the partition inputs and -0.78 to -0.89 ns at its outputs, up
to -0.30 ns at the fast corner, against the check's 0.10 ns bound. The
crossing paths meet timing with the margins above. Closing it needs the
top's tree built again with each partition's port registers as the target,
which this pass did not do. Listed in ``tb/pending``.
