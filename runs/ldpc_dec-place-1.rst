ldpc_dec-place-1 to -3: overflow over the central strips
========================================================

The first placement of the partition on its own RTL met timing on the
placement estimate (+0.56 ns) but its global route overflowed, and the
routed estimate fell to -2.55 ns.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           39060         29891           76.53%             1 /  3 / 274
   Metal3           76292         59334           77.77%             3 /  1 / 1570
   Metal4           99373         52542           52.87%             1 /  5 / 3043
   Metal5          146343         57734           39.45%             4 /  2 / 1253
   Total           361068        199501           55.25%             9 / 11 / 6140

Sorting the congestion report by region put about 95% of the overflow over
the SRAMs, most of it over the central pair (``u_bank1`` and ``u_bank2``),
which has no vertical routing and only part of Metal5, since the macro
grid's via stacks land there. The placer had drawn the flops at the SRAM
pins towards the check-node units. In run 2, only 20 of the 96 read-capture
flops (``post_rd_data``) sat in column 1, which banks 0 and 1 face, and none
of the ``u_post_mem`` write registers did. Their wires crossed the central
strips.

Run 2 made global placement routability-driven and lowered the global
router's layer adjustments to 0.3, 0.2, 0.1 and 0.1 on Metal2 to Metal5.
That halved the overflow but left it over the same strips. A placement
region per column for those flops was tried next, and global placement
refused it (GPL-0301, 128% utilization outside the regions), since it keeps
every other cell out of a region.

Run 3 places each flop whose D or Q is joined straight to an SRAM signal pin
in the row of that pin, just outside the halo, and holds it there (350
flops). The overflow went to zero. The run was made on working copies that
were committed afterwards in c18e660.

.. table:: Before and after

   ===== ======================================= ========== =============== ================
   Run   Change                                  Overflow   Placement WNS   Global-route WNS
   ===== ======================================= ========== =============== ================
   1     first placement                         6,140      +0.560 ns       -2.553 ns
   2     routability-driven, lower adjustments   3,154      +1.168 ns       -1.694 ns
   3     pin registers held beside their pins    0          +1.346 ns       -2.066 ns
   ===== ======================================= ========== =============== ================

The RTL changed between runs 1 and 2 (cell area 290,210 and 286,318 um2), so
the figures compare the floorplan, not the netlist. Detailed routing has not
been run, so the routability rests on the global route alone.
