HERAT-HAE plan
==============

HERAT-HAE is the hop-averaging settling engine of one receive channel of the signal source analyzer's
measurement ASIC. It captures each triggered hop from the downconverter, finds its delay and phase against a
running template by cross-correlation, resamples and derotates it, and adds it into a complex average of 2,048
samples that leaves on a stream to the capture DMA. The block is flat, in ASAP7, with a 1.0 GHz core clock.
The ports, registers and the outcome of every meeting of requests are in the interface specification. This
document gives the units, the arithmetic, the schedule, the floorplan and the clocking, and derives the main
sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - contents
   * - ``hae``
     - top: reset synchronizers, clock gates, port registers, unit instances
   * - ``hae_capture``
     - trigger and tag check, sample packing (two samples a word), segment ownership, overrun count, the eight
       capture macros of segments A and B and their read ports
   * - ``hae_correlator``, ``hae_corr_lane``
     - 16 lags of a 256-sample window in ``LANES`` lanes, one complex multiply-accumulate a lane a cycle
   * - ``hae_align``
     - magnitude and phase of each lag (vectoring CORDIC), peak pick, parabolic fit (sequential divider),
       phase at the fractional peak, derotation vector (rotating CORDIC), interpolator coefficients
   * - ``hae_interp``
     - segment reader and 4-tap fractional-delay filter
   * - ``hae_derotate``
     - complex multiply by the conjugate phase, rounding, saturation, clip count
   * - ``hae_accum``
     - eight 256x64 banks of 32-bit I and Q sums, read-modify-write pipeline
   * - ``hae_template``
     - two 256x32 template buffers, update and swap rules
   * - ``hae_readout``
     - header and record stream with backpressure
   * - ``hae_control``
     - run state, hop queue, counters, snapshot
   * - ``hae_regs``
     - APB registers and the handshakes to the core
   * - ``hae_sync``, ``hae_reset_sync``, ``hae_clock_gate``
     - two-flop synchronizer, reset synchronizer, clock gate with test enable
   * - ``hae_sram_256x64``, ``hae_sram_256x32``
     - wrappers of the kit's fakeram macros

Data flow
---------

A trigger claims a free segment. The writer packs two samples into a 64-bit word (sample 2w in bits 31:0,
sample 2w+1 in bits 63:32) and writes word w to macro w mod 4 of the segment at address w div 4.

Once 272 samples of the hop are stored, the correlator reads the hop's leading samples 0 to 270 and the active
template. Each pass evaluates ``LANES`` lags, reading 255 + ``LANES`` hop samples (one word every two cycles)
and 256 template entries (one a cycle, broadcast to every lane). Sixteen lags take 16 / ``LANES`` passes.
The alignment unit then turns the 16 lag results into a decision, a resampling position and a derotation vector.

The interpolator reads the segment again at one sample a cycle, filters, and hands one sample a cycle to the
derotator and then to the accumulator. Sample k goes to bank k mod 8 at address k div 8.

Segment access
^^^^^^^^^^^^^^

A segment has one writer and at most one reader at a time, since a hop's correlation ends before its
accumulation starts, and the other hop in flight uses the other segment. Readers fetch consecutive words at
most once every two cycles, so a reader never addresses one macro in two consecutive cycles. A read always wins
its macro. A write that meets a read on the same macro waits one cycle in a holding register, and the next word
cannot be ready before the cycle after that, so the writer never loses a sample. A reader asks for a word only
once the writer has stored it.

Datapath arithmetic
-------------------

All quantities are two's complement integers. ``>>>`` is an arithmetic shift right (rounding down), and
``sat16`` clamps to -32,768 to 32,767. The reference model implements exactly these steps.

Correlation
^^^^^^^^^^^

The correlator uses the top bytes: ``xi = I(x) >>> 8``, ``xq = Q(x) >>> 8``, ``ti = I(t) >>> 8``,
``tq = Q(t) >>> 8``. For lag L from 0 to 15, with x the hop samples and t the template entries 0 to 255::

    re(L) = sum over n = 0..255 of  xi(n+L) * ti(n) + xq(n+L) * tq(n)
    im(L) = sum over n = 0..255 of  xq(n+L) * ti(n) - xi(n+L) * tq(n)

Each product pair is at most 2^15 in magnitude, so 256 of them fit 25 signed bits.

Magnitude and phase of each lag
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A vectoring CORDIC of 16 steps on 28-bit ``X``, ``Y`` and a 16-bit angle ``Z`` (65,536 units a turn). It
starts with ``X = re``, ``Y = im``, ``Z = 0``, or with ``X = -re``, ``Y = -im``, ``Z = 0x8000`` when ``re`` is
negative. Step i (0 to 15), from the values before the step::

    if Y >= 0:  X = X + (Y >>> i);  Y = Y - (X >>> i);  Z = Z + A(i)
    else:       X = X - (Y >>> i);  Y = Y + (X >>> i);  Z = Z - A(i)

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``, which is
round(atan(2^-i) * 65,536 / 2 pi). ``Z`` wraps at 16 bits. The magnitude ``M(L)`` is the final ``X``, the
phase ``P(L)`` the final ``Z``.

Peak and fraction
^^^^^^^^^^^^^^^^^

The peak ``p`` is the lowest lag with the largest ``M``. The hop is accepted only if 1 <= p <= 14,
``M(p) > M(p-1)`` and ``M(p) > M(p+1)``. Then, with ``a = M(p-1)``, ``b = M(p)``, ``c = M(p+1)``::

    D = 2b - a - c                      (positive)
    N = c - a                           (|N| < D)
    q = floor(128 * |N| / D)            (0 to 127)
    frac = q if N >= 0, else -q         (1/256 sample)

Position and coefficients
^^^^^^^^^^^^^^^^^^^^^^^^^

Record sample k is taken at hop position k + s with ``S = 256 * (p - 8) + frac`` (s = S / 256). Its integer
part is ``i0 = S >>> 8`` (-8 to 6) and its fraction ``m = S & 255``. The filter is the 4-tap cubic
(Catmull-Rom) interpolator, whose weights have power-of-two denominators::

    H(-1) = -m^3 +  512 m^2 - 65536 m
    H(0)  = 3 m^3 - 1280 m^2 + 33554432
    H(1)  = -3 m^3 + 1024 m^2 + 65536 m
    H(2)  =   m^3 -  256 m^2
    h(j)  = H(j) >>> 11                 (Q14, 16384 = 1.0)

Its gain is at most 1.25 (at m = 128, h = -1024, 9216, 9216, -1024).

Phase at the fractional peak
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The phase is interpolated between the peak and the neighbour on the side of the fraction, so that a frequency
offset in the leading window leaves no phase error after resampling::

    n   = p + 1 if frac >= 0, else p - 1
    d   = (P(n) - P(p)) wrapped to a signed 16-bit value
    phi = (P(p) + ((|frac| * d) >>> 8)) mod 65536

Derotation vector
^^^^^^^^^^^^^^^^^

A rotating CORDIC of 16 steps on 18-bit ``x``, ``y`` and ``z``. If ``phi`` lies in the second or third
quarter (bits 15:14 are 01 or 10), ``z = phi - 0x8000`` and the result is negated, otherwise ``z = phi``, both
taken as signed 16-bit values. It starts at ``x = 9949`` (2^14 divided by the CORDIC gain 1.64676), ``y = 0``.
Step i::

    if z >= 0:  x = x - (y >>> i);  y = y + (x >>> i);  z = z - A(i)
    else:       x = x + (y >>> i);  y = y - (x >>> i);  z = z + A(i)

``c`` and ``s`` are the final ``x`` and ``y``, negated for the second and third quarters.

Interpolation and derotation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For record sample k, with ``x(pos) = 0`` outside hop positions 0 to 2,047, separately for I and Q::

    y      = (sum over j = -1..2 of h(j) * x(k + i0 + j) + 8192) >>> 14      (18 bits)
    out_i  = sat16((y_i * c + y_q * s + 8192) >>> 14)
    out_q  = sat16((y_q * c - y_i * s + 8192) >>> 14)

A sample is clipped if either component saturates. The first hop of a run uses ``i0 = 0``, ``h = 0, 16384, 0,
0`` and ``c = 16384``, ``s = 0``, which reproduces the hop exactly.

Edge samples
^^^^^^^^^^^^

Record sample k reads hop positions k + i0 - 1 to k + i0 + 2, and i0 runs from -8 to 6. Sample k has a zero tap
when k + i0 - 1 < 0, that is for k < 1 - i0 (up to samples 0 to 8 at i0 = -8), and when k + i0 + 2 > 2,047, that
is for k > 2,045 - i0 (down to samples 2,040 to 2,047 at i0 = 6). Zero taps cost no memory access, and the
interpolator never addresses outside its own segment.

Accumulation and template
^^^^^^^^^^^^^^^^^^^^^^^^^

The sums are 32 bits. The first hop of a run writes ``sext(out)``, later hops write ``sum + sext(out)``. When
hop n of the run is added, the template entry j (0 to 255) becomes
``sat16(sum_i(8 + j) >>> r), sat16(sum_q(8 + j) >>> r)`` with ``r = ceil(log2 n)``, packed with I in bits 31:16.

Accumulate loop
---------------

The accumulator reads sample k's sum in cycle c, registers the bank's read data in c+1, adds in c+2 and writes
back in c+3. Consecutive samples go to consecutive banks, so the write of c+3 never meets a read in the same
bank, and the next read of the bank (sample k+8) comes in c+8 at the earliest. Bubbles in the sample stream only
widen the spacing. Within a hop each address is touched once, and two hops' accumulations never overlap, so a
read never sees a sum in flight. The operand mux that selects zero for the first hop is the loop's bypass, and it
closes in one cycle with the 32-bit add. The testbench asserts that no bank is read while a write to the same
address is pending.

Schedule
--------

The reference model runs the hop pipeline cycle by cycle, with stage lengths measured on the RTL, and matches
the RTL's events for every hop of every case at ``LANES`` = 2, 4 and 8. A correlation takes 16 / ``LANES``
passes of 256 + ``LANES`` cycles plus ``LANES`` + 7. The alignment result follows 4 + 16 ``LANES`` cycles
later for a rejected hop and 43 more for an accepted one. Accumulation takes 2,063 to 2,068 cycles from its
start to the last write-back, depending on the hop's i0: 2,063 at i0 of -3 and below, 2,066 at 0, and 2,068 at
2, 4 and 6. Its first read is issued in the cycle after the start and returns 4 cycles later, and record
samples whose first tap lies below hop sample 0 need no read, so they hide that wait.

The starts that the template's rules compare fall as follows, counting in ``core_clk`` cycles from the cycle in
which a sample is presented at the ports:

* A hop's correlation starts 3 cycles after its 272nd sample is presented. It waits for the seed update to
  finish and for the previous hop's alignment result to be taken, and then starts 1 cycle after the later
  of the two.
* An alignment result is taken 1 cycle after it is ready, or 1 cycle after the previous hop's accumulation
  starts if that is later, since the accumulation start frees the coefficient register.
* An accepted hop's accumulation starts 1 cycle after its take, or 2 cycles after the previous accumulation's
  last write-back if that is later. A run's first hop starts its accumulation 4 cycles after its trigger.

The reference model applies these rules. The table gives the shortest trigger repeat that loses no hop at
every alignment, with every hop after the first at one i0 (``ddc_valid`` and ``dma_ready`` always 1, 1,200 hops),
and the times of a hop at i0 = 0 in steady state at that repeat:

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 24 24

   * - ``LANES``
     - correlation
     - shortest lossless repeat
     - trigger to accumulation start, end
     - template update
   * - 2
     - 2,073
     - 2,241
     - 2,428, 4,494
     - every second hop
   * - 4
     - 1,051
     - 2,070
     - 1,438, 3,504
     - every hop
   * - 8
     - 543
     - 2,070
     - 994, 3,060
     - every hop

At two lanes the repeat is bound by segment reuse: hop n's segment is free 4,482 cycles after its trigger (2,428
to the accumulation start, 2,051 to the last read and 3 more), which must come before hop n + 2's trigger. At
four and eight lanes the accumulator binds it: the next accumulation starts 2 cycles after the last write-back,
so a repeat must cover the accumulation and that gap, 2,070 cycles at i0 = 2, 4 and 6. One cycle less, and
each hop waits a cycle longer than the one before until a trigger finds no free segment (trigger 1,085 to
1,099 at eight lanes, 641 to 655 at four). The sweep ``tests/lanes/repeat_sweep.py`` gives these repeats for every i0
from the model and checks them on the bench at seven alignments and each lane count, at the repeat and one
cycle below (run 034).
At the workload's 2,500-cycle repeat and two lanes, each hop's template update finishes 62 cycles before the
next correlation starts, so the template advances every hop. Below about 2,438 cycles it advances every
second hop, because the updater skips a hop while a finished update waits to become active.

Clocks, resets and modes
------------------------

``core_clk`` (1.0 ns) and ``apb_clk`` (10 ns) are asynchronous. Every crossing goes through ``hae_sync`` or a
four-phase request and acknowledge handshake whose data is held while the request is up:

* APB commands to the core (START with the latched ``HOPS`` and ``TAG``, ABORT, SNAPSHOT), with a one-bit
  refusal returned with the acknowledge.
* The snapshot of the counters, held in the core from the command until the acknowledge falls.
* Live levels to APB (state bits, DONE, core ready), each through ``hae_sync``. They serve ``STATUS`` only.
* Each entry into the done state, as a toggle through ``hae_sync``. The APB side sets ``IRQ_STATUS.DONE`` on
  every change of the toggle, so a done state that a START or a core reset ends within a few core cycles is
  never missed. The toggle clears with the APB reset alone, which reaches the core through ``hae_sync``, and
  the APB side follows it throughout that reset.

The SDC bounds each crossing by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

Each reset pin feeds ``hae_reset_sync`` in its own domain, and every flop resets synchronously, because no ASAP7
scan flop has an asynchronous reset. A reset reaches the logic on the second rising edge after the pin falls.
Clock gates open while their domain's reset is asserted, so every flop has been reset by the third edge.

The reset lengths follow from the handshakes:

* APB reset: two ``apb_clk`` edges through the synchronizer and one for the gates, 30 ns. We state 40 ns
  (four periods). The four-phase handshake needs nothing more: the core drops its acknowledge when it sees the
  request fall, and the APB side raises no new request until the acknowledge is low. The done toggle clears
  within three core edges of the APB reset taking effect and reaches the APB side's follower two
  ``apb_clk`` edges later, so it settles on the third of the four edges.
* Core reset: the core's ready flag falls on the third core edge. The APB side needs up to three ``apb_clk``
  edges to see it, end a command in progress with an error and drop the request, 33 ns in all. The request must
  be low before the core's request synchronizer leaves reset, two core edges after the pin rises. We state 50 ns
  (five APB periods), which leaves 17 ns for the clocks' relative phase.

In scan shift (``test_mode`` and ``scan_en`` at 1) both clocks run at 10 ns, the reset synchronizers pass their
pin, and the clock gates are open. Every flop is on a chain of its own clock's domain, so no chain needs a
lockup latch, and no chain ends on a synchronizer's first stage. Scan flops are swapped in after the floorplan
and stitched by location after global placement, at most 400 flops a chain.

Size and lane count
-------------------

The first synthesis of the full RTL counted the cells at each lane count on one RTL (ORFS, LVT at the slow
corner, empty adder map, ``-noabc``, ABC area script). Macros are left out of the cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 20

   * - ``LANES``
     - cells
     - buffers
     - flops
     - cell area (um2)
   * - 2
     - 60,734
     - 2,565
     - 5,638
     - 6,810
   * - 4
     - 67,080
     - 2,738
     - 5,898
     - 7,515
   * - 8
     - 79,851
     - 3,103
     - 6,418
     - 9,002

A lane costs about 3,200 cells. Every lane count lies above the 48,000 cells that the requirements expect as
placed, and ``LANES`` = 2 comes nearest, so the block is built with two lanes. At LANES = 4 the first placement
held 75,480 cells after repair. ASAP7's cells are small (0.11 um2 on average here), which is why the count runs
high for the area.

Measured size by unit
^^^^^^^^^^^^^^^^^^^^^

The frozen RTL at ``LANES`` = 2 lies well above the requirements' estimate of about 48,000 standard cells as
placed. We keep the design as it is. The outline below was derived from the measured area, so the estimate
moves no size in this plan.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - count
     - cells
     - cell area (um2)
     - over the estimate
   * - requirements' estimate, as placed
     - about 48,000
     -
     -
   * - synthesis of the frozen RTL (the flow's flat run)
     - 62,067
     - 7,157.6
     - 29%
   * - placed design at sign-off (run 014)
     - 66,149
     - 7,979.4
     - 38%

Cell areas are Liberty areas. The synthesis report counts the 18 macros at their Liberty area (11,695.5 um2),
which is smaller than the LEF outline of 11,938.1 um2 that the floorplan uses, so the cell area is the report's
total of 18,853.1 um2 less 11,695.5 um2. The scan swap adds 411.0 um2 and no cells. Placement repair, the
clock tree and hold fixing add 4,082 cells net, and the target report of run 014 counts 4,518 hold buffers among
the placed cells.

The cells by unit below were generated by ``make size-by-unit`` (written to ``build/size/size_by_unit.rst``).
It runs the flow's synthesis with the flow's settings up to the flattened, optimized netlist, cuts that back
into the module instances of ``hae``, and maps each instance alone. A row counts the module's own cells,
without the instances inside it (the synchronizers of ``hae_regs``, the SRAM wrappers of the capture writer,
accumulator and template updater). The SRAM macros are listed apart.

.. Generated by make size-by-unit (scripts/size_by_unit.tcl and scripts/size_by_unit.py).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - unit
     - instances
     - cells
     - area (um2)
     - share of cells
   * - ``hae_capture``
     - 1
     - 4,647
     - 493.9
     - 7.8%
   * - ``hae_correlator``
     - 1
     - 604
     - 84.1
     - 1.0%
   * - ``hae_corr_lane``
     - 2
     - 5,292
     - 628.6
     - 8.9%
   * - ``hae_align``
     - 1
     - 8,664
     - 1,009.8
     - 14.6%
   * - ``hae_interp``
     - 1
     - 15,663
     - 1,834.1
     - 26.3%
   * - ``hae_derotate``
     - 1
     - 10,788
     - 1,195.3
     - 18.1%
   * - ``hae_accum``
     - 1
     - 3,457
     - 408.2
     - 5.8%
   * - ``hae_template``
     - 1
     - 1,519
     - 174.4
     - 2.6%
   * - ``hae_readout``
     - 1
     - 2,554
     - 317.1
     - 4.3%
   * - ``hae_control``
     - 1
     - 4,474
     - 559.9
     - 7.5%
   * - ``hae_regs``
     - 1
     - 1,705
     - 219.9
     - 2.9%
   * - ``hae_sync``
     - 6
     - 24
     - 4.4
     - 0.0%
   * - ``hae_reset_sync``
     - 2
     - 12
     - 1.8
     - 0.0%
   * - ``hae_clock_gate``
     - 6
     - 6
     - 1.6
     - 0.0%
   * - ``hae_sram_256x64``
     - 16
     - 0
     - 0.0
     - 0.0%
   * - ``hae_sram_256x32``
     - 2
     - 0
     - 0.0
     - 0.0%
   * - ``hae``
     - 1
     - 53
     - 4.8
     - 0.1%
   * - total
     - 
     - 59,462
     - 6,937.8
     - 100.0%

Macros, apart from the cells, at their Liberty area: 16 fakeram_256x64 (11,007.5 um2), 2 fakeram7_256x32 (688.0 um2).

Flat mapping of the same netlist: 60,175 cells, 6,996.9 um2. Units against it: -713 cells (-1.18%), -59.0 um2 (-0.84%).

We read the table as follows:

* The units add up to 59,462 cells on 6,937.8 um2, 4.2% and 3.1% below the flow's synthesis. A flat mapping
  of the same netlist in the same run gives 60,175 cells on 6,996.9 um2, so the cut itself moves the count by
  -1.2%. A path that crosses two units gets the full required time in each of them, so the units come out a
  little smaller. The rest is the spread of ABC, whose result moves with the order and names of an equal
  netlist. Five flat mappings of this RTL, with the same passes in a slightly different order or with extra
  attributes, gave 58,286 to 62,067 cells, and the flow's own run is the largest of them.
* Each unit is mapped against the delay that ABC met over the whole block. ABC otherwise takes the slowest
  path of the network it is given, so a unit mapped alone comes out faster and larger. The flow's hierarchical
  synthesis (``SYNTH_HIERARCHICAL=1``) does that and gives 68,300 cells, 10.0% above the flat run, with a
  correlator lane at 4,132 cells instead of 2,646.

The count lies in the datapath. The interpolator, derotator, alignment unit and the two correlator lanes hold
68% of the cells:

* The interpolator forms its 4-tap filter around the centre tap, as three tap differences on I and Q. Each
  difference is multiplied by a coefficient split at bit 8 into an 8-bit and a 7-bit factor, so that a product
  fits a cycle. Its twelve partial products, their adder tree and 800 pipeline flops make it the largest
  unit.
* The derotator forms the complex product with three multiplies, each split in the same way (19 or 20 bits by
  8 and 7 bits), and then rounds and saturates.
* The alignment unit holds about 1,070 flops, 400 of them in the queue of eight complex 25-bit lag results,
  and the 28-bit CORDIC with a shifter on each of X and Y.
* A correlator lane has four 8 x 8 products and two 25-bit accumulators.

The 5,638 flops of the flow's synthesis are 9% of its cells and 23% of its cell area. The scan swap raises
their area from 1,644.0 um2 to 2,055.1 um2.

Outline
^^^^^^^

Utilization is the standard-cell area of the scan netlist over the core less the macros, and starts at 53%.
The scan netlist is read from the floorplan database, after the scan swap has turned the flops into SDFHx1
(0.3645 um2 against 0.2916 um2 for DFFHQNx1). At ``LANES`` = 2 it holds 7,569 um2, so the core is
11,938 + 7,569 / 0.53 = 26,219 um2. We take 476 rows of 0.27 um (128.52 um; a count of 8k + 4 puts the pins of
the flipped north row on M4 tracks) and 3,786 sites of 0.054 um (204.444 um), which gives 1.591:1 and 52.8%.
An outline at exactly 1.6:1 would hold 52.2% with 476 rows or 55.6% with 468, so the width gives up 0.6% of the
ratio for a utilization within 0.2 points of the target. The die adds 2.16 um on each side for the pins:
208.764 by 132.840 um.

RTL freeze
^^^^^^^^^^

The RTL is frozen as it stands since commit ``4e6d790`` (two lanes). The first full pass (run 010, a clean
checkout at commit ``33c111d`` through ``make signoff``) built it to GDS. Its bench, gatesim, coverage, mutants,
equiv and rtl checks passed, and every miss of that run lay in the flow's scan port buffers and in routing. After freeze an RTL change needs a reason from a
report, a review or a failing test, and the outline below stands unless such a change moves the cell area.

Synthesis of the frozen RTL gives 62,067 standard cells on 7,157.6 um2 (62,085 instances with the 18
macros); the scan swap makes that 7,568.6 um2. The frozen outline:

============================  ========================================================
die                           208.764 x 132.840 um, 27,732.2 um2
core                          204.444 x 128.520 um, 26,275.1 um2 (476 rows, 3,786 sites)
macros                        18, 11,938.1 um2
core less the macros          14,337.1 um2
starting utilization          7,568.6 / 14,337.1 = 52.8% (target 53%)
aspect, east-west over        204.444 / 128.520 = 1.591 (target 1.6)
north-south
============================  ========================================================

Release 1.1 was the first change after freeze. Release 1.0 left the SRAM macros live in scan shift, a weakness
listed at its release: their chip enables followed the shifting flops, so any macro could be read or written at
a random address on every shift clock, its contents were lost, and shift power held macro accesses that nobody
had measured. Release 1.1 holds every macro unselected while ``test_mode`` and ``scan_en`` are both 1
(interface, Scan test), by one AND term at each macro's enable in its wrapper.

Because the top had already integrated release 1.0, releases 1.1 and 1.2 were ECOs on release 1.0's routed
database. Their RTL and test changes were patches applied to a copy of release 1.0's sources, and an ECO stage
added 23 cells and routed their nets. Release 1.2 changed only how the ECO was routed: every other wire was held
as fixed shapes, and a second stage cleared the corner-spacing markers that the router left at the held wires
(three signal neighbours moved, no clock net). Run records 018 to 023 give the details.

Release 2.0 is the next full-mask revision. Release 1.1's patches (RTL, bench and scan flush) are folded into
``rtl/``, ``tb/``, ``tests/scan`` and ``scripts/scan_flush.sh`` with no other change, so the folded files are the
same, file for file, as release 1.2's patched copy (run 025). The flow builds release 2.0 from RTL to GDS in one
run, with the same floorplan, pins, tree and repair plan, the M5 grid moved (section Power grid) and spare cells
for metal-only changes (section Spare cells). Releases 1.0, 1.1 and 1.2 are built only from their own commits
(``f6185a2``, ``7568aac`` and ``cae46f5``); their flow variants, patches and sign-off configurations are no longer
in make.

Release 2.1 mends three faults at the ports of release 2.0's RTL: a done state ended within a few core cycles by
a START or a core reset lost ``IRQ_STATUS.DONE``, an ABORT taken as word 2,048 moved left the core idle after
``dma_last``, and a trigger in START's own cycle was counted in ``IGNORED`` after START had cleared it
(interface, Where requests meet). The mends need new registers and the layout has no spare flops, so release
2.1 is a new build from RTL to GDS with release 2.0's floorplan, pins, grid, spares and flow. The metal-only
trial's make targets, which name release 2.0's spares and nets, are not in make from then on. Its change files
and sign-off configuration stay in the tree, and its targets run at commit ``964fde5``.

Floorplan
---------

The sixteen 256x64 macros take about half the core. They stand in two rows of nine, flush with the north and
south core edges, so that the logic band between the rows and the pin channels between the macros hold the
logic in data-flow order from west to east.

* North row, west to east: capture segment A (four macros), template buffer 0, accumulator banks 0 to 3. The
  south row holds segment B, template buffer 1 and banks 4 to 7.
* Macros pair face to face around a shared pin channel with their backs abutted. A template buffer faces the
  channel west of it. With 142.1 um of macros in a row, the five channels are 12.5 um wide.
* The capture segments are on the west, next to the sample pins, and the accumulator banks on the east, next
  to the readout. Registers and control sit at the north centre, where the clock, APB and trigger pins enter.
* Every row in the channels gets taps from our own tap script, since the stock one skips rows shorter than
  14 um beside a macro. Placement blockages are 1.08 um strips along each macro's pin edge.
* Pins: samples on the west edge, readout on the east edge, clock, resets, APB and trigger on the north edge
  (the clock at the centre), test ports on the south edge.

Power grid
----------

VDD and VSS run on M1 rails with M2 followpins, and on M5 to M9 straps over the whole core, the macro rows
included. Over a macro the M5 straps land on its M4 stripes and the M6 straps above feed it from the mesh.
M8 and M9 carry supply only, and the block's supply pins are its M9 straps. The IR budget is 3% a rail with
8 mW for each 256x64 macro and 4 mW for each 256x32 macro at 1 GHz. Those macro figures are estimates, so the
drop is one too. The flow's own analysis at floorplan gave 1.09% on VDD and 1.07% on VSS at LANES = 4, with
136 mW of macros fed at the M9 straps.

Where a template buffer abuts its bank, the VSS M5 strap at x = 114.72 um of releases 1.0 to 1.2 overlapped
the buffer's M4 stripe ends by one cut width (0.024 um), too little for the grid generator's via with its end
enclosure, so release 1.0 had no cut there (110 warnings PDN-0110) and each template buffer's ground was fed by
one strap. Releases 1.1 and 1.2 added a single V4 cut at each of these crossings by hand (runs 018 and 019). For
release 2.0 the M5 straps start at an offset of 4.256 um in place of 0.3 um, the offset in the 4.32 um pitch
that keeps the centre of every strap farthest from a macro edge (0.184 um at the least). The grid generator then
places every V4 cut itself, with no PDN-0110, and every macro is fed by at least two straps of each net (the
template buffers by two, against one). The block's supply pins are the M9 straps, which do not move, so the LEF
stays the same.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later fix can be made in the metal layers alone. They stand in 64
groups of 12 spares and one tie cell, 768 spares and 64 tie cells in all. That is about 1.2% of the 66,000
placed cells of release 1.2, on 72.8 um2 of cell area (0.9% of the standard-cell area, half a point of
utilization).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - cell
     - a group
     - in all
     - used for
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 128
     - inversions, and the select input of a mux built from ``AO22x1``
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 128
     - repeaters on new or rerouted nets
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 128
     - decodes, such as ``test_mode`` and ``scan_en`` in release 1.1
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 64
     - decodes
   * - ``AND2x2_ASAP7_75t_L``
     - 2
     - 128
     - gating an enable, one for each macro of a pin channel
   * - ``OR2x2_ASAP7_75t_L``
     - 1
     - 64
     - merging requests or forcing a signal high
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 64
     - a controlled inversion or a parity term
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 64
     - a two-input mux with a spare inverter, since the kit has none
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 64
     - holds every input of its group low

Every spare is LVT, which the Vt limit leaves free. Its inputs are tied low by the group's own tie cell and its
output is left open, so it does not switch and costs only leakage. There are no spare flops. The tree builder
stops on a dont_touch flop (ODB-0370), and a flop added in a metal fix would need a clock pin on the tree,
which would change the tree.

Placement
^^^^^^^^^

The groups cover the whole standard-cell area, the pin channels included:

* Each of the ten pin channels (five in each macro row) holds two groups. One stands at the channel's mouth,
  level with the ``ce_in`` pins of the macros that face it, and one two thirds of the way from there to the
  core edge.
* The other 44 groups stand on a grid of 11 columns and 4 rows over the logic band, 18.6 um by 11.1 um apart.

Each macro's chip enable then has its channel's mouth group nearest, and no group is nearest to more than the
two macros of its channel, for each of which it has an AND2. A change like release 1.1's (an AND2 at each of
the 18 ``ce_in`` pins, a decode of ``test_mode`` and ``scan_en``, and four buffers) can so be made from the
spares nearest to each macro. In a trial on run 019's global placement (the same floorplan), carried
through the clock tree step, legalization moved the spares by 0.7 um on average and 2.1 um at most,
and every ``ce_in`` pin then had an AND2 of its nearest group within 4.8 to 7.2 um (7.44 um at most in
release 2.0's final database, run 026). Repair, legalization and
the tree kept all 832 cells, and the tree's hold repair gave as many hold buffers as without spares (4,272
against 4,281).

Flow
^^^^

``flow/spare_cells.tcl`` makes the spares in the hook after global placement, once the scan chains are
stitched. It finds the macro rows, the logic band and the pin channels from the database, and the count, grid
and mix are flow settings (``HAE_SPARE_*``). Each group's cells are placed in three short lines around its
point, and detailed placement legalizes them with the rest.

* Names: ``spare_<group>_<cell>_<n>`` (``spare_17_and2_1``), the tie cell ``spare_<group>_tie`` and its net
  ``spare_<group>_lo``. They match none of the patterns by which our scripts pick other cells, so repair's
  hold buffers (``hold*``) and the output hold chains (``output_hold*``) stay the only cells counted as hold
  buffers.
* Every spare, tie cell and tie net is dont_touch, so that repair, the tree and the removal of unloaded cells
  leave them. The supply pins are joined before that, since odb refuses to connect a pin of a dont_touch
  instance. A metal fix must likewise lift dont_touch from a spare and its tie net before it moves their pins.
* The spares are not flops, so they are in no scan chain.

The fill keeps the platform's list, which holds decoupling cells (``DECAPx1`` to ``DECAPx10``) beside the plain
fillers. In release 2.0's final database (run 026) decoupling cells take 4,584.3 um2 of the fill's 5,363.6 um2
(85.5%, 31,360 cells), and plain fillers the 1 and 2 site gaps that no decoupling cell fits (779.3 um2, 37,324
cells). The spares take no fill's place, since they are made before the fill.

``make check-spares`` lists the spares of the final database by type, region (north channels, band west,
centre and east, south channels) and group, gives the nearest group to each macro's ``ce_in`` with its
distance, and draws their places into ``runs/spares.png``. It fails on a spare input that is not driven by its
group's tie cell alone, a spare output with a load, a spare that is not dont_touch or not placed, a group that
lacks a cell of the mix, a group that is nearest to more chip enables than it has AND2 cells, and a database
without spares.

Metal-only fixes
^^^^^^^^^^^^^^^^

A fix is an RTL patch and a change file of gates (``eco/trial_write_enables.tcl`` is one). ``flow/eco_metal.tcl``
maps each gate onto the nearest free spare of its type within 40 um of its loads and stops if there is none,
lifts dont_touch from the spares and tie nets that it rewires, checks that every cell keeps its master and
place, and routes only the nets whose pins change with every other wire held, as release 1.2's stage did.
``flow/eco_route_clear.tcl`` then checks the new wires with the router's own rules and clears each marker by
routing its ECO nets again beside the marker's neighbour, in rounds, at most four and each in a session of its
own (a second route in one session left nets unrouted), each round checking the neighbours that moved as
well; it names every neighbour that moves and stops on a clock net or on markers left after the last round.
Before the route the stage holds every pin on the nets whose pins change to the slow corner's slew and load
limits, with placement parasitics, and stops on a pin over one (FLW-0947). After the route the touched-paths
step times the changed paths and holds every pin of the block to the same limits with the flow's extraction.
Sign-off's [frozen] keeps ``base_layers`` against the release's database, with the change's nets and the named
neighbours under ``except``.

A change file should read the logic that the layout already has near its loads rather than decode a signal
again in one place: the spares are small (INVx2 and AND2x2 are the strongest), so a spare that drives gates
across the die breaks the slew limit. The first trial on release 2.0 (run 027) did that, with a NAND2 in the
middle of the band driving four quarter buffers (0.397 ns at their inputs at SS), and its check stage, then
one round long, stopped on a marker that its second route made. The second (run 028) took the four regional
copies of ``scan_shift`` that gate the chip enables, one spare inverter each and an AND2 at each write
enable, 22 gates within 12 um of their loads; one round of clearing moved two named signal neighbours and no
clock net, and the trial's sign-off passed with [frozen] keeping ``base_layers`` and every wire outside the
change's 57 nets and those two. Run 027's change file, tried again with the rounds, still stopped in its second
round, on end-of-line markers between a neighbour and a held net that the router had to release.

Run 027's change file is kept as ``eco/trial_long_reach.tcl``, a bad input for the check before the route. In
run 030 placement parasitics read 407 to 411 ps at its four buffer inputs against the limit of 320 ps, where
the routed extraction had read up to 396.5 ps (run 028), and ``make trial-electrical`` passed only because the
stage stopped there. The second change file's worst pin read 118.7 ps (run 030). Placement parasitics take no
detour of the route, and the check after the route stays for that reason.

Clock tree
----------

``core_clk`` enters at the north centre. A buffered trunk on M5 to M7, with a double-spacing rule, runs to the
centre of the band and splits into an H to four quadrants. The 18 macro clock pins hang on
their own branches, balanced to arrive about 30 ps before the mean of the flops, which eases the macros' 50 ps
hold and leaves read data its time. The trunk's rule widens M6 and M7 to three times the minimum: the kit's
deck forbids a width of an even multiple of the minimum on M4 to M7 (rule W.3), so a doubled wire is illegal
there. M5 keeps its own width, since a wide M5 wire bends where the trunk drops to a buffer pin, which the
router's Rect Only rule forbids. Below the taps and clock gates the tree builder makes leaves of at most 30
flops within 30 um, so that no leaf spans two pin channels. The targets hold at every corner: insertion at most 350 ps from the port
to every flop and macro clock pin, and skew at most 80 ps over all of them. Hold buffers stay under 10% of the
standard-cell area. The SDC adds 350 ps less our mean port-register arrival to every core input's -max and
subtracts it from every core output's -min, because the neighbours' trees end at the 350 ps cap. We take the
cap at every corner, so at FF, where our tree ends near 170 ps, every core output must hold about 180 ps
longer than our own clock needs, and the flow gives each output a short chain of hold buffers. With one corner
loaded the margin uses that corner's arrival. With several loaded, inputs take the latest arrival (they bind
at the slow corner's setup) and outputs the earliest (they bind at the fast corner's hold). Before the tree is
built the clock is ideal with 300 ps of latency, so that port paths see the same margin.

Timing margins
--------------

Every repair stage aims at a margin in its own view, chosen from how far that view was from sign-off's
extraction in the runs. No stage gives setup away for hold beyond what the outputs' window allows, and no
target or port budget is eased to make room.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - stage
     - view
     - aim
     - reason
   * - output hold chains, after the tree
     - functional, slow and fast corners, legalized placement
     - hold 40 ps (data), 55 ps (scan); setup at least 20 ps
     - sign-off read 6 ps less hold at data outputs and 28 ps less at scan outputs (run 014). Derived again on
       release 2.0's layout (run 026, ``make output-offsets``): 6.8 ps less at data outputs (12.8 ps at most)
       and 15.3 ps less at scan outputs (5.7 to 28.6 ps), so the aims stand
   * - repair after the tree and after global route
     - functional with the scan enable free, slow and fast corners
     - hold 15 ps, setup 0
     - sign-off read hold at FF up to 11 ps worse (run 011); 20 ps cost 22.7 ps of output setup (run 012)
   * - shift-mode hold repair, after the tree
     - shift mode, slow and fast corners, a session of its own
     - hold 15 ps
     - reset pins past their synchronizers and the scan enable are timed only in this mode
   * - output ECO on the routed database
     - functional, the flow's own extraction
     - SLVT in the chain until setup at SS reaches hold at FF or 50 ps, hold at least 8 ps
     - this view read output setup within 1 ps of sign-off and hold 3 to 13 ps below it (run 014), and
       setup 2.0 ps above and hold 10.3 to 12.6 ps below it on release 2.0's layout (run 026)
   * - path ECO on the routed database
     - functional, the flow's own extraction
     - setup 5 ps, hold 15 ps through every swapped cell
     - this view read the worst setup 0.4 ps above sign-off on release 2.1's first layout (run 035)
   * - clock spread ECO on the routed database
     - functional, late arrivals at SS, the flow's own extraction
     - spread over flops and macros 75 ps, macro data pins' hold at least 8 ps
     - the clock report's spread (midway arrivals) read 83.5 ps at SS before and 75.3 ps after two swaps on
       release 2.1's layout (run 036)
   * - the ECO stage of releases 1.1 and 1.2, touched paths (the macro enables)
     - both modes, SS and FF, a session each, the flow's extraction of the ECO layout
     - hold 15 ps, setup 0
     - as for repair after the tree. The stage checks these aims after its final report and stops below them;
       it has no repair of its own. The enables had 14.4 ps of hold at FF before the change, 18.7 ps after it
       in release 1.1 (run 019) and 18.5 ps in release 1.2 (run 022)

The outputs bind at two corners at once: setup at SS against a 450 ps budget, and hold at FF against the
neighbours' 350 ps insertion less our own mean arrival, about 170 ps. A chain buffer moves both, about 26 ps
at SS for 11.5 ps at FF, so the chains are sized where the view is closest to sign-off and the ECO then
trades any spare hold for setup at about 2.5 to 1. With these aims a clean run gave output setup +28.3 ps at
SS and output hold +12.8 ps at FF in signoff's view, against +10.8 ps and +6.4 ps before (runs 016 and 014),
and the shift mode's hold went from +3.3 ps to +7.8 ps. On release 2.0's new layout the same aims gave output
setup +26.8 ps (``dma_data[41]``) and output hold +19.1 ps (``dma_valid``) in sign-off's view (run 026), and on
release 2.1's layout output setup +27.4 ps (``scan_out[19]``) and output hold +3.2 ps at ``dma_last``, whose chain
stopped at the 20 ps setup floor with 2.1 ps of hold in the chains' view (run 036). The thinnest hold left, at an APB scan input, is one
that the flow's view had at 15 ps or more. The readout registers' own clock arrives about 26 ps after
the mean at SS and 10 ps before it at FF (run 014); moving it was not tried, because it also moves the
registers' internal paths.
