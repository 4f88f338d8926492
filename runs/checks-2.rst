checks-2: the project's own checks on the final databases
==========================================================

These checks ran on the partition's final database ``ldpc_dec-final-3``
(commit ``409c4be``) and the top's final databases ``henan_rx-final-3`` to
``-final-5`` (commits ``8af042d`` to ``f06cb88``; -4 and -5 only rename nets,
their wires and cells are those of -3). Flat timing and skew read the
netlists and extractions that the whole sign-off runs wrote
(``build/signoff/LEVEL/layout`` and ``parasitics``), of ``ldpc_dec-final-3``
and ``henan_rx-final-5``.

.. table:: Verdicts

   ============================================ ===================================================================
   Check and input                              Verdict line
   ============================================ ===================================================================
   ``make check-mbist-netlist``, final          MBIST NETLIST PASS: clean, partition, record as expected on all
   netlists of both levels                      18 SRAMs (3 runs, 44466 clk cycles, 423 s CPU)
   ``make check-power-figures``                 POWER FIGURES PASS: idle 6.5% of full load (bar 15%), one
                                                satellite 28.6% (bar 40%), full load 158.16 mW
   ``make check-flat-timing``                   FLAT TIMING FAIL: shift slow all setup -0.099 ns; shift fast all
                                                hold -0.009 ns
   ``make check-skew``                          SKEW FAIL: slow mean skew up to +0.914 ns, crossing setup +1.187
                                                hold +0.144 ns; fast mean skew up to -0.297 ns, crossing setup
                                                +6.478 hold +0.034 ns (bound +-0.10 ns)
   ``checks/scan_shift --only ldpc_dec``        SCAN SHIFT PASS: every chain shifts random bits from scan_in to
                                                scan_out (ldpc_dec 6 chains, 3057 of 3057 flops)
   ``checks/scan_shift --only henan_rx``        SCAN SHIFT FAIL: henan_rx shifts 17682 of 17683 flops
   (``--timeout 9000``)                         (henan_rx 28 chains, 17682 of 17683 flops)
   ============================================ ===================================================================

Power figures
-------------

Standard-cell power at the typical corner from sign-off's own power check
(``signoff run --only power`` with the workload windows as ``[vars]``), on
extracted parasitics. The top's runs count only its own cells; each
partition counts as idle or busy by its own runs, so the partitions' share
is an estimate:

::

   window            top cells    partitions  busy       total  of full   bar
   idle               8.388 mW      1.922 mW     0   10.310 mW     6.5%   15%
   one_satellite      9.096 mW     36.143 mW     1   45.239 mW    28.6%   40%
   full_load         19.351 mW    138.807 mW     4  158.157 mW   100.0%

The script first stopped on the reports of signoff 1.6, which give a
check's figures as ``{value, recorded}``, write the instance table in watts,
list a hardened partition at 0 with its power in the macro figure, and give
an antenna diode -3e-12 W; it now reads both forms (commit ``644ac9f``), and
its reject case still fails.

Flat timing
-----------

.. table:: Worst slack by mode and corner (ns)

   ======= ====== ======== ======= ================================ ================================
   Mode    Corner Setup    Hold    Worst setup path                 Worst hold path
   ======= ====== ======== ======= ================================ ================================
   func    slow   +0.208   +0.007  u_rx_input to u_sample_ring      m_axis_tdata[2] register to port
   func    fast   +3.948   +0.026
   shift   slow   -0.099   +0.013  scan_en to jtag_tdo SCE
   shift   fast   +2.981   -0.009                                   apb_paddr[8] to reg_addr[8] D
   mbist   slow   +0.208   +0.007
   mbist   fast   +3.948   +0.026
   ======= ====== ======== ======= ================================ ================================

Both misses are top-level port paths; the setup one ends on the
falling-edge flop ``jtag_tdo`` and so has half a cycle. Their budgets count from the register
whose clock arrives nearest the mean (``at_mean_arrival``); in the flat
netlist that mean also takes in the partitions' registers, which the tree
clocks apart from the top's (see skew), so the reference and with it the
budget move. Sign-off, which times the top on the partition's views,
passes both paths. Every path across the partition boundaries passes: setup
+1.187 ns, hold +0.144 ns at the slow corner and +0.034 ns at the fast one;
the ``clk_en`` paths have +43.98 ns setup in shift and at least +3.39 ns
hold. Both misses are listed in ``tb/pending``.

Skew
----

The mean skew between the top's port registers and each partition's is
+0.70 to +0.91 ns at the partition inputs and -0.78 to -0.89 ns at its
outputs at the slow corner, up to -0.30 ns at the fast one, against the
check's 0.10 ns bound. The crossing paths meet timing with the margins
above. The top's tree taps each partition's clock pin earlier by the mean
register latency in its view, and the partition's port registers sit away
from its own mean. Listed in ``tb/pending``; not changed in this pass.

Scan shift
----------

The partition's six chains shift 3,057 of 3,057 flops. The top's first run
(``make check-scan-shift``) could not finish: its 2,928-cycle Icarus run
overran the script's 1,800 s while sign-off ran beside it, and the check
reported that as a run that could not be made. Run again alone with
``--timeout 9000``, all 28 chains shift, and chains 1 to 27 match their
flop counts. Chain 0 holds 1,364 flops, counted from the netlist, but shifts
in 1,363 cycles: it holds ``jtag_tdo$_DFF_NN0_``, a falling-edge flop
between rising-edge ones, which passes its bit on within the cycle. A tester
that counts one cycle a flop would be one off. Listed in ``tb/pending``;
the stitching should put falling-edge flops at a chain's end or behind a
lockup latch.
