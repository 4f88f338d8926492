ldpc_dec-cts-1 and -groute-1 to -2: the partition's clock tree and global route
==============================================================================

These runs take the partition from its placement (``ldpc_dec-place-6``) to
a global route, with the wire capacitance of the estimates scaled to the
kit's extraction rules (1.35 at the slow corner). All figures are from the
stage summaries and timing reports at commits ``17584c0`` and ``cde8cfd``.

Clock tree
----------

The first clock tree stage ended at -0.620 ns of slow setup. The worst paths
ran through buffers that ``buffer_crossings`` had put on nets crossing the
central SRAM pair after the repair, so no repair saw them. The stage now
repairs timing once more when that late pass adds any buffer:

.. table:: Clock tree stage, slow corner unless marked

   ========================= ============== =============
   Figure                    Before         After
   ========================= ============== =============
   Setup after repair        -0.620 ns      +0.031 ns
   Hold after repair         +0.119 ns      +0.119 ns
   Hold after repair, fast   +0.048 ns      +0.051 ns
   Clock buffers             961            961
   Hold buffers              1,200          1,203
   ========================= ============== =============

The tree builder treats the 62 clock gates as macro sinks and balances the
register tree against them with chains of ``delaybuf`` stages. The reset
synchronizer's two flops, for example, hang behind 40 of them:

::

   1    0.015    0.036    0.147    0.218 ^ delaybuf_268_clk/X (sg13g2_buf_8)
   ...
   1    0.013    0.031    0.106    4.325 ^ delaybuf_307_clk/X (sg13g2_buf_8)

The registers' clock arrives between 3.0 and 5.2 ns, most of them between
4.0 and 5.0 ns, and the view written from the global route gives a mean
latency of 4.17 ns. The root gate ``u_gate_root`` is clocked at 0.6 ns, so
its enable from ``clk_en`` had 9.777 ns required against 9.895 ns of
arrival at half the period outside:

::

   4.883    9.589 v input external delay
   0.223    9.822 v input23/X (sg13g2_buf_4)
   0.074    9.895 v u_gate_root.u_cell/GATE (sg13g2_slgcp_1)
           -0.118   slack (VIOLATED)

No placement of the gate can help, because a gate nearer the clock pin
is clocked earlier still. ``clk_en`` now has 35% of the period outside in
function mode, the other inputs keep half, and the endpoint has +1.138 ns
at the global route. The top drives ``clk_en`` from a dispatcher flop.

Building the tree with ``-no_insertion_delay``, as the top does, would
remove most of the ``delaybuf`` chains and about half of the insertion
delay, but it leaves the gated registers later than the ungated ones by
a gate and its subtree. It was not tried here.

Global route
------------

Run 1 kept 10% of Metal4 back, as at placement. With the clock tree and
the hold buffers in, the first route ended with 12 overflows after 50
extra iterations, all vertical, where column 1 meets the band and in
gcells at the foot of the central strips that a net from the band took
to reach the SRAM pins:

::

   Metal2           85948         51265           59.65%             0 /  1 /  2
   Metal4          108861         38362           35.24%             0 /  1 /  9
   Metal5          159391         33136           20.79%             1 /  0 /  1
   Total           479212        193095           40.29%             1 /  2 / 12

After the repairs the incremental route spent over 15 minutes in its maze
router on that congestion and was stopped. Metal4 was only 35% used, so
run 2 holds none of it back. A trial route of the clock tree database
with that change had no overflow after 12 extra iterations, and one that
also freed a third of the Metal2 reserve gave the same, so Metal2 keeps
its reserve for pin access. The incremental routes now allow congestion,
so that a repair never stalls on it, and the stage still rejects any
overflow at its end.

.. table:: Global route stage, run 2

   ============================== ==================
   Figure                         Value
   ============================== ==================
   Overflow, first and final      0 and 0
   Setup before repair, slow      -0.758 ns
   Setup after repair, slow       -0.005 ns
   Hold after repair, slow/fast   +0.051 / +0.011 ns
   Antenna diodes                 95
   ============================== ==================
