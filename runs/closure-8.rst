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

Builds stopped on the way
-------------------------

Five partition builds of this pass were stopped before the one recorded
below, each on a finding that changed the flow (none is a row of the runs
table, since none was kept):

- the floorplan check on the first placement with the synchronizer beside
  the clock pin rejected chain 0, which ended on the synchronizer's first
  stage (R37);
- early sign-off's sdc check on the next placement asked ``rst_n`` for a
  shift-mode input budget once its exceptions ended at the asynchronous
  pins (R30);
- the global route of the next build read the port diodes up to 135 um
  from their pins, moved by later legalizations, so they are held FIRM
  from the tree stage on (R31);
- a tree stage on the release-1.1 placement read the prefetch slots 0.5 ns
  after every other group, their branches crossing between the columns
  twice, which gave the cut under the middle strip (``b306c21``);
- the tree stage and ECO of the next build read ten and eleven loads on
  leaf buffers of nets with sinks in both columns, over Liberty's fanout
  of 8, from the proportional cut between the sides; each side now takes
  the parts that its own count needs, and the tree stage stops on any
  clock net over the limit (``d911c28``).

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

First sign-off: ``ldpc_dec-final-8``
------------------------------------

``signoff run signoff/ldpc_dec.toml --record -j 5`` from a clean checkout
of ``8d6bdca`` (the partition's stages built at ``d911c28``): **SIGNOFF
PASS**, 29 checks passed (``frozen``, ``rebuilt``, ``levels``, ``faults``
and ``record`` not applicable). Against release 1.1's release run of
``ldpc_dec-final-7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldpc_dec-final-7``
     - ``ldpc_dec-final-8``
   * - setup, worst mode and corner
     - +0.494 ns
     - +1.066 ns
   * - hold, worst mode and corner (fast)
     - +0.051 ns
     - +0.005 ns
   * - port-register skew, slow / typical / fast
     - 0.498 / 0.317 / 0.238 ns
     - 0.384 / 0.218 / 0.127 ns
   * - mean ``clk`` arrival at the register and SRAM clock pins, slow
       (earliest, latest)
     - 4.515 (3.338, 5.462) ns
     - 2.014 (1.782, 2.609) ns
   * - the same, typical
     - 2.796 (2.067, 3.353) ns
     - 1.290 (1.130, 1.636) ns
   * - the same, fast
     - 1.849 (1.358, 2.187) ns
     - 0.872 (0.759, 1.082) ns
   * - power, decoder iterating (typical): total / Clock group
     - 64.96 / 13.60 mW
     - 57.69 / 7.05 mW
   * - Sequential, Combinational, Macro groups
     - 14.24, 7.31, 29.82 mW
     - 14.23, 6.60, 29.81 mW
   * - static drop VDD / VSS
     - 0.059% / 0.223%
     - 0.059% / 0.317%
   * - cell area, wire length
     - 357,313 um2, 1.409 m
     - 332,819 um2, 1.292 m
   * - excepted endpoints
     - 380
     - 364

The mean arrivals come from ``make clock-latency`` on sign-off's SPEF; the
power groups are sign-off's power check's figures. The Clock group, the
tree's cells and the gates with the nets that they drive, fell by 48%.

Two figures got worse, and a third check failed:

- Hold came to +0.005 ns at the fast corner. The ECO repairs hold to
  0.03 ns on the flow's extraction, which read +0.025 ns here; release
  1.1's build happened to end at +0.051 ns.
- The drop on VSS rose to 0.317% (3.81 mV at ``clock_balance_100``, at
  1,290 x 177 um). Within 40 um of that point stand eight padding cells
  and two tree buffers: the padding of a group is made at its head and
  legalization keeps it together.
- ``make check-antenna-strict`` failed on the partition's GDS: six gates
  over the kit's ratio, four inside SRAM bank 2 at 249.3 on Metal4 (its
  BIST address bit 8, whose net climbs 300 um from the band) and two of
  one flop at 200.6 on Metal3 (its D, 680 um from the driver).
  ``check_antennas`` passes both, since the router joined the nets to
  their drivers only through a higher metal.

The ECO was therefore run again from ``ldpc_dec-route-4`` with hold
repaired to 0.07 ns and a diode beside each of those gates' pins (and bank
2's functional address bit 8), as ``ldpc_dec-eco-11``.

The top on the new partition
----------------------------

The top's stages were run by make from the floorplan on the new
partition's views (``ldpc_dec-final-8``; `.latency` mean 1.968 ns at the
slow corner), as ``henan_rx-place-16`` and ``henan_rx-cts-10``, and the
route stage was stopped after its global route:

- tree stage: the registers' mean 3.100 ns at the slow corner with no
  hold-back (6.832 ns with 3.283 ns of hold-back in ``henan_rx-cts-9``),
  registers from 2.484 to 4.055 ns, 1,088 cells on clock nets besides the
  gates (942 tree buffers, 113 padding cells, the trunk and the taps);
  the partition pins reached 1.598 to 1.704 ns against their target of
  1.393 ns, 0.2 to 0.3 ns late, with four or five tap stages;
- hold repair at the tree stage cost setup: in function mode from +1.573
  to +0.141 ns (release 1.1: +1.121 to +1.091 ns), and shift mode kept a
  hold miss of -0.101 ns at the slow corner (release 1.1: +0.184 ns);
- global route (``henan_rx-route-10``): no overflow, setup -0.113 ns and
  hold -0.349 ns on the estimate (``henan_rx-route-9``: +0.655 and
  -0.166 ns), the worst hold paths from the core reset synchronizer, from
  the BIST address registers to a sample SRAM and from ``dec_dout_ready``
  into a partition.

The spread was traced to the padding: shared padding had put delay cells
at the head of trunk nets, where a ``sg13g2_dlygate4sd3_1`` drove eight far
loads and came out 1.4 ns over its nominal delay, so the groups below it
overshot the target and the others were left behind (a debug run read the
latest group 1.38 ns past the target after the first pass). A padding cell
on a net of several loads now goes ahead of the net's driver and drives
that one pin. The tree stage run again by make (``henan_rx-cts-11``):

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - ``henan_rx-cts-9`` (release 1.1)
     - ``henan_rx-cts-10``
     - ``henan_rx-cts-11``
   * - registers' mean (hold-back)
     - 6.832 ns (3.283 ns, 17 cells)
     - 3.100 ns (none)
     - 2.684 ns (0.128 ns, one buffer)
   * - registers, earliest and latest
     - -
     - 2.484 and 4.055 ns
     - 2.502 and 2.971 ns
   * - cells on clock nets besides the gates
     - 1,992
     - 1,088
     - 1,145 (942 tree buffers, 184 padding cells, the trunk, taps, and
       the two test clock muxes and an inverter)
   * - function mode after hold repair: setup, hold slow / fast
     - +1.091, +0.159 / +0.074 ns
     - +0.141, +0.112 / +0.080 ns
     - +1.220, +0.121 / +0.080 ns
   * - shift mode after hold repair: setup, hold slow / fast
     - +0.027, +0.184 / +0.080 ns
     - +0.100, -0.101 / +0.053 ns
     - +0.439, -0.014 / +0.069 ns
   * - partition pins against their target
     - 0.34 to 0.44 ns early
     - 0.21 to 0.31 ns late
     - 0.23 ns late, with no tap stage

The route stage's global route on it (``henan_rx-route-11``, stopped after
the global route when this pass ended): no overflow, setup +0.701 ns and
hold -0.124 ns on the estimate (``henan_rx-route-9``: +0.655 and -0.166 ns),
the worst hold paths from ``scan_in`` ports into the partitions, which the
ECO's shift-mode round repairs on the routed top.

The partition pins come late. A trial with the tap allowance at 0.35 ns
(``henan_rx-cts-12``, built at ``6068f28`` and reverted) grew the hold-back
to 0.228 ns and the registers' mean to 2.917 ns (2.735 to 3.205 ns), and
the taps took two or three delay stages, yet the report after the stage's
clock-net and design repairs still read the pins 0.17 to 0.27 ns late;
shift-mode hold after repair read -0.047 ns. The taps are chosen before
those repairs, and where the pins' paths gain the time was not traced. On
the routed top the ECO can only delay a pin onto its target, so the taps
must be chosen (or checked again) after the repairs before the top's
route, ECO and sign-off.

Second sign-off: ``ldpc_dec-final-9``
-------------------------------------

``ldpc_dec-eco-11`` repaired hold to +0.057 ns at the fast corner on the
flow's extraction (+0.025 ns in ``-eco-10``) with 96 more hold buffers,
and put four diodes in (the two BIST address pins share a net, so they
share one). ``signoff run signoff/ldpc_dec.toml --record -j 12`` from a
clean checkout of ``ac1ac8b``: **SIGNOFF PASS**, 29 checks passed, and
``runs/signoff.csv`` was renewed from it (``00f3cae``). ``signoff run
signoff/ldpc_dec.toml --release -j 12`` from a clean checkout of
``1e20521``: **SIGNOFF PASS**, 30 checks passed, the record compared
among them; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
applicable.

.. list-table:: Before and after, the partition (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - ``ldpc_dec-final-7`` (release 1.1)
     - ``ldpc_dec-final-9``
   * - setup, worst mode and corner
     - +0.494 ns
     - +1.066 ns
   * - hold, worst mode and corner (fast)
     - +0.051 ns
     - +0.078 ns
   * - port-register skew, slow / typical / fast
     - 0.498 / 0.317 / 0.238 ns
     - 0.386 / 0.218 / 0.128 ns
   * - mean (earliest, latest) ``clk`` arrival, slow (``make clock-latency``)
     - 4.515 (3.338, 5.462) ns
     - 2.014 (1.781, 2.611) ns
   * - the same, typical
     - 2.796 (2.067, 3.353) ns
     - 1.290 (1.129, 1.637) ns
   * - the same, fast
     - 1.849 (1.358, 2.187) ns
     - 0.872 (0.759, 1.082) ns
   * - ``.latency`` view mean, slow / typical / fast
     - 4.419 / 2.742 / 1.819 ns
     - 1.968 / 1.263 / 0.857 ns
   * - clock-tree cells besides the gates, area (``make cell-kinds``)
     - 1,563, 34,719 um2
     - 734, 14,987 um2
   * - hold buffers (shift / SRAM pins / function / input ports)
     - 1,469 (619 / 297 / 442 / 111)
     - 1,335 (379 / 465 / 394 / 97)
   * - power, decoder iterating: total / Clock group
     - 64.96 / 13.60 mW
     - 57.78 / 7.05 mW
   * - Sequential, Combinational, Macro groups
     - 14.24, 7.31, 29.82 mW
     - 14.23, 6.69, 29.81 mW
   * - static drop VDD / VSS
     - 0.059% / 0.223%
     - 0.059% / 0.318%
   * - standard cells, cell area, wire length
     - 15,637, 357,313 um2, 1.409 m
     - 14,596, 334,414 um2, 1.294 m
   * - excepted endpoints (R30)
     - 380
     - 364
   * - stricter antenna deck on the GDS
     - no gate over the ratio
     - no gate over the ratio

Hold buffers are split by what the last buffer of each chain feeds: a
scan input, an SRAM pin, another flop's data input, or a flop fed from an
input port. The clock-tree cells and the Clock group are release 1.2's aims
(at most 800 cells, at least a quarter off the Clock group): 734 and 48%
off. The mean insertion is below the 2.8 ns aim at every measure. The
drop on VSS is the one figure that got worse (see the first sign-off); it
stays at half the partition's 0.6% share. The SRAM pins' hold buffers rose
from 297 to 465 and were not traced further.

Project checks on ``ldpc_dec-final-9``: ``make check-antenna-strict``
(partition), scan shift through the six chains (3,057 of 3,057 flops,
``checks/scan_shift --only ldpc_dec``), MBIST on the partition's final
netlist beside release 1.1's top netlist (clean, partition and record runs
on all 18 SRAMs), ``make exceptions-ldpc_dec`` (364 endpoints over the
three modes: ``rst_n``'s two lines reach the 2 synchronizer reset pins in
function mode and the 178 reset pins in shift mode, against 4 and 182 in
release 1.1), ``make cell-kinds`` and ``make clock-latency`` pass or ran as
stated. The power figures, gated flops, xstate, region utilization, flat
timing, skew across the hierarchy, tap current and hand-off checks judge
the top with the partition, and were not run, since the top is not rebuilt.
