HERAT-HAE design review
=======================

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. A second reading of the
plan added the cases R10 to R13. Each row gives the failing case, its severity, the fix, and the bench run,
assertion or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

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
