closure-8: release 1.2, the partition's clock tree
====================================================

Release 1.1's records put the block's clock insertion at 4.419 ns in the
partition (views of ``ldpc_dec-final-7``) and 7.095 ns at the top
(``henan_rx-final-12``), at the slow corner. This pass rebuilt the
partition's tree and the items that waited for its rebuild (design review
R30, R31), and took the top's tree stage to the same builder; the top has
not been rebuilt yet. Every figure names its run; figures at the tree and
global route stages are estimates on the stage's own parasitics.

Cause
-----

A probe of ``ldpc_dec-cts-3`` (release 1.1's tree stage, slow corner,
placement parasitics) traced every register's clock path back to the pin:

- the clock pin stands at x = 1,106 um on the south edge, the root gate at
  (855, 282) um and the reset synchronizer's two flops at (241, 206) um;
  the ungated clock net was built as a tree over those three sinks, and the
  root gate saw ``clk`` at 0.97 ns, through six buffers. The first
  synchronizer flop was fixed beside an SRAM by the floorplan, since its D
  is tied high and the tie net also reaches the SRAMs' tied pins (R38);
- the tree builder makes an H-tree for each net: the root gate's own net
  took five binary levels for 63 registers spread over the die, one buffer
  a level however short the branch, and the gated nets up to 14 levels;
- it treats each clock gate as a macro sink, clusters the gates by four
  over a 1,411 um diameter and then brings every gated tree to the slowest
  one's mean with chains of ``delaybuf`` stages: 307 of them, 24 to 27
  ahead of the small gates of the control and the drain, and 43 ahead of
  the synchronizer;
- the slowest gated trees (the delay stages and the prefetch slots, whose
  registers lie in both columns) reached their registers at 4.4 to 5.3 ns.

Attempts with the tree builder
------------------------------

Each was run from ``ldpc_dec-place-7`` through the tree alone (no repair),
at the slow corner on placement parasitics. The cell counts include the 62
gates.

.. list-table::
   :header-rows: 1

   * - Settings
     - Mean (earliest, latest) register arrival
     - Delay buffers
     - Cells on the tree
   * - release 1.1 (buffer distance 100 um, clusters of 8 within 60 um)
     - 4.327 (3.289, 4.982) ns
     - 307
     - 1,526
   * - distance 200 um
     - 4.113 (2.906, 4.847) ns
     - 280
     - 1,446
   * - distance 300 um, ``sg13g2_buf_16`` added
     - 4.218 (2.887, 4.894) ns
     - 272
     - 1,447
   * - distance 200 um, no dummy loads
     - 4.107 (2.905, 4.749) ns
     - 280
     - 1,254
   * - root gate and synchronizer beside the pin, clusters within 150 um,
       two clustering levels
     - 4.241 (3.202, 5.145) ns
     - 311
     - 1,528
   * - as above, gates clustered by 8 within 150 um
     - 4.190 (3.069, 5.134) ns
     - 292
     - 1,511
   * - no latency balancing (``-no_insertion_delay``), beside the pin,
       clusters within 150 um
     - 3.213 (0.549, 4.707) ns
     - 0
     - 1,261
   * - as above, distance 200 um, two clustering levels, gates within 150 um
     - 2.955 (0.549, 4.412) ns
     - 0
     - 1,181

Unbalanced, the slowest gated tree still reached 4.4 ns; the builder's
binary levels, not its balancing alone, set the depth.

The flow's own tree
-------------------

``flow/clock_tree.tcl`` builds the tree (specification, "Floorplan and
clocking", section "Clock tree"). Three forms were judged at the tree stage
on the release-1.1 placement with the root gate and synchronizer moved
beside the pin, then the last on this build's placement:

.. list-table::
   :header-rows: 1

   * - Form (padded, before repair)
     - Mean (earliest, latest)
     - Cells besides the gates
   * - levels built from the registers up, repeaters every 250 um
     - 3.793 (2.884, 5.034) ns
     - 1,056
   * - the same, repeaters every 800 um
     - 2.763 (2.306, 3.329) ns
     - 775
   * - nested parts from the top down, a net with sinks in both columns
       cut under the middle strip with its parts' buffers at the band's
       top (this build's placement)
     - 2.125 (1.810, 2.419) ns
     - 712

Built from the registers up, each level clustered anew and mixed the two
columns: a prefetch slot's branch went from its gate in the east column to
a buffer at the top of the west column and back, with a crossing buffer
each way. Without padding the nested form's latest group came at 2.22 ns
against 2.79 ns for the same groups built from the registers up.

Partition stages
----------------

All from a build folder of their own by ``make ldpc_dec-handoff`` on
``d911c28`` (8 threads). Release 1.1's stages
are ``ldpc_dec-place-7``, ``-cts-3``, ``-groute-3``, ``-route-3``,
``-eco-9`` and ``-final-7``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - This build
   * - placement (``ldpc_dec-place-8``): setup after global route,
       overflow, port diodes
     - +0.254 ns, 0, none
     - +0.109 ns, 0, 177 diodes 17.2 um from their gate or pin at the
       median and 59.1 um at most
   * - tree (``ldpc_dec-cts-4``): setup and hold after repair, slow / fast
     - -0.611 / +0.050 ns
     - +0.355 / +0.050 ns
   * - tree: mean register arrival, cells on clock nets besides the
       gates, hold buffers
     - 4.384 ns, 1,431, 1,424
     - 2.148 ns, 734, 1,076
   * - global route (``ldpc_dec-groute-4``): setup, hold slow / fast,
       overflow
     - +0.005, +0.095 / -0.092 ns, 0
     - +0.021, +0.088 / +0.044 ns, 0
   * - detailed route (``ldpc_dec-route-4``): markers, antenna rounds,
       extracted setup and hold (slow)
     - 0, -, +0.224 / -0.003 ns
     - 0, 2, -0.355 / +0.009 ns

The top's tree stage
--------------------

``flow/top_cts.tcl`` now builds the top's ``clk`` tree with the same
builder: each of the 174 gates' registers (5 to over 512 of them), the two
test clock muxes' registers, and the clock's own registers behind a buffer
that stands where a gate would; the trunk from the clock port reaches the
gates, the muxes and that buffer. The partition pins keep their trunk and
taps, the SRAM pins their taps. It was judged at the tree stage alone, on
``henan_rx-place-15`` (release 1.1's placement) with release 1.1's
partition views, whose 4.419 ns latency still sets a hold-back at the head
of the register tree, so the means below hold that hold-back. The top has
not been rebuilt on the new partition.

.. list-table::
   :header-rows: 1

   * - Form (``henan_rx-place-15``, slow corner, placement parasitics)
     - Registers' mean (hold-back)
     - Cells on clock nets besides the gates
   * - release 1.1 (``henan_rx-cts-9``): tree builder, balancing, 17-cell hold-back
     - 6.832 ns (3.283 ns)
     - 1,992 (1,544 of them ``sg13g2_buf_16``; 2,424 clock-tree cells by
       ``make cell-kinds`` at ``henan_rx-final-12``)
   * - every gate's tree as deep as the largest, padding per group
     - 5.459 ns (2.521 ns)
     - 1,720
   * - each gate's tree as deep as its own size needs, padding per group
     - 5.446 ns (2.534 ns)
     - 1,366
   * - the same, padding shared by branches from the root down, with a
       target taken afresh in each of three passes
     - 5.407 ns (none)
     - 1,391
   * - the same, the target held from before any padding (this commit)
     - 5.318 ns (2.085 ns)
     - 1,096

The counts include the two test clock muxes and one inverter, which drive
clock nets. Uniform depth gave the small gates chains of single buffers;
padding each group on its own took two cells for most of them, since the
trunk reaches the gates over 0.46 ns; a target taken afresh in each pass
rose with every cell that came out longer than its nominal delay, so that
the tree's own mean rose by 2.5 ns. With the held target the register tree
alone comes to about 3.2 ns, against 3.55 ns in ``henan_rx-cts-9``.
