henan_rx-route-1 and -2: overflow over the sample SRAMs
=======================================================

The first routing run started from the top with its clock tree and hold
buffers in. Placement had routed globally with no overflow, but now the
global router did not converge. It ran eight rounds of 50 extra iterations,
giving up the clock nets' non-default rules one at a time, and was stopped
after 25 minutes:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: _11848_

A global route of the same database with ``-allow_congestion`` put the
overflow at the east ends of the two sample SRAMs, from x = 500 to 850 um,
mostly on Metal3 over and between them, and on the ring's read data and the
new clock nets:

::

   Metal2          239494         81618           34.08%             1 /  4 / 343
   Metal3          251269        110051           43.80%             6 /  1 / 1269
   Metal4          262128         21134            8.06%             0 /  2 / 114
   Metal5          298715         35687           11.95%             2 /  0 / 67
   Total          1051606        248490           23.63%             9 /  7 / 1793

Metal3 is blocked over the SRAMs, and the adjustments kept 30% of the
remaining Metal3 and 15% of Metal5 for the detailed router. The vertical
adjustments stay as they are, since the southern channel needs them for the
APB bus. With 0.1 on Metal3 and 0.05 on Metal5 the global route had no
overflow, with or without the clock nets' rules, after three extra
iterations. Run 2 routed with those.

.. table:: Global route of the clock-tree database

   ========================= ============== ========== ==========
   Adjustments (M2 M3 M4 M5)  Clock rules    Overflow   Result
   ========================= ============== ========== ==========
   0.2 0.3 0.1 0.15           kept           not done   stopped
   0.2 0.3 0.1 0.15           removed        1,793      congested
   0.2 0.1 0.1 0.05           removed        0          routed
   0.2 0.1 0.1 0.05           kept           0          routed
   ========================= ============== ========== ==========

Run 2 placed 712 diodes at the partitions' edges, repaired antennas on the
global route (49 violations, none after three iterations) and routed in
detail with no violation after the last iteration. The detailed route left
18 antenna violations, 2 after one more repair and route, and none after a
second; the whole stage took 62 minutes on 4 threads. Sign-off's layout
checks then passed on that database, but its electrical check found four
SRAM data pins over their slew limit at the slow corner (0.62 ns against
0.60) and one flop over 300 fF, so the later runs repair slew and
capacitance 30% inside the limits, once more on the global route's
estimate with the diodes in.
