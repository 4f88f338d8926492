ir-1: static IR drop at both levels, and the partition's power window
=====================================================================

The top's static drop read 0.234% in an ``--only ir`` run on
``henan_rx-final-2`` (the ECO round ``henan_rx-eco-2``) and 0.837% in the
whole sign-off run on ``henan_rx-final-6``. We compared the inputs of the
two runs and repeated sign-off's own power and IR checks
(``--only power,ir``, signoff 1.6d, typical corner) on ``ldpc_dec-final-4``
and ``henan_rx-final-6``. The partition's build folder was being rebuilt at
the time, so these runs used a copy of the checkout at ``bc57516`` (the
commit of the whole run on ``henan_rx-final-6``) and copies of both final
databases and the partition's views, whose hashes equal the inputs that
the two whole runs list. Runs named ``ir-1/...`` below are this record's.
No layout was changed.

Cause
-----

The earlier run counted the four partitions at 0 mW. Its IR scripts give
``u_dec0`` to ``u_dec3`` 0 W each, against 64.56 mW in the whole run. The
rest is the same in both: the top's own cells (19.39 and 19.47 mW), the
activity window (12,340,112 to 12,528,762 ns of the workload run), the six
tap points of each rail, the layer resistances and the grid (235,777 and
235,915 resistors on VDD). The solver's own lines on VDD:

::

   henan_rx-final-2, --only ir     Total power      : 1.94e-02 W
                                   Worstcase IR drop: 2.84e-03 V
   henan_rx-final-6, whole run     Total power      : 2.78e-01 W
                                   Worstcase IR drop: 9.75e-03 V

At the top each partition counts with the power of its own sign-off run,
and the power check takes that run only when it is on the partition's
current layout, whatever its verdict (the failing first whole run counted
at the top of ``henan_rx-final-1``). When the earlier run was made, the
partition's layout was ``ldpc_dec-final-2``, but by the run logs the
partition's sign-off folder still held the first whole run, on
``ldpc_dec-final-1``. The check then falls back on the
partition's Liberty view, which holds no power, and says so in a note of
the power check. ``--only ir`` leaves that check out, so the note was never
printed. We reproduced both steps on ``henan_rx-final-6``. With the first
whole run's report in place of the current one (``ir-1/henan_rx-oldreport``)
the power check gives 19.468 mW and notes::

   note: the power of ldpc_dec is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

With each partition set to 1e-6 mW by ``power.macro_mw`` (the check
refuses zero) in ``ir-1/henan_rx-zero``, the drop is 0.2374% on VDD and
0.2355% on VSS, within 0.002 points of the earlier run. The 0.234% never
included the decoders, and the rise is not a change in the layout.

The record of that ECO read the same figure as the widened edge straps
taking the worst drop from 12 mV to 2.8 mV. With the partitions counted in
both runs, the worst drop went from 12.0 mV (1.0022% on VSS,
``henan_rx-final-1``) to 10.05 mV (``henan_rx-final-6``), so the wider
straps and the later ECO rounds together took about 2 mV off. A top run of ``--only ir`` gives a figure only
when each partition's own run is on the current layout, and listing power
with it prints the note that says which power each copy got.

Power window
------------

Full load is four decoders iterating. In the top's full-load window every
decoder iterates on its own burst and none loads or drains. The partition's
configuration took its power over the whole workload run instead, which
also holds reset, the first load with nothing to decode and the last drain
with nothing beside it. The top counts every copy with that figure, and the
partition's own IR check uses it too. The default window in
``signoff/ldpc_dec.toml`` is now the bench's busy window, 5,038 cycles of
the third codeword's decode after the next load has ended. The top sets no
``power.macro_mw``, so its configuration stays as it was and takes the new
figure from the partition's next whole run.

The two windows give almost the same power, since what loading and draining
add is about what reset and the idle ends take away. The busy window has
less in the SRAMs and more in the datapath cells, so the partition's worst
VSS drop rises a little while its power falls.

.. table:: ldpc_dec-final-4, power and drop by window

   =========================== ====================== ========= ========= ================= =================
   Window                      Run                    Power     SRAMs     VDD drop          VSS drop
   =========================== ====================== ========= ========= ================= =================
   whole run, 0 to 803,087 ns  ``ir-1/ldpc_dec-run``  64.563 mW 30.124 mW 0.0607%, 0.728 mV 0.2479%, 2.975 mV
   busy, 195,242 to 244,443 ns ``ir-1/ldpc_dec-busy`` 64.511 mW 29.821 mW 0.0613%, 0.735 mV 0.2503%, 3.004 mV
   =========================== ====================== ========= ========= ================= =================

The run on the whole window repeats the whole sign-off run's 64.56 mW and
0.248%. The busy run's lines::

   note: activity is counted from 195242 to 244443 ns of the run's 803087
   drop/VSS  0.25033 % (at most 0.6), 3 mV at u_datapath.u_gate_subtract.u_cell (692.135, 177.322)

.. table:: henan_rx, power and drop by the partitions' power

   ============================= ================================= ========= ================ =================
   Each partition counted at     Run                               Power     VDD drop         VSS drop
   ============================= ================================= ========= ================ =================
   0 (its run on another layout) ``--only ir`` on henan_rx-final-2 19.39 mW  0.2365%, 2.84 mV 0.2337%, 2.80 mV
   1e-6 mW                       ``ir-1/henan_rx-zero``            19.47 mW  0.2374%, 2.85 mV 0.2355%, 2.83 mV
   64.56 mW, whole run           whole run on henan_rx-final-6     277.72 mW 0.8122%, 9.75 mV 0.8374%, 10.05 mV
   64.51 mW, busy                ``ir-1/henan_rx-busy``            277.51 mW 0.8117%, 9.74 mV 0.8369%, 10.04 mV
   ============================= ================================= ========= ================ =================

Drop at full load
-----------------

Every worst point is a cell's supply pin on its Metal1 rail. At the top
both lie in the spine (y from 880.7 to 1334.3 um between the partitions),
in its east half and midway between the north and south taps, the point
farthest from both rows of taps.

.. table:: Worst drop at full load, partitions at the busy power

   ======== ==== ================= ================ =======================================================================
   Level    Rail Drop              Place (um)       Instance
   ======== ==== ================= ================ =======================================================================
   henan_rx VDD  0.8117%, 9.74 mV  (2538.2, 1061.7) ``clock_balance_4``
   henan_rx VSS  0.8369%, 10.04 mV (2494.5, 1088.9) ``port_register_delay_22``
   ldpc_dec VDD  0.0613%, 0.735 mV (906.2, 60.0)    ``clkbuf_3_7_0_u_datapath.g_delay_gate[1].u_gate_delay.gated_clk_regs``
   ldpc_dec VSS  0.2503%, 3.004 mV (692.1, 177.3)   ``u_datapath.u_gate_subtract.u_cell``
   ======== ==== ================= ================ =======================================================================

The partition's VSS figure is four times its VDD one because of one rail.
The VSS rail at y = 177.66 um, the top rail of the cell band under the
SRAMs, has via stacks only at x = 385.5 and 868.0 um, so the cells along
its middle 480 um draw their ground current through Metal1 (up to 175 uA
in the rail). The band's VDD rails have a stack every 30 um.

The drops of the two levels add, since the partition's grid is fed from
the top's. We add the worst of each level per rail, which bounds the drop
at any cell of a partition, because its pins see no more than the top's
worst. The analysis is static, so every drop is a resistance times a
current, and each cell's current is its power over the supply voltage. At
1.25 times full-load power every current, and so every drop, is 1.25 times
its full-load value.

.. table:: Both levels against 2% at 1.25 times full load

   ==== ======== ========= ================ ================ =========
   Rail Top      Partition Sum, full load   Sum, 1.25 times  Limit
   ==== ======== ========= ================ ================ =========
   VDD  9.74 mV  0.735 mV  10.48 mV, 0.873% 13.10 mV, 1.091% 24 mV, 2%
   VSS  10.04 mV 3.004 mV  13.05 mV, 1.087% 16.31 mV, 1.359% 24 mV, 2%
   ==== ======== ========= ================ ================ =========

Each level also stays within its share of the locked limits at full load,
1.0% at the top and 0.6% in the partition, whose sum of 1.6% is 2.0% at
1.25 times. The top's solver gives each partition a single node, which
reads at most 8.40 mV on VSS (``u_dec1``) and 8.29 mV on VDD (``u_dec3``).
With the partition's own worst added, a cell inside a partition sees at
most 11.40 mV (0.950%) on VSS, below the bound above.

Not checked
-----------

Neither whole sign-off run was repeated. The partition's whole run on
``ldpc_dec-final-4`` still reports 64.56 mW, and the top counts that until
the partition's next whole run, on the database now being rebuilt. The
partition's power comes from its own bench at 10 iterations, not from the
top's workload (up to 31 iterations, other LLRs), so each copy's share of
full load is an estimate, and the busy window is a single decode. Only the
typical corner was analysed, statically, with ideal supplies at the taps
and at the partition's pins. Current density, dynamic drop and the way the
top's solver spreads a partition's current over its grid were not
examined. The short VSS rail in the partition was found from sign-off's
current table and not changed.
