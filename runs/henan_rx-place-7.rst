henan_rx-place-7 and -cts-1: three hypothesis lanes, first clock tree
=====================================================================

These runs took the top through placement and its first clock tree after
``LANES`` was set to 3 (commit 28fb2b0). The top's scripts were those of
commit dce4f49, but the working tree then also held uncommitted edits to the
shared scripts (``flow/load.tcl`` among them) that were being made for the
partition's routing. The figures therefore cannot be rebuilt exactly from a
commit, and the README names them as estimates beside the last reproducible
run (``henan_rx-place-6``, two lanes).

The synthesized top grew from 15,285 to 17,991 logic cells with the third
lane. Placement on the partition's views from its placed database:

::

   cells 24598
   cell_area_um2 532880
   utilization_pct 53.9
   wns_ns 2.096
   wns_groute_ns 1.913
   overflow 0

.. table:: Slow corner, 5% derates, 0.29 ns uncertainty

   ================ ============ ============== ============== ================
   Run              Lanes        Setup WNS      Hold WNS       Overflow
   ================ ============ ============== ============== ================
   henan_rx-place-6 2            +0.915 ns      -0.652 ns      0
   henan_rx-place-7 3            +1.913 ns      -0.563 ns      0
   henan_rx-cts-1   3            +1.602 ns      +0.080 ns      (not routed)
   ================ ============ ============== ============== ================

Setup improved with the extra lane because the placement no longer crowds
the spine's west half (55.9% against 53.7% in the east half). The clock
tree stage balanced 477 buffers towards a mean register arrival of 3.25 ns
and repaired hold in function and shift modes (function: slow +0.106 ns,
fast +0.080 ns; shift: setup +0.455 ns at the slow corner). Detailed routing
was started from this database and had not converged when this record was
written (6,043 violations at 80% of the first pass), so routing, GDS and the
top's sign-off run remain open.
