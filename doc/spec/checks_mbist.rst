Memory BIST on the netlists
===========================

The memory BIST tests all 18 SRAMs at once: the two sample ring SRAMs from
``mbist_ctrl`` directly, and the four SRAMs of each decoder through the
broadcast to their collars. The check ``checks/mbist_netlist`` runs it on the
gate-level netlists of both levels, as a tester would, through the TAP. The
top's netlist is read with each of the four ``ldpc_dec`` copies taken from the
partition's own netlist, so no RTL takes part. The cells are the kit's
Verilog models and the SRAMs are the models in ``tb/models`` that take
write-fault masks.

A run
-----

Every run starts from reset with an idle pool, so every decoder's root clock
gate is closed, and follows the BIST case of the top testbench
(``tests/cases/henan_rx/mbist_*``). The testbench runs these steps:

#. It writes the case's search mask, threshold and decoder settings over APB,
   checks the IDCODE and that the BIST status reads 0, and leaves
   ``MBIST_RUN`` waiting in Pause-IR.
#. It sends samples at the full rate, one every 16 ``clk`` cycles, on the
   carrier of the case's held pilot. It starts the run when that carrier's
   job is queued, so the start meets a search in progress.
#. During the run the sample source keeps offering a sample at every slot.
   It checks that ``s_axis_tready`` falls within 2 us of the start, that
   every decoder's ``clk_en`` is high, and that both interfaces report the
   run as running. It polls ``MBIST_STATUS`` every 1,000 cycles, and a poll
   that still finds the run going must not see any sample taken since the
   start.
#. At the end the TAP status and ``BIST_STATUS`` must both equal the
   expected value.
#. After the run, samples go to the carrier of the case's second pilot. The
   search must count no detection when that pilot's job is queued (count 69)
   and exactly one after 80 samples and another 1,500 cycles. ``JOBS_DROPPED``
   and ``BURSTS_LOST`` must stay 0, and ``IRQ_STATUS`` must hold only the
   BIST-done bit, so nothing of the job that the start cut off comes back.

The testbench also counts every access that each SRAM model takes while its
``BIST_EN`` is high. March C- makes five writes and five reads of each word,
so each SRAM must show exactly five of each on every word of its depth and
none elsewhere. A 512-word SRAM that aliased the upper half of the 1,024-word
March would show ten. A decoder SRAM left without a clock shows none, even
though its fail flag stays 0 and the BIST reports a pass. Any access that an
SRAM model takes next to a ``BIST_EN`` change is an error of the model and
fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Write fault
     - Expected BIST status
   * - ``clean``
     - none
     - 0x000003, pass
   * - ``partition``
     - ``u_dec0.u_post_mem.u_bank2``, word 511, bit 31 set
     - 0x000041, flag 4 alone
   * - ``record``
     - ``u_dec3.u_rec_mem.u_bank``, word 1023, bit 8 cleared
     - 0x080001, flag 17 alone

Fail flag 2 + 4p + k belongs to SRAM k of ``u_dec``\ p, as *Henan-RX ports
and registers* gives it under JTAG TAP. The check finds the 18 SRAMs in the netlists, so a run
fails to start if one is missing or named differently, or if a fault mask
reaches a different SRAM from the one that the run names.

Netlists as Icarus reads them
-----------------------------

The netlists are copied into the work folder and changed as follows before
Icarus reads them:

* A module that the top's netlist defines only as a stub (``ldpc_dec`` as a
  black box) is dropped, and the partition's netlist supplies it.
* Supply pin connections (``VDD``, ``VSS``, the SRAMs' ``VDD!``, ``VSS!`` and
  ``VDDARRAY!``) are removed because the cell models have no supply pins.
* Physical-only cells that the kit's Verilog has no model for, such as a tap
  or end cap, are left out. Fill, decap and antenna cells have models and
  stay. Any other cell without a model stops the check.
* Every flop and latch is wrapped with a 0.1 ns delay on its outputs. With
  the kit's zero-delay models, a flop behind a clock gate would otherwise
  take the value that a flop on an earlier branch of the tree has just
  launched. Annotating each flop from SDF does the same, but in a trial it
  ran more than ten times slower.

The SRAM models start with random contents, as the macros do at power-up, so
the search reads defined data before the BIST has written the ring.

Running it
----------

``make check-mbist-netlist`` reads the final netlists
(``build/henan_rx/final/henan_rx.v`` and ``build/ldpc_dec/final/ldpc_dec.v``),
and ``make check-mbist-netlist-synth`` reads the synthesized ones. The three
runs are compiled once and run two at a time. Each run simulates 14,822
``clk`` cycles (about 145 us), about 10,300 of them in the March. The three
runs took 87 to 121 s of CPU time together on the synthesized netlists, and
195 s on netlists written from the placed top and the partition after clock
tree synthesis.

``make check-mbist-netlist-reject`` runs the ``partition`` case on a top
netlist edited by ``tests/cases/checks/mbist_clk_en_cut.sed``, which ties
every decoder's ``clk_en`` low. This is how the pool behaved before the BIST
run flag joined the dispatcher's enable. The BIST then reports a pass, and
the check must fail because no BIST access reaches the 16 decoder SRAMs.
