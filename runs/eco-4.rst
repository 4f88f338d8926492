New repair nets sized, and a lockup latch in scan chain 0: ldpc_dec-eco-7, henan_rx-eco-4
=========================================================================================

The second whole sign-off runs left the partition open on one pin
(``fanout4787/X`` at 345.8 fF against 300 fF) and the top's scan shift one
bit short on chain 0. This pass closes the first and changes the second.

Partition
---------

Cause. A probe on the partition's route database, run through the ECO's
steps up to the load repair, printed the load of each net that
``repair_design`` had just added. Every one showed its pins only::

   NEW fanout4787 sg13g2_buf_1 net4777 before 0.0216 after_est 0.0216

The ECO reads the routed nets' extraction in place of estimates, and a net
that the repair adds has no wire and no parasitics until it is routed, even
after ``estimate_parasitics -global_routing``. So ``repair_design`` put a
``sg13g2_buf_1`` on a net from (981, 671) um to ``crossing_place_149_buffer``
at (250, 153) um, 1,300 um of half perimeter, and nothing in the round saw
it again. On the routed round-1 database the same net reads 296 fF from
its global route, 343 fF from placement and 346 fF at sign-off (all at the
slow corner).

Fix (commit ``f78e880``, ``flow/eco_steps.tcl``). After ``repair_design``,
``size_new_drivers`` gives each cell that the repair added the smallest
size of its function whose slow-corner limit, less the repair margin,
covers its pins and its half perimeter of wire at the platform's signal
capacitance per micron times the level's slow scale (1.35). On the route
database it made ``fanout4787`` a ``sg13g2_buf_2`` and changed no other new
cell. The top's settings gained the same scale, for its ECO.

``ldpc_dec-eco-7`` (``make ldpc_dec-final``, 8 threads) then needed one
round: 49 drivers resized, 7 buffers made delay cells, one antenna round,
no marker, no miss.

.. table:: Partition ECO, flow extraction (sign-off's scale)

   ==================== ================ ================ ===================================
   Run (commit)         Setup slow       Hold slow / fast Notes
   ==================== ================ ================ ===================================
   ldpc_dec-route-2     -0.158 ns        -0.245 / -0.057  before the ECO
   ldpc_dec-eco-4       +0.402 ns        +0.016 / +0.026  round 1 (409c4be), one pin over
   ldpc_dec-eco-7       +0.408 ns        +0.027 / +0.026  round 1 (f78e880), no miss
   ==================== ================ ================ ===================================

Whole sign-off on ``ldpc_dec-final-4``
--------------------------------------

``signoff run signoff/ldpc_dec.toml -j 6 --record`` (commit ``e0fda28``
records it, about 21 minutes) gave::

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first start of the same run stopped on the pending list, which still
named the capacitance miss (``nothing fails under the pending row ...:
remove the row``); the row was removed and the run repeated.

.. table:: Partition sign-off figures

   ====================== ============================ ============================
   Figure                 ldpc_dec-final-3 (409c4be)   ldpc_dec-final-4 (f78e880)
   ====================== ============================ ============================
   verdict                OPEN (1 check)               PASS (29 checks)
   setup slack            +0.513 ns                    +0.520 ns
   hold slack             +0.057 ns                    +0.057 ns
   capacitance            1 pin over (345.8 fF)        pass
   static IR drop         0.249%                       0.248%
   cell area              353,973 um2                  353,975 um2
   power (workload)       64.57 mW                     64.56 mW
   ====================== ============================ ============================

The partition's own checks on this database: scan shift passes (6 chains,
3,057 of 3,057 flops), and its idle and busy power windows were run again
for the power figures.

A slip with the views. ``make ldpc_dec-views`` alone writes the views from
the placed database (``ABSTRACT_STAGE`` defaults to ``place``), whose clock
is ideal: the slow view's clock latency read 0 against 4.42 ns, and its
``scan_in[4]`` setup +0.971 ns against -2.853 ns. A top ECO round had
started on those views and repaired 26 false setup misses into the
partitions' ports with 52 resized cells and 608 hold buffers before it was
stopped. The views were written again with ``make ldpc_dec-handoff``
(``ABSTRACT_STAGE=final``) and the round restarted from round 3's
database.

Top scan chain 0
----------------

Cause. Chain 0 holds ``jtag_tdo$_DFF_NN0_``, a scan flop behind a clock
inverter, between ``u_jtag_tap.dr_shift_q[13]`` and
``u_jtag_tap.dr_shift_q[28]``, both rising-edge flops. Between them it
takes its predecessor's bit half a cycle after that changes and holds it
from then on, so the chain shifts 1,364 flops in 1,363 cycles.

First try (``henan_rx-eco-4t``, not kept). The falling-edge flop was moved
to the head of its chain, where it takes ``scan_in[0]`` on the falling edge
and holds a bit of its own. The flop sits at (1,732, 892) um and the port at
the west edge, so both new nets crossed the die, and in function mode the
path from ``scan_in[0]`` to the flop is a crossing from ``clk`` to
``jtag_tck``, bounded at one core period from the port's input delay
(3.9 ns after the registers' mean arrival of 5.7 ns)::

     3.906    9.638 ^ input external delay
     1.772   11.417 ^ hold10634/X (sg13g2_buf_1)      (0.416 pF, slew 2.625 ns)
     0.370   11.788 ^ jtag_tdo$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)
     9.766    9.766   max_delay
                     -2.778   slack (VIOLATED)

No buffering meets 0.13 ns, so the move was dropped.

Fix (``flow/scan_order.tcl``, called by the top's placement after
stitching and by the top ECO). A lockup latch (``scan_lockup_0``,
``sg13g2_dllrq_1``, reset tied high) goes ahead of each falling-edge flop
whose predecessor is a rising-edge flop. Its ``GATE_N`` takes the clock ahead
of the flop's inverter, so it is open while the flop's clock is high: it
holds the predecessor's old bit through the rising edge, and the flop takes
that bit on its own edge. Every net stays local and inside the TAP's clock.
The step finds the chains by tracing each scan flop's ``SCD`` back through
buffers, delay cells and latches, and a second run finds nothing to do.
Sign-off lists the latch under ``[[allow]]``, and the ECO's hold repair now
runs with ``scan_en`` free, so that shift paths are repaired too (the
function-mode constraints hold it at 0).

``henan_rx-eco-4`` ran the ECO's fourth round by hand on round 3's
database, with the partition's final views from ``ldpc_dec-final-4``. It
added ``scan_lockup_0`` and its tie cell, found no setup or hold miss to
repair, and routed with no marker and no antenna net. The flow's figures
did not move: +0.208 ns setup, +0.170 / +0.034 ns hold. Finishing renamed
the same five port nets as before and streamed the GDS with the
partition's new layout (``henan_rx-final-6``).

Whole sign-off on ``henan_rx-final-6``
--------------------------------------

``signoff run signoff/henan_rx.toml -j 10 --record`` (commit ``bc57516``
records it, about 70 minutes, mutants and DRC the longest) gave::

   OPEN  gatesim      0 of 22 items passed   (the listed tool: row)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN henan_rx (not signed off): 28 passed; open: gatesim

.. table:: Top sign-off figures

   ====================== ============================ ============================
   Figure                 henan_rx-final-5 (f06cb88)   henan_rx-final-6 (f19db49)
   ====================== ============================ ============================
   verdict                OPEN (gatesim, levels)       OPEN (gatesim)
   setup slack            +0.347 ns                    +0.350 ns
   hold slack             +0.034 ns                    +0.034 ns
   static IR drop         0.838%                       0.837%
   cell area              634,095 um2                  634,131 um2
   power (workload)       277.76 mW                    277.72 mW
   structure              pass                         pass (latch listed)
   DRC, LVS, equivalence  pass                          pass
   ====================== ============================ ============================

The gate-level simulation fails as before, on the decoders'
``write_back_distance`` assertion from the first and second random starts
(see ``tb/pending``).

Not checked. The top's stages before the ECO were run by hand in earlier
passes, so their make stamps are stale. While the routed picture was being
made with make, make took the stale stamps as a reason to rebuild the top
from the floorplan with the committed scripts. It ran placement (the lockup
latch step included) and the clock tree without an error and was stopped
in routing. The ECO and final databases were not touched, but the placed
database under ``build/`` is now that rebuild's. Its placement
(``henan_rx-place-9``) came out at +1.379 ns setup, no overflow and 53.9%
utilization, and its clock tree with hold repair (``henan_rx-cts-3``) at
+1.452 ns setup and +0.080 ns hold in function mode, against +1.872 ns and
+1.340 / +0.080 ns for ``henan_rx-place-8`` and ``henan_rx-cts-2``, on which
the routed top stands. It was not routed, so it decided nothing further.
