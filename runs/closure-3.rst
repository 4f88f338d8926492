closure-3: the top rebuilt, henan_rx-final-9, and the release runs
==================================================================

``henan_rx-final-8`` (``runs/closure-2.rst``) failed sign-off on one
crossings item, and the project's skew check missed at the fast corner.
This pass rebuilds the top from placement with three changes and signs
both levels off for release 1.0:

- placement keeps each reset synchronizer's two stages together in their
  scan chain (``dfaee78``, ``8766783``);
- the tree holds the top's registers back behind the partitions' trunk
  with a chain of delay cells in place of clock buffers (``67207df``);
- the ECO buffers a register clock pin whose slew comes near sign-off's
  bar (``b541b2b``).

The partition is unchanged, and its ``ldpc_dec-final-6`` stands.

Runs
----

All stages ran by make in a clean clone of the repository with ``build/``
on the cache of the earlier pass. Make compared each stage's inputs by
content: the top's synthesis, floorplan and grid were kept, and placement
ran at ``028f495``. The first tree (``henan_rx-cts-6s``) was built there
too, and its routing was stopped once the tree change was ready. The tree
and routing then ran at ``67207df``. The ECO started on that routing and
was stopped after two minutes for the clock slew step, and the ECO, final
database and GDS ran at ``b541b2b``. The later commits up to ``7d620c4``
add report generators and documents and change no stage's input. Sign-off
ran as ``make signoff-henan_rx SIGNOFF_ARGS=--record`` (signoff 1.6d, -j
10), then ``signoff run --release`` on each level (below).

.. table:: Stage times of the top (wall clock, 10 threads)

   ============ =========================================
   Stage        Time
   ============ =========================================
   placement    2 min (synthesis to grid kept)
   clock tree   6 min, both hold sessions included
   routing      37 min, one antenna round
   ECO          68 min, two rounds, each with a shift session
   final, GDS   2 min
   sign-off     55 min (-j 10)
   ============ =========================================

Placement and tree
------------------

Placement gave the figures of ``henan_rx-place-11`` again (setup +1.977 ns,
no overflow), and the new stitching step moved the second stages of
``u_core_reset``, ``u_tap_reset``, ``u_apb_reset`` and ``u_apb_core_reset``
next to their first stages.

The tree now holds the registers back with 16 ``sg13g2_dlygate4sd1_1``
cells and one ``sg13g2_buf_8`` (3.34 ns at the tree's estimates), in place
of 31 ``sg13g2_buf_8``. It was first tried on the placed database in a
folder of its own (``henan_rx-cts-6t``), with the same result as the
stage gave after::

   registers' mean arrival 6.601 ns, partition latency 4.419 ns and lead 0.600 ns (slow)
   partition trunk of 6 buffers, its end at 1.206 ns; 17 cells hold the registers back by 3.340 ns

The old chain delivered less than the hold-back that it was counted for,
so the registers' mean moved from 6.220 to 6.601 ns at the tree's
estimates, and the four partition pins now come 0.19 ns ahead of their
target each (they were between 0.18 ns ahead and 0.21 ns behind). A probe
on the tree database, with both corners loaded, put the remaining fast-corner
offset between the partitions' registers and the top's, once the slow
corner is lined up, at -0.085 ns, against -0.19 to -0.25 ns with the old
chain.

Routing and ECO
---------------

Routing had no overflow (setup +1.088 ns, hold -0.184 ns at global route)
and one antenna round. The ECO ran two rounds:

.. table:: Top ECO rounds (flow extraction)

   ============================ ============== ============== ============== ==============
   Figure                       round 1        round 1 shift  round 2        round 2 shift
   ============================ ============== ============== ============== ==============
   setup, slow, before          +0.375 ns      +2.036 ns      +0.470 ns      +1.362 ns
   hold, fast, before           -0.002 ns      -0.080 ns      +0.023 ns      -0.001 ns
   setup, slow, after           +0.488 ns      +1.363 ns      +0.312 ns      +1.366 ns
   hold, slow, after            +0.085 ns      +0.178 ns      +0.153 ns      +0.216 ns
   hold, fast, after            -0.020 ns      -0.001 ns      +0.013 ns      +0.017 ns
   new or resized cells         1,030          46             17             6
   misses                       1              1              0              0
   ============================ ============== ============== ============== ==============

Round 1 delayed the four partition pins onto 2.004 to 2.008 ns with eight
buffers each (target 2.032 ns, the top's mean 6.452 ns less the
partition's 4.419 ns), and the registers facing a partition onto their
ports' latencies. The new clock slew step buffered the two flops beside
sample SRAM 0 (0.178 ns at the slow corner) in round 1, and in round 2 a
net of four port registers that round 1's delay chain had left at
0.156 ns::

   clock_slew_buffers 1
     clknet_2_2_0__11737_                      2 pins up to 0.178 ns, clock_slew_buffer_0

Sign-off of the top
-------------------

The whole run (``make signoff-henan_rx SIGNOFF_ARGS=--record``, 55 min at
-j 10) passed every check::

   PASS  crossings    16 of 16 items passed
   PASS  clocks       27 of 27 items passed
   PASS  slack        60 of 60 items passed
   SIGNOFF PASS henan_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Top before and after

   =============================== ==================== ====================
   Figure                          henan_rx-final-8     henan_rx-final-9
   =============================== ==================== ====================
   verdict                         FAIL (crossings)     PASS
   crossings                       15 of 16             16 of 16
   setup, all modes                +0.413 ns            +0.333 ns
   hold, all modes                 +0.036 ns            +0.020 ns
   clk insertion, slow / fast      5.929 / 2.604 ns     6.486 / 2.712 ns
   port-register skew, clk, slow   0.188 ns             0.182 ns
   port-register skew, apb_pclk    0.496 ns             0.501 ns (bound 0.6)
   clock pin slew, typical         149.5 ps             98.9 ps
   power, full load                281.0 mW             280.9 mW
   IR drop, VDD / VSS              0.84% / 0.86%        0.84% / 0.86%
   standard cells                  28,498               28,524
   =============================== ==================== ====================

The crossings item that failed on ``henan_rx-final-8`` passes: each reset
synchronizer's second stage now follows its first in its chain. Setup is
0.08 ns and hold 0.016 ns lower than on ``henan_rx-final-8``, and both
pass in every mode and corner. The worst
clock pin slew is now 98.9 ps at ``u_sample_ring.write_carrier[5]``. The
two flops that stood at 149.5 ps are behind ``clock_slew_buffer_0``.

Skew and flat timing
--------------------

``make check-skew`` passes at both corners, and the top's registers and
the partitions' now keep together at the fast corner too::

   SKEW PASS: slow mean skew up to -0.058 ns, crossing setup +2.559 hold +0.531 ns;
   fast mean skew up to -0.057 ns, crossing setup +6.787 hold +0.201 ns (bound +-0.10 ns)

.. table:: Mean clock arrival (ns) and mean skew, from ``make check-skew``

   =============================== ==================== ====================
   Figure                          henan_rx-final-8     henan_rx-final-9
   =============================== ==================== ====================
   top registers, slow / fast      5.926 / 2.602        6.484 / 2.711
   partitions, slow                5.920 to 5.967       6.489 to 6.509
   partitions, fast                2.461 to 2.484       2.710 to 2.716
   SRAM clock pins, slow / fast    6.006 / 2.533        6.568 / 2.767
   mean skew at inputs, slow       -0.045 to -0.091     -0.032 to -0.058
   mean skew at outputs, slow      -0.013 to -0.061     -0.023 to -0.040
   mean skew at inputs, fast       -0.121 to -0.136     +0.011 to +0.019
   mean skew at outputs, fast      +0.064 to +0.088     -0.053 to -0.057
   crossing setup / hold           +2.344 / +0.084      +2.559 / +0.201
   =============================== ==================== ====================

The registers' slow-to-fast ratio went from 2.28 to 2.39 at the top
(6.484 / 2.711 ns), against 2.40 in the partitions. Insertion grew by
0.56 ns at the slow corner, since the new chain holds back what it is
counted for. ``make check-flat-timing`` passes in all six sessions::

   FLAT TIMING PASS: worst setup +0.216 ns (func slow), hold +0.027 ns (func fast), 6 sessions with 5% OCV

Across the boundaries, setup is +2.559 ns and hold +0.531 / +0.201 ns
(slow / fast). Hold in shift mode at the fast corner is +0.036 ns.

Own checks
----------

All on this build, from the clean checkout, as ``make checks`` and
``make checks-reject`` run them:

- ``make check-scan-shift``: 6 chains and 3,057 flops in the partition, 28
  chains and 17,681 flops at the top.
- ``make check-mbist-netlist`` on both final netlists: clean, partition and
  record runs as expected on all 18 SRAMs (44,466 clk cycles).
- ``make check-power-figures`` (the partition's two windows kept from
  ``runs/closure-2.rst``, its database unchanged): idle 7.5% and one
  satellite 29.3% of the 161.54 mW full load (standard cells, typical
  corner; each partition counts as idle or busy by its own runs, so their
  share is an estimate).
- ``make check-xstate``, ``check-gated-flops`` (98.1% of 17,681 flops) and
  ``check-region-util`` (partition 1.600:1, channels 29.76 um) pass.
- ``make check-flat-timing`` and ``make check-skew`` pass, as above.
- ``make checks-reject``: every check fails on its bad input.

.. table:: Power figures (``make check-power-figures``)

   ============== =========== ============ ====== =========== ======== =====
   Window         top cells   partitions   busy   total       of full  bar
   ============== =========== ============ ====== =========== ======== =====
   idle           10.041 mW   2.030 mW     0      12.071 mW   7.5%     15%
   one satellite  10.747 mW   36.665 mW    1      47.412 mW   29.3%    40%
   full load      20.971 mW   140.571 mW   4      161.542 mW  100.0%
   ============== =========== ============ ====== =========== ======== =====

Stricter antenna check
----------------------

Sign-off's antenna check and the kit's DRC deck pass the layout, but the
kit's antenna deck credits a diode that only a higher metal joins. We ran
a stricter copy of that deck (the diode credited only where it joins the
net on the layer being judged) over the top's GDS, about 25 minutes each,
first by hand on ``henan_rx-final-8`` and ``henan_rx-final-9`` and then as
``make check-antenna-strict`` (``checks/antenna_strict``), which makes the
copy from the kit's deck at run time and judges both levels' GDS:

.. table:: Nets over the antenna ratio of 200 in the stricter deck

   =============================== ==================== ====================
   Figure                          henan_rx-final-8     henan_rx-final-9
   =============================== ==================== ====================
   nets over 200                   1                    8
   worst ratio                     218.5 (in u_dec3)    847.6 (in u_dec1)
   over 220                        0                    5
   =============================== ==================== ====================

On ``henan_rx-final-9`` five of the nets end at gates inside ``u_dec1``
and ``u_dec3``, 20 to 55 um from the partitions' ``llr_data`` input pins
(ratios 847.6, 597.3, 335.5, 244.3 and 211.6). Those nets carry a diode
beside each partition pin (``partition_diode_*``), which joins them through
the top's route above the pin, so the stricter deck does not count it for
the gates inside. Two more are the inputs of the ECO's hold cells
``hold10808`` and ``hold10385`` on the partition outputs (239.5 and 202.9),
and one is ``status_done`` in the spine (201.1). A diode inside the
partition beside each input's first gate, and one beside each new gate that
a partition drives, would cover them. Neither is built, and the item stays
open in ``tb/pending``. The check fails on a report with one gate at a
ratio of 250 (``make check-antenna-strict-reject``).

``make check-antenna-strict`` on this build (both levels side by side, 25
minutes for the top)::

   ANTENNA STRICT PASS: ldpc_dec: 0 gates over the kit's antenna ratios, worst ratio 0.0
   ANTENNA STRICT FAIL: henan_rx: 16 gates over the kit's antenna ratios, worst ratio 847.6

The top's 16 gates are the two gates of each of the 8 nets above.

Release runs
------------

``signoff run signoff/NAME.toml --release`` applies the release bars, and
fails on any open item of sign-off's own. Both ran with the locked limits
compared (``lock``), each with its own ``--out`` under
``build/release/``.

- ``ldpc_dec`` on ``ldpc_dec-final-6``, from the checkout at ``67207df``
  (no partition input changed since ``6ad66f9``), -j 4, 12 min::

     SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``henan_rx`` on ``henan_rx-final-9``, from the clean checkout at
  ``7f02534`` (the closing run's figures recorded), -j 10, 55 min::

     PASS  record       24 of 24 items passed
     SIGNOFF PASS henan_rx: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 is these two layouts: ``ldpc_dec-final-6``, built at
``6ad66f9``, and ``henan_rx-final-9``, built at ``b541b2b``. No stage's
input has changed since, so these runs serve as the release run.

Hand-off views
--------------

``make handoff handoff-check`` on ``ldpc_dec-final-6`` and
``henan_rx-final-9`` wrote both levels' views and read each back::

   HANDOFF CHECK PASS: 22 views of ldpc_dec henan_rx read back, 0 with warnings
