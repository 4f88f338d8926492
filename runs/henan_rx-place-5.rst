henan_rx-place-5 and -6: placement on the partition's own views
===============================================================

From run 5 on, the top reads the partition's abstract written by
``make ldpc_dec-views`` from its placed database: the LEF of the 1,386.72 x
869.40 um outline and one timing view per corner, each written in an OpenROAD run
with only that corner loaded. The views have ideal clocks, since the
partition has no clock tree yet. Run 6 is the same flow on views written
again from the partition's next placement (ldpc_dec-place-5).

The LEF obstructs Metal1 to TopMetal1 from y = -0.63 um to 870.03 um, past
the outline on both long edges, because the partition's outer rails and
supply straps reach past its core edge. The SRAMs were moved 1.26 um off the
partitions, and a row of margin was added on the north and south die edges.

All endpoints were constrained (``check_setup`` was clean) and the global
route had no overflow:

::

   Metal2          237215         69816           29.43%             0 /  0 /  0
   Metal3          242025         89228           36.87%             0 /  0 /  0
   Total          1027825        202135           19.67%             0 /  0 /  0

The worst setup paths at the global route, slow corner, are in the
demodulator's CORDIC and in the sample ring's per-carrier counters:

.. table:: Worst setup paths of run 6 (clk)

   ======== ===== ============================================ ==========================================
   Slack    Depth Startpoint                                   Endpoint
   ======== ===== ============================================ ==========================================
   +0.913   21    ``u_burst_demod.u_engine.state[3]``          ``u_burst_demod.cordic_x[11]``
   +1.220   21    ``u_burst_demod.u_engine.state[3]``          ``u_burst_demod.cordic_y[10]``
   +1.244   20    ``u_burst_demod.u_engine.state[3]``          ``u_burst_demod.cordic_x[9]``
   +1.443   16    ``u_rx_input.read_pointer``                  ``u_sample_ring.count[27]`` and others
   ======== ===== ============================================ ==========================================

Depth counts the cells between the launching and the capturing flop. Paths
across the partition edges had 5 ns or more of slack on the placement
estimate (for example 6.66 ns into ``u_dec3/llr_data[95]``).

.. table:: Runs on the partition's views

   ===== ============================ ========== =============== ================ ==========
   Run   Views                        Overflow   Placement WNS   Global-route WNS Hold WNS
   ===== ============================ ========== =============== ================ ==========
   5     ldpc_dec-place-4             0          +1.087 ns       +0.913 ns        -0.649 ns
   6     ldpc_dec-place-5             0          +1.081 ns       +0.915 ns        -0.652 ns
   ===== ============================ ========== =============== ================ ==========

Hold is read with ideal clocks and is left to the clock tree. Run 6 took
1.3 s for the floorplan, 2.5 s for the grid and 57 s for placement and
global route on 4 threads. The figures rest on the partition's abstract
before its clock tree and routing, so they are estimates. Detailed routing,
the clock tree and the static drop analysis have not been run.
