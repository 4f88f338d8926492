Floorplan and clocking
======================

The decoder partition ``ldpc_dec`` is hardened on its own and placed four
times at the top. Its four SRAMs stand as vertical strips along the far edge
of the partition, with their pins facing two logic columns, and the
check-node units, rotators and port logic fill the band between the strips
and the port edge. This section derives the partition's outline, strips,
ports, power grid and timing constraints. Every figure is computed by the
flow (``flow/floorplan.tcl``, ``flow/pdn.tcl``) from the synthesized netlist
and the settings in ``flow/levels/ldpc_dec.tcl``, and the examples below are
those of the placement run recorded in ``runs/``.

Partition outline
-----------------

The core is the SRAM area plus the cell area at the target utilization of
56%, as a 1.6:1 rectangle. The cell area is taken after the scan flops are
swapped in, since they are what the final database holds. Height is rounded
up to whole rows (3.78 um). The die is one row taller than the core at the
north and south, because the outer Metal1 rails and their via stacks reach
0.63 um past the core. The width is then widened to
keep the die at 1.6:1 and rounded up to whole sites (0.48 um):
876.96 x 1.6 = 1,403.14 um gives 1,403.52 um.

.. math::

   A_{core} = A_{SRAM} + A_{cells} / 0.56, \qquad
   W = \sqrt{1.6 \, A_{core}}, \qquad H = W / 1.6

.. table:: Outline, from the netlist of the recorded run

   ========================= ======================== ======================================
   Item                      Value                    From
   ========================= ======================== ======================================
   SRAM area                 716,118 um2              3 x 685.49 x 219.77 + 685.49 x 385.37
   Cell area, scan flops in  271,755 um2              9,635 cells
   Core target               1,201,395 um2            716,118 + 271,755 / 0.56
   Core                      1,403.52 x 869.40 um     2,924 sites by 230 rows
   ========================= ======================== ======================================

Utilization is measured as cell area over the core area that the macros
leave. The placed design adds port buffers and repair buffers and reads
58.3% (``ldpc_dec-place-7``, release 1.1). The clock tree and hold repair
will add more, so the placement check accepts 53% to 62% at this stage. Since RTL freeze, ``core_size`` in the
settings fixes this outline.

SRAM strips and columns
-----------------------

Each SRAM has all its pins on one long edge. Turned by 90 degrees it stands
219.77 um wide (385.37 um for the record memory) and 685.49 um tall, flush
with the north edge of the core. Orientation R90 turns the pin edge to the
east and R270 to the west.

.. table:: Strips from west to east (``u_dec0``)

   ================================ ============= ================ =====================
   Instance                         Orientation   Pins face        x (um)
   ================================ ============= ================ =====================
   ``u_post_mem.u_bank0.u_macro``   R90           east, column 1   0 to 219.77
   column 1                                                        219.77 to 398.23
   ``u_post_mem.u_bank1.u_macro``   R270          west, column 1   398.23 to 618.00
   ``u_post_mem.u_bank2.u_macro``   R90           east, column 2   619.91 to 839.68
   column 2                                                        839.68 to 1,018.14
   ``u_rec_mem.u_bank.u_macro``     R270          west, column 2   1,018.14 to 1,403.51
   ================================ ============= ================ =====================

The central pair stands back to back with a gap (``macro_gap``, 1.92 um,
1.91 um on the database grid) between them. Each SRAM's NWell reaches its
outline and its Metal2 comes to 0.03 um of it, so two SRAMs that abut
break the kit's rules NW.b (NWell space, 0.62 um) and M2.b (Metal2 space,
0.21 um). The gap also clears NW.b1 (1.8 um between NWells of different
nets). Sign-off's DRC takes the SRAMs as black boxes and does not judge one
against the other, so ``make check-macro-edges-drc`` runs the kit's decks,
main and extra rules, in windows around every macro outline of both levels,
and ``make check-kit-tables`` runs the kit's NWell and Metal2-to-Metal5
tables over each level's whole GDS, the SRAMs' insides and, at the top,
the four partition copies included.

The two columns share the width that the strips and the gap leave,
(1,403.52 - 1,044.68 - 1.92) / 2 = 178.46 um each. The outer strips have no
pins on their backs, so they stand flush with the west and east edges and
leave no slivers. The band below the strips
is 869.40 - 685.49 = 183.91 um tall.

Every macro has a 10 um halo on all sides, in which no row is left, so the
column rows are 151 um wide and the band rows start 10 um below the strips.
The halo keeps cells off the SRAM pin edge and gives the router room to
reach the pins.

The flops joined straight to an SRAM pin (read data captured at the
macro, write data, addresses and enables) are placed by the flow in the
rows of their pins, just outside the halo, and held there: 350 of them in
the recorded run. Left to the placer, they followed the check-node units,
and their wires to the SRAMs crossed the central pair of strips, which has
no vertical routing and only part of Metal5. The rest of the logic is
placed freely.

.. table:: Cells by region after placement (``make check-region-util`` on ``ldpc_dec-place-7``)

   ============ ============== ============ ==========
   Region       Cells (um2)    Utilization  Rows full
   ============ ============== ============ ==========
   band         163,490        63.3%        66.1%
   column 1     62,170         50.6%        57.1%
   column 2     68,461         55.7%        62.9%
   all          294,121        58.3%        63.2%
   ============ ============== ============ ==========

Ports
-----

All 178 ports sit on the south edge, the edge that faces the spine, grouped
at its east end, nearest the spine's centre. The row starts 40 um from the
south-east corner and runs west at a pitch of 1.92 um (four Metal2 tracks),
so it spans 340 um. The pins are on Metal2, 0.2 x 0.8 um, on the Metal2
tracks.

.. table:: Port order from the south-east corner

   ====== ===============================================================
   Order  Ports
   ====== ===============================================================
   1      ``llr_data[0]`` to ``llr_data[95]``, ``llr_valid``, ``llr_ready``
   2      ``dout_valid``, ``dout_ready``, ``dout_data[31:0]``, ``dout_last``
   3      ``rst_n``, ``clk``, ``clk_en``
   4      ``cfg_max_iter[4:0]``, ``cfg_early_stop``, ``sts_load_free``, ``sts_busy``
   5      ``bist_*`` and ``bist_fail[3:0]``
   6      ``test_mode``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
   ====== ===============================================================

The LLR bus, the widest, is nearest the dispatcher. ``rst_n``, ``clk`` and
``clk_en`` sit together, and the floorplan stage fixes the root clock gate
and the reset synchronizer's two flops in the first row beside the clock
pin (``clock_pin_cells``).

Power grid
----------

Signals use Metal1 to Metal5. The grid has Metal1 rails on every row edge
(0.44 um), TopMetal1 straps and Metal5 straps. The TopMetal1 straps are the
partition's supply pins, and the top joins them from TopMetal2.

.. table:: Straps; VDD and VSS alternate, half a pitch apart

   =========== ========== ========= ========================= =============================
   Layer       Width      Pitch     First VDD centre          Joined to
   =========== ========== ========= ========================= =============================
   TopMetal1   2.2 um     30.24 um  7.56 um                   Metal1 rails, Metal5, SRAM bars
   Metal5      1.6 um     68.04 um  17.01 um                  TopMetal1
   =========== ========== ========= ========================= =============================

A rail is joined to a strap of its own net every 30.24 um. The Metal5 straps
lie midway between a VSS and a VDD rail. The via stacks that join the rails
to TopMetal1 pass through Metal5, and a strap 0.8 um nearer to a rail left
that rail's stacks no room, which pdngen reports as a channel it cannot
repair (PDN-0179). Midway, straps up to 2 um wide were tried and passed.

Turned, each SRAM's Metal4 supply bars (VDD!, VDDARRAY! and VSS!) run east
to west under the TopMetal1 straps. A macro grid over each strip joins every
bar to each strap of its net that crosses it by a stack of vias from Metal4
through Metal5, so a bar of a posterior memory has seven or eight such
joins and one of the record memory twelve or thirteen. No Metal5 strap runs over a strip. The grid
stage fails unless ``check_power_grid`` finds every supply pin connected.

Clocks, modes and constraints
-----------------------------

The constraints are one SDC per level and mode, under ``constraints/``, read
by the flow and by sign-off alike. Every clock has 0.29 ns of setup and
0.05 ns of hold uncertainty, and every cell and net has 5% early and late
derates. Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Port
delays count from the mean clock arrival at the registers once the clock
tree is built.

.. table:: Clocks and case analysis

   ====== ================= ======================================== =====================================
   Mode   Level             Clocks (ns)                              Held ports
   ====== ================= ======================================== =====================================
   func   ``ldpc_dec``      ``clk`` 9.765625                         ``test_mode`` 0, ``scan_en`` 0
   func   ``henan_rx``      ``clk`` 9.765625, ``apb_pclk`` 20,       ``test_mode`` 0, ``scan_en`` 0
                            ``jtag_tck`` 50
   shift  both              ``clk`` 50                               ``test_mode`` 1
   mbist  both              as func                                  as func
   ====== ================= ======================================== =====================================

In shift mode ``scan_en`` is left free, so both shift and capture are timed,
and at the top the APB and TAP flops take ``clk`` through the test clock
muxes. The timer's clock network does not follow case analysis through
those muxes, so each mode also cuts the mux input that its held select
leaves unused (``set_disable_timing`` on ``u_apb_clock_mux.u_cell`` and
``u_tap_clock_mux.u_cell``). Memory BIST runs on ``clk`` at the function
period and times the same paths, the SRAMs' BIST pins included, so the
mbist files read the func files.

.. table:: Port budgets outside the boundary (maximum delay; minimum 0)

   ================================ ================================ ==========================
   Ports                            Budget                           Clock
   ================================ ================================ ==========================
   ``ldpc_dec`` ``clk_en``          35% of the period in func and    ``clk``
                                    mbist, 50% in shift
   ``ldpc_dec``, other ports        50% of the period                ``clk``
   ``s_axis_*``                     4.4 ns                           ``clk``
   ``m_axis_*``                     3.9 ns                           ``clk``
   ``irq``                          50% of the period                ``clk``
   APB3                             10 ns                            ``apb_pclk``
   ``jtag_tms``, ``jtag_tdi``,      40% of the period (20 ns)        ``jtag_tck``
   ``jtag_tdo``
   ``test_mode``, ``scan_en``,      40% of the period (3.9 ns in     ``clk``
   ``scan_in``, ``scan_out``        func, 20 ns in shift)
   every top port in shift mode     40% of the period (20 ns)        ``clk``
   ================================ ================================ ==========================

The partition's ``clk_en`` opens its root clock gate, which stands beside
the clock pin at the root of the tree. At the tree stage that is about
2.1 ns ahead of the registers from whose mean arrival the budgets count
(about 4 ns in release 1.1), so at half the period the enable would have
little time inside the partition. It gets 35% outside instead. The top drives each ``clk_en`` straight from a
dispatcher flop, so the top's side of the path is one flop and a wire to
the partition's pin, which 65% of the period covers easily.

The resets are asynchronous at both levels, since each domain releases its
own through a reset synchronizer. ``rst_n``, ``apb_presetn`` and
``jtag_trst_n`` are bounded by one period of their domain with
``set_max_delay -ignore_clock_latency`` and have no hold check. The
crossings between ``clk`` and ``apb_pclk`` or ``jtag_tck`` pass
synchronizers or a request and acknowledge handshake. Each direction is
bounded by one core period, 9.765625 ns, so that held data is stable before
the synchronized strobe samples it, and has no hold check. No clock groups
or full false paths are used.

Clock tree
----------

The partition's tree is built by the flow's own builder
(``flow/clock_tree.tcl``, called by ``flow/cts.tcl``), not by OpenROAD's
tree builder. In release 1.1 that builder gave each clock gate's registers
an H-tree of binary levels, with a buffer at every level however short the
branch, and then brought every gated tree to the slowest one's latency
with chains of delay buffers: 307 of them, 27 ahead of some gates and 43
ahead of the reset synchronizer, whose two flops sat 750 um from the clock
pin. The registers saw ``clk`` 4.4 ns after the pin at the slow corner,
through up to 26 buffers, and the tree held 1,563 cells besides the 62
gates (``ldpc_dec-cts-3``). Attempts to tune that builder (buffer distance
200 and 300 um, wider clusters, two clustering levels, clustered gates)
left the slowest gated tree between 4.4 and 5.1 ns before any balancing.

Liberty's fanout limit of 8 needs only ceil(log8 N) levels for N sinks.
The builder gives each clock net one buffer beside its driver, and below
it cuts the sinks into at most 8 parts, each part into at most 8 again,
with a buffer at the centre of each part, so that the parts nest and every
branch stays in its region:

- every gate's registers get as many levels as the largest group needs
  (three buffers from gate to register), so that the gated trees come out
  nearly equal by construction;
- the 75 registers on the root gate's own output hang on a buffer that
  stands where a gate would, with the same levels below it;
- the trunk from the root gate reaches the gates and that buffer;
- a net whose sinks lie in both columns puts its parts' buffers at the
  band's top below each column, so that no branch crosses under the
  middle strip and no crossing buffer is needed; a buffer whose part's
  centre falls on an SRAM moves to the nearest free point;
- clock wires take a repeater only past 800 um (``clock_wire_length``),
  which gave the lowest mean at the tree stage (2.76 ns against 2.81 at
  600 um, 2.87 at 1,000 um and 3.79 at 250 um, on the release-1.1
  placement);
- the groups are then padded to the latest one's mean, within 0.08 ns, by
  delay cells between each gate and its tree (``tree_padding``); the reset
  synchronizer's flops, on the ungated clock beside the pin, get their
  padding ahead of them, so that they stay near the mean in shift mode.

The SRAMs' clock pins are then tapped onto the tree 0.3 ns ahead of their
own registers, as before. The tree stage reports each group's gate arrival
and its registers' mean, earliest and latest arrival (``tree.rpt``).

.. list-table:: Tree stage, release 1.1 and this build (slow corner, placement parasitics)
   :header-rows: 1

   * - Figure
     - ``ldpc_dec-cts-3``
     - ``ldpc_dec-cts-4``
   * - mean register arrival
     - 4.384 ns
     - 2.148 ns
   * - earliest and latest register
     - 3.297 and 5.289 ns
     - 1.809 and 2.420 ns
   * - cells on clock nets besides the gates
     - 1,431
     - 734
   * - hold buffers
     - 1,424
     - 1,076
   * - setup and hold after repair
     - -0.611 / +0.050 ns
     - +0.355 / +0.050 ns

Scan
----

``scan_replace`` swaps every flop for ``sg13g2_sdfrbpq_1`` before the grid
is built, and after global placement the flow stitches six chains by
location onto the RTL's ``scan_in[5:0]`` and ``scan_out[5:0]``. The chains of
the recorded run hold 510, 510, 510, 510, 510 and 507 flops. No chain may
end on the first stage of the reset synchronizer: with the synchronizer
beside the clock pin, stitching by location ended chain 0 on it, so the
placement stage swaps such a flop with the one before it in its chain. Clock gates are inferred
in synthesis on ``sg13g2_slgcp_1`` with their test enable on ``scan_en``:
3,055 of 3,057 flops sit behind a gate, 2,980 of them behind a register
group's own gate below the root gate.
