henan_rx-cts-1 to -6: the top's clock tree
===========================================

The clock tree stage (``flow/top_cts.tcl``) runs on the placed top. The
first runs used the partition's views from its placed database, whose
clock is ideal, so the partitions' clock pins had to meet the registers'
mean arrival. Run 6 used the views from the partition's routed database.
All arrivals below are at the slow corner, on the placement estimate.

Run 1 let the tree builder take every clock pin, as it stands. It split
the sinks into a macro tree and a register tree, and it counted the clock
gates among the macros, so the 154 gates went on the macro tree and the
register tree was held back behind ten ``delaybuf`` stages, 1.1 ns of
plain delay:

::

   1    0.037    0.048    0.212    0.402 ^ delaybuf_210_clk/X (sg13g2_buf_16)
   ...
   1    0.036    0.035    0.120    1.477 ^ delaybuf_219_clk/X (sg13g2_buf_16)
   1    0.018    0.029    0.112    1.590 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

From run 2 on, the SRAMs' and partitions' clock pins are taken off the
clock net before the tree is built, the tree is built with
``-no_insertion_delay``, and each macro pin is then fed by a buffer of its
own (a tap) from the tree net that brings it nearest its target. The free
leaves then came 0.5 to 0.8 ns ahead of the registers behind the deeper
clock gates:

::

   arrival (ns)  1.9   2.3   2.4   2.5   2.6   2.7   2.8   2.9   3.0
   registers     271   127   727   505   568   675   290   212  1254

Run 3 delayed each leaf net by a chain of buffers, which took 3,359 buffers
and cost 1.4 ns of setup slack. Run 4 balances the tree from the top down
instead: a net gets a chain at its head for the delay that every register
below it can take, so a branch pays once. That took 394 buffers and put
most registers between 2.8 and 3.1 ns.

The placed runs also showed two electrical faults that earlier placements
had carried. Synthesis ties the reset pin of every flop without a reset to
one tie cell, a net of 3,035 pins with a slew of over 100 ns, which
``repair_design`` leaves alone since the net is constant. Placement now runs
``repair_tie_fanout``, one tie cell per pin. Two gated roots of the tree had
16 branches against Liberty's fanout limit of 8, and the stage splits
such nets by position.

Run 6 read the partition's views from its routed database. Its registers'
mean latency is 3.878 ns at the slow corner (2.479 ns typical, 1.680 ns
fast), more than the whole top tree, so the partitions' pins take the clock
from a trunk of their own, six buffers straight from the clock port, and 19
buffers at the head of the register tree hold the registers back until the
partitions' target lies past the trunk's end.

.. table:: Runs

   ===== ============================== ============ ============= =============== ===========
   Run   Tree                           Mean (ns)    Tap error     Added buffers   Setup WNS
   ===== ============================== ============ ============= =============== ===========
   1     builder alone                  3.093        -0.16..-0.01  10 delay        +0.73 ns
   2     macros tapped, one tree        2.664        -0.61..-0.46  none            +1.22 ns
   3     leaves delayed                 3.100        -0.05..+0.06  3,359           +0.18 ns
   4     branches delayed               2.960        -0.05..+0.06  394             +1.24 ns
   6     final views, trunk, hold-back  5.154        -0.07..+0.16  392 + 6 + 19    +1.47 ns
   ===== ============================== ============ ============= =============== ===========

Run 5 was run 4 on a newer netlist. In run 6 the taps of ``u_dec1`` and
``u_dec3`` hang on the trunk's last net and still come 0.16 ns late; a
longer trunk or a branch nearer those pins would bring them in. Hold was
repaired in function mode (520 buffers) and in shift mode (185 buffers),
where ``scan_en`` also had to reach the TAP's falling-edge ``jtag_tdo``
flop in half a period and missed by 0.72 ns until setup was repaired in that
mode too. The arrivals here are estimates on the placement's parasitics,
and the fast corner was not read for the taps.
