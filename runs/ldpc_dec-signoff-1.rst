ldpc_dec-signoff-1: the partition's first whole sign-off run
=============================================================

``signoff run signoff/ldpc_dec.toml -j 8 --record`` ran on the final
database of ``ldpc_dec-final-1`` (commit ``fec7279``) and took about 24
minutes, most of it in DRC. Its verdict was SIGNOFF FAIL with 27 checks
passed and two failed:

::

   FAIL  electrical   16 of 28 items passed
     capacitance/func/slow_1p08V_125C: 3 pins over; worst
       u_datapath.g_prefetch[3].u_gate_prefetch.u_cell/GCLK 313.1 fF (at most 300),
       u_datapath.g_lane[10].u_cnu.rotated[5]$_DFF_P_/Q 306.4 fF (at most 300)
     fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_crossing_place_61_net/X 16 (at most 8)
   FAIL  slack        55 of 60 items passed
     setup/func/slow_1p08V_125C: -0.11993 ns, bist_en to u_post_mem.g_bank[0].bank_rd_en$_DFF_PN0_/D
     hold/func/slow_1p08V_125C: -0.031101 ns, u_datapath.g_prefetch[4].g_full.slot[4]$_DFF_P_/Q
       to u_datapath.g_prefetch[3].g_full.slot[31]$_DFF_P_/SCD; 3 of 6611 endpoints miss

The same misses appear in shift and mbist, and the fanout one at every
corner. Every other check passed:

.. table:: Passing checks and their main figures

   ============================ ==================================================
   Check                        Figure
   ============================ ==================================================
   drc, lvs, antenna, routing   no marker, every pin on its net (SRAMs as the kit's black boxes)
   ir                           0.348% on VSS, 0.063% on VDD (at most 0.6%)
   power                        64.5 mW on the workload at the typical corner
   bench, gatesim               14 and 22 items, synthesized and final netlists
   coverage                     99.5% of lines, 99.2% of branches
   mutants                      30 of 30, and 19 of 20 in control logic
   equiv, rtl, structure        final netlist equal to the synthesized one and the RTL
   crossings, sdc, constrained  every crossing listed, every endpoint constrained
   clocks, corners, parasitics  propagated clocks, both corners extracted
   ============================ ==================================================

Cause
-----

The flow's stages repair on the kit's nominal OpenRCX extraction, where the
ECO left +0.035 ns of setup and +0.072 ns of hold at the slow corner.
Sign-off extracts with the same rules but with its own via resistances and
a scaling per corner, and that costs up to 0.16 ns of setup on the
``bist_en`` path and about 0.04 ns of hold on the prefetch slots' scan
inputs. The clock gate's output net and the fanout of 16 are in the clock
tree, which the resizer leaves alone, and the nominal extraction put both
nets under their limits.

Next
----

A trial of the ECO stage with a 0.25 ns setup margin, a 0.06 ns hold margin
and a buffer beside every driver over 240 fF or 8 loads repaired 61 hold
endpoints with 58 buffers and the one setup path by resizing, about 130
cells in all. Its detailed route started from about 15,000 markers, the
cells moved by legalization having lost their wires, and stood at 206
after eight iterations. A second trial with a 270 fF threshold added 73
cells (49 hold buffers) and went from 11,688 to 2,485 markers in three
iterations before it was stopped to free the machine. Neither is part of
the flow yet. An ECO that places its cells without moving others would
keep the router's work small. The misses stand in ``tb/pending`` with these figures, and the run
with the partition's misses listed gives SIGNOFF OPEN for slack and
electrical.
