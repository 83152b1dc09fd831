Done entry, ABORT against the last word and a trigger in START's cycle
======================================================================

Three faults at the ports of release 2.0's RTL (``964fde5``), each with a test in the bench that fails before the
mend (``5339574``, bench ``b3cd38a``):

* A done state ended within a few core cycles lost ``IRQ_STATUS.DONE``. The set came from the rise of
  ``state_done`` sampled in the APB domain, and a START taken one to three core cycles after the entry, or a
  core reset whose pin fell up to three cycles after it, cleared ``state_done`` before any ``apb_clk`` edge saw
  it. Each entry now flips ``done_toggle`` in the core domain. The toggle reaches the APB side through
  ``hae_sync``, which sets the bit on every change. It clears with the APB reset alone, which reaches the core
  through ``hae_sync``, and the APB side follows it through that reset. ``state_done`` still feeds ``STATUS``.
* An ABORT taken as word 2,048 moved, or one cycle after, left the core idle after ``dma_last``: the abort
  branch came before the done branch, and ``readout_flush`` was registered, so a word could also move in the
  first idle cycle. The ABORT now does nothing when the last word moves in its cycle or moved in the cycle
  before (``readout_last``, ``readout_done``), the stream is flushed in the ABORT's own cycle, and the readout
  keeps its done through that flush. ``dma_ready`` reaches only the run state, not the hop logic.
* A trigger in START's take cycle was classified as ignored against ``state_run`` still at 0, and its count
  arrived in the cycle after START's clear, so ``SNAP_IGNORED`` read 1 in the new run. That count is now
  dropped (the trigger stays ignored before START).

Tests
-----

Each sweep fails by itself unless it sees both outcomes, so it cannot miss its window. The tests read ports and
registers only. While the tests were written a private copy read the design's command takes, and each START
and ABORT sweep ran from seven core cycles before the take to seven after; that copy was not kept.

======================  ===========  ===========================================================================
task                    run          sweep, and the line on ``964fde5`` at two lanes
======================  ===========  ===========================================================================
start_after_done        registers    word 2,048 moves 6 to 20 core cycles into a START write; IRQ_STATUS must
                                     read 1 and apb_irq follow IRQ_ENABLE. ``START with word 2048 moving 10
                                     core cycles into it: IRQ_STATUS reads 00000000, expected 00000001``
                                     (also at 11)
core_reset_after_done   core_reset   core_rst_n falls 0 to 7 core cycles after word 2,048 moves.
                                     ``core reset 0 core cycles after word 2048: IRQ_STATUS reads 00000000,
                                     expected 00000001`` (also at 1 to 3)
abort_at_last_word      runend       word 2,048 released 6 to 20 core cycles into an ABORT write.
                                     ``word 2048 moved with dma_last and STATUS reads 00000008, expected
                                     0000000c`` (offsets 12 to 14)
trigger_at_start        registers    one trigger 5 to 19 core cycles into a START; SNAP_IGNORED must read 0.
                                     ``trigger 12 core cycles into a START: SNAP_IGNORED is 1, expected 0``
done_in_apb_reset       apb_reset    a done entry while apb_rst_n is low sets nothing (passes before and after)
======================  ===========  ===========================================================================

At four and eight lanes the old RTL fails the same tests (``run_lanes.sh``: runend, core_reset and registers
fail, the nine other runs and the four-state check pass). With the mends, the twelve runs pass at two lanes
and ``run_lanes.sh`` passes 13 of 13 at four and at eight lanes, the four-state check included; ``make xprop``
passes. The twelve runs take about 5.3 s of Verilator time at two lanes, against 4.8 s before. The watchdogs
of runend, registers and core_reset were raised to about three times each run's length.

Not checked by a test: that ``STATUS.DONE`` is never behind the interrupt (both pass through two-stage
synchronizers from registers that change on the same core edge, and the bit is set one ``apb_clk`` edge after
its synchronizer's output changes). The gate-level runs of these tests are sign-off's gatesim in run 036
(24 of 24).
