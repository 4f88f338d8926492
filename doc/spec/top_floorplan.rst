Top floorplan
=============

The top level ``henan_rx`` places its four decoder partitions two by two
around a horizontal spine that holds all of the top's own logic and its two
sample SRAMs. Samples enter at the west end of the spine and decoded bursts
leave at its east end, so the receiver chain (input, sample ring, search and
demodulator) sits in the west half and the dispatcher, CRC check and output
in the east half. The APB and JTAG wires come in at the south edge and run
north to the spine in the channel between the two southern partitions.

Every figure below is computed by the top's floorplan script
(``flow/top_floorplan.tcl``) from the synthesized netlist, the partition's
abstract and the settings in ``flow/levels/henan_rx.tcl``. The examples are
those of the placement run recorded in ``runs/``. They rest on the
partition's abstract as written from its placed database, with ideal clocks,
so they are estimates until the partition is routed.

Partitions
----------

The partition outline is taken from its abstract, which is written from the
partition's own floorplan (1,386.72 x 869.40 um in the recorded run). Each
copy is turned so that its port edge, the south edge of ``u_dec0``, faces
the spine, and its ports, which sit at the east end of that edge, come out
next to the spine's centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Port edge
   * - ``u_dec0``
     - north-west
     - R0
     - south, east end
   * - ``u_dec1``
     - north-east
     - MY
     - south, west end
   * - ``u_dec2``
     - south-west
     - MX
     - north, east end
   * - ``u_dec3``
     - south-east
     - R180
     - north, west end

A west partition and its east neighbour are 29.76 um apart (62 sites),
under the specification's limit of 30 um. The west and east margins have the
same width for now. A margin of one row (3.78 um) keeps the partitions off
the north and south edges of the die, because the partition's abstract
obstructs 0.63 um beyond its outline (its outer rails and supply straps reach
past its core edge).

The die width follows directly:

  29.76 + 1,386.72 + 29.76 + 1,386.72 + 29.76 = 2,862.72 um

Spine
-----

The spine must hold the two SRAMs stacked one above the other, and it must
hold the top's cells at the target density. We take the larger of the two
heights and round it up to whole rows.

The sample SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um) sit
at the west end of the spine, one against each row of partitions, with 1.26
um of clearance to the partition's obstruction. All their pins are on one
long edge, and it faces the spine's centre line, so the northern SRAM is in
R0 and the southern one in MX. Between the two pin edges we keep a gap of
60.48 um. It holds the ring's write-data, mask, address and read-capture
registers, and the west port row (54.6 um, below) enters the spine inside
it. Each pin edge also has a keep-out of 3.78 um on top of the row cut.

  2 x (1.26 + 191.34 + 3.78) + 60.48 = 453.24 um

For the cells we use the same utilization as the partitions, 0.56. With the
scan flops swapped in, the top has 421,462 um2 of cells, and the two SRAMs
take 300,205 um2:

  (421,462 / 0.56 + 300,205) / 2,862.72 = 367.77 um

The SRAMs set the height, which becomes 453.60 um (120 rows). The die is
then 3.78 + 869.40 + 453.60 + 869.40 + 3.78 = 2,199.96 um tall, and 6.298
mm2 in all. Placed, the spine's rows are 45.9% full (53.2% in the west
half around the SRAMs, 43.4% in the east half). The spare room is the price
of stacking the SRAMs. If the top grows past about 558,000 um2 of cells, the
cell term takes over and the spine grows with it.

Rows are left only in the spine. The channels hold no cells: in an early run
the placer pulled the APB register logic into the southern channel, next to
its pins, and the wires from there to the spine overflowed the channel. The
margins beside the partitions would hold nothing, and their outer rails
would lie half outside the die. Rows are also cut 1.92 um (x) and 3.78 um
(y) around every macro.

Ports
-----

Ports sit in rows centred on an anchor, one pin a pitch, on the routing
tracks of their layer. The southern row stacks a Metal2 and a Metal4 pin at
every position, so that all 88 pins fit the mouth of the 29.76 um channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer, pitch
     - Anchor
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``s_axis_*``,
       ``scan_in[27:0]``
     - 66
     - Metal3, 0.84 um
     - spine centre line, between the SRAMs
   * - east
     - ``m_axis_*``, ``irq``, ``scan_out[27:0]``
     - 97
     - Metal3, 0.84 um
     - spine centre line
   * - south
     - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``jtag_*``
     - 88
     - Metal2 and Metal4, 0.48 um
     - mouth of the channel between ``u_dec2`` and ``u_dec3``

The southern channel has 62 tracks on each of Metal2 and Metal4. The global
router keeps 80% of Metal2 and 90% of Metal4 at the top, about 104 tracks
for the 88 wires. With 40% of Metal2 and 15% of Metal4 taken, twelve of the
wires found no room in the channel and the global route overflowed.

Power grid
----------

Signals use Metal1 to Metal5 and the top adds TopMetal2 for power only. The
grid, built by ``flow/top_pdn.tcl``, has these parts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Straps
   * - Metal1
     - spine rows
     - 0.44 um rails, joined to TopMetal1 by via stacks at most four cuts
       wide
   * - TopMetal1
     - spine
     - 2.2 um, VDD and VSS every 15.12 um, first VDD 7.56 um from each
       partition column's west edge, as inside the partition
   * - TopMetal1
     - west margin, both channels, east margin
     - a VDD and a VSS feed strap of 8.0 um, 4.88 um apart, full height
   * - TopMetal2
     - whole die
     - 10 um, VDD and VSS alternating every 29.97 um, from the south edge to
       the north edge
   * - Metal5
     - over each sample SRAM
     - 2.0 um, VDD and VSS alternating every 10 um, across the SRAM's
       upright Metal4 supply bars, up to TopMetal1

The partitions' supply pins are their TopMetal1 straps, and the TopMetal2
straps meet them with vias wherever they cross. pdngen trims the spine's
TopMetal1 straps at the partitions' edges, so they stay in the spine.

The via stacks from the rails are kept narrow because under a wide feed
strap they would close the Metal2 and Metal4 tracks that run past it.

Supply enters at six taps per rail, which are the supply pins of the top:
squares of 10 um of TopMetal2 on the first and last strap of the rail, over
the feed straps. Sign-off's power sources are these points.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 14.88, 1,431.36, 2,847.84
     - 6.00 and 2,163.84
   * - VSS
     - 14.88, 1,431.36, 2,847.84
     - 35.97 and 2,193.81

Whether the static drop analysis conducts through the partitions' pins, and
so whether the margins must widen to carry the vertical current alone, has
not been measured yet.

Placement
---------

Placement (``flow/top_place.tcl``) buffers every port, places the cells
timing-driven at a target density of 0.60, stitches the top's four scan
chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and repairs slew,
capacitance, fanout and setup at the slow corner against the partition's
slow view. The test ports are held by case analysis in function mode, and
the repair skips held nets, so ``scan_en`` and ``test_mode`` are repaired
with the case analysis lifted.

OpenROAD's abstract of a partition has no antenna values, so the checker
cannot see an antenna violation on a net that crosses a partition edge. The
flow therefore puts an ``sg13g2_antennanp`` diode beside every partition
input pin and beside every gate that a partition output drives (712 in the
recorded run).

.. list-table:: Recorded placement
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells of the synthesized netlist
     - 15,285 (4,814 flip-flops, 172 clock gates)
   * - placed cells, with buffers and diodes
     - 18,660, 447,081 um2
   * - setup WNS at the slow corner, placement / global route
     - +1.081 ns / +0.915 ns, TNS 0
   * - global-route overflow
     - 0
   * - hold WNS, ideal clocks
     - -0.652 ns, before the clock tree
