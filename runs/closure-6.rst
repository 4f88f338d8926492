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
   * - ``henan_rx-final-12``
     - 0.745 (8.94 mV)
     - 0.774 (9.29 mV)
     - ``port_register_delay_87`` (1,771, 1,032) and ``hold11047``

The estimate above had put ``VDD`` at about ``henan_rx-final-11``'s figure
and ``VSS`` about 0.9 mV worse; sign-off reads 0.2 mV better and 0.55 mV
worse. Sign-off's placement, ir and goals checks were then run alone on
``henan_rx-final-12`` from this checkout: the drop passes as in the table,
and the die of 6.4156 mm2 meets the outline goal, so the goal's row left
``tb/pending``. These are not a sign-off verdict, since the other checks
have not run on this database.

Top rebuild
-----------

The floorplan changes with the margins, so the top was rebuilt from its
floorplan by make. The first attempt (``370e535``) stopped in effect at its
ECO stage, as described above. The second (``03fc9c5`` for the ECO stage,
``bbe2182`` from the antenna stage on) reran the ECO from the route
database.

.. list-table:: Stages of the rebuild (ns, the flow's extraction; hold at the fast corner)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - Setup
     - Hold
     - Notes
   * - ``henan_rx-place-15``
     - +1.860
     - -0.642
     - +1.278 at global route, no overflow; 53.8% of the core
   * - ``henan_rx-cts-9``
     - +1.090
     - -0.777
     - function-mode hold repaired to +0.074 at the fast corner
   * - ``henan_rx-route-9``
     - +0.655
     - -0.166
     - global route; 0 markers, 0 antenna nets after 2 rounds
   * - ``henan_rx-eco-10``
     - +0.155
     - -0.013
     - round 1 only; the four edge straps widened (1 to 26, 31.07 to
       56.07, 2,159.04 to 2,184.04 and 2,189.11 to 2,214.11 um); shift
       round refused (DRT-0352)
   * - ``henan_rx-eco-11``
     - +0.171
     - -0.009
     - three rounds; shift mode ended at +0.619 / +0.052 ns with no miss
   * - ``henan_rx-loads-9``
     - +0.171
     - +0.052
     - four clock slew buffers in the first pass (fast hold -0.042 ns),
       repaired in the second
   * - ``henan_rx-antenna-3``
     - +0.172
     - +0.052
     - 74 pins and gates exposed before, 8 after (below); 2,427 s
   * - ``henan_rx-final-12``
     - +0.172
     - +0.052
     - 39,008 fill cells; 2,896.32 x 2,215.08 um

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

On the rebuild (``henan_rx-antenna-3``) the stage found 74 of the 712
partition pins and partition-fed gates over its rule (62 of them input
pins), moved 78 diodes, added 3 and moved 29 tie cells, in 2 rounds and 4
route passes, and left 8 pins over its rule, all listed for the deck:
``u_dec1``'s ``bist_men``, ``cfg_early_stop``, ``cfg_max_iter[4]`` and
``llr_data[30]``, ``[32]`` and ``[33]``, ``u_dec2/llr_data[0]`` and
``u_dec3/llr_data[39]``. Timing was unchanged (+0.172 / +0.052 ns), with no
marker and no antenna net.

With ``c28f7bf`` alone, rerouting ``llr_data[31]`` for ``u_dec1`` moved
``u_dec3``'s join to its diode up to Metal5, which is why a net's pins are
now repaired together. The 19 pins still over the stage's rule pass the
deck and are listed in the stage's report.

Not done
--------

- No whole sign-off run has judged the rebuilt top yet. It needs a run
  with ``--record`` from a clean checkout, then ``--release``, and the
  project's checks (flat timing, skew, scan shift, MBIST, power figures,
  tap current, the stricter antenna deck, hand-off and its read-back).
- The first drop figures above come from sign-off's ``ir`` check alone on
  the ECO database of the first attempt, through a copy of the
  configuration; ``henan_rx-final-12``'s own come from the check run alone
  on the final database.
- The antenna stage's trial on ``henan_rx-final-11``'s database passed the
  stricter deck, but the rebuilt top's GDS has not been checked with it.
- The skew check's miss on ``henan_rx-final-11`` (``u_dec0``'s outputs at
  -0.100 ns, fast) was not worked on; the ECO still aims the top's
  registers that face a partition output 0.055 ns ahead of their target at
  the slow corner.
