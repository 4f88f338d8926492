henan_rx-place-8, -cts-2 and -route-3: the top on the partition's routed views
=============================================================================

The top was built again from its synthesized netlist on the views written
from the partition's routed database before its ECO (``make
ldpc_dec-handoff`` at commit ``cde8cfd``), and its clock tree and route ran
at ``fec7279``. Those views give the partition a mean clock latency of
about 4.2 ns at the slow corner, so the top's registers were balanced to
5.55 ns, and each partition's clock pin is tapped to arrive earlier by the
partition's latency. The placement that the clock tree took was later
rebuilt on the views from the partition's final database, when a check
asked for the placed top, and the placement figures below are those of
that rebuild (place-8, commit ``5515510``); the first placement's figures
were not kept.

.. table:: Top stages, slow corner unless marked, estimated parasitics

   ============================== ===================== =====================
   Figure                         Placement (place-8)   Clock tree (cts-2)
   ============================== ===================== =====================
   Setup                          +1.872 ns             +1.340 ns
   Setup at global route          +1.497 ns
   Hold, func, slow / fast        -0.548 ns             +0.222 / +0.080 ns
   Hold, shift, slow / fast                             +0.157 / +0.067 ns
   Hold buffers (func + shift)                          458 + 149
   Overflow                       0
   Cells, cell area               24,585, 532,463 um2
   ============================== ===================== =====================

Routing
-------

The global route had no overflow after the extra iterations, repair added
16 buffers, and antenna repair on the guides placed 24 diodes and 47
jumpers. The detailed route then ran on 4 threads on a loaded machine:

::

   Number of violations = 16425.  5975.  5323.  242.  60.  56.  56.  0.
   Number of violations = 1030.  136.  84.

The first pass was clean after eight iterations and about 80 minutes. The
check found 14 antenna nets. The route after their diodes stood at 84
markers when one worker of its fourth iteration spent about 50 minutes in
its set-up (``FlexDRWorker::initMazeCost_connFig``); it then went on to no
marker, one more antenna net took a second round, and the stage ended
clean after about three hours on 4 threads:

::

   Number of violations = 1030.  136.  84.  1.  0.
   Number of violations = 78.  11.  9.  0.

.. table:: Top after routing and finishing (extracted, both corners read from the SPEF)

   ============================== ==================
   Figure                         Value
   ============================== ==================
   Setup at global route          +1.022 ns
   Hold at global route           +0.186 ns
   Setup, slow / fast (final)     +0.570 / +3.805 ns
   Hold, slow / fast (final)      +0.233 / +0.052 ns
   Antenna nets                   0
   Partition diodes               712
   ============================== ==================

The stage chain's make had read the makefiles before the partition's ECO
stage took its extraction step, so it could not remake the partition's
GDS. The top's GDS was streamed by hand with the command of the
``henan_rx-gds`` rule from this final database and the partition's final
GDS.
