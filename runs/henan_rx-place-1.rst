henan_rx-place-1 to -4: the southern channel
============================================

These runs placed the top on a stand-in of the partition: a LEF with the
partition's planned outline (1,444.80 x 903.42 um), its ports on the south
edge and its supply straps on TopMetal1, and a Liberty view with the ports
and no timing arcs. Paths into and out of the partitions were therefore not
timed, and the runs judge the floorplan and routing only. The stand-in was
not committed.

Run 1 left rows in the channels and the margins. The placer filled the rows
of the southern channel with the APB register logic, next to its pins
(51% of those rows), and the global route overflowed where those cells'
nets left the channel for the spine:

::

   Metal2          184193         56514           30.68%             0 /  4 / 470
   Metal3          252759         97331           38.51%             4 /  1 / 4399
   Total           992592        201416           20.29%             6 /  8 / 5369
   violation type: Horizontal congestion
           srcs: net:u_apb_regs.reg_wdata\[0\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (2095.2000, 194.4000) - (2102.4000, 201.6000) on Layer -

The detours also cost the APB read path to the core domain 2.6 ns at the
global route. Run 2 kept rows in the spine alone. The rows in the margins
went too, since they held almost nothing and their outer rails lay half
outside the die (the grid step warned of VSS shapes outside the die area).

Run 2 still overflowed by 2,450, now on twelve APB and JTAG wires that
found no vertical room in the channel and ran along the south edge over the
partitions. With the adjustments of the partition flow then in use (40% of
Metal2 and 15% of Metal4 taken), the 29.76 um channel offered about 90
tracks to 88 wires, less the partly blocked edges. Run 3 tried
``set_global_routing_region_adjustment`` over the channels. It reported a
Metal2 capacity 45 times too large and overflowed by 5,901, so it was
dropped. Run 4 set the top's adjustments to 0.2, 0.3, 0.1 and 0.15 on Metal2
to Metal5, which leave about 104 tracks in the channel, and the overflow went
to zero.

.. table:: Before and after

   ===== ================================== ========== =============== ================
   Run   Change                             Overflow   Placement WNS   Global-route WNS
   ===== ================================== ========== =============== ================
   1     rows everywhere                    5,369      +1.911 ns       -2.603 ns
   2     rows in the spine only             2,450      +0.594 ns       +0.140 ns
   3     region adjustment in the channels  5,901      +0.594 ns       not read
   4     Metal2 0.2 and Metal4 0.1          0          +0.594 ns       +0.198 ns
   ===== ================================== ========== =============== ================

The RTL changed between runs 1 and 2 (the demodulator arrived), so WNS
compares different netlists. Runs 2 to 4 share one placement. Runs 1 to 3
were made on working copies of the top's scripts, and run 4's state was
committed in ca746c7. Detailed routing has not been run.
