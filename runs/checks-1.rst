checks-1: the project's own checks on this build
=================================================

These checks ran on the databases and netlists of this pass: the
partition's final database of ``ldpc_dec-final-1`` (commit ``fec7279``),
the partition's and the top's synthesized netlists of the frozen RTL, and
the placements of ``ldpc_dec-place-6`` and ``henan_rx-place-8``. Each
reject target was run with it and reported its planted miss.

.. table:: Verdicts

   ======================================== ===================================================================
   Check and input                          Verdict line
   ======================================== ===================================================================
   ``make check-region-util``, placed       REGION UTIL PASS: ldpc_dec rows full band 66.2%, column 1 57.4%,
                                            column 2 61.1%, shape 1.600:1; henan_rx channels 29.76 um, 29.76 um
   ``make check-gated-flops``, synthesized  GATED FLOPS PASS: 98.0% of 17683 flops behind clock gates
   ``make check-xstate``, synthesized top   XSTATE PASS: no control output unknown after reset
   ``checks/scan_shift --only ldpc_dec``,   SCAN SHIFT PASS: every chain shifts random bits from scan_in to
   partition's final database               scan_out (ldpc_dec 6 chains, 3057 of 3057 flops)
   ``make check-mbist-netlist``, top        MBIST NETLIST PASS: clean, partition, record as expected on all
   synthesized, partition final             18 SRAMs (3 runs, 44466 clk cycles, 345 s CPU)
   ======================================== ===================================================================

Not run in this pass: the three power figures (``make
check-power-figures``), of which only the partition's idle and busy windows
ran (0.486 mW with its clock gated and 64.45 mW iterating, typical corner,
on the final database), since the top's power runs need its whole sign-off.

Once the top was routed, two more ran on the final databases:

::

   MBIST NETLIST PASS: clean, partition, record as expected on all 18 SRAMs
     (3 runs, 44466 clk cycles, 434 s CPU)             top and partition final netlists
   FLAT TIMING FAIL: func slow all setup -0.005 ns; func slow all hold -0.073 ns; ...
     across the boundaries setup +1.249 ns (u_dec0 out), hold +0.250 ns (u_dec1 in)

Flat timing read the top's final netlist from the flow and both levels'
netlists and extractions from sign-off. Its misses are all inside the
partitions, the partition's own listed misses seen with the top's clock,
and every path across a partition boundary passes. Skew across the
hierarchy and scan shift through every chain of both final databases were
still running at this landing.
