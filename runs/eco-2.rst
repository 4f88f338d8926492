ECO on sign-off's extraction: ldpc_dec-cts-2 to -eco-3, henan_rx-eco-1 and -2
==============================================================================

The first sign-off run on the partition missed setup by 0.120 ns and hold by
0.031 ns on paths that the flow had closed. The flow extracted with the
kit's nominal OpenRCX rules, while sign-off sets a resistance on every cut
(22 ohm on Cont, 20 on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2) and reads
the capacitance at 1.12 times at the slow corner and 0.88 times at the fast
one. Every routed stage now extracts the same way (``flow/routed.tcl``), and
so do the partition's Liberty views. On the same routed partition our slack
then came out 0.05 to 0.11 ns below sign-off's, so the flow errs on the safe
side.

Partition
---------

The clock tree stage now splits clock nets over 8 loads (2 buffers) and
repairs clock wires after the band crossings, which cured the fanout of 16
and the 313 fF gate output. The ECO locks every cell whose master is
unchanged during legalization, so only new and resized cells move (80 in
round 1), and it runs in rounds while a path or pin misses.

.. table:: Partition, slow corner unless marked (flow extraction)

   ==================== ================ ================ ==================
   Run (commit)         Setup            Hold slow / fast Notes
   ==================== ================ ================ ==================
   ldpc_dec-route-2     -0.158 ns        -0.245 / -0.057  before the ECO
   ldpc_dec-eco-2       -0.035 ns        +0.006 / -0.027  round 1, 0 markers
   ldpc_dec-eco-3       +0.377 ns        +0.068 / +0.030  round 2, 5 markers
   ==================== ================ ================ ==================

``signoff run --only electrical,slack`` on the final database of round 1
(``ldpc_dec-final-2``, commit ``c195e56``) gave:

::

   FAIL  slack   hold/func/fast_1p32V_m40C: -0.00529 ns,
         u_post_mem.g_bank[0].bank_rd_en$_DFF_PN0_/Q to u_post_mem.u_bank0.u_macro/A_REN
         setup_slack_ns=0.077272
   FAIL  electrical  capacitance/func/slow_1p08V_125C: worst fanout4804/X 343 fF (at most 300)

Fanout and the former capacitance misses passed. Round 2 met timing, but
its detailed route stopped at 5 shorts on Metal5 between two new nets
(``net4788``, ``net4794``) and three old ones, all along the band under the
SRAM strips (y 508 to 525 um), where the macro grid leaves few Metal5
tracks. The marker cleanup that followed (wires of the marker nets
destroyed and routed again from their guides) stood at 10 markers when the
run was stopped unfinished. The hand-off views and the final
database are those of round 1. Rerouting the marker nets from the same
guides does not clear such shorts; the next attempt has to give them new
guides or keep repair buffers off that band.

Top
---

``henan_rx-eco-1`` ran on the routed database of ``henan_rx-route-3``. Its
make stamp is stale, since the top's placement and clock tree were rebuilt
later on newer partition views, so the ECO recipe was run by hand on that
database. It widened the four edge straps of TopMetal2 under the taps from
10 to 25 um, put a buffer on ``scan_in[2]`` and ``scan_out[2]``, and moved
early port registers behind clock buffers:

::

   clock_balance_13_net     3 pins   4.748 -> 5.218 ns, 5 buffers
   clock_balance_385_net    6 pins   4.760 -> 5.152 ns, 4 buffers
   clknet_leaf_3_clk        1 pins   4.373 -> 5.220 ns, 9 buffers
   (mean of the registers 5.256 ns)

Setup and hold repair then added 6 hold buffers (the delayed registers'
scan inputs) and resized one cell. The route ended with no marker after two
antenna rounds. Round 2 (``henan_rx-eco-2``) read the partition's round-1
views, whose slow latency is 4.417 ns against the 4.229 ns the top's taps
were built for, and added one hold buffer.

.. table:: Top, flow extraction

   ==================== ================ ================ ==================
   Run                  Setup slow       Hold slow / fast Markers
   ==================== ================ ================ ==================
   before the ECO       -0.005 ns        +0.232 / +0.017
   henan_rx-eco-1       +0.225 ns        +0.216 / +0.014  0
   henan_rx-eco-2       +0.208 ns        +0.171 / +0.034  0
   ==================== ================ ================ ==================

``henan_rx-final-2`` was finished and streamed from round 2 with the
partition's round-1 GDS.

Sign-off's checks on ``henan_rx-final-2`` (``--only`` runs, commit
``a4e5f33``):

.. table:: Top checks before and after the ECO

   ========================= ================================= =================================
   Item                      henan_rx-final-1                  henan_rx-final-2
   ========================= ================================= =================================
   slack                     60 of 60                          60 of 60
   IR drop, VSS / VDD        1.0022% / under 1%                0.234% / 0.237%
   port buffers              scan_in[2], scan_out[2] bare      pass
   port-register skew, slow  0.884 ns, 5 of 128 over 0.5 ns    0.517 ns, 1 of 128 (irq)
   capacitance, slow         pass                              2 pins over (645.6 and 314.8 fF)
   ========================= ================================= =================================

The edge straps carried most of the drop: 12 mV before, 2.8 mV after. The
irq register drives an output that is not timed on ``clk``, so the ECO's
search by timing paths missed it. The two capacitance misses are nets into
the partitions, whose slow views now carry sign-off's capacitance scale.
The other checks (DRC, LVS, power, gate simulation, mutants and the rest)
were not run on this database.
