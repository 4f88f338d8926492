closure-6: release 1.1, the top at the outline fixed at RTL freeze
==================================================================

``henan_rx-final-11`` met the top's share of the static drop (0.754% on
``VDD``, 0.725% on ``VSS``), but only with west and east margins of 45.6 um,
which made the die 2,928.00 um wide against the 2,896.32 um fixed at RTL
freeze, and sign-off's goals check failed it. This pass returns the top to
the frozen outline, keeps closure-5's grid fixes, and finds the rest of the
drop margin in the feed straps' width. It also extends the top's antenna
stage to the partitions' input pins. The partition, ``ldpc_dec-final-7``, is
unchanged.

Where the drop lies
-------------------

In sign-off's voltage file of ``henan_rx-final-11`` every instance of the
top lay between 7.6 and 9.05 mV below ``VDD``, so most of the drop is
common to the whole die and is taken between the taps and the first few
hundred um of grid. Its current file shows the path. Of the 116 mA of
``VDD`` that crossed y = 45 um in TopMetal1, the three feed straps carried
55 mA (22.4, 15.1 and 17.2 mA, west to east) and the partitions' own
TopMetal1 straps the rest, most of it in the straps nearest a feed strap.
The solver takes the partitions' pins as wires, so the vertical current
shares the feed straps with the partitions' straps. (The specification's
note that the analysis gives each partition one node was wrong, and is
corrected.)

Estimates
---------

Closure-5's estimates took their power from OpenSTA at an activity of 0.2,
which gave the top's own cells about 50 mW against the 20.6 mW that
sign-off's workload gives them, so they overstated the spine's drop. Here
the estimate reads the instance powers of sign-off's run on
``henan_rx-final-11`` (269 of its 281 mW match an instance by name on a
placed database), and the grid is otherwise solved as sign-off solves it
(kit resistances, sources at the taps, the ECO's wider edge straps). On
``henan_rx-final-11``'s own placement it puts the partitions within 0.2 mV
of sign-off's figures and the worst spine cells about 0.5 mV (``VDD``) and
1.6 mV (``VSS``) lower than sign-off, so it is pessimistic in the spine.

.. list-table:: Estimated drop below the supply, mV (OpenROAD, sign-off's instance powers)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid and placement
     - partitions, ``VDD``
     - partitions, ``VSS``
     - spine, worst 1%, ``VDD`` / ``VSS``
   * - ``henan_rx-final-11``'s (margins of 45.6 um, feed straps of 15.9 um
       in the margins and 8 um in the channel, TopMetal2 of 16 um)
     - 7.5 to 7.9
     - 7.4 to 7.7
     - 9.6 / 9.0
   * - frozen outline, feed straps of 11.38 um everywhere, TopMetal2 of
       20 um (on an earlier placement)
     - 7.6 to 8.3
     - 8.0 to 8.6
     - 11.0 / 11.4
   * - as built here (``henan_rx-place-15``: feed straps of 11.38 um,
       TopMetal2 of 18 um)
     - 7.6 to 7.9
     - 7.8 to 8.3
     - 9.6 / 10.0

In the same estimate with OpenSTA's powers, halving TopMetal1's resistance
lowered the worst node by a third, halving TopMetal2's by a tenth, and a
tenth of either via's resistance changed nothing, so the width of
TopMetal1 is what counts. Feed straps of about twice the width in the
margins alone (a stack of the lower metals under them) would have gained
0.6 to 1 mV more. The channels could not take such a stack, since they
carry the APB and JTAG wires on Metal2 and Metal4, and the margins' gain
was not needed.

Changes
-------

- ``flow/levels/henan_rx.tcl``: margins of 29.76 um again; feed straps
  widened to 2 um from each other and 2.5 um from the column's edges
  (11.38 um in the margins and the channel alike, 1.87 um from the
  partition's obstruction against TopMetal1's 1.64 um spacing); TopMetal2
  straps of 18 um (60% of the die against the kit's 70% bound).
- ``flow/top_pdn.tcl``: each feed strap is widened towards its neighbour as
  well as outwards. The pdngen strap under each tap keeps its place, so the
  taps and the vias under the inner taps are as in closure-5.
- ``signoff/henan_rx.toml``: the sources follow the taps.
- ``flow/top_antenna.tcl``: every partition input pin gets the same 20 um
  stub rule as the gates that partition outputs drive.
- ``flow/top_eco.tcl`` and ``flow/top_eco_shift.tcl``: antenna repair
  reroutes with the congestion that the round's global route allows
  (below).

The shift round and the channel's mouth
---------------------------------------

The first build of this pass stopped short in its ECO stage. The first
function-mode round ended with fast hold at -0.013 ns, and the shift round
that follows it found 163 endpoints under hold at the fast corner (-0.341
ns at ``u_apb_regs.reg_addr[8]``'s scan enable). Its 37 hold buffers split
24 of the APB port nets (``apb_pwdata`` and ``apb_paddr`` bits), whose new
wires must run up the southern channel. Their incremental global route
overflowed by 21 at the channel's two mouths (``apb_pwdata[13]`` at
1,418 to 1,433 um, 871 to 886 um, capacity 0, for example), and detailed
routing then cleared every marker. The antenna repair that followed
reroutes its five nets without the global route's allowance, which marks
the guides congested, and the detailed router refused them::

    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0015] Inserted 5 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The stage's rule then kept the function-mode round and left the loop, so
shift hold went unrepaired. The ECO scripts now pass the same allowance to
``repair_antennas``, and the stage was run again from the route database.

Static drop at the frozen outline
---------------------------------

Sign-off's ``ir`` check was run alone on a copy of the ECO's first
function-mode round (``henan_rx-eco-10``, round 1, with the new hold
buffers joined to the supplies by ``global_connect``, which the finishing
stage does in the flow), through a copy of the sign-off configuration that
names that database. The grid is complete at that point: the taps, the feed
straps and the ECO's 25 um edge straps are all in place, and later stages
add only cells. It passed:

.. list-table:: Static drop at full load (% of 1.2 V; top's share 1.0%)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Database
     - ``VDD``
     - ``VSS``
     - power, worst node
   * - ``henan_rx-final-10`` (frozen outline, grid faults)
     - 1.273
     - 1.196
     -
   * - ``henan_rx-final-11`` (margins of 45.6 um)
     - 0.754
     - 0.725
     - 280.6 mW
   * - ``henan_rx-eco-10`` round 1 (frozen outline, this pass)
     - 0.741 (8.89 mV)
     - 0.771 (9.25 mV)
     - 280 mW; ``clock_balance_19`` (2,081, 1,077) and ``hold11047``
       (1,457, 1,112)

The estimate above had put ``VDD`` at about ``henan_rx-final-11``'s figure
and ``VSS`` about 0.9 mV worse; sign-off reads 0.2 mV better and 0.55 mV
worse. This is a probe, not a sign-off figure: the final database has not
yet been judged.

Antenna stage
-------------

The stage now holds every partition input pin to the same 20 um stub rule
as the gates that partition outputs drive, checks a net's other partition
pins again once the net is rerouted, and frees a site by moving a tie cell
where no site is free near a pin. On ``henan_rx-final-11`` the stricter deck
had flagged ``hold3650`` inside ``u_dec1`` at 853.6 from Metal4 up: the
top's net ``llr_data[31]`` (shared by the pins of ``u_dec1``, ``u_dec2`` and
``u_dec3``) ran 2.1 um of Metal2 and then Metal3 from ``u_dec1``'s pin into
about 410 um of Metal4, and both the top's diode beside the pin and the
partition's own port diode joined it only through Metal5.

The stage was tried on ``henan_rx-final-11``'s load repair database, then
finished, streamed and checked with the stricter deck:

.. list-table:: Antenna stage on henan_rx-final-11's load repair database
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - stage as built
     - pins alone (``c28f7bf``)
     - pins and shared nets (``bbe2182``)
   * - pins and gates over the stage's rule, before / after
     - 8 / 1 (gates only)
     - 59 / 33
     - 59 / 19
   * - diodes moved / added, tie cells moved
     - 8 / 0
     - 28 / 8
     - 59 / 8, 29
   * - slow setup, fast hold (ns)
     - 0.223 / 0.051
     - 0.221 / 0.048
     - 0.220 / 0.051
   * - stricter deck
     - 1 net, 853.6
     - 2 gates, 204.2 (``hold3650`` in ``u_dec3``)
     - passes
   * - stage time
     - 1,006 s (10 threads)
     - 2,473 s (4 threads)
     - 3,787 s (4 threads)

With ``c28f7bf`` alone, rerouting ``llr_data[31]`` for ``u_dec1`` moved
``u_dec3``'s join to its diode up to Metal5, which is why a net's pins are
now repaired together. The 19 pins still over the stage's rule pass the
deck and are listed in the stage's report.
