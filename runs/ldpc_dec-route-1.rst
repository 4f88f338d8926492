ldpc_dec-route-1 and -eco-1: the partition's detailed route and hold ECO
========================================================================

The detailed route started from the global route of ``ldpc_dec-groute-2``
(commit ``cde8cfd``) on 8 threads. The router cleared its markers in eight
iterations, one antenna round placed 34 more diodes (129 in all), and the
second route cleared the 1,172 markers that the diodes caused:

::

   Number of violations = 12912.  4968.  4822.  507.  59.  3.  3.  0.
   Number of violations = 1172.  180.  88.  26.  24.  24.  0.

The first pass left mostly Metal2 shorts and spacing (2,335 and 1,431 after
the first iteration), since Metal2 carries the pin access and was 57% used
at the global route. The whole stage took about 40 minutes.

Timing after routing
--------------------

The route and finishing stages extracted the wires in their own sessions
and reported -1.356 ns of hold at the slow corner, on the BIST broadcast
flops' paths to the SRAMs' BIST pins, 396 endpoints in all:

::

   2.917 ^ bist_addr_q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3.153 ^ u_post_mem.u_bank1.u_macro/A_BIST_ADDR[2]
   3.722 ^ u_post_mem.u_bank1.u_macro/A_BIST_CLK
   0.861   library hold time
  -1.356   slack (VIOLATED)

The nets in that report carried 8 fF where the global route's estimate had
15 fF, which is the input pins alone. With two corners loaded, the
extraction annotates one corner only, and the slow corner was timed
without wires. The ECO stage (``flow/eco.tcl``) reads the extraction's SPEF
for both corners instead, and there the worst hold was -0.073 ns, on 31
endpoints, which one hold buffer repaired:

::

   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO RSZ-0098] No setup violations found

The ECO stage extracts in a session of its own, because extraction rewrites
the wires that it reads, then repairs hold and setup with the test ports
as in the earlier stages and routes the changed nets again. The route and
finishing stages now read their SPEF back for both corners. The database
that the route stage writes does not change with its report.

.. table:: Timing on the extraction, both corners read from the SPEF

   ============================ ============ ============ ============
   Figure                       Route        ECO          Final
   ============================ ============ ============ ============
   Setup, slow                  +0.031 ns    +0.035 ns    +0.035 ns
   Hold, slow                   +0.046 ns    +0.072 ns    +0.072 ns
   Hold, fast                   -0.073 ns    +0.029 ns    +0.029 ns
   Hold buffers                 1,370        1,371        1,371
   Detailed route markers       0            0            0
   Antenna nets                 0            0            0
   ============================ ============ ============ ============

The ECO's own route pass took about 20 minutes, most of it in one worker
on the last tenth of its fourth iteration, and two antenna rounds. The
final database has 15,277 cells with 353,890 um2 of cell area, 70.2% of
the rows that the SRAMs leave, against 58.1% at placement: the clock tree,
the hold buffers and the band crossings added about 5,600 cells. With
``scan_en`` free at the function period, setup reads -4.475 ns on the shift
paths, which shift mode times at 50 ns.
