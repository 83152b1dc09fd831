HERAT-HAE design review
=======================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it and keeping the faults that a case could show. A second reading of the plan added the cases R10 to
R13. Each row gives the failing case, its severity, the fix, and the bench run, assertion or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``). Release 2.0 changed the physical
architecture, and its plan was read for faults in the same way before its work began (section Release 2.0
plan). Release 2.1 added a clock domain crossing, read in the same way (section Release 2.1 change).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Aligned reads run past the hop. At lag 8 record samples 2,040 to 2,047 need hop samples up to 2,055, and at
       lag 15 up to 2,064, which wrap into the same segment or reach the other one. Lag 0 needs sample -1.
     - high
     - Record sample k is taken at hop position k + lag + fraction - 8. Taps outside hop samples 0 to 2,047 are
       zero and cost no read. The plan lists the edge samples (Datapath arithmetic, Edge samples).
     - ``test=edges``: lags 1, 8 and 14 with fractions near -0.5 and +0.5 (i0 from -8 to 6), both record ends
       compared word for word with the model; lags 0 and 15 rejected. A read past the hop would wrap to its
       first words and change those record samples. The bench has no separate address assertion, since it
       sees only the macro pins.
   * - R2
     - A gated unit misses its synchronous reset: idle means its clock is stopped, so a ``dma_valid`` register
       at 1 from power-up stays at 1 through reset.
     - high
     - Every clock gate is open while its domain's synchronized reset is asserted. The reset's minimum length
       counts the gate's cycle.
     - ``test=reset_both`` (reset from a random-looking state with every unit idle); the four-state reset
       simulation; gate-level runs from random starts.
   * - R3
     - Ten macros of 150.5 um total in one row leave no room for tapped 14 um channels in a 195 um core; with
       cell-free channels the band sits at 63 to 74%.
     - high
     - Two rows of nine, one template buffer in each. Channels hold cells and get our own taps. Utilization is
       cells over the core less the macros.
     - First placement and global route at 53%; the floorplan check script in CI.
   * - R4
     - M5-only straps cannot feed a macro: 8 mW through eight 0.12 um straps over its 42 um depth drop about
       114 mV, against 21 mV.
     - high
     - M5 to M9 straps over the whole core, and M6 straps over each macro feed it from the mesh.
     - The flow's IR analysis at floorplan; the sign-off ir check at 3%.
   * - R5
     - At ``LANES`` = 2 the template stops advancing, since every update is still running when the next
       correlation starts and is then overwritten.
     - medium
     - The updater skips a hop while the standby buffer holds a finished update that is not yet active.
     - The model's schedule at ``LANES`` = 2, 4 and 8, which matches the RTL's events cycle for cycle;
       ``test=minrepeat`` at 2,257 cycles with two lanes, where the template advances every second hop.
   * - R6
     - 32-bit sums can wrap: a full-scale sample turned by 45 degrees gives 46,340, and the filter gain reaches
       1.25, so 65,536 hops pass 2^31 - 1.
     - medium
     - The derotator rounds and saturates to 16 bits and counts clipped samples.
     - ``test=fullscale``: near full-scale hops turned by 45 degrees, sums and clip count against the model.
   * - R7
     - A peak at lag 0 or 15 has no neighbour for the fit, and a flat correlation has a zero divisor and no
       phase.
     - medium
     - A hop is rejected unless its peak lies at lags 1 to 14 and is strictly above both neighbours.
     - ``test=fullscale`` (case reject): hops offset by 8 samples either way and an all-zero hop, rejection
       count and record.
   * - R8
     - Port budgets assume that our tree ends where the neighbours' trees end. With our port registers at 300 ps
       and the neighbours at 350 ps, the sample window is 50 ps shorter than sign-off credits.
     - medium
     - The SDC adds 350 ps less our mean port-register arrival to every input -max and subtracts it from every
       output -min.
     - The constraints; the clock report's mean port-register arrival; the sign-off sdc and slack checks.
   * - R9
     - The plan's outline fitted only the low end of its own cell estimate.
     - low
     - The outline follows from the first synthesis: macro area plus cell area over 0.53, at 1.6:1.
     - The floorplan check script (utilization and aspect ratio).
   * - R10
     - A new run can align to the previous run's template. After a run whose last hop filled the standby
       buffer, the next run's first hop is skipped by the updater, and hop 2 swaps in the old template.
     - high
     - START discards any finished or partial update. The first hop always writes the standby buffer, and no
       correlation starts until that seed is finished.
     - ``test=seed``: run A with one hop, then run B with a different waveform; B's record holds B alone.
   * - R11
     - Derotating by the phase at the integer peak leaves the phase slope times the fraction on every sample
       when the leading window has a frequency offset (14.4 degrees at 0.1 cycle a sample and fraction 0.4).
     - medium
     - The phase is interpolated to the fractional peak between the peak and its neighbour, in the RTL and the
       model.
     - ``test=freqoff``: delay 8.4 and other fractions with a frequency offset of 0.1 cycle a sample, against
       the model.
   * - R12
     - Capture writes and segment reads meet on one single-port macro at one lag in eight, and one of them is
       lost.
     - high
     - Reads win and the writer holds its word for one cycle. Readers never address one macro in two
       consecutive cycles.
     - ``test=freqoff`` (case lagsweep): eight consecutive lags and both trigger parities, records compared
       word for word, so a lost or late write shows; the writer was held by a read hundreds of times in these
       cases.
   * - R13
     - A hop captured before the run ends has no defined outcome once the run is over.
     - medium
     - When the last hop of the run is added, every later hop is cancelled, its segment freed and counted in
       ``CANCELLED``.
     - ``test=runend``: triggers keep coming after the run's last hop; cancellation count and a following run.

Release 2.0 plan
----------------

Release 2.0 is a full-mask revision with release 1.1's patches folded into the sources, spare cells for
metal-only fixes, the M5 straps at a new offset and a metal-only ECO stage (the plan, sections RTL freeze, Power
grid, Spare cells and Metal-only fixes). Its plan was read for faults before the work began. The rows below are
the cases that reading found, in the form of the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A fill comparison of our own for the metal-only trial, before and after the fix, repeats a check that
       sign-off's [frozen] makes with ``base_layers``: every cell, fill included, keeps its master and place
       against the start database. The platform's fill list already holds decoupling cells, which the plan did
       not state.
     - low
     - No own fill comparison: the trial's [frozen] keeps ``base_layers`` against release 2.0's database. The
       plan states the decoupling cells' share of the fill (85.5% of its area in run 026; the plan, section
       Spare cells, Flow).
     - The trial's sign-off, run 028: [frozen] 25 of 25 items with ``base_layers``, 0 cells added, removed,
       resized or moved, fill included.
   * - D2
     - A new layout with the old grid brings back the 110 missing V4 cuts at the template buffers
       (PDN-0110): the VSS M5 strap at x = 114.72 um overlaps the buffers' M4 stripe ends by one cut width, and
       only release 1.1's ECO had added the cuts by hand. Each template buffer's ground would again be fed by one
       strap.
     - high
     - The M5 straps start at an offset of 4.256 um in place of 0.3 um, so that no strap straddles a macro
       edge; the M9 straps, the supply pins, do not move (the plan, section Power grid).
     - The grid logs of runs 025, 026 and 029 (no PDN-0110; on run 019's database 110 warnings with the old
       offset and none with the new one, run 025), and ``make compare-views`` against release 1.2's views: the
       LEF is the same (runs 026 and 029).
   * - D3
     - Folding release 1.1's patches into rtl/ breaks the make targets that apply them to a copy (release 1.0's
       rebuild and the patched sources), and lets a record run of release 2.0 overwrite rows of the record that
       older configurations share. A rebuild of release 1.2 at main would then build release 2.0.
     - high
     - Releases 1.0, 1.1 and 1.2 build only from their own commits; their flow variants, patches and sign-off
       configurations left make (the plan, section RTL freeze).
     - Run 023, release 1.2 rebuilt from a clean clone at its commit plus documents (``c8f65b7``): SIGNOFF PASS,
       DEFs byte for byte run 022's. The build lines of each release in the release history.
   * - D4
     - A spare flop cannot join the clock tree in metal alone: the tree builder stops on a dont_touch flop
       (ODB-0370), a sink added later is never balanced, and a flop left unclocked drops out of the clock
       report.
     - medium
     - No spare flops; a fix that needs a register needs new base layers. Listed open in the release history
       (section Open items, O4).
     - The clock report over every flop and macro clock pin: ``CLOCK REPORT PASS`` for 5,638 register and 18
       macro clock pins (run 029), every register and macro clock pin of the netlist at every corner.
   * - D5
     - Clearing the router's corner-spacing markers in a metal-only fix moves neighbouring nets: three signal
       nets in release 1.2 (run 022). A moved net that [frozen] does not except fails sign-off, and a moved
       clock net would change the clock report that the top timed with.
     - medium
     - The check stage names each signal neighbour that it moves (FLW-0977, FLW-0979), [frozen] lists those
       under ``except``, and the stage stops on a clock net.
     - Run 027 (four named signal neighbours moved, no clock net; the stage then stopped on a new marker) and
       run 028 (two named neighbours, ``net3525`` and ``net3566``, no clock net; the trial's SIGNOFF PASS).

Release 2.1 change
------------------

Release 2.1 carries each entry into the done state to ``IRQ_STATUS.DONE`` as a toggle through a new crossing,
lets an ABORT lose to a last word that has moved, and drops the ``IGNORED`` count of a trigger in START's own
cycle (the plan, sections RTL freeze and Clocks, resets and modes). The crossing changes the clocking plan, so
it was read for faults in the same way while the mend was designed. The rows below are the cases that reading
found.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A toggle that the core reset clears loses an entry just before that reset: it flips at the entry and
       clears two to five core cycles later, before an ``apb_clk`` edge has sampled it.
     - high
     - The toggle clears with the APB reset alone, which reaches the core through ``hae_sync``.
     - ``test=core_reset`` (the pin falls 0 to 7 core cycles after word 2,048; ``IRQ_STATUS`` reads 1 each
       time), run 033.
   * - E2
     - A toggle that no reset clears starts unknown, and so do ``IRQ_STATUS`` and, once enabled,
       ``apb_irq``.
     - medium
     - The APB reset clears the toggle, and the APB side's copy of it follows the synchronized toggle in every
       cycle.
     - ``make xprop`` at two lanes and ``run_lanes.sh`` at four and eight (``XPROP PASS``), run 033.
   * - E3
     - The APB reset's clear changes a toggle that stands at 1. If the APB side stopped following it before the
       change arrived, the bit would be set after the reset.
     - medium
     - The clear settles on the third of the reset's four shortest ``apb_clk`` edges (the plan, section Clocks,
       resets and modes), and the copy follows throughout the reset.
     - The edge count in the plan. The bench's APB resets have the minimum length of 40 ns, but no run was
       checked to hold the toggle at 1 when one begins.
   * - E4
     - ``IRQ_STATUS.DONE`` could be set before ``STATUS.DONE`` shows the done state, against "sets STATUS.DONE,
       which sets IRQ_STATUS.DONE".
     - low
     - None needed: ``state_done`` and the toggle change on one core edge and pass through two-stage
       synchronizers, and the bit is set one ``apb_clk`` edge after its synchronizer's output changes.
     - The reasoning only. No bench check compares the two.
   * - E5
     - ``dma_ready``, the input of release 2.0's thinnest setup path (+11.0 ps), gains a path into the ABORT
       decision, which reaches the hop logic's halt, counters and segment frees.
     - medium
     - The move of the last word reaches the run state only. The hop logic's abort is ABORT in the run state,
       since that logic is idle in readout.
     - Sign-off's timing check: the first layout missed by 1.1 ps on the same path (run 035), and the timing
       ECO's path step swapped one cell to SLVT; release 2.1 meets it by 6.9 ps (run 036).

Second mutant draw
------------------

The mutation check passes with its default draw. To test the benches further we also ran a second draw,
``signoff run signoff/hae.toml --only mutants --seed 2`` (signoff 1.6d, ``-j 4``). It caught 24 of the 30
mutants drawn over all modules and 19 of the 20 in control logic, against bars of 26 and 14. We answered every
survivor either with a test or with the reason that no input reaches it at ``LANES`` = 2. With the additions
below the same command catches 25 of 30 and 19 of 20, so the draw over all modules stays one short of its bar.
The default draw (``--only design,bench,coverage,mutants``) still passes with 28 of 30 and 19 of 20, lines at
99.6% and branches at 98.9%.

Three survivors need the next hop's alignment result to be taken while the accumulator still works on the hop
before it. At two lanes that never happens. A correlation starts at the earliest one cycle after the take of
the hop before, and an accepted result is taken 2,073 + 79 + 1 cycles after that, so two takes lie at least
2,154 cycles apart. The accumulation of a stored hop starts one cycle after its take and ends with its last
write-back at most 2,068 cycles later (i0 = 6), and the accumulator is free one cycle after that. The next take
therefore comes at least 84 cycles after the accumulator is free. A hop that waits for its writer is fully
stored before the next trigger, and its accumulation ends about 20 cycles after its last sample, long before
the next hop's result. So no aligned hop waits for the accumulator, and the coefficient register is never
reloaded during an accumulation. At four and eight lanes the correlation (1,051 and 543 cycles) is shorter than the accumulation, and the bound
becomes one on the spacing of the triggers. An accepted hop is taken 1,437 or 993 cycles after its trigger at
the earliest, and the hop before frees the accumulator about 3,505 or 3,061 cycles after its own trigger. An
aligned hop therefore waits for the accumulator only when its trigger follows the one before within about
2,068 cycles at i0 = 0. Over every alignment the shortest lossless repeat is 2,070 cycles at both lane counts
(the plan, section Schedule, run 034). A capture takes 2,048.

The case ``pairs`` comes closest at two lanes. The second hop of each pair waits for the first one's take, and
the first hop lies at lag 14 with a positive fraction, so the model gives exactly the 84 cycles. It runs in
``test=minrepeat`` and catches none of the three. No case before ``queued`` had triggers closer than 2,080
cycles, so at four and eight lanes no hop waited for the accumulator either, and numbers 0 and 20 survived all
twelve runs there (run 024).

.. list-table::
   :header-rows: 1
   :widths: 6 14 6 30 44

   * - #
     - module
     - line
     - mutation (as signoff reports it)
     - outcome
   * - 0
     - ``hae_control``
     - 254
     - bit 2 of ``slot_next[~head]`` stuck at 0 in ``slot_next[~head] != SLOT_EMPTY`` (logic of ``head``)
     - Unreachable at ``LANES`` = 2. It keeps ``head`` on an emptied slot only while the other slot is READY, and
       no slot is READY when the head hop's accumulation ends (reason above). Not caught by ``pairs``.
   * - 5
     - ``hae_accum``
     - 51
     - constant in ``hop_active <= 1'b0;`` inverted
     - No output changes at any lane count. ``hop_active`` then stays at 1 from a hop's last sum to the next start
       or the run end's flush, and the derotator sends no sample in that time, so only the accumulator's clock
       gate stays open. No case can come closer.
   * - 11
     - ``hae_reset_sync`` (``u_apb_reset_sync``)
     - 19
     - ``rst_n`` stuck at 0 in ``~rst_n`` (logic of ``rst``)
     - Caught by ``test=apb_reset``. Its new test mode step raises ``test_mode`` with ``scan_en`` at 0 and needs an
       APB transfer to complete, and the APB reset to end on the first edge after its pin rises.
   * - 16
     - ``hae_clock_gate`` (``u_gate_resample``)
     - 9
     - ``test_enable`` inverted at pin SE
     - No output changes at any lane count. The interpolator and derotator clock then runs in every cycle. The
       gate's enable is already up in every cycle that moves a sample, a valid bit or a hop setting, and the
       free-running registers are read only together with a valid bit. No case can come closer.
   * - 20
     - ``hae_control``
     - 322
     - ``accum_cos[0]`` inverted at the register output
     - Unreachable at ``LANES`` = 2. The inverted bit is fed back when the register holds, so the value is right
       in every second cycle after a load, which includes the cycle in which the accumulation start takes it.
       It is wrong only when an aligned hop waits an odd number of cycles for the accumulator (reason above).
       Not caught by ``pairs``.
   * - 28
     - ``hae_control``
     - 410
     - ``abort`` stuck at 0 in ``readout_pending & ~abort`` (logic of ``readout_start``)
     - No output changes at any lane count. An ABORT in the cycle after the run end then gives the readout its
       start and its flush in one cycle. The flush keeps it inactive, and every register that the start loads is
       loaded again by the next start. The closest test is the ABORT sweep in ``test=runend`` (case ``seed_a``),
       whose twelve ABORTs meet six cycles before the run end to five after it, this cycle included. Not caught.
   * - 104
     - ``hae_interp`` (control draw)
     - 60
     - ``starting`` stuck at 1 as the condition of ``if (starting)`` (logic of ``shortfall``)
     - Unreachable at ``LANES`` = 2. ``shortfall`` then follows the coefficient register, which is not reloaded
       while a hop is filtered (reason above). Not caught by ``pairs``.

Signoff's equivalence proof settled none of them within its time limit, so each stays a survivor in its report.

Release 1.2
~~~~~~~~~~~

We made the same draw on release 1.2's sources, which are release 1.0's RTL, bench and tests with the ECO's
patches applied (``make eco-sources``): ``signoff run signoff/hae.toml --only mutants --seed 2`` (signoff 1.6d,
``-j 3``, 247 s). It caught 25 of the 30 mutants drawn over all modules and 19 of the 20 in control logic,
against bars of 26 and 14. Two of the drawn mutants now fall on the macro select that the ECO added to the SRAM
wrappers (``ce & ~scan_shift``, numbers 11 and 109), and both are caught. The reset synchronizer mutant, number 11
on release 1.0, is number 12 here and is still caught by ``test=apb_reset``.

The six survivors are those left on release 1.0, at the same places. The ECO changes only the macro selects and
the bench, so control, correlator, alignment, interpolator and derotator are release 1.0's and the bound above
still holds at ``LANES`` = 2. No input reaches any of the six, so we added no test, and a second run of the same
command gave the same 25 of 30 and 19 of 20. The draw over all modules stays one short of its bar. On the same
sources the default draw (``--only mutants``) catches 28 of 30 and 19 of 20, and the twelve runs pass with
lines at 99.8% and branches at 99.3% (``--only design,bench,coverage``).

We also applied each survivor by hand to a copy of the sources and compared every output port in every cycle of
the twelve runs with the unchanged design. No port differed. In ``test=workload``, ``test=minrepeat``,
``test=runend`` and ``test=gaps`` the copies of numbers 5, 16 and 20 reach their changed state, and that of
number 28 does in the ABORT sweep of ``test=runend``. Those of numbers 0 and 104 never do, as the bound predicts.

.. list-table::
   :header-rows: 1
   :widths: 6 14 6 30 44

   * - #
     - module
     - line
     - mutation (as signoff reports it)
     - outcome
   * - 0
     - ``hae_control``
     - 254
     - bit 2 of ``slot_next[~head]`` stuck at 0 in ``slot_next[~head] != SLOT_EMPTY`` (logic of ``head``)
     - Unreachable at ``LANES`` = 2. The stuck bit makes a READY slot look empty, so ``head`` stays on an emptied
       slot only while the other slot is READY. The head slot empties beside a READY slot only when the next hop
       was taken before the head hop's last segment read, which the bound rules out. A rejected head hop leaves
       no slot READY, because a take needs an empty coefficient register.
   * - 5
     - ``hae_accum``
     - 53
     - constant in ``hop_active <= 1'b0;`` inverted
     - No output changes at any lane count. ``hop_active`` then stays at 1 from a hop's last sum to the next start
       or flush. It only qualifies the derotator's samples, and the derotator sends none in that time, so only
       the accumulator's clock gate stays open.
   * - 16
     - ``hae_clock_gate`` (``u_gate_resample``)
     - 9
     - ``u_gate_accum.test_enable`` inverted at pin SE of ``u_gate_resample.u_icg`` (the net is ``scan_en``)
     - No output changes at any lane count. The interpolator and derotator clock then runs in every cycle while
       ``scan_en`` is 0 and follows its enable while it is 1. The enable is up in every cycle that moves a
       sample, a valid bit or a hop setting, and the free-running registers are read only together with a valid
       bit. The macro selects in scan shift do not depend on this pin.
   * - 20
     - ``hae_control``
     - 322
     - ``accum_cos[0]`` inverted at the register output
     - Unreachable at ``LANES`` = 2. The inverted bit is fed back when the register holds, so the value is right
       in every second cycle after a load, which includes the cycle in which the accumulation start takes it.
       It is wrong only when an aligned hop waits an odd number of cycles for the accumulator, which the bound
       rules out.
   * - 28
     - ``hae_control``
     - 410
     - ``abort`` stuck at 0 in ``readout_pending & ~abort`` (logic of ``readout_start``)
     - No output changes at any lane count. An ABORT in the cycle after the run end then gives the readout its
       start and its flush in one cycle. The flush keeps it inactive with an empty output register, and every
       register that the start loads is loaded again by the next start before it is read. The ABORT sweep in
       ``test=runend`` (case ``seed_a``) meets this cycle.
   * - 104
     - ``hae_interp`` (control draw)
     - 60
     - ``starting`` stuck at 1 as the condition of ``if (starting)`` (logic of ``shortfall``)
     - Unreachable at ``LANES`` = 2. ``shortfall`` then follows the coefficient register at every edge of the
       resample clock, and that register is not reloaded while a hop is filtered (bound above).

Four and eight lanes
~~~~~~~~~~~~~~~~~~~~

We ran the twelve runs at four and eight lanes on the cases that the model writes for each lane count
(``make bench-lanes``), and applied the six survivors to copies of the sources (``make lane-mutants``, run 024).
The new case ``queued`` has two trains of four hops 2,048 to 2,051 cycles apart. From four lanes on, each later
hop of a train waits 20 to 59 cycles for the accumulator, an odd number in two of them, and four are taken 22 to
44 cycles before the last segment read of the hop before. The generator stops if the case loses either
property. It runs in ``test=minrepeat`` at every lane count. At two lanes a train has two hops and no hop waits,
so signoff's draw, which builds the block at two lanes, still leaves the three as survivors.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - #
     - module
     - outcome at four and eight lanes
   * - 0
     - ``hae_control``
     - Caught by ``test=minrepeat`` (case ``queued``). The head stays on the emptied slot beside the waiting hop,
       so that hop never starts, and the run stops on the watchdog at both lane counts. At two lanes ``queued``
       does not catch it.
   * - 5
     - ``hae_accum``
     - Not caught. No output changes at any lane count.
   * - 16
     - ``hae_clock_gate`` (``u_gate_resample``)
     - Not caught. No output changes at any lane count.
   * - 20
     - ``hae_control``
     - Caught by ``test=minrepeat`` (case ``queued``). A hop that waits an odd number of cycles is derotated with
       bit 0 of its cosine inverted, and 2,046 of the 2,049 record words differ. At two lanes ``queued`` does not
       catch it.
   * - 28
     - ``hae_control``
     - Not caught. No output changes at any lane count.
   * - 104
     - ``hae_interp``
     - Caught by ``test=minrepeat`` (case ``queued``). The last samples of a hop are filtered with the next hop's
       shortfall, and 25 words near the end of the record differ. At two lanes ``queued`` does not catch it.

Release 2.0
~~~~~~~~~~~

Release 2.0's RTL is release 1.2's patched copy, and its bench also holds the case ``queued`` and the lane-count
define. The same command on release 2.0's build at its commit (run 029, ``-j 8``, 147 s) caught 25 of the 30
mutants over all modules and 19 of the 20 in control logic, with the same six survivors at the same lines, as
the two-lane build predicts.

Closure findings
----------------

The closing runs turned up the findings below, each fixed at its cause in the scripts. The row names the run
that showed it and the check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 29 30

   * - #
     - finding
     - fix
     - covered by
   * - C1
     - The flow gives ``scan_en`` ten core periods (a multicycle from the port) so that its net is buffered during
       repair, and no sign-off view timed those paths: the shift mode held ``scan_en`` at 1.
     - The shift mode leaves ``scan_en`` free as a core input with the 4.0 ns shift budget, so it times the
       scan-enable tree to every SE pin at 10 ns, tighter than the flow's 9.5 ns.
     - signoff's slack check, shift mode at SS, TT and FF (runs 016 and 017).
   * - C2
     - Hold was repaired in the functional view alone. The reset pins reach the logic past their
       synchronizers only through the test bypass, so their paths were timed only in signoff's shift mode
       (+3.3 ps at FF, run 014).
     - A hold repair in the shift mode's view after the tree, on a global route in a session of its own.
     - signoff's slack check, shift mode at FF.
   * - C3
     - Output chains were sized with their buffers stacked on one spot; legalized, the data outputs carried 40
       ps of hold too much and the scan outputs too little (run 015).
     - Chains sized on the legalized placement, with aims read from how far each view lay from signoff's.
     - The margin table in the plan (Timing margins); signoff's output setup and hold.
   * - C4
     - The output ECO read the constraints before the SPEF and measured the tree's mean arrival without wires, so
       it read every output's hold 37 ps short at FF (run 015).
     - The SPEF is read first, and the ECO centres each output's window.
     - The ECO's own report lines against signoff's output slack (run 016).
   * - C5
     - The locked ``cells`` was read as a planned size. It is the setting that the size check holds synthesis to.
     - The plan gives the measured size by unit; the pending row went.
     - signoff's size check.
