Top floorplan
=============

The top level ``henan_rx`` places its four decoder partitions two by two
around a horizontal spine that holds all of the top's own logic and its two
sample SRAMs. Samples enter at the west end of the spine and decoded bursts
leave at its east end, so the receiver chain (input, sample ring, search and
demodulator) sits in the west half and the dispatcher, CRC check and output
in the east half. The APB and JTAG wires come in at the south edge and run
north to the spine in the channel between the two southern partitions.

Every figure below is computed by the top's scripts (``flow/top_*.tcl``)
from the synthesized netlist, the partition's abstract and the settings in
``flow/levels/henan_rx.tcl``. The examples are those of the runs recorded in
``runs/``, on the partition's abstract as written from its routed database
(``make ldpc_dec-views ABSTRACT_STAGE=final``). That abstract is a LEF and
one timing view per corner, so paths inside the partitions are not timed
here, and the partition's power counts only once its own sign-off run
gives it.

Partitions
----------

The partition outline is taken from its abstract, which is written from the
partition's own floorplan (1,403.52 x 876.96 um in the recorded run). Each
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
under the specification's limit of 30 um, and the west and east margins
have the same width. A margin of one row (3.78 um) keeps the partitions off
the north and south edges of the die, because the partition's abstract
obstructs 0.63 um beyond its outline (its outer rails and supply straps reach
past its core edge).

The die width follows directly, and it is the width fixed at RTL freeze:

  29.76 + 1,403.52 + 29.76 + 1,403.52 + 29.76 = 2,896.32 um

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
scan flops swapped in, the top has 482,576 um2 of cells, and the two SRAMs
take 300,205 um2:

  (482,576 / 0.56 + 300,205) / 2,896.32 = 401.17 um

The SRAMs set the height, which becomes 453.60 um (120 rows). The die is
then 3.78 + 876.96 + 453.60 + 876.96 + 3.78 = 2,215.08 um tall, and 6.416
mm2 in all. Placed, the spine's rows are 53.8% full (``henan_rx-place-15``). If the top grows past about
567,000 um2 of cells, the cell term takes over and the spine grows with it.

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
     - a VDD and a VSS feed strap, full height, 11.38 um wide and 2 um
       apart, 2.5 um clear of the column's edges (1.87 um from the
       partition's obstruction)
   * - TopMetal2
     - whole die
     - 18 um, VDD and VSS alternating every 30.07 um, from the south edge to
       the north edge; the ECO widens the two straps of each edge to 25 um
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
10 um wide rectangles of TopMetal2 that meet the north and south die edges,
one over each feed strap (VDD's west of each column's centre, VSS's east).
The outer strap of each edge is cut around the other rail's taps, 3 um clear
on either side, and the inner rail's tap is carried out to the edge through
the gap. Under that part of an inner tap its feed strap is carried on to the
outer strap's edge and joined to the tap by vias. Sign-off's power sources
are the taps' points 5.5 um in from the die edge, where the chip's ring
joins them.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 7.38, 1,440.66, 2,873.94
     - 5.50 and 2,209.58
   * - VSS
     - 22.38, 1,455.66, 2,888.94
     - 5.50 and 2,209.58

The drop analysis takes the partitions' TopMetal1 pins as wires, so
current runs north and south along them as well as in the feed straps.
In sign-off's
current file of ``henan_rx-final-12`` (release run), 116.5 mA of ``VDD``
crossed y = 45 um in TopMetal1. The three feed straps carried 52.6 mA of it
(19.9, 18.6 and 14.1 mA, west to east), and the rest ran in the partitions'
straps, the most (up to 3.5 mA a strap) in those nearest a feed strap.

Placement
---------

Placement (``flow/top_place.tcl``) buffers every port, places the cells
timing-driven at a target density of 0.60, stitches the top's four scan
chains on ``scan_in[3:0]`` and ``scan_out[3:0]`` with a lockup latch ahead
of each falling-edge flop that follows a rising-edge one (only ``jtag_tdo``,
see section "Test access port"), and repairs slew,
capacitance, fanout and setup at the slow corner against the partition's
slow view. The test ports are held by case analysis in function mode, and
the repair skips held nets, so ``scan_en`` and ``test_mode`` are repaired
with the case analysis lifted.

Synthesis ties the reset pin of every flop without a reset to a single tie
cell, a net of over 3,000 pins that no repair touches because it is
constant. Placement gives each such pin a tie cell of its own
(``repair_tie_fanout``).

.. list-table:: Placement of ``henan_rx-final-12`` (``henan_rx-place-15``)
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells of the synthesized netlist
     - 17,815 (5,453 flip-flops, 174 clock gates)
   * - placed cells, with buffers and tie cells
     - 24,462, 531,948 um2
   * - setup WNS at the slow corner, placement / global route
     - +1.860 ns / +1.278 ns, TNS 0
   * - global-route overflow
     - 0
   * - hold WNS, ideal clocks
     - -0.642 ns, before the clock tree

Clock tree
----------

The tree of ``clk`` is built in three parts by ``flow/top_cts.tcl``. The
tree builder clocks the registers and clock gates. The SRAMs' and
partitions' clock pins are taken off the clock net before it runs, since it
would otherwise put them on a macro tree of its own, and the registers
behind a chain of delay buffers. Leaf clusters take 8 sinks at most,
because Liberty's fanout limit of 8 holds on clock nets too, and the few
nets that the builder gave more branches are split by position.

The builder balances gated branches against free ones only coarsely: the
free leaves came up to 1.3 ns ahead of the registers behind the deepest
gates. The stage therefore balances the tree from the top down. A net gets
a chain of buffers at its head for the delay that every register below it
can take, up to the 80th percentile of the registers' arrivals, so a delay
that a whole branch needs is paid once.

The port budgets of both levels count from the mean clock arrival at their
own registers. A partition's clock pin must therefore come earlier than
the top's mean by the partition's own mean latency, which
``flow/abstract.tcl`` writes beside each timing view. The tree stage taps
each partition pin a further 0.6 ns early (``clock_partition_lead``), and
the ECO on the extracted database delays each pin onto its target. An
SRAM's pin meets the top's mean. Each macro clock pin gets a buffer of its
own (a tap) beside it, fed from the tree net that brings it nearest its
target, with more buffers ahead of it where the net comes too early.

.. list-table:: Mean register latencies at the slow corner, tree stage of ``henan_rx-final-12`` (``henan_rx-cts-9``)
   :header-rows: 1

   * - Level
     - Mean latency
   * - ``ldpc_dec`` (views of ``ldpc_dec-final-7``; typical 2.742 ns, fast 1.819 ns)
     - 4.419 ns
   * - ``henan_rx``, registers
     - 6.832 ns
   * - ``henan_rx``, partition clock pins (target 1.813 ns, with the lead)
     - 1.372 to 1.470 ns

The partition's tree is deeper than the top's, so the partitions take the
clock from a trunk of their own, six buffers from the clock port to the
middle of their four pins (its end at 1.214 ns). A chain of 17
``sg13g2_dlygate4sd1_1`` cells and one buffer at the head of the register
tree holds the registers back by 3.283 ns, so that the partitions' target
lies past the trunk's end. All four taps hang on the trunk's last net, and
``u_dec3``'s has one delay stage. These arrivals are estimates on the
placement's parasitics, taken at the slow corner only. On the routed
database the ECO read the registers' mean at 7.103 ns and delayed the four
pins in three rounds from 1.27 to 1.37 ns onto 2.678 to 2.697 ns, within
0.02 ns of their targets, and sign-off gives a mean of 7.095 ns.

Setup and hold are repaired once the tree is built, at the slow and fast
corners together, in function mode and then in shift mode
(``flow/top_hold.tcl``). Shift mode leaves ``scan_en`` free, so the scan
paths between the domains' flops, which all take ``clk`` there, are timed.
It also gives ``scan_en`` only half a period to the TAP's falling-edge
``jtag_tdo`` flop. Hold is repaired with a margin of 0.08 ns, and slew and
capacitance 30% inside Liberty's limits, since extraction adds to the
estimates.

Routing
-------

OpenROAD's own abstract of a partition has no antenna values.
``flow/antenna_lef.tcl`` adds them to the partition's LEF from its layout
(integration notes, section "Antenna figures"), so the top's checker and
repair see the gates and diodes inside the partition. The top's Metal2 on a
partition pin still reaches the pin's gates while Metal2 is etched, before
any diode that joins above it. Before global routing,
``flow/top_route.tcl`` therefore puts an ``sg13g2_antennanp`` diode beside
every partition input pin and beside every gate that a partition output
drives, and after the load repair ``flow/top_antenna.tcl`` gives each
partition input pin and each gate that a partition output drives a diode
on its own Metal2 within a 20 um stub.

Signals route on Metal2 to Metal5. The global router keeps 20% of Metal2,
10% of Metal3 and Metal4 and 5% of Metal5 back for the detailed router. The
vertical layers keep most of their tracks for the APB bus in the southern
channel. Metal3 is blocked over the sample SRAMs, and with 30% of it and 15%
of Metal5 kept back the horizontal layers overflowed over the SRAMs' east
ends once the clock tree was in. Slew and capacitance are repaired once more
on the global route, then antennas, and the detailed route is followed by up
to three rounds of antenna repair and routing.

Finishing
---------

``flow/top_finish.tcl`` fills the rows with plain filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``). Decap cells are left out, since
they can break the Metal1 spacing rule M1.b. It then writes the final
database, DEF and netlist, and times both corners on parasitics extracted
with the kit's rules. ``flow/top_gds.py`` streams the DEF with KLayout and
merges the standard cells', the sample SRAMs' and the partition's own GDS,
so that the top's GDS holds every cell's layout.
