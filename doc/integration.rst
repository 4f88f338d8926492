==========================
Henan-RX integration notes
==========================

Henan-RX is delivered to the chip as one hard block, ``henan_rx``, a
2,896.32 x 2,215.08 um rectangle in IHP SG13G2 that holds the receiver's own
logic, its two sample SRAMs and four copies of the hardened decoder partition
``ldpc_dec``. The chip sees it through the views that ``make handoff`` writes:
GDS, an abstract LEF, Liberty at three corners, the netlist, SPEF at three
corners and the constraints of each mode. The ports and registers are
specified in *Henan-RX ports and registers*, and the design in the
*Henan-RX specification*.

This is release 1.1. The partition's final database ``ldpc_dec-final-7``
(built at ``0461247``) gives SIGNOFF PASS in its closing run and again in
its release run with ``--release``, where 30 checks pass. The top's final
database ``henan_rx-final-12`` (built by make at ``bbe2182``, at the
outline fixed at RTL freeze) gives SIGNOFF PASS in its closing run with
``--record`` and in its release run with ``--release``
(``runs/closure-7.rst``). The hand-off views below were written from these
two databases.
Release 1.1 adds a diode beside the first gate of each partition input and
at each output pin, antenna figures in both LEFs, supply taps that meet the
die edge with a grid that feeds them, and a stage that gives each
partition pin and each gate that a partition output drives a diode on its
own Metal2 (``runs/closure-4.rst`` to ``runs/closure-7.rst``).
Figures that name ``ldpc_dec-final-6`` or ``henan_rx-final-9`` come from
release 1.0 and were not measured again on release 1.1, and those that
name ``henan_rx-final-10`` or ``henan_rx-final-11`` come from release 1.1's
earlier tops, which the rebuild at the frozen outline replaced; the others
come from the databases of release 1.1, the sign-off runs and the project's
own checks made on them, or the views written from them.

.. figure:: ../runs/ldpc_dec-route.png
   :width: 60%

   Routed partition ``ldpc_dec`` (``ldpc_dec-final-7``): four SRAM strips
   along its north edge, the logic columns between them and the band below.

Outline and pins
================

The block is a plain rectangle with its origin at the lower left corner. All
signal pins sit on three edges, grouped by interface, and the north edge has
none. Each pin is a 0.2 x 0.8 um rectangle on a routing track, reaching
0.8 um into the block.

.. list-table:: Outline and pins of ``henan_rx`` (LEF of ``henan_rx-final-12``)
   :header-rows: 1
   :widths: 12 40 10 14 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``s_axis_tdata[31:0]``,
       ``s_axis_tvalid``, ``s_axis_tready``, ``scan_in[27:0]``
     - 66
     - Metal3, 0.84 um pitch
     - x = 0, y = 1,080.24 to 1,134.84
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser``, ``irq``, ``scan_out[27:0]``
     - 97
     - Metal3, 0.84 um pitch
     - x = 2,896.32, y = 1,067.22 to 1,147.86
   * - south
     - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``jtag_tck``,
       ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - 88
     - Metal2 and Metal4, 0.48 um pitch
     - y = 0, x = 1,438.08 to 1,458.72
   * - north
     - none
     - 0
     -
     -

On the south edge every position holds one Metal2 and one Metal4 pin, so the
88 pins take 44 positions at the mouth of the channel between the two
southern partitions. The bus bits alternate between the two layers, and the
LEF gives each pin's layer. The west and east rows are centred on the spine
between the partitions, at about half the block's height.

Blockages
---------

The abstract LEF obstructs the whole outline, from (0, 0) to
(2,896.32, 2,215.08) um, on every layer from Metal1 to TopMetal2. The block
routes signals on Metal1 to Metal5 up to its edge, uses TopMetal1 for its own
grid and the partitions' supply pins, and covers the die with TopMetal2
power straps, so the chip can route nothing over it. Pins are reached from
outside the outline.

Antenna figures
---------------

The LEF gives each signal pin the antenna figures of what it reaches inside
the block, so that the chip's antenna check can judge the chip's nets into
it. Each input carries ``ANTENNAGATEAREA`` (the gate area behind it) and
``ANTENNADIFFAREA`` of the diode beside its first gate, each output the
``ANTENNADIFFAREA`` of its driver, and every pin ``ANTENNAPARTIALMETALAREA``
per routing layer for the block's own wire on its net. The figures are
summed from the final database and the cells' LEFs by
``flow/antenna_lef.tcl`` when the LEF is written, and the run stops on a pin
that it cannot resolve. The partition's LEF carries the same figures, which
is how the top's own antenna repair sees the gates inside the partitions.
Ten inputs (``s_axis_tdata[31:22]``) reach no gate and carry none.

Power
=====

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. Its grid
ends in TopMetal2 straps, 18 um wide, that run east to west across the
whole width and alternate between the rails every 30.07 um, ``VDD`` first
at the south edge and ``VSS`` last at the north edge. The two straps of
each edge are widened to 25 um. TopMetal1 feed straps, one of each rail,
11.38 um wide and 2 um apart, run the full height in the west margin, the
middle channel and the east margin, each 29.76 um wide. Supply enters at six
taps per rail, three on the south edge and three on the north, one over each
feed strap. Each tap is a supply pin of the LEF, a 10 um wide rectangle of
TopMetal2 that meets the die edge, so the chip's ring joins it at the edge
on TopMetal2.

The outer strap of each edge would stand between the die edge and the other
rail's taps, so it is cut around each of them, 3 um clear on either side,
and the inner rail's strap is carried out to the edge through the gap. Under
that part of an inner tap its feed strap is carried on to the outer strap's
edge and joined to the tap by vias, so the current enters TopMetal1 at the
edge.

.. list-table:: Supply taps, TopMetal2 rectangles of the LEF of ``henan_rx-final-12`` (x0, y0 to x1, y1 in um)
   :header-rows: 1
   :widths: 10 10 26 27 27

   * - Rail
     - Edge
     - West margin
     - Channel
     - East margin
   * - ``VDD``
     - south
     - 2.38, 0 to 12.38, 19.00
     - 1,435.66, 0 to 1,445.66, 19.00
     - 2,868.94, 0 to 2,878.94, 19.00
   * - ``VSS``
     - south
     - 17.38, 0 to 27.38, 49.07
     - 1,450.66, 0 to 1,460.66, 49.07
     - 2,883.94, 0 to 2,893.94, 49.07
   * - ``VDD``
     - north
     - 2.38, 2,166.04 to 12.38, 2,215.08
     - 1,435.66, 2,166.04 to 1,445.66, 2,215.08
     - 2,868.94, 2,166.04 to 2,878.94, 2,215.08
   * - ``VSS``
     - north
     - 17.38, 2,196.11 to 27.38, 2,215.08
     - 1,450.66, 2,196.11 to 1,460.66, 2,215.08
     - 2,883.94, 2,196.11 to 2,893.94, 2,215.08

Sign-off's drop analysis feeds each rail at its six taps, 5.5 um in from the
die edge, which is where the chip's ring joins them. Up to release 1.0 the
inner taps of each edge stood behind the outer strap and could be reached
only at the strap ends; release 1.1 carries them out to the edge as above.
The channel taps lie over the south signal pins, which are on Metal2 and
Metal4 (table above).

Current per tap
---------------

``make check-tap-current`` reads sign-off's drop analysis of
``henan_rx-final-12`` at full load (release run, 280.9 mW, 236.2 mA on
``VDD`` and 234.6 mA on ``VSS``) and sums the current into each tap. It
then holds every TopMetal2 and TopMetal1 segment near the edges and on the
taps, and every TopVia2 cut there, to the technology LEF's
``DCCURRENTDENSITY`` at 1.25 times full load. It passes.

.. list-table:: Current per tap at full load and at 1.25 x full load, mA (``make check-tap-current`` on ``henan_rx-final-12``)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Rail, edge
     - West
     - 1.25 x
     - Channel
     - 1.25 x
     - East
     - 1.25 x
   * - ``VDD`` south
     - 19.9
     - 24.8
     - 51.0
     - 63.8
     - 41.5
     - 51.9
   * - ``VDD`` north
     - 35.2
     - 44.0
     - 53.5
     - 66.9
     - 35.0
     - 43.8
   * - ``VSS`` south
     - 34.9
     - 43.6
     - 51.8
     - 64.7
     - 34.7
     - 43.4
   * - ``VSS`` north
     - 41.9
     - 52.3
     - 50.6
     - 63.3
     - 20.8
     - 26.0

.. list-table:: Worst current density at 1.25 x full load (same run)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Layer
     - Where
     - Density
     - LEF limit
   * - TopMetal2
     - ``VSS`` south channel tap, 52.5 mA over 10 um
     - 5.25 mA/um
     - 16 mA/um
   * - TopVia2
     - a ``VDD`` via at (1,428.36, 13.17) um, 4.35 mA over 5 cuts
     - 0.87 mA
     - 10 mA a cut
   * - TopMetal1
     - ``VSS`` feed strap at x = 2,890.88 um, north
     - 2.28 mA/um
     - 15 mA/um

The channel taps carry the most, 50.6 to 53.5 mA each at full load, and
the west ``VDD`` tap on the south edge the least (19.9 mA).

Timing exceptions
=================

Each level is timed in three modes, function (``func``), scan shift
(``shift``) and memory BIST (``mbist``). The memory BIST mode reads the
function-mode file of its level, so its exceptions are the same lines and
cover the same endpoints. No level has a multicycle path, a minimum delay
or a clock group. Every exception carries its reason as a comment in the
SDC, and the tables below repeat it in short.

The counts come from ``make exceptions``, which writes
``build/reports/LEVEL-exceptions.rpt`` with every covered pin, grouped by
register. They were taken on the release 1.0 netlists, ``ldpc_dec-final-6``
and ``henan_rx-final-9``, with the partition as its slow Liberty view at the
top. The counts depend only on the netlist and the constraints, so no
parasitics are read. What a count means depends on the kind of exception:

* a maximum delay or a false path counts the endpoints of the paths it
  matches, found before any exception is applied. A maximum delay also
  counts the pins where its own paths stop without reaching a register,
  such as a bypass mux input held off by case analysis, since the timer
  checks the bound there.
* a case analysis counts the register, clock gate, macro and port pins
  that the held port reaches, which lose that port's paths.
* a disabled arc counts the register clock pins behind it.

Partition ``ldpc_dec``
----------------------

.. list-table:: Exceptions of ``ldpc_dec`` (``ldpc_dec-final-6``)
   :header-rows: 1
   :widths: 17 12 27 10 34

   * - Line
     - Modes
     - Exception
     - Endpoints
     - Covers, and why
   * - ``func.sdc:21``
     - func, mbist
     - ``set_case_analysis 0`` on ``test_mode``
     - 179
     - Scan is off. The reset bypass mux passes the synchronized reset, so
       the raw ``rst_n`` no longer reaches 176 register reset pins and the
       enables of three clock gates.
   * - ``shift.sdc:21``
     - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - 179
     - Test mode is held for the whole test. The same 179 pins take
       ``rst_n`` straight from the port.
   * - ``func.sdc:22``
     - func, mbist
     - ``set_case_analysis 0`` on ``scan_en``
     - 3,119
     - Scan is off. Holds the scan enable of all 3,057 flops and the test
       enable of the 62 clock gates.
   * - ``func.sdc:55``
     - func, mbist
     - ``set_max_delay 9.766`` from ``rst_n``
     - 3
     - ``rst_n`` is asynchronous at the boundary. Bounds it to the reset
       pins of the two reset synchronizer stages (``u_reset_sync``), and
       ends at the held-off bypass mux input.
   * - ``func.sdc:56``
     - func, mbist
     - ``set_false_path -hold`` from ``rst_n``
     - 2
     - No removal check on the two synchronizer stages.
   * - ``shift.sdc:49``
     - shift
     - ``set_max_delay 50`` from ``rst_n``
     - 181
     - The synchronizer is bypassed, so ``rst_n`` reaches all 178 reset pins
       at once. It also reaches the enables of three clock gates
       (``u_gate_root``, ``u_gate_bist`` and ``u_drain.u_gate_output``),
       whose enables the reset forces.
   * - ``shift.sdc:50``
     - shift
     - ``set_false_path -hold`` from ``rst_n``
     - 181
     - The same 181 pins, with no removal or gating hold check.

Note that the two shift-mode lines also cover the three clock gate enables,
which are not reset pins. Without the exceptions those enables would be
timed as ordinary inputs. A trial with the two lines ending at the
registers' reset pins, on the netlist with propagated clocks but without
parasitics and at the slow corner only, found those enables met with at
least 0.22 ns of hold slack.

Top ``henan_rx``
----------------

.. list-table:: Exceptions of ``henan_rx`` (``henan_rx-final-9``)
   :header-rows: 1
   :widths: 17 12 27 10 34

   * - Line
     - Modes
     - Exception
     - Endpoints
     - Covers, and why
   * - ``func.sdc:26``
     - func, mbist
     - ``set_case_analysis 0`` on ``test_mode``
     - 1,906
     - Scan is off. The reset synchronizers and clock muxes are in use, so
       the raw resets no longer reach 1,897 register reset pins, one data
       pin (``u_apb_regs.u_sync.core_down_q``) and the partitions' ``rst_n``
       pins, and the partitions' ``test_mode`` pins are held.
   * - ``shift.sdc:23``
     - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - 1,906
     - Test mode is held for the whole test. The same pins take the reset
       ports directly.
   * - ``func.sdc:27``
     - func, mbist
     - ``set_case_analysis 0`` on ``scan_en``
     - 5,631
     - Scan is off. Holds the scan enable of the 5,453 flops, the test
       enable of the 174 clock gates and the partitions' ``scan_en`` pins.
   * - ``func.sdc:32``
     - func, mbist
     - ``set_disable_timing`` A1 to X of ``u_apb_clock_mux`` and
       ``u_tap_clock_mux``
     - 164
     - The timer ignores the held mux select on the clock network. Keeps
       ``clk`` away from the 163 flops and the lockup latch of the APB and
       TAP domains.
   * - ``shift.sdc:27``
     - shift
     - ``set_disable_timing`` A0 to X of the same muxes
     - 164
     - The same 164 clock pins take only ``clk``, and the ``apb_pclk`` and
       ``jtag_tck`` ports reach nothing.
   * - ``func.sdc:88``
     - func, mbist
     - ``set_max_delay 9.766`` from ``rst_n``
     - 11
     - The resets are asynchronous. Bounds the reset pins of the core's
       synchronizer (``u_core_reset``) and of the core reset's copy in the
       APB domain (``u_apb_core_reset``), and ends at two held-off bypass
       mux inputs and five antenna diodes on the reset net.
   * - ``func.sdc:89``
     - func, mbist
     - ``set_false_path -hold`` from ``rst_n``
     - 4
     - No removal check on those four synchronizer stages.
   * - ``func.sdc:90``
     - func, mbist
     - ``set_max_delay 20`` from ``apb_presetn``
     - 6
     - Bounds the reset pins of ``u_apb_reset`` and ``u_apb_core_reset``,
       and ends at two held-off bypass mux inputs.
   * - ``func.sdc:91``
     - func, mbist
     - ``set_false_path -hold`` from ``apb_presetn``
     - 4
     - No removal check on those four stages.
   * - ``func.sdc:92``
     - func, mbist
     - ``set_max_delay 50`` from ``jtag_trst_n``
     - 27
     - Bounds the reset pins of ``u_tap_reset`` and of the TAP controller's
       24 state and instruction flops (``state_q``, ``ir_q``,
       ``ir_shift_q``), which take the pin directly, and ends at one
       held-off bypass mux input.
   * - ``func.sdc:93``
     - func, mbist
     - ``set_false_path -hold`` from ``jtag_trst_n``
     - 26
     - No removal check on those 26 flops.
   * - ``func.sdc:100``, ``apb_pclk`` to ``clk``
     - func, mbist
     - ``set_max_delay 9.766``
     - 230
     - The crossing passes a request and acknowledge handshake. Covers the
       request synchronizer's first stage, the core-side registers that
       the handshake writes or loads (configuration, counters, interrupt
       bits, read data hold, 201 flops in all), the enables of ten clock
       gates on ``clk`` and 18 scan-chain hops.
   * - ``func.sdc:101``, ``apb_pclk`` to ``clk``
     - func, mbist
     - ``set_false_path -hold``
     - 230
     - The same 230 endpoints.
   * - ``func.sdc:102``, ``clk`` to ``apb_pclk``
     - func, mbist
     - ``set_max_delay 9.766``
     - 55
     - Covers ``apb_prdata`` and ``apb_pslverr``, the acknowledge and armed
       synchronizers' first stages, the reset pins of ``u_apb_core_reset``
       and 18 scan-chain hops.
   * - ``func.sdc:103``, ``clk`` to ``apb_pclk``
     - func, mbist
     - ``set_false_path -hold``
     - 55
     - The same 55 endpoints.
   * - ``func.sdc:100``, ``jtag_tck`` to ``clk``
     - func, mbist
     - ``set_max_delay 9.766``
     - 6
     - The BIST start request's synchronizer (``u_mbist_ctrl.u_request_sync``)
       and five scan-chain hops.
   * - ``func.sdc:101``, ``jtag_tck`` to ``clk``
     - func, mbist
     - ``set_false_path -hold``
     - 6
     - The same six endpoints.
   * - ``func.sdc:102``, ``clk`` to ``jtag_tck``
     - func, mbist
     - ``set_max_delay 9.766``
     - 28
     - The TAP's four status synchronizers, the 19 data register bits that
       capture the BIST status once ``done`` is synchronized, and five
       scan-chain hops.
   * - ``func.sdc:103``, ``clk`` to ``jtag_tck``
     - func, mbist
     - ``set_false_path -hold``
     - 28
     - The same 28 endpoints.
   * - ``shift.sdc:56``
     - shift
     - ``set_max_delay 50`` from each reset port
     - 1,861, 50, 69
     - The synchronizers are bypassed and the tester holds the resets.
       ``rst_n`` reaches 1,847 reset pins, the partitions' ``rst_n`` pins,
       ``core_down_q`` and nine antenna diodes, ``apb_presetn`` 49 reset
       pins and ``core_down_q``, ``jtag_trst_n`` 69 reset pins.
   * - ``shift.sdc:57``
     - shift
     - ``set_false_path -hold`` from each reset port
     - 1,848, 50, 69
     - The same pins that have a hold or removal check.

The two clock crossings of ``func.sdc:99`` to ``103`` also cover the scan
hops where a chain passes between the domains. Those paths are false in
function mode anyway, since ``scan_en`` is held at 0.

Release 1.1
-----------

The tables count the release 1.0 netlists. On release 1.1's
(``ldpc_dec-final-7`` and ``henan_rx-final-12``) ``make exceptions`` finds
the same lines, and only these counts move. Every input now has an antenna
diode beside its first gate, and the reset nets lost the diodes that
antenna repair had put on them. The counts between the clock domains
follow the top's scan chains, which are stitched by location and change
with each rebuilt placement (``henan_rx-final-11`` counted 225, 50, 4 and
26 on the four crossing lines); they were not traced pin by pin.

.. list-table:: Counts that moved in release 1.1 (each line in func and mbist alike unless a mode is named)
   :header-rows: 1
   :widths: 34 14 14 38

   * - Line
     - Release 1.0
     - Release 1.1
     - Why
   * - ``ldpc_dec`` ``func.sdc:55``
     - 3
     - 4
     - the diode on ``rst_n``
   * - ``ldpc_dec`` ``shift.sdc:49``
     - 181
     - 182
     - the diode on ``rst_n``
   * - ``henan_rx`` ``func.sdc:88``
     - 11
     - 7
     - one diode on ``rst_n`` in place of five
   * - ``henan_rx`` ``func.sdc:90``
     - 6
     - 7
     - the diode on ``apb_presetn``
   * - ``henan_rx`` ``func.sdc:92``
     - 27
     - 28
     - the diode on ``jtag_trst_n``
   * - ``henan_rx`` ``func.sdc:100`` and ``101``, ``apb_pclk`` to ``clk``
     - 230
     - 231
     - scan-chain hops between the domains
   * - ``henan_rx`` ``func.sdc:102`` and ``103``, ``clk`` to ``apb_pclk``
     - 55
     - 56
     - scan-chain hops between the domains
   * - ``henan_rx`` ``func.sdc:100`` and ``101``, ``jtag_tck`` to ``clk``
     - 6
     - 6
     - scan-chain hops between the domains
   * - ``henan_rx`` ``func.sdc:102`` and ``103``, ``clk`` to ``jtag_tck``
     - 28
     - 28
     - scan-chain hops between the domains
   * - ``henan_rx`` ``shift.sdc:56``, from ``rst_n``, ``apb_presetn``,
       ``jtag_trst_n``
     - 1,861, 50, 69
     - 1,857, 51, 70
     - five diodes on ``rst_n`` in place of nine, one each on the others

Sign-off's totals
-----------------

Sign-off reports as excepted endpoints the sum over the modes of the
path exceptions' counts: 374 for ``ldpc_dec`` and 5,412 for ``henan_rx``
in release 1.0's release runs. The same sum over the tables gives 372 and
5,379. Release 1.1's runs report 380 (``ldpc_dec-final-7``) and 5,408
(``henan_rx-final-12``), where ``make exceptions`` sums 375 and 5,381.
The difference lies in the false hold paths. Sign-off gives each of
them the count of its maximum-delay twin, while the tables leave out the
pins that have no hold check. The table below gives release 1.0's
difference by line; release 1.1's (5 and 27) was not split by line.

.. list-table:: Difference to sign-off's count, by line
   :header-rows: 1
   :widths: 30 20 50

   * - Line
     - Pins
     - Not counted for hold
   * - ``ldpc_dec`` ``func.sdc:56``
     - 1 in func, 1 in mbist
     - the bypass mux input ``_12677_/A1``
   * - ``henan_rx`` ``func.sdc:89``
     - 7 in func, 7 in mbist
     - two bypass mux inputs and five antenna diodes
   * - ``henan_rx`` ``func.sdc:91``
     - 2 in func, 2 in mbist
     - two bypass mux inputs
   * - ``henan_rx`` ``func.sdc:93``
     - 1 in func, 1 in mbist
     - one bypass mux input
   * - ``henan_rx`` ``shift.sdc:57``
     - 13
     - the four partitions' ``rst_n`` pins, which the partition's Liberty
       view gives no hold or removal check, and nine antenna diodes

That makes 2 for the partition and 33 for the top. Both levels have the
exception lines that sign-off counts, 7 and 17.

Clocks
======

This section describes release 1.1's block (``henan_rx-final-12`` on
``ldpc_dec-final-7``). Release 1.2 rebuilds both levels' trees; its
partition, ``ldpc_dec-final-9``, is signed off with a mean ``clk``
insertion of 1.968 ns in its slow ``.latency`` view (4.419 ns in release
1.1), but the block is not yet rebuilt on it (``runs/closure-8.rst``).

The block has three clocks, each with its own tree inside the block.
``clk`` runs at 102.4 MHz, ``apb_pclk`` at 50 MHz and ``jtag_tck`` at 20 MHz,
and the last two are asynchronous to ``clk``. In shift mode ``test_mode``
hands ``clk`` to the APB and TAP flops, and ``apb_pclk`` and ``jtag_tck``
then clock nothing.

Insertion delay is the mean clock arrival at the block's registers, measured
from the clock pin with an ``sg13g2_buf_4`` driving it. The port budgets
below count from that mean, and every Liberty arc includes it. The
``.latency`` views give the same mean for ``clk`` without the driving cell
(6.995, 4.374 and 2.923 ns at the slow, typical and fast corners), together
with the means over the registers behind the input ports and ahead of the
output ports (6.681 and 6.965 ns at the slow corner) and the mean behind
each port.

.. list-table:: Mean clock insertion delay in function mode, ns (release run of ``henan_rx-final-12``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 7.095
     - 4.431
     - 2.956
   * - ``apb_pclk``
     - 1.656
     - 1.084
     - 0.751
   * - ``jtag_tck``
     - 1.241
     - 0.780
     - 0.516
   * - ``clk`` in shift mode
     - 7.114
     - 4.443
     - 2.964

Release 1.0 (``henan_rx-final-9``) read 6.486, 4.053 and 2.712 ns for
``clk``. The top's registers are held back by the tree until the
partitions' clock pins, tapped from a trunk of their own, lie the
partition's latency ahead of them, so their mean follows the deepest
branches of the tree and the hold-back chain; on this build the tree stage
put it at 6.832 ns at the slow corner against 6.601 ns in release 1.0 (the
stage's estimates), and routing added the rest, most of it in the clock's
path through the hold-back chain, whose long input net was rerouted by the
antenna repair and whose cells were spread by legalization
(``runs/closure-7.rst``).

Because the arcs include the insertion delay, a chip register that talks to
the block sees large hold requirements unless its clock is balanced to the
block's registers. At the slow corner the Liberty view gives
``s_axis_tdata[0]`` a hold time of 5.48 ns and ``m_axis_tdata[0]`` a
clock-to-output of 7.52 ns at a 10 fF load, both at the ``clk`` pin. The
chip should therefore bring the block's ``clk`` pin earlier than its own
registers by about the latency in the ``.latency`` view of each corner, as
the top does for its partitions.

.. list-table:: Skew (``henan_rx-final-12``, release run and ``make check-skew`` on its parasitics)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Value
     - Bar
     - From
   * - port registers of ``clk`` from their mean, slow / typical / fast
     - 0.183 / 0.111 / 0.065 ns
     - 0.5 ns
     - sign-off, clocks
   * - port registers of ``apb_pclk`` from their mean, slow / typical / fast
     - 0.498 / 0.321 / 0.217 ns
     - 0.6 ns
     - sign-off, clocks
   * - port registers of ``jtag_tck`` from their mean, slow / typical / fast
     - 0.296 / 0.194 / 0.133 ns
     - 1.5 ns
     - sign-off, clocks
   * - every register of ``clk`` in shift mode, slow
     - 1.253 ns
     - 1.5 ns
     - sign-off, clocks
   * - largest skew that sign-off reports (``clock_skew_ns``)
     - 2.226 ns
     -
     - sign-off, figures
   * - clock pin slew at the typical corner
     - 90.6 ps
     - 150 ps
     - sign-off, clocks
   * - mean skew between the top's and each partition's port registers, slow
     - -0.040 to -0.058 ns at partition inputs, -0.036 to -0.060 ns at outputs
     - 0.10 ns
     - ``make check-skew``
   * - the same, fast
     - +0.034 to +0.039 ns at partition inputs, -0.079 to -0.088 ns at outputs
     - 0.10 ns
     - ``make check-skew``

``make check-skew`` passes at both corners. Its own mean arrival over the
top's 5,290 register clock pins is 7.093 ns (sign-off's clock check gives
7.095 ns, section "Clocks"), against 7.125 to 7.149 ns in the partitions,
at the slow corner. At the fast corner it is 2.955 ns against 2.985 to
2.995 ns.
Every crossing pair meets setup and hold (hold at least +0.550 ns slow and
+0.153 ns fast). Release 1.0 read -0.058 / -0.057 ns at worst, and
``henan_rx-final-11`` missed at the fast corner with -0.100 ns on
``u_dec0``'s outputs.

Port budgets
============

A budget is the time that the chip may take outside the block. An input
delay counts from the clock edge as it reaches the block's mean register
(the SDC views name the register nearest that mean with ``-reference_pin``),
so ``s_axis_tdata`` must be stable at its pin 4.4 ns after that edge. Every
minimum delay is 0. Inputs are driven by ``sg13g2_buf_4`` and outputs load
10 fF in the constraints, and the Liberty views leave the driving cells out,
so that the chip times its own drivers against the pin capacitances.

.. list-table:: Budgets in function and memory BIST modes
   :header-rows: 1
   :widths: 40 10 15 35

   * - Ports
     - Dir
     - Clock
     - Maximum delay outside
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - in
     - ``clk``
     - 4.4 ns
   * - ``s_axis_tready``
     - out
     - ``clk``
     - 4.4 ns
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 3.9 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - out
     - ``clk``
     - 3.9 ns
   * - ``irq``
     - out
     - ``clk``
     - 4.883 ns (half the period)
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 3.906 ns (40%)
   * - ``scan_out``
     - out
     - ``clk``
     - 3.906 ns (40%)
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - ``apb_pclk``
     - 10 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - 10 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - 20 ns (40%)
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - 20 ns (40%), launched on the falling edge
   * - ``rst_n``, ``apb_presetn``, ``jtag_trst_n``
     - in
     - own domain
     - one period of the domain (9.766, 20 and 50 ns), no hold check

In shift mode ``clk`` runs at 20 MHz and every port but the resets gets
20 ns (40% of 50 ns) on ``clk``. The resets are bounded by 50 ns there.
Paths between ``clk`` and the APB or TAP domain are bounded by one core
period with no hold check, and they stay inside the block.

Resets
======

Each clock domain has its own active-low reset: ``rst_n`` for the core and
the four decoders, ``apb_presetn`` for the APB front end and ``jtag_trst_n``
for the TAP. Each asserts asynchronously and is released two rising edges of
its own clock after the pin rises. Any one of them may be asserted alone at
any time, in the middle of traffic too, so no order is needed between them
at power-up. The *Henan-RX specification*, section Resets, gives the reasons.

.. list-table:: Reset rules
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum low time
     - Alone, it does this
   * - ``rst_n``
     - 200 ns, with ``clk``, ``apb_pclk`` and ``jtag_tck`` running
     - Clears the core and the decoders. ``s_axis_tready``, ``m_axis_tvalid``
       and ``irq`` go low at once, a packet on ``m_axis`` is cut without
       ``tlast``, and a running BIST stops. An APB access in progress ends
       with ``apb_pslverr`` = 1 once the core is out of reset, and a later
       one waits. An access still waiting for the APB front end to leave an
       earlier reset is not cut. It waits and then executes normally.
   * - ``apb_presetn``
     - 40 ns, with ``apb_pclk`` running
     - Clears the APB front end. An access in progress ends without a
       response and takes effect once or not at all. The registers keep
       their values.
   * - ``jtag_trst_n``
     - 100 ns, with ``jtag_tck`` running
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST run goes
       on. ``jtag_tms`` must be high while ``jtag_trst_n`` rises.

With ``test_mode`` at 1 the reset synchronizers pass the pins straight to the
flops, so the tester must hold all three resets high while it shifts and
captures.

Test access
===========

``test_mode`` is static. It is 0 in function and during the memory BIST, and
1 for the whole of a scan test, where it hands ``clk`` to the APB and TAP
flops and bypasses the reset synchronizers. ``scan_en`` at 1 shifts and at
0 captures, and it is 0 in function. Scan shifts on ``clk`` at 20 MHz
(50 ns), the frequency at which shift mode is signed off. The release run
of ``henan_rx-final-12`` gives +0.605 ns of setup at the slow corner, on
the bound from ``rst_n``, and +0.083 ns of hold at the fast corner. Every
flop is a scan flop with an asynchronous reset (``sg13g2_sdfrbpq_1`` or ``_2``), and every
clock gate takes ``scan_en`` as its test enable.

.. list-table:: Scan chains (``make check-scan-shift`` on ``henan_rx-final-12`` and ``ldpc_dec-final-7``)
   :header-rows: 1
   :widths: 18 42 20 20

   * - Chain
     - Flops of
     - Flops
     - Ports
   * - 0
     - top, with the lockup latch
     - 1,364
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1, 2
     - top
     - 1,364 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 3
     - top
     - 1,361
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4 + 6p + k, k = 0 to 4
     - chain k of ``u_dec``\ p
     - 510 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 4 + 6p + 5
     - chain 5 of ``u_dec``\ p
     - 507
     - ``scan_in[n]``, ``scan_out[n]``

The 28 chains hold 17,681 flops (5,453 of the top and 3,057 in each
partition), and the longest takes 1,364 shift cycles (68.2 us). Chain 0
holds the TAP's only falling-edge flop, ``jtag_tdo``, between two
rising-edge flops. A lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``)
stands ahead of it and holds its predecessor's bit through the rising edge,
so the chain shifts 1,364 flops in 1,364 cycles. The flop ahead of the latch
is the second stage of the TAP's reset synchronizer (``u_tap_reset``), since
stitching keeps each synchronizer's two stages together in their chain. The
latch is not a flop and is not counted. ``make check-scan-shift`` shifted
random bits through all 28 chains of the final netlists and read every one
back. No ATPG patterns are delivered with the block.

Memory BIST
-----------

The memory BIST tests all 18 SRAMs at once with March C- at ``clk`` speed,
and it is started and read through the TAP. The TAP has a 4-bit instruction
register, shifts least significant bit first, and has no boundary scan.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 22 14 64

   * - Instruction
     - Code
     - Action
   * - ``IDCODE``
     - 0b0001
     - 32-bit IDCODE, 0x1485_2001, selected by Test-Logic-Reset
   * - ``MBIST_RUN``
     - 0b1000
     - starts a run when the TAP enters Run-Test/Idle from Update-IR or
       Update-DR
   * - ``MBIST_STATUS``
     - 0b1001
     - Capture-DR loads the 21-bit status below
   * - ``BYPASS``
     - 0b1111
     - 1-bit bypass, as is every other code

A run goes as follows, with ``clk`` at 102.4 MHz, ``rst_n`` high and
``test_mode`` and ``scan_en`` at 0:

#. Reset the TAP with ``jtag_trst_n`` or five ``jtag_tck`` edges with
   ``jtag_tms`` high.
#. Shift 0b1000 into the instruction register and go through Update-IR to
   Run-Test/Idle. The run starts a few ``clk`` cycles later.
#. Wait at least 10,268 ``clk`` cycles (100.3 us), that is 2,006
   ``jtag_tck`` cycles at 20 MHz.
#. Shift 0b1001 into the instruction register, then capture and shift the
   21-bit status. A pass reads 0x000003. If running is still 1, capture
   again later.

.. list-table:: BIST status
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Meaning
   * - ``[0]``
     - done
     - a run has completed since ``rst_n``
   * - ``[1]``
     - pass
     - done, and no SRAM failed
   * - ``[19:2]``
     - fail
     - flag 0 and 1 are the sample ring SRAMs 0 and 1, flag 2 + 4p + k is
       SRAM k of ``u_dec``\ p (k = 0 to 2 the posterior memories, 3 the
       record memory)
   * - ``[20]``
     - running
     - a run is in progress

For about three ``jtag_tck`` cycles at the end of a run done and running can
both read 0. The same status can be read over APB at 0x044. While the BIST
runs, ``s_axis_tready`` is low and bursts in flight are discarded. A packet
already begun on ``m_axis`` is completed with zero words and ends with
``m_axis_tuser`` = 1. A ``rst_n`` during the run cancels it.
``make check-mbist-netlist`` on both final netlists read 0x000003 from a
clean run and flagged a write fault in a posterior memory of ``u_dec0``
(0x000041) and in the record memory of ``u_dec3`` (0x080001), through the
TAP and over APB alike.

Views
=====

``make handoff`` writes the views of both levels from their final databases
as they stand, and ``make handoff-check`` reads each of them back in a fresh
session. The partition's views are delivered because the top's netlist and
SPEF treat each ``ldpc_dec`` as a cell. A flat analysis reads the
partition's netlist and its SPEF once for each of ``u_dec0`` to ``u_dec3``.

.. list-table:: What each view was made from
   :header-rows: 1
   :widths: 22 78

   * - View
     - Made from
   * - ``LEVEL.gds``
     - a copy of the final stage's GDS, streamed from the final DEF with the
       kit's cell and SRAM layouts, and at the top the partition's GDS
   * - ``LEVEL.lef``
     - the final database, by ``write_abstract_lef -bloat_occupied_layers``,
       so every layer that the block uses is obstructed over its outline
   * - ``LEVEL_CORNER.lib``
     - the final database in one OpenROAD run per corner with only that
       corner's libraries, the top with the partition's Liberty view of the
       same corner. Function-mode constraints without driving cells (the
       clock port's among them), parasitics extracted in the same run, source
       latency 0, by ``write_timing_model``
   * - ``LEVEL_CORNER.latency``
     - the same run: the mean ``clk`` latency over every register, and over
       the registers behind the input ports and ahead of the output ports
   * - ``LEVEL.v``
     - a copy of the netlist that finishing wrote with the final database,
       fill cells removed, no supply pins
   * - ``LEVEL_CORNER.spef``
     - extraction in the Liberty run with the kit's OpenRCX rules and
       sign-off's via resistances. The corner's capacitance scale (1.12 slow,
       1 typical, 0.88 fast) stands in its ``*C_UNIT`` line, as in sign-off's
       own extraction
   * - ``LEVEL_MODE.sdc``
     - the level's committed constraints of the mode, read on the final
       database with all three corners and their SPEF views loaded, and
       written back by OpenSTA's ``write_sdc`` with every value resolved. They
       read in any timer without the procedures that sign-off provides

The Liberty views are written in function mode, so ``test_mode`` and
``scan_en`` have no timing arcs there, and neither do the unused
``s_axis_tdata[31:22]``. The chip's scan-mode timing of those ports needs the
netlist, the SPEF and the shift-mode SDC. ``write_timing_model`` gives
``VDD`` and ``VSS`` as plain input pins rather than supply pins, and the
netlist has no supply connections, so a tool that reads both may warn about
two unconnected inputs.

.. list-table:: Read-back of the views of ``ldpc_dec-final-7`` and ``henan_rx-final-12`` (``make handoff-check``)
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Read by
     - Result
   * - LEF
     - OpenROAD
     - both pass: one block macro of the right size, supply pins of both
       rails, obstructions, the netlist's ports (178 and 251)
   * - Liberty, three corners
     - OpenROAD
     - all pass: an arc at every output, the netlist's ports
   * - netlist
     - OpenSTA
     - both link with every leaf cell in a Liberty view (15,641 and 28,881
       leaf instances, SRAMs and partitions included)
   * - SPEF, three corners
     - OpenSTA
     - all pass: every net with a load is annotated. The drivers left out
       (260 and 175) drive nothing
   * - SDC, three modes
     - OpenSTA
     - all pass: only SDC commands, read without a warning, ``check_setup``
       clean

The check printed ``HANDOFF CHECK PASS`` for all 22 views, and no session
printed a warning. The check fails a view that does not read cleanly, and
it was shown failing on the committed function-mode SDC of the partition
put in place of the resolved one (``make handoff-check-reject``). The GDS is
not read back, since it is a copy of the stream that sign-off's DRC and LVS
read.

Results
=======

The sign-off figures below that name ``henan_rx-final-9`` or
``ldpc_dec-final-6`` come from release 1.0's release runs (``signoff run
--release``), whose figures equal those of the closing runs on the same
databases. Those that name ``ldpc_dec-final-7`` come from its run with
``--record``, whose figures its release run repeats, and those that name
``henan_rx-final-12`` from its release run (``runs/closure-7.rst``). The
voltage map and the voltages of single grid nodes are read from those
runs' IR results.

Power by workload
-----------------

The specification bounds the standard-cell power between satellite passes
at 15% of full load, and with one satellite in view and one decoder busy at
40%. ``make check-power-figures`` measures the three windows with sign-off's
own power check at the typical corner, on the routed databases with their
extracted parasitics. The top's share is the sum over its own standard
cells, SRAMs and partitions aside. Each partition counts as busy or idle by
the partition's own runs: busy with the decoder iterating, 35.14 mW of
standard cells over its busy window below, and idle with its clock gated,
0.51 mW over 332 to 29,542 ns of its ``+test=idle`` run.

.. list-table:: Standard-cell power by workload (``make check-power-figures`` on ``henan_rx-final-12`` and ``ldpc_dec-final-7``, typical corner)
   :header-rows: 1
   :widths: 14 24 10 13 13 13 13

   * - Window
     - Top testbench run and window length
     - Busy decoders
     - Top's cells
     - Partitions' cells
     - Total
     - Of full load (bar)
   * - idle
     - ``+test=idle``, 560.0 us
     - 0
     - 10.05 mW
     - 2.03 mW
     - 12.08 mW
     - 7.5% (15%)
   * - one satellite
     - ``+test=one_satellite``, 79.7 us
     - 1
     - 10.76 mW
     - 36.67 mW
     - 47.42 mW
     - 29.4% (40%)
   * - full load
     - ``+test=workload``, 188.7 us
     - 4
     - 20.98 mW
     - 140.57 mW
     - 161.55 mW
     - 100%

The check gives POWER FIGURES PASS. The SRAMs are left out of these figures,
as the specification asks.

Sign-off's power check gives the whole block 280.93 mW at full load on
``henan_rx-final-12``, and the partition 64.96 mW with the decoder iterating
on ``ldpc_dec-final-7``, each on its own testbench's window (release runs).
The top counts every copy of the partition with that figure. Release 1.0
(``henan_rx-final-9``, ``ldpc_dec-final-6``) gave the same totals.

.. list-table:: Power at full load, typical corner (sign-off's power check)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - ``henan_rx-final-12``
     - ``ldpc_dec-final-7``
   * - standard cells
     - 20.97 mW
     - 35.14 mW
   * - SRAMs
     - 0.12 mW (two sample SRAMs)
     - 29.82 mW (four)
   * - partitions
     - 259.84 mW (4 x 64.96 mW)
     -
   * - total
     - 280.93 mW
     - 64.96 mW
   * - window
     - 12,340,093 to 12,528,743 ns of ``+test=workload``, four decoders
       iterating with all 64 carriers searched
     - 195,242 to 244,443 ns of the partition's ``workload`` run (5,038
       cycles), the decoder iterating alone

Static IR drop
--------------

Sign-off's IR check solves each level's grid statically at the typical
corner, with the full-load power of its own power check and an ideal source
at every supply pin: the six taps of each rail at the top, and the 47
``VDD`` and 46 ``VSS`` TopMetal1 pin shapes of the partition. Every worst
point is a cell's supply pin on its Metal1 rail. The specification allows
2% per rail at 1.25 times full load. The analysis is static, so every drop
is a resistance times a current, and each cell's current is its power over
the supply voltage. At 1.25 times full-load power every current, and so
every drop, is 1.25 times its full-load value, and the 2% becomes 1.6% at
full load. The locked limits share it as 1.0% at the top and 0.6% in the
partition, that is 1.25% and 0.75% at 1.25 times full load.

.. list-table:: Worst static drop at full load (sign-off's IR check, typical corner)
   :header-rows: 1
   :widths: 18 10 18 18 12 24

   * - Level
     - Rail
     - Full load
     - 1.25 x full load
     - Share, full load
     - Worst point (um)
   * - ``henan_rx-final-9``
     - ``VDD``
     - 10.041 mV, 0.837%
     - 12.551 mV, 1.046%
     - 1.0%
     - ``clock_balance_81`` (1,993.88, 1,047.51)
   * - ``henan_rx-final-9``
     - ``VSS``
     - 10.349 mV, 0.862%
     - 12.936 mV, 1.078%
     - 1.0%
     - ``clock_balance_81`` (1,993.88, 1,050.54)
   * - ``henan_rx-final-12``
     - ``VDD``
     - 8.94 mV, 0.745%
     - 11.18 mV, 0.931%
     - 1.0%
     - ``port_register_delay_87`` (1,771.16, 1,032.39)
   * - ``henan_rx-final-12``
     - ``VSS``
     - 9.29 mV, 0.774%
     - 11.61 mV, 0.968%
     - 1.0%
     - ``hold11047`` (1,457.00, 1,111.53)
   * - ``ldpc_dec-final-6``
     - ``VDD``
     - 0.707 mV, 0.059%
     - 0.884 mV, 0.074%
     - 0.6%
     - ``clkbuf_3_2_0_u_post_mem.g_bank[1].clk_write`` (385.88, 325.53)
   * - ``ldpc_dec-final-6``
     - ``VSS``
     - 2.672 mV, 0.223%
     - 3.340 mV, 0.278%
     - 0.6%
     - ``u_control.drain_read_word[2]`` (1,327.62, 177.36)

The top's worst points lie in the east half of the spine, midway between
the north and south rows of taps, the place farthest from both. The
partition's coordinates are its own, and ``ldpc_dec-final-7`` gives the
same figures as ``ldpc_dec-final-6``.

Release 1.1 feeds the top where the chip's ring meets the taps, at the die
edge. Release 1.0 was fed at the straps behind the taps. The first build of
release 1.1, ``henan_rx-final-10``, read 1.273% and 1.196% and missed the
share: its cut in the outer strap took the vias of three taps down to their
own feed straps, and the ECO widened the second pair of straps in place of
the edge pair (``runs/closure-5.rst``). With those fixed, the margins' feed
straps widened and TopMetal2 straps of 16 um, ``henan_rx-final-11`` read
0.754% and 0.725%, but only with margins of 45.6 um and a die over the
outline goal. At the frozen outline, with feed straps of 11.38 um in every
column and TopMetal2 straps of 18 um, ``henan_rx-final-12`` reads 0.745%
and 0.774% in its release run, below release 1.0's 0.837% and 0.862%
(``runs/closure-6.rst``, ``runs/closure-7.rst``).

The drops of the two levels add, since the partition's grid is fed from
the top's. We add the worst of each level per rail, which bounds the drop
at any cell of a partition, because its pins see no more than the top's
worst.

.. list-table:: Both levels against 2% at 1.25 times full load
   :header-rows: 1
   :widths: 10 15 15 22 22 16

   * - Rail
     - Top
     - Partition
     - Sum, full load
     - Sum, 1.25 x full load
     - Limit
   * - ``VDD``
     - 8.94 mV
     - 0.707 mV
     - 9.65 mV, 0.804%
     - 12.06 mV, 1.005%
     - 24 mV, 2%
   * - ``VSS``
     - 9.29 mV
     - 2.672 mV
     - 11.96 mV, 0.997%
     - 14.95 mV, 1.246%
     - 24 mV, 2%

The bound is loose. The top's solver takes the partitions' TopMetal1 pins
as wires of its grid and reports one voltage for each partition, which
reads at most 8.03 mV on ``VDD`` (``u_dec2``) and 8.28 mV on ``VSS``
(``u_dec1``) on ``henan_rx-final-12``. With the partition's own worst
added, a cell inside a partition sees about 8.74 mV (0.728%) on ``VDD``
and 10.95 mV (0.913%) on ``VSS`` at full load.

.. figure:: ../runs/henan_rx-ir.png
   :width: 100%

   Static voltage of the top's cells at full load on ``henan_rx-final-12``
   (sign-off's IR check, drawn by ``make ir-map``): ``VDD`` drop at the
   left and ``VSS`` rise at the right, on one mV scale, with the worst pin
   of each rail ringed. Bins that hold no pin of the top's own cells are
   grey, the partitions among them.

Cells by kind
-------------

``make cell-kinds`` counts every instance of a final database by kind,
beside the synthesized netlist of the same build. Logic is every instance
of that netlist, found by its name whatever size or scan flop it became,
together with the lockup latch. Its area grows by about a fifth, mostly
from the scan flops that the floorplan stage swaps in. Every other cell
was added by a stage of the flow: the clock tree (buffers, delay cells and
the clock gates, which synthesis already places), hold buffers, repair
buffers (the port buffers among them), antenna diodes and tie cells. At the
top (``henan_rx-final-12``), 3,525 of the 3,659 tie cells hold a reset pin high, on the flops that
have no reset in the RTL and on the lockup latch. Fill, decap and well-tap
cells are not counted.

.. list-table:: Cells of ``ldpc_dec-final-7`` against its synthesized netlist
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Kind
     - Final
     - Area (um2)
     - Synthesized
     - Area (um2)
   * - logic
     - 9,680
     - 271,325.4
     - 9,684
     - 226,863.5
   * - clock tree
     - 1,625
     - 36,630.9
     - 62
     - 1,912.4
   * - of which clock gates
     - 62
     - 1,912.4
     - 62
     - 1,912.4
   * - hold buffers
     - 1,469
     - 24,008.1
     - 0
     - 0.0
   * - repair buffers
     - 1,917
     - 19,125.6
     - 0
     - 0.0
   * - antenna diodes
     - 354
     - 1,926.9
     - 0
     - 0.0
   * - tie cells
     - 592
     - 4,296.5
     - 2
     - 14.5
   * - standard cells
     - 15,637
     - 357,313.4
     - 9,748
     - 228,790.4
   * - SRAMs
     - 4
     - 716,117.7
     - 4
     - 716,117.7
   * - fill, not counted
     - 13,972
     - 107,739.1
     -
     -

.. list-table:: Cells of ``henan_rx-final-12`` against its synthesized netlist
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Kind
     - Final
     - Area (um2)
     - Synthesized
     - Area (um2)
   * - logic
     - 17,642
     - 475,663.1
     - 17,645
     - 396,442.8
   * - clock tree
     - 2,598
     - 94,755.2
     - 174
     - 5,367.0
   * - of which clock gates
     - 174
     - 5,367.0
     - 174
     - 5,367.0
   * - hold buffers
     - 958
     - 15,680.0
     - 0
     - 0.0
   * - repair buffers
     - 3,081
     - 31,866.3
     - 0
     - 0.0
   * - antenna diodes
     - 937
     - 5,100.3
     - 0
     - 0.0
   * - tie cells
     - 3,659
     - 26,555.6
     - 2
     - 14.5
   * - standard cells
     - 28,875
     - 649,620.5
     - 17,821
     - 401,824.3
   * - macros: four partitions and two sample SRAMs
     - 6
     - 5,223,528.4
     - 6
     - 5,223,528.4
   * - fill, not counted
     - 39,008
     - 332,652.1
     -
     -

With the four copies of the partition, the block holds 91,423 standard
cells (28,875 + 4 x 15,637) and 18 SRAMs. Release 1.0 held 90,412: the
partition gained its 165 port diodes, and the top 130 diodes, 222 hold
buffers and 18 clock tree cells, less 19 repair buffers. The top's
figures are those of the rebuild at the frozen outline; ``henan_rx-final-11``
held 29,014 standard cells, with 960 diodes and 1,108 hold buffers.

Estimates
=========

These figures rest on a model rather than on the layout at every corner, and
are estimates:

* Every power figure, and the currents and drops derived from it, is at the
  typical corner only, with activity from a testbench run without cell
  delays, so glitch power is left out. The SRAMs' share comes from the
  typical view of the kit's SRAM Liberty.
* Each partition counts with the 64.96 mW of its own testbench's busy
  window, not with its activity inside the top, and in the standard-cell
  figures with its own busy and idle runs. The decoder iterates at ten
  iterations in its own testbench and at up to 31 in the top's full load,
  with other LLRs.
* The top's timing and its Liberty views see the partitions through their
  abstract (their Liberty views), so paths inside a partition are timed only
  by the partition's own sign-off and by the flat check. The flat check
  (``make check-flat-timing``) passes in all three modes at both corners,
  with worst setup +0.172 ns (function and BIST modes, slow) and worst hold
  +0.036 ns (every mode, fast) on ``henan_rx-final-12``.
* The top's drop analysis takes the partition's TopMetal1 pins as wires,
  but it does not see the partition's own grid below TopMetal1, so the two
  levels' drops are added rather than solved together.

The SRAM timing itself is no estimate. The kit gives every SRAM that the
block uses a slow, typical and fast view, although its fast views are
characterized at -55 C against the cells' -40 C.
