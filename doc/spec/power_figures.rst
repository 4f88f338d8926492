Power figures
=============

Standard-cell power between satellite passes must stay at or below 15% of
full load, and with one satellite in view and one decoder busy at or below
40%. SRAM power is left out of all three figures. The figures come from the
routed databases with extracted parasitics, at the typical corner, with the
activity of three workloads of the top testbench.

Workloads
---------

Each workload is a run of the top testbench, and each prints the window over
which its power is taken. The number of busy decoders follows from the
workload. In the full-load window every decoder iterates on its own burst,
because the testbench opens the window when the last of the four starts and
closes it when the first packet leaves.

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - Search mask
     - Bursts
     - Busy decoders
     - Window figures
   * - idle
     - ``+test=idle``
     - empty, samples still arriving
     - 0
     - 0
     - ``idle_from_ns``, ``idle_to_ns``
   * - one satellite
     - ``+test=one_satellite``
     - the 16 carriers of one antenna
     - 1
     - 1
     - ``one_satellite_from_ns``, ``one_satellite_to_ns``
   * - full load
     - ``+test=workload``
     - all 64 carriers
     - 4
     - 4
     - ``full_load_from_ns``, ``full_load_to_ns``

Method
------

Each window is measured by sign-off's own power check. Both configurations
take their power window from two entries of ``[vars]``, ``power_test`` (the
testbench run) and ``power_window`` (the prefix of the window figures). The
defaults give the windows that a full sign-off run uses, full load at the top
and the decoder iterating (``busy``) for the partition, since that is what
each copy does at full load and the top counts every copy at its
partition's power. ``make check-power-figures``
runs the check five times with ``--only power``, each into its own folder
under ``build/checks/power_figures``, for example::

    signoff run signoff/henan_rx.toml --only power -D power_test=idle -D power_window=idle \
        --out build/checks/power_figures/henan_rx-idle

At the top, the partitions are hardened blocks, and sign-off counts each copy
with the power of the partition's own run, whatever the window. We therefore
take the top's share from ``power/instances.tsv`` as the sum over the kit's
cells alone, leaving out the SRAMs and the four partitions. The partition's
standard-cell power is taken the same way from two runs of its own testbench
on windows that match the two states a decoder has in the top's windows.

.. list-table::
   :header-rows: 1

   * - State
     - Run
     - Window
   * - idle
     - ``+test=idle``
     - ``idle_from_ns`` to ``idle_to_ns``, 2,992 cycles with ``clk_en`` low
   * - busy
     - ``+test=workload``
     - ``busy_from_ns`` to ``busy_to_ns``, about 5,000 cycles of the third
       codeword's decode, after the next codeword's load has ended

The three figures are then composed as follows, with ``n`` busy decoders
in the window::

    P(window) = P_top(window) + n x P_busy + (4 - n) x P_idle

For example, with 9 mW in the top's cells at full load, 6 mW in a busy
partition and 0.35 mW in an idle one, full load is 9 + 4 x 6 = 33 mW, and the
idle window may then hold at most 4.95 mW, so the top's cells may use at most
4.95 - 1.4 = 3.55 mW with the decoders gated.

The partitions' share of each figure is an estimate, because it comes from
the partition's testbench and not from the top's workload. The decoder
iterates at ten iterations there and at up to 31 in the top's full load, with
other LLRs, so its switching differs somewhat. The script prints this with
every result.

Checks on the composition
-------------------------

The script reads every run's ``report.json`` and ``power/instances.tsv`` and
stops with an error when the power check did not pass, when a file or figure
is missing, when an instance is neither a kit cell nor a macro of the design,
or when the instances do not add up to ``power_mw`` within 1%. It also reads
the activity that each run simulated (``activity/activity.tcl``) and takes
a decoder's state from the duty of its ``clk_en`` and ``sts_busy`` in the
window. Both must be high (busy) or low (idle) for at least 99% of the window,
and the count of busy decoders must be the one in the table above, so a
window that catches a decoder starting or finishing is an error and not a
figure.

The verdict is ``POWER FIGURES PASS``, ``POWER FIGURES FAIL`` (exit 1) when a
ratio is over its bar, or ``POWER FIGURES ERROR`` (exit 2) when a figure
cannot be made. ``make check-power-figures-reject`` feeds the script a set of
saved figures made by hand (``tests/cases/checks/power_figures_idle_over.json``),
whose idle window is 17.6% of full load, and passes only when the script
reports that miss. It needs no layout.

IR drop at 1.25 times full load
-------------------------------

The static drop limit of 2% per rail holds at 1.25 times full-load power.
Drop is linear in current, so this is 1.6% at full-load power, which the
locked limits split as 1.0% for the top and 0.6% inside a partition. Sign-off's
``ir`` check at each level therefore already covers the factor of 1.25, and
no figure of our own is needed. The partition's drop is taken over its
``busy`` window, and the top counts each copy at that power, so both levels
see the full-load case in which every decoder iterates. The sum of the two
levels' worst drops at 1.25 times full load is recorded in runs/ir-1.rst.
