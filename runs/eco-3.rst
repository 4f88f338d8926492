ECO by resizing first: ldpc_dec-eco-4 and -5, henan_rx-eco-3, second whole sign-off runs
==========================================================================================

The ECO pass recorded in ``eco-2.rst`` left three sign-off misses: a hold
endpoint at -0.005 ns and a 343 fF pin in the partition, whose second round
stopped on Metal5 shorts between two new repair nets and old ones, and, at
the top, two pins over their capacitance limit and the irq register 0.517
ns early against the port registers' mean.

Partition
---------

Cause. In its second round the ECO buffered 11 nets again. Two of the new
nets were long and crossed the band under the SRAM strips, where the router
left shorts. Resizing the driver would have met the limit without a new
net, and the hold miss sat behind a plain buffer (``load_slew2579``) that
could have become a delay cell.

Fix (commit ``409c4be``, ``flow/eco_steps.tcl``). Before the repairs, each
ECO round now replaces every driver whose load is within the repair margin
of its Liberty limit (read from the slow corner's Liberty file) with the
next size of the same cell, and each buffer that drives a hold miss with
``sg13g2_dlygate4sd1_1`` where all loads of its net keep their setup
margin. ``repair_design`` and ``repair_timing`` then act only on what is
left. A probe on the old round-1 database found 14 drivers to resize and
two buffers to swap, and left hold at +0.01 ns, in under 10 s.

.. table:: Partition ECO, flow extraction (sign-off's scale), slow corner unless marked

   ==================== ================ ================ ========================================
   Run (commit)         Setup            Hold slow / fast Notes
   ==================== ================ ================ ========================================
   ldpc_dec-route-2     -0.158 ns        -0.245 / -0.057  before the ECO
   ldpc_dec-eco-2       -0.035 ns        +0.006 / -0.027  old round 1: 49 repair buffers, 27 hold
   ldpc_dec-eco-4       +0.402 ns        +0.016 / +0.026  new round 1 (409c4be): 48 resized, 7 delay
                                                          cells, 5 repair buffers, 22 hold buffers,
                                                          0 markers after 1 antenna round
   ldpc_dec-eco-5       +0.402 ns        +0.032 / +0.034  round 2: 2 resized, 1 repair and 2 hold
                                                          buffers; 1 marker, rejected
   ==================== ================ ================ ========================================

Round 1 left one pin over its limit in the flow's own check:
``fanout4787/X`` at 0.35 pF against 0.30 pF. It is a buffer that round 1's
``repair_design`` added on the net to ``crossing_place_149_buffer``, 730 um
away, and timed on its global route. Round 2 made it a ``sg13g2_buf_2``.
Its detailed route then stopped at one short::

   violation type: Short
       srcs: net:net1792 net:net4777
       bbox = (544.1800, 513.9800) - (544.3800, 514.1800) on Layer Metal5

``net4777`` is the long net of ``fanout4787``; ``net1792`` runs 834 um from
``place1796`` to ``bank_wr_data[25]`` along Metal5 at y 514.5 um. A second
try of the round (``ldpc_dec-eco-6``, run by hand, the cleanup never
committed) ran from the same database with a cleanup that destroyed
the wires of both marker nets and gave them new global routes (a pin taken
off and put back marks a net for the incremental global route). The short
came back at the same point after both cleanup rounds, so that cleanup is
not in the flow. The stage now keeps the last clean round when a later one
fails to route (commit ``1341b51``), so ``ldpc_dec-final-3`` is finished
from round 1.

Whole sign-off on ``ldpc_dec-final-3``
--------------------------------------

``signoff run signoff/ldpc_dec.toml -j 6 --record`` (commit ``409c4be`` for
the database, about 25 minutes, most of it in DRC) gave SIGNOFF OPEN, 28
checks passed and one open::

   OPEN  electrical   22 of 28 items passed
     capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4787/X 345.8 fF (at most 300)
     capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout4787/X 311.8 fF (at most 300)
     (the same in shift and mbist)

.. table:: Partition sign-off figures, first and second whole runs

   ====================== ============================ ============================
   Figure                 ldpc_dec-final-1 (fec7279)   ldpc_dec-final-3 (409c4be)
   ====================== ============================ ============================
   setup slack            -0.120 ns                    +0.513 ns
   hold slack             -0.031 ns                    +0.057 ns
   capacitance            3 pins over (313.1 fF)       1 pin over (345.8 fF)
   fanout                 1 clock buffer at 16         pass
   cell area              353,890 um2                  353,973 um2
   power (workload)       64.50 mW                     64.57 mW
   DRC, LVS, antenna      pass                         pass
   gate simulation        pass                         pass
   ====================== ============================ ============================

The open pin is listed in ``tb/pending``. Next: time the nets that an ECO
adds at the extraction's scale, so that round 1 sizes such a buffer
itself, or keep the band crossing's buffer near its driver.

Top
---

Cause of the port-register miss. The ECO looked for the register of each
output path at the path's first pin, but a path's pins run from its end
back to its start, so the first pin was the port itself and no output
register was found; ``irq`` stayed 0.517 ns early. The register is now the
one whose Q comes first from the start's side (commit ``8af042d``). A trial
(``henan_rx-eco-3t``, uncommitted) that instead took every register joined to a port through buffers found
5,180 of them (through the scan, reset and test nets), delayed 45 leaves
with 272 buffers and lost 0.29 ns of setup; it was discarded.

``henan_rx-eco-3`` ran the ECO's third round by hand on round 2's database,
with the partition's views from ``ldpc_dec-eco-4``: 246 port registers, 109
of them on output paths, two leaves delayed (``irq``'s among them, 4.739 to
5.213 ns against the mean of 5.256 ns), three drivers into the partitions
resized (``place5265``, ``place5274``, ``place5277`` to ``sg13g2_buf_2``),
three buffers on the two remaining loaded nets and one hold buffer. The
route ended with no marker; the flow's figures stayed at +0.208 ns setup
and +0.170 / +0.034 ns hold.

The first whole sign-off run on its finished database (``henan_rx-final-3``)
failed structure: the ECO's buffer on ``scan_in[2]`` (from round 1) had
left the logic side on a net named ``scan_in[2]``, and ``write_verilog``
leaves an input port unconnected when its net has another name (outputs
get an ``assign``). Sign-off read ``scan_in[2]`` as unread and the hold
buffer behind it as undriven. Finishing now names each port's net after its
port and renames any other net that carries a port's name (commits
``fd70777`` and ``f06cb88``; ``henan_rx-final-5`` renamed five nets, wires
unchanged). Finishing is the one place that keeps port and net names
apart, for whatever an ECO round leaves.

Whole sign-off on ``henan_rx-final-5``
--------------------------------------

``signoff run signoff/henan_rx.toml -j 10 --record`` (about 62 minutes, DRC
and mutants the longest) gave SIGNOFF OPEN, 27 checks passed and two open::

   OPEN  gatesim      0 of 22 items passed   (the listed tool: row)
   OPEN  levels       0 of 1 items passed
     fail ldpc_dec: build/signoff/ldpc_dec/report.json says OPEN

.. table:: Top sign-off figures

   ====================== =====================================================
   Item                   henan_rx-final-5 (f06cb88)
   ====================== =====================================================
   setup, hold            +0.347 ns, +0.034 ns (60 of 60 items)
   electrical             28 of 28 (worst capacitance 54.4 of 64 fF on an SRAM
                          output; fanout 8 of 8)
   clocks                 27 of 27; clk port registers 0.487 ns from the mean
                          (at most 0.5), apb_pclk 0.490 ns (at most 0.6)
   IR drop                0.838% on VSS, 0.812% on VDD (at most 1.0%)
   DRC, LVS, antenna      pass (862 deck rules)
   power (full load)      277.8 mW at the typical corner, partitions included
   mutants                26 of 30 and 15 of 20
   ====================== =====================================================

The IR figure is higher than the 0.234% that ``signoff --only ir`` read on
``henan_rx-final-2``; the power check notes that each partition counts with
the 64.57 mW of its own run, but the cause of the rise was not examined.
