closure-5: release 1.1, the top's static drop with the taps at the die edge
=============================================================================

Release 1.1's first top, ``henan_rx-final-10``, passed every sign-off check
that finished except the static drop: fed where the chip's ring meets the
taps, it read 1.273% on ``VDD`` and 1.196% on ``VSS`` against the top's
share of 1.0%. Release 1.0 had read 0.84% and 0.86% with its sources on the
straps behind the taps. This pass finds the cause, rebuilds the top from
its floorplan with a stronger feed, and adds a stage that clears the last
two gates that the stricter antenna deck flagged. The partition,
``ldpc_dec-final-7``, is unchanged.

Cause
-----

Two faults in release 1.1's grid, both ours, and neither seen by a check:

- The cut in each edge's outer TopMetal2 strap was placed on a fixed side of
  each column. At the south edge's west margin and channel and the north
  edge's east margin, that side was the one over the outer rail's own
  TopMetal1 feed strap, so the cut took the strap's vias down to its feed
  strap with it, and those taps fed their feed strap only along the edge
  strap. On the final database two ``VDD`` taps and one ``VSS`` tap reached
  TopMetal1 only through the spine's 2.2 um straps, over hundreds of um of
  edge strap.
- The ECO widens the two TopMetal2 straps of each edge to 25 um. It finds
  them as the rows of TopMetal2 that overlap in y, and the new taps, which
  run from the die edge across both straps of an edge, joined each edge's
  pair into one row. The ECO then widened the second pair instead
  (``widened_straps 2``: ``VDD`` 61.36 to 86.36 um and ``VSS`` 2,128.78 to
  2,153.78 um in ``henan_rx-eco-8``), and the edge straps stayed 10 um.

Estimates
---------

To judge fixes before a rebuild, the grid was rebuilt on a placed database
and its drop solved by OpenROAD's ``analyze_power_grid``, with the kit's
layer resistances, sources as sign-off places them (10 um squares 5.5 um
from the die edge) and the edge straps widened as the ECO does. Power came
from OpenSTA with an activity of 0.2 and 65 mW on each partition, 311 mW in
all, so these are estimates for comparison, not sign-off figures. On the
same database as ``henan_rx-final-10`` they read 1.36% and 1.32%, where
sign-off read 1.273% and 1.196%.

.. list-table:: Estimated drop at full load, VDD and VSS (%)
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD
     - VSS
   * - ``henan_rx-final-10`` as built
     - 1.36
     - 1.32
   * - same, edge straps widened
     - 1.23
     - 1.21
   * - each tap over its own feed strap, vias along the inner taps, edge
       straps widened
     - 1.16
     - 1.19
   * - same, TopMetal1 at half its resistance
     - 0.79
     -
   * - same, TopMetal2 at half its resistance
     - 1.00
     -
   * - same, TopVia2 at a tenth of the kit's resistance
     - 1.16
     -
   * - same, sources of 30 um squares
     - 1.14
     -
   * - same, feed straps of the margins at 16 um
     - 1.03
     - 1.05
   * - same, and TopMetal2 straps of 16 um
     - 0.98
     - 0.99
   * - the grid built, on its own placement (margins of 45.6 um, feed straps
       of 15.9 um there, TopMetal2 straps of 16 um)
     - 0.92
     - 0.82

Most of the drop lies in TopMetal1, which carries the current of each tap
north or south (in the estimate, 139 mA of ``VDD`` crossed y = 45 um in
TopMetal1 and 18 mA crossed y = 600 um). The 30 um channel cannot hold wider feed straps, as the plan
foresaw, so the margins were widened from 29.76 to 45.6 um and their feed
straps from 8 to 15.9 um. The die grows from 2,896.32 to 2,928.00 um wide.
The TopMetal2 straps go from 10 to 16 um, about 53% of the die against the
kit's global density window of 25 to 70%.

Changes
-------

- ``flow/top_pdn.tcl``: each rail's tap stands over its own feed strap
  (``VDD`` west of the column's centre, ``VSS`` east), so the cut never
  touches the outer strap's own vias; the inner tap's feed strap is carried
  to the die edge and joined to the tap by vias; the margins' feed straps
  are widened to 4.08 um from the column's edges; a piece of an outer strap
  left beyond a cut with no via is removed.
- ``flow/levels/henan_rx.tcl``: margins of 45.6 um, TopMetal2 straps of
  16 um.
- ``flow/top_eco.tcl``: the edge-strap widening leaves the taps out when it
  finds the straps.
- ``flow/top_antenna.tcl``, a new stage between load repair and finishing
  (below).

Top rebuild
-----------

The floorplan changes with the margins, so the top was rebuilt from its
floorplan by make (``henan_rx-place-14`` to ``henan_rx-final-11``). A first
run with the tap fix alone was stopped after its tree stage, once the
estimates above showed it short of the share.

.. list-table:: Stages of the rebuild (ns; hold at the fast corner)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - Setup
     - Hold
     - Notes
   * - ``henan_rx-place-14``
     - +1.014
     - -0.620
     - +0.945 at global route, no overflow; 53.0% of the core
   * - ``henan_rx-cts-8``
     - +1.075
     - -0.813
     - shift-mode hold repaired to +0.052
   * - ``henan_rx-route-8``
     - +0.767
     - -0.119
     - global route; 0 markers, 0 antenna nets after 2 rounds
   * - ``henan_rx-eco-9``
     - +0.223
     - +0.025
     - two rounds; the four edge straps widened (1 to 26, 31.09 to 56.09,
       2,158.84 to 2,183.84 and 2,188.93 to 2,213.93 um)
   * - ``henan_rx-loads-8``
     - +0.223
     - +0.051
     - nothing over its load or the clock slew bar
   * - ``henan_rx-antenna-2``
     - +0.223
     - +0.051
     - 8 of 192 gates exposed, 1 left (below)
   * - ``henan_rx-final-11``
     - +0.223
     - +0.051
     - 39,576 fill cells; 29,014 standard cells

Antenna stage
-------------

On ``henan_rx-final-10`` the stricter deck flagged two hold cells on
``u_dec1``'s outputs. Their gates took 168 and 115 um of Metal2 from the
partition's pin before their diodes joined, and both diodes joined through
Metal3. The partition's LEF gives the output's driver diffusion on the pin
itself, so OpenROAD's check credited it on the top's Metal2, while in the
flat layout the driver joins the pin only through the partition's upper
metals. The new stage (``flow/top_antenna.tcl``) finds every top gate that a
partition output drives and asks for a diode within 20 um of wire, not
behind the partition's pin. It moves the nearest diode that no other gate
relies on (or adds one) to a free site on the gate pin's Metal2 track and
routes the net again. On ``henan_rx-final-10``'s loads database it cleared
all 19 exposed gates, and the deck then passed the whole top.

On the rebuilt top 8 gates were exposed. After three rounds 7 reach their
diode within 4.2 um of wire (5 of them on Metal2), and ``hold10987`` on
``dec_busy[3]``, which reached the partition's pin before its diode, was
left with 37.6 um of Metal3 to its diode, which the stage's rule counts as
exposed. The first run (``henan_rx-antenna-1``) stopped on it. The rule is a
building margin (20 um is under a quarter of the ratio on the smallest
gate), so the stage now lists such a gate and leaves it to the deck
(``henan_rx-antenna-2``, 1,006 s at 10 threads). Timing did not move
(setup +0.223 ns, hold +0.051 ns).

Partition rebuilt from an empty build folder
--------------------------------------------

A clean checkout of ``4ef2f1d`` with an empty build folder ran
``make ldpc_dec-handoff``. Its final DEF, netlist, LEF and the three
Liberty views are byte for byte those of ``ldpc_dec-final-7``, the SPEF
differs only in its date line, and klayout's layout comparison finds the
GDS identical. The top was not rebuilt from an empty folder.

Sign-off
--------

``signoff run signoff/henan_rx.toml --record -j 14`` from a clean checkout
of ``8353dfb``, on ``henan_rx-final-11`` and ``ldpc_dec-final-7``'s views:
SIGNOFF FAIL, 29 checks passed and one failed::

   PASS  ir           2 of 2 items passed, 1251 s
   PASS  lvs          11 of 11 items passed, 1283 s
   PASS  gatesim      24 of 24 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 3144 s
   PASS  mutants      2 of 2 items passed, 3482 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 6.4858e+06 (at most 6.416e+06)
   SIGNOFF FAIL henan_rx (not signed off): 29 passed; failed: goals

The die-area goal is the outline fixed at RTL freeze, 2,896.32 x
2,215.08 um, which the wider margins break. Nothing in the plan or in this
pass's estimates showed that before the run; the goal stands in the locked
limits (design review R34). The drop is 9.05 mV on ``VDD`` (0.754%) and
8.70 mV on ``VSS`` (0.725%), with 280.6 mW at full load; setup +0.500 ns
and hold +0.078 ns; 5,344 excepted endpoints. The mutants check leaves
the three survivors with written arguments (design review R27 to R29) and
catches mutant 93 with the pool run's new guard case. The figures the run
wrote to ``runs/signoff.csv`` were not committed, since the top is not
signed off, and no ``--release`` run was made.

Project checks on ``henan_rx-final-11`` (with ``ldpc_dec-final-7``):

- ``make check-flat-timing``: FLAT TIMING PASS, worst setup +0.223 ns
  (function, slow), hold +0.036 ns (shift, fast).
- ``make check-skew``: SKEW FAIL, the mean skew from ``u_dec0``'s outputs
  to the top's registers is -0.100 ns at the fast corner, at the bar of
  0.10 ns (-0.077 ns worst at the slow corner); every crossing pair meets
  setup and hold (hold +0.235 ns fast, +0.746 ns slow). Listed in
  ``tb/pending``.
- ``make check-scan-shift``: 28 chains and 17,681 of 17,681 flops at the
  top, 6 chains and 3,057 flops in the partition.
- ``make check-mbist-netlist``: clean, partition and record runs as
  expected on all 18 SRAMs.
- ``make check-xstate``, ``check-gated-flops`` (98.1% of 17,681),
  ``check-region-util`` (channels 29.76 um, partition 1.600:1): pass.
- ``make check-tap-current``: pass, TopMetal2 at most 4.78 of 16 mA/um at
  1.25 x full load (30%). The check needed three changes to read the new
  grid: the pin report now lists the widened feed straps and the neck vias
  after the taps, the northern taps' heights are an odd number of database
  units, and the solver puts some via nodes on the edge of a via's metal.
  Its bad input is still rejected.
- ``make handoff`` and ``make handoff-check``: 22 views read back, 0 with
  warnings.
- ``make check-antenna-strict-top``: ANTENNA STRICT FAIL, 2 gates on one
  net, 853.6 from Metal4 up at ``hold3650``, a delay cell inside ``u_dec1``
  47 um from its pin row, on the partition input ``llr_data[31]``. The
  antenna stage looks at the gates that partition outputs drive, not at
  the partitions' inputs, and the net was not traced further. The
  partition's GDS passes (``ldpc_dec-final-7``). Listed in ``tb/pending``.
- ``make check-power-figures``: POWER FIGURES PASS, idle 7.2% and one
  satellite 29.2% of the 161.22 mW full load.

Before and after
----------------

.. table:: Release 1.0 against release 1.1's last builds (sign-off's figures unless named)

   ===================================== ======================== ========================
   Figure                                Release 1.0              Release 1.1
   ===================================== ======================== ========================
   partition setup, worst                +0.507 ns                +0.494 ns
   partition hold, worst (fast)          +0.051 ns                +0.051 ns
   partition port-register skew          0.499 ns (bound 0.5)     0.498 ns
   partition IR, VDD / VSS               0.059 / 0.223%           0.059 / 0.223%
   partition power, decoder iterating    64.96 mW                 64.96 mW
   partition diodes / standard cells     189 / 15,472             354 / 15,637
   partition stricter antenna check      0 gates                  0 gates
   top setup, worst                      +0.333 ns                +0.500 ns
   top hold, worst (fast)                +0.020 ns                +0.078 ns
   top IR, VDD / VSS, at the die edge    0.84 / 0.86% (at the     0.754 / 0.725%
                                         straps behind the taps)
   top power at full load                280.93 mW                280.6 mW
   top die                               6.416 mm2                6.486 mm2 (goal missed)
   top diodes / standard cells           807 / 28,524             960 / 29,014
   top stricter antenna check            16 gates on 8 nets,      2 gates on 1 net,
                                         worst 847.6              853.6
   skew across the hierarchy, worst      -0.058 / -0.057 ns       -0.077 / -0.100 ns
   (slow / fast, project check)
   ===================================== ======================== ========================

The partition is ``ldpc_dec-final-7`` and the top ``henan_rx-final-11``.
The top's ``apb_pclk`` port-register skew (0.501 ns against 0.6 in release
1.0) is within its bound in the clocks check (27 of 27 items); the figure
itself was not read out of the run's report for this table. The stricter
antenna check's worst ratio rose: the two nets it found on
``henan_rx-final-10`` are gone, and a new one behind a partition input
appeared with the rebuilt routing. ``runs/closure-4.rst`` put the rise of
the first top's drop down to the narrower feed at each tap; that was wrong,
and the causes are the two grid faults above.

At the frozen outline
---------------------

The same estimate on the frozen outline's placement, with the tap fix, the
neck vias and the ECO's widening of the edge straps, reads:

.. list-table:: Estimated drop at the frozen outline, VDD and VSS (%)
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD
     - VSS
   * - TopMetal2 straps of 10 um, feed straps of 8 um
     - 1.16
     - 1.19
   * - TopMetal2 straps of 20 um, feed straps of 8 um
     - 1.09
     - 1.10
   * - TopMetal2 straps of 16 um, feed straps of 10.9 um
     - 1.03
     - 1.03
   * - TopMetal2 straps of 20 um, feed straps of 10.9 um
     - 1.00
     - 1.01

Scaled by sign-off's reading of ``henan_rx-final-10`` against the same
estimate (0.936 on ``VDD``, 0.906 on ``VSS``), the last line would read
about 0.94% and 0.92% in sign-off. A feed strap of 10.9 um leaves 1.2 um
to the partition's outline, inside the TopMetal1 spacing to the
abstract's obstruction (0.63 um beyond the outline), so the widest strap
the routing check allows is nearer 9.8 um; and 20 um straps cover two
thirds of the die, near the kit's 70% density bound. That margin is too
thin to build on without a further change, which is why this pass widened
the margins instead, and why the outline goal then failed.

Not done
--------

- The top is not signed off: its die is over the outline goal (above).
  The next build keeps the fixes of this pass and returns to the frozen
  outline.
- The stricter antenna check misses on the top (one net behind
  ``u_dec1``'s ``llr_data[31]``) and the skew check misses by its bar at
  the fast corner (``tb/pending``).
- The top was not rebuilt from an empty build folder; the partition was.
