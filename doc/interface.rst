HERAT-HAE interface
===================

HERAT-HAE takes the downconverter's sample stream, captures each triggered hop, aligns it against a running
template and adds it into a complex average of 2,048 samples. The average leaves on a valid/ready stream. A host
programs and starts each run over APB. This document gives everything that is seen at the ports and registers.
The arithmetic that produces the record is in the plan, section Datapath arithmetic.

Ports
-----

All ports except the APB group and the test group are synchronous to ``core_clk``. Inputs are sampled on the
rising edge, and outputs change after it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     -
     - core reset, active low, asynchronous at the pin
   * - ``ddc_valid``
     - in
     - core
     - sample valid
   * - ``ddc_data[31:0]``
     - in
     - core
     - sample, I in bits 31:16 and Q in bits 15:0, signed
   * - ``hop_trigger``
     - in
     - core
     - hop start, one cycle per hop
   * - ``hop_tag[15:0]``
     - in
     - core
     - tag of the hop, sampled with ``hop_trigger``
   * - ``dma_valid``
     - out
     - core
     - readout word valid
   * - ``dma_ready``
     - in
     - core
     - readout word accepted
   * - ``dma_data[63:0]``
     - out
     - core
     - readout word
   * - ``dma_last``
     - out
     - core
     - last word of the record
   * - ``apb_clk``
     - in
     -
     - APB clock, up to 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     -
     - APB reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB completer signals
   * - ``apb_irq``
     - out
     - apb
     - interrupt, active high, level
   * - ``test_mode``
     - in
     -
     - 0 in operation, 1 in scan test
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in operation
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - both
     - scan chains; ``scan_out`` is 0 before the chains are stitched

``test_mode`` and ``scan_en`` must be 0 in operation. Only the section Scan test applies with either at 1.

Normal operation
----------------

A run averages ``HOPS`` hops whose tag matches. The host writes ``HOPS`` and ``TAG``, then writes ``CTRL.START``.
The core latches both registers when it takes the command, clears its counters and enters the *run* state.

Sample stream
^^^^^^^^^^^^^

A sample is presented in every cycle with ``ddc_valid`` at 1. There is no backpressure. Samples are used only
while a hop is being captured and are otherwise dropped.

Triggers and hop capture
^^^^^^^^^^^^^^^^^^^^^^^^

Each cycle with ``hop_trigger`` at 1 is one trigger, and ``hop_tag`` is sampled in the same cycle. Every trigger
seen by the core has exactly one of the following outcomes, checked in this order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition in the trigger's cycle
     - outcome
   * - the core is not in the run state (idle, readout or done)
     - ignored, counts in ``IGNORED``
   * - ``(hop_tag ^ TAG.VALUE) & TAG.MASK`` is not zero
     - not captured, counts in ``TAG_MISSES``
   * - a hop is being captured (up to the cycle of its 2,048th sample, or until its segment is freed), or neither
       segment is free
     - overrun, counts in ``OVERRUNS``; no hop in progress is disturbed
   * - otherwise
     - the trigger starts a hop, which claims a free segment (A if both are free)

A hop's sample 0 is the sample presented in the trigger's cycle if ``ddc_valid`` is 1 there, and otherwise the
next valid sample. The hop holds the 2,048 valid samples from sample 0 on, so with ``ddc_valid`` always at 1 a
hop is captured in the trigger's cycle and the 2,047 cycles after it, and the next trigger can start a hop from
the cycle after that (a repeat of 2,048 cycles or more).

Life of a hop
^^^^^^^^^^^^^

Hops are processed strictly in the order of their triggers.

1. The first hop of a run is added at lag 8, fraction 0 and phase 0 without alignment. Its record is the captured
   hop, sample for sample. Its leading window (record samples 8 to 263) becomes the template.
2. Every later hop is correlated against the active template at lags 0 to 15, and the peak is fitted
   (plan, Datapath arithmetic). The hop is *rejected* unless the peak lies at lags 1 to 14 and is strictly above
   both neighbours. A rejected hop is dropped, counts in ``REJECTED`` and leaves the record unchanged.
3. An accepted hop is resampled at its lag and fraction, derotated by the phase at its fractional peak, rounded
   and saturated to 16 bits, and added into the record. Each sample with either component saturated counts in
   ``CLIPPED``. Taps that fall outside hop samples 0 to 2,047 read as zero.
4. The segment is freed after the hop's last read (after its accumulation, or when it is rejected or cancelled).

Correlation of a hop starts only when at least 272 of its samples are stored, and never overtakes the writer.
Accumulation reads a hop sample only after it is stored, so with gaps in ``ddc_valid`` the hop waits.

When the ``HOPS``-th hop has been added, the run ends. Every later hop, whether capturing, waiting, correlating
or aligned, is *cancelled*: it is dropped, its segment is freed, and it counts in ``CANCELLED``. Cancelled hops
never reach the record. The core then enters the *readout* state.

Template
^^^^^^^^

The template is the scaled leading window of the average. When hop number n of the run (counting added hops,
first hop = 1) is added, its new sums of record samples 8 to 263 are shifted right by ceil(log2 n), saturated to
16 bits, and written to the standby template buffer. The rules between the update and the correlator are:

* At START, any finished or partial update is discarded, and the first hop's update (the seed) always writes
  the standby buffer.
* No correlation starts in a run until the seed is finished. The first correlation makes it active.
* A correlation uses the buffer that is active when it starts. When it starts and the standby buffer holds a
  finished update, that buffer becomes active first.
* A hop's update is skipped when, at the start of its accumulation, the standby buffer holds a finished update
  that is not yet active. An unfinished update that is passed by a correlation start becomes active at the next.
* When a correlation start and an accumulation start fall in one cycle, the swap comes first, so the new update
  writes the buffer that has just become standby and is not skipped. The plan gives the cycle of each start
  (section Schedule).

Readout
^^^^^^^

In the readout state the record leaves as 2,049 words on the ``dma_*`` stream. The stream follows the usual
valid/ready rule: a word moves in a cycle with ``dma_valid`` and ``dma_ready`` both at 1, and ``dma_valid``,
``dma_data`` and ``dma_last`` hold until it does. ``dma_ready`` may be held low for any time, which delays only
the readout. ``dma_valid`` is 0 outside the readout state.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - word
     - bits
     - content
   * - 0 (header)
     - 63:32
     - cycles from the trigger of the run's first added hop to the trigger of its last added hop
   * -
     - 31:16
     - ``TAG.VALUE`` of the run
   * -
     - 15:0
     - number of added hops less one
   * - 1 + k, k = 0 to 2,047
     - 63:32
     - I sum of record sample k, signed 32 bits
   * -
     - 31:0
     - Q sum of record sample k, signed 32 bits

``dma_last`` is 1 with word 2,048 only. After it moves, the core enters the *done* state and sets
``STATUS.DONE``, which sets ``IRQ_STATUS.DONE``. A new START is accepted in the idle and done states.

Sums never wrap: 65,536 saturated 16-bit samples fit a 32-bit sum.

Registers
---------

APB is the AMBA 3 protocol with ``apb_pready`` and ``apb_pslverr``. Registers are 32 bits wide at word
addresses. ``apb_paddr[1:0]`` is ignored. Writes always write all 32 bits. Fields not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4841_4501
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 START, bit 1 ABORT, bit 2 SNAPSHOT; bits 31:3 are ignored; reads as 0
   * - 0x008
     - ``HOPS``
     - RW
     - bits 15:0 number of hops less one (1 to 65,536 hops); reset 0
   * - 0x00C
     - ``TAG``
     - RW
     - bits 15:0 VALUE, bits 31:16 MASK (1 = bit compared); reset 0, so every tag matches
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bit 0 DONE; reset 0
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 DONE, set once on each entry into the done state
   * - 0x018
     - ``STATUS``
     - RO
     - bit 0 RUN, bit 1 READOUT, bit 2 DONE, bit 3 CORE_READY (live, through synchronizers)
   * - 0x020
     - ``SNAP_HOPS``
     - RO
     - hops added in the current or last run (bits 16:0)
   * - 0x024
     - ``SNAP_IGNORED``
     - RO
     - ``IGNORED`` counter
   * - 0x028
     - ``SNAP_TAG_MISSES``
     - RO
     - ``TAG_MISSES`` counter
   * - 0x02C
     - ``SNAP_OVERRUNS``
     - RO
     - ``OVERRUNS`` counter
   * - 0x030
     - ``SNAP_REJECTED``
     - RO
     - ``REJECTED`` counter
   * - 0x034
     - ``SNAP_CANCELLED``
     - RO
     - ``CANCELLED`` counter
   * - 0x038
     - ``SNAP_CLIPPED``
     - RO
     - ``CLIPPED`` counter (samples)
   * - 0x03C
     - ``SNAP_ALIGN``
     - RO
     - last hop of the run that passed the acceptance test, also one cancelled afterwards (the first hop does not
       count); 0 until one has. Bits 3:0 peak lag, bits 15:8 fraction (signed, 1/256 sample), bits 31:16 phase
       (1/65,536 turn)
   * - 0x040
     - ``SNAP_STATE``
     - RO
     - bits 1:0 state (0 idle, 1 run, 2 readout, 3 done), bit 2 seed finished, bit 3 active template buffer,
       bit 4 segment A busy, bit 5 segment B busy

``IRQ_STATUS`` bits are cleared by writing 1. ``apb_irq`` is ``IRQ_STATUS & IRQ_ENABLE`` bit 0.

Access timing and errors
^^^^^^^^^^^^^^^^^^^^^^^^

* Reads and writes of ``ID``, ``HOPS``, ``TAG``, ``IRQ_ENABLE``, ``IRQ_STATUS``, ``STATUS`` and the ``SNAP_*``
  registers complete with no wait state.
* A write of ``CTRL`` with exactly one bit set is a command. It waits (``apb_pready`` at 0) until the core has
  taken it, which takes a few APB cycles. A write of ``CTRL`` with no bit set completes at once and does nothing.
  Every other access to ``CTRL`` completes with no wait state.
* START in the run or readout state is refused. ABORT in the idle or done state does nothing. SNAPSHOT is taken
  in every state.
* ``apb_pslverr`` is 1 in the last cycle of: an access to an address that is not in the table, a write of a RO
  register, a read of ``CTRL``, a write of ``CTRL`` with more than one bit set, a refused START, and any access to
  ``CTRL`` or a ``SNAP_*`` register while the core is in reset (``STATUS.CORE_READY`` at 0). Such a write changes
  nothing, and such a read returns 0.
* A write of ``HOPS``, ``TAG`` or ``IRQ_ENABLE`` during a run takes effect at once in the register, and in the core
  at the next START.

Commands
^^^^^^^^

START
  clears every counter and ``SNAP_ALIGN`` in the core, latches ``HOPS`` and ``TAG``, discards any template
  update, clears DONE and enters the run state.
ABORT
  stops the run or readout at once. Hops in progress count in ``CANCELLED``, both segments are freed, and the
  core enters the idle state. A readout in progress stops with ``dma_valid`` falling and no ``dma_last``.
SNAPSHOT
  copies every counter, ``SNAP_ALIGN`` and the state into the ``SNAP_*`` registers, all at the end of one core
  cycle. The write completes only once the copy is readable. An event in the copy's cycle counts in the next
  snapshot. Until the first SNAPSHOT after an APB reset the ``SNAP_*`` registers read as 0.

Counters are 32 bits and stop at 0xFFFF_FFFF. They are cleared by core reset and by START, so ``IGNORED`` also
counts triggers between runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - trigger during another hop's capture
     - overrun, counted; the capture goes on
   * - trigger with no free segment
     - overrun, counted; hops in progress go on
   * - trigger during readout or done
     - ignored, counted
   * - trigger in the cycle in which the run ends
     - in the run state it starts a hop, which is cancelled at once and counted in ``CANCELLED``
   * - trigger in the cycle in which the core takes START
     - ignored before START, so START clears its count and ``IGNORED`` stays 0
   * - correlator or accumulation reads and capture writes on one segment
     - reads win; the writer holds its word for one cycle, so no sample is lost and no read sees a stale word
   * - correlation start against a finished template update
     - the update becomes active first (section Template)
   * - APB write of ``HOPS`` or ``TAG`` during a run
     - takes effect at the next START
   * - SNAPSHOT against a counter update in the same cycle
     - the snapshot holds the value before the update
   * - ``dma_ready`` low
     - the readout waits; accumulation is already over, and triggers are ignored
   * - START while a command is in progress
     - impossible: a command write holds the bus until it is taken
   * - ABORT taken in the cycle in which word 2,048 moves, or in the cycle after it
     - does nothing: the core enters done and sets DONE
   * - START or a core reset just after the core enters done
     - ``IRQ_STATUS.DONE`` is still set
   * - ``IRQ_STATUS`` write-1-to-clear in the cycle in which DONE is set
     - the bit stays set

Resets
------

Each reset pin feeds a synchronizer in its own domain, so a reset takes effect two rising edges of its clock after
the pin falls and ends two rising edges after the pin rises. Inputs are seen from the third rising edge of the
domain's clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 50 ns, and at least 5 ``apb_clk`` periods and 8 ``core_clk`` periods
     - The run or readout stops (``dma_valid`` falls with no ``dma_last``), both segments are freed, counters,
       template state and latched configuration clear, and triggers are not seen. APB accesses to ``CTRL`` and
       ``SNAP_*`` end with ``apb_pslverr`` once the APB side sees the reset. A command in progress ends with
       ``apb_pslverr`` if the core had not taken it when its reset took effect. If the core had taken it, the
       write may end either way (the order is free), and the reset undoes the command, so the core is idle
       after the reset in both cases. A SNAPSHOT write that completes without ``apb_pslverr`` has loaded the
       copy of the cycle in which the core took it. The APB registers keep their values, and a done entry just
       before the reset still sets ``IRQ_STATUS.DONE``.
   * - ``apb_rst_n``
     - 40 ns, and at least 4 ``apb_clk`` periods
     - The APB registers return to their reset values and ``apb_irq`` falls. ``apb_pready`` is 0 until the reset
       ends, so no transfer is accepted. A command in progress is either taken by the core or dropped. A run in
       progress goes on, and its readout goes on. A done entry from the fall of the pin until the reset ends
       sets no ``IRQ_STATUS.DONE`` (``STATUS.DONE`` shows it). For one in the first three ``core_clk`` cycles
       after the reset ends the outcome is free.
   * - both
     - each its own minimum
     - the block returns to its state after power-up

The core reset must be long enough for the APB side to see it and drop a command in progress, so that the core
never takes a stale command after its reset. That takes up to three ``apb_clk`` edges after the core's reset
takes effect. From the edge on which a reset takes effect until it ends, ``dma_valid`` and ``dma_last`` (core
reset) or ``apb_pready`` and ``apb_irq`` (APB reset) are 0.

Scan test
---------

``test_mode`` is 1 for the whole of a scan test. Each reset pin then reaches its registers directly, past its
synchronizer, and every clock gate is open while ``scan_en`` is 1. The 18 SRAM macros are held off in shift.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - ``test_mode``
     - ``scan_en``
     - cycle
     - SRAM macros
   * - 0
     - 0
     - operation
     - as in Normal operation
   * - 1
     - 1
     - shift
     - none is selected, so no macro is read or written and every macro keeps its contents; read data is
       undefined from the first shift cycle until the macro is next read
   * - 1
     - 0
     - capture
     - as in operation: a macro is read or written when the state loaded by the shift selects it

In a capture cycle the macros' enables, addresses and write data come from the loaded state exactly as in
operation, so the logic that drives the macros is tested by capture, and the capture cycle has the same timing
as an operating cycle. A capture cycle may therefore write a macro at the address that the pattern gives. Shift
cycles never touch the macros, so shift power holds no macro access, and a macro's contents change only in
capture cycles. With ``test_mode`` at 0, ``scan_en`` has no effect on the macros' enables.
