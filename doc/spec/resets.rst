Resets
======

Each clock domain has its own active-low reset: ``rst_n`` for the core
(``clk``, including the four decoders), ``apb_presetn`` for the APB front end
(``apb_pclk``) and ``jtag_trst_n`` for the TAP (``jtag_tck``). A reset asserts
asynchronously and is released through ``rtl/lib/reset_sync`` two rising edges
of its own clock after the pin goes high. The APB front end has a second
synchronizer on ``apb_pclk`` whose input is ``rst_n`` and ``apb_presetn``
together. It clears the front end's response flops the moment either pin
falls, so the APB port learns of a core reset without waiting for the
handshake. The TAP's state machine and instruction register are the one
exception to the synchronized release. They take ``jtag_trst_n`` straight from
the pin, as IEEE 1149.1 has it. With ``test_mode`` at 1 the synchronizers pass
the pins through, so that shifting a chain through their flops cannot reset
the design.

The only signals between the domains are the two register handshakes (APB to
core and TAP to core) and the BIST status read by the TAP. Each handshake is
built so that a reset of either side is seen by the other side before that
other side can act again. That is what lets one domain be reset alone, in the
middle of traffic, without losing or repeating a register access.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Seen at the ports and by the other domains
   * - ``rst_n``
     - every register of the core and the decoders: configuration, counters,
       interrupt status, sample counts and search state, burst slots,
       dispatcher tables, decoder codewords, output packet, BIST controller
       and status, and the APB front end's response flops. The SRAM contents are kept but are never read before they
       are written again.
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` go low at once. A
       packet in progress on ``m_axis`` is cut without ``tlast``. A running
       BIST run stops, and done and running read 0. ``apb_pready`` goes low
       at once. An APB access in progress ends with ``apb_pslverr`` = 1 and
       a new one waits (see below).
       A BIST start from the TAP that the core has not taken yet is dropped.
   * - ``apb_presetn``
     - the APB front end: its state, request and response flops
     - ``apb_pready`` and ``apb_pslverr`` go low. An access in progress ends
       without a response and takes effect in the core once or not at all.
       The registers keep their values.
   * - ``jtag_trst_n``
     - the TAP state machine (to Test-Logic-Reset) and the instruction
       register (to IDCODE), both straight from the pin, and through the
       synchronizer the data registers and the start request
     - A BIST run goes on. A start request that the core has already seen
       can still start a run.

The core registers live only in the ``clk`` domain, so an APB reset never
changes the configuration, and a core reset never leaves part of a register
access behind in the APB front end.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 200 ns, with ``clk``, ``apb_pclk`` and ``jtag_tck`` running
     - The TAP half of the BIST start handshake must see the core's armed
       flag fall while the core is still in reset. It sees it through a
       two-flop synchronizer within three ``jtag_tck`` cycles (150 ns), which
       we round up to four. The APB front end sees the reset at once and
       needs no time of its own.
   * - ``apb_presetn``
     - 40 ns (two ``apb_pclk`` cycles), with ``apb_pclk`` running
     - The request flop clears at once and stays low after the release, so
       the core side withdraws its acknowledge whenever it gets there. The
       front end waits for that before it starts a new access.
   * - ``jtag_trst_n``
     - 100 ns (two ``jtag_tck`` cycles), with ``jtag_tck`` running
     - Same as ``apb_presetn`` for the start request

Every flop a reset clears has an asynchronous reset, so no clock edge is needed
while a reset is asserted. The two edges of the release, and the handshakes
that follow it, need the clocks named above.

In the decoders, every clock gate that clocks a flop with a reset is also open
while the decoder's synchronized reset is held. These are the root gate, the
BIST broadcast gate and the drain's output gate. Their flops then clear on
clock edges as well as by their reset pins, on at least 20 edges of ``clk``
in the 200 ns minimum of ``rst_n``. We need this where the reset pin alone is
not seen, as in a gate-level simulation of the top, in which the decoders
are simulated as RTL and a decoder held in reset from power-up gets no reset
edge. After the release the gates follow their enables again, so an idle
pool stays gated. The top's own clock gates do not open during reset, and
their flops rely on their reset pins alone.

No transfer while in reset
--------------------------

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low while the core is in reset and rises only when the
input FIFO is out of reset. ``m_axis_tvalid`` is low. ``apb_pready`` goes low
the moment ``rst_n`` or ``apb_presetn`` falls, stays low until two rising edges
of ``apb_pclk`` after both are high again, and then until the handshake
between the front end and the core is idle. The TAP sits in Test-Logic-Reset with ``jtag_tdo``
at 0 while ``jtag_trst_n`` is asserted.

The first transfer after a reset ends is handled like any other. After
``rst_n`` the input takes samples as soon as ``s_axis_tready`` rises, and an
APB access that was waiting starts as soon as the front end sees the core
armed, a few ``apb_pclk`` cycles after the core's release. After ``apb_presetn`` an access
starts when the front end sees the acknowledge low and the core armed, two to
three ``apb_pclk`` cycles after the release. After ``jtag_trst_n`` the TAP
follows ``jtag_tms`` from the first rising edge of ``jtag_tck``, because its
state machine and instruction register take the pin directly, as IEEE 1149.1
has it. ``jtag_tms`` must be high while ``jtag_trst_n`` rises.

Register handshake across a reset
---------------------------------

The APB front end holds an access (address, write flag, write data) in flops
without reset and raises ``request``. The core side executes the access once
when it sees the request through a synchronizer, holds the response (read data
and error) in flops without reset and raises ``acknowledge``. The front end
takes the response when it sees the acknowledge, drops the request and
completes the APB access. The core drops the acknowledge when the request has
fallen. Both directions go through ``rtl/lib/sync_bit``. The hold flops have no
reset, so that a reset of one side can never change data that the other side
is taking at that moment.

The core side also has an ``armed`` flag. A core reset clears it, and it is set
again only once the core sees the request low. The front end treats ``armed``
low during an access as an aborted access and starts no new one until
``armed`` is back.

The front end also sees a core reset directly, through its own reset
synchronizer, which clears ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` at once. One flop samples that reset on every ``apb_pclk``
edge, so the state machine works from a single registered copy. At the first
edge at which the flop shows the reset, the access on the bus, if any, is
marked as cut. That is the access whose ``apb_psel`` was high at the first
rising edge of ``apb_pclk`` after ``rst_n`` fell, since ``apb_psel`` only
changes after an edge. If the flop still shows an earlier reset, no access is
cut. The front end starts no request while the flop shows the reset. These
rules give the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - ``rst_n`` during an access (``apb_psel`` high at the first
       ``apb_pclk`` edge after the fall)
     - ``apb_pready`` is low from the fall. The front end drops the request
       and waits. When the core is armed again the access completes with
       ``apb_pslverr`` = 1 and read data 0. It never executes after the
       reset, because the core re-arms only after the request has fallen. If
       the core executed it before the reset, the reset has undone it.
   * - ``rst_n`` while no access is in progress
     - An access that starts later waits with ``apb_pready`` low until the
       core is armed, and then executes normally.
   * - ``rst_n`` after an access completed
     - The access has its normal response. The reset clears what it wrote.
   * - ``apb_presetn`` during an access
     - The request falls at once. The core has executed the access before or
       executes it once on the request it saw, or not at all. The front end
       starts no new access until it sees the acknowledge low. Its
       synchronizer comes out of reset showing the acknowledge high and
       ``armed`` low for exactly this reason.

The TAP start request uses the same request, acknowledge and armed flags, with
the same synchronizer reset values. A start that the core acknowledges while
no run is in progress starts one.

Where the rules come from
-------------------------

A core reset that is shorter than a synchronizer delay could let the core
re-arm, execute a request raised in the meantime, and then have the other side
see the old ``armed`` low and treat that request as failed, although it took
effect. The APB front end avoids it by seeing the reset at once and raising no
request while the reset shows. The TAP relies on the minimum length of
``rst_n`` instead, because it sees ``armed`` low before the core can re-arm.

Clearing ``apb_pready`` asynchronously is what keeps the APB port from
completing an access while the core is in reset. Waiting for ``armed`` to
fall, as the handshake alone would, leaves two or three ``apb_pclk`` cycles
in which an acknowledge from before the reset can still complete the access.
