Release 2.1
===========

Release 2.1's layout inputs, sources, bench, constraints and sign-off configuration are those of ``c07c875``: the
mends and tests of run 033, the shift constraints' exception for the done toggle's core-side synchronizer, and
the flow changes that run 035 called for (leaf clusters at most 30 um across, and a timing ECO that also repairs
paths short of setup and the clock spread). A clean clone of ``c07c875`` was built from an empty build folder with
the locked folder beside it, 8 threads, the clone never moved: ``make layout`` (48 minutes), then ``make signoff
SIGNOFF_ARGS=--record``, ``signoff run signoff/hae.toml --release`` with its own ``--out`` and ``make handoff``.
The renewed record is committed as ``06204ae``, the release commit.

An earlier build of ``f27b082`` (before the ECO's clock step) is the first part of this run. Its ``make signoff``
failed our clock report alone: core_clk skew 83.5 ps at SS against 80, with the capture segment A macros 49.7 ps
ahead of the flop mean and the latest flops (``u_control``) 33.9 ps after it; sign-off itself passed every check
but faults, whose clean runs of our clock report failed for the same reason. The 30 um clusters had split the
resample and APB leaves, and the subtree pads, which come in steps of about 15 ps at SS, left the tap subtrees'
means 14 ps apart. The ECO's clock step (``c07c875``) was run on that build's routed database and swapped
``clock_pad_14_buffer`` and ``clock_macro_north_west_buffer`` to LVT; ``make signoff`` then passed in full. The
clean build of ``c07c875`` made the same swaps.

The flow
--------

============================================  ==============================================================
stage                                         result
============================================  ==============================================================
tree                                          leaf clusters at most 30 um across; subtree pads 0 to 2
global route                                  no overflow (19.4% of M2 to M7)
detailed route                                0 violations
timing ECO                                    29 chain buffers to SLVT, no output short; ``input113`` to SLVT
                                              (``dma_ready``'s path, flow view +7.1 ps); two macro clock
                                              buffers to LVT, the third refused at 5.2 ps of macro hold
============================================  ==============================================================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 157 s
  PASS  clocks       16 of 16 items passed, 377 s
  PASS  gatesim      24 of 24 items passed, 673 s
  PASS  drc          3 of 3 items passed, 695 s
  PASS  faults       10 of 10 items passed, 1441 s
  SIGNOFF PASS hae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF STEP signoff-clocks: pass
  7 passed, 0 failed

It took 41 min 49 s. With ``--record`` the record check is left out and runs/signoff.csv is renewed; the renewed
file is byte for byte the one committed as ``06204ae`` from the first build. The first build's DEF and final
netlist are byte for byte the release build's (its GDS differs in the stream's header only), and its ``make
signoff`` printed the same lines.

``signoff run signoff/hae.toml --release --out build/signoff/release-bars -j 6`` on the same build::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       10 of 10 items passed, 1459 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record compared is the renewed file, which is ``06204ae``'s. The same run on the first build (after its
ECO rerun) also gave SIGNOFF PASS with 30 checks.

Figures (sign-off's report): setup +6.9 ps at SS (``dma_ready`` to ``u_readout.dma_data[61]``), hold +3.2 ps at FF
(output ``dma_last``), +9.2 ps on a register path (``u_accum.stage1_q[10]`` to ``[11]``, scan input), clock slew
43.3 ps at TT, IR drop 1.24% (VDD) at 204.6 mW, 65,329 cells with 0.51% SLVT and 4,452 hold buffers (4.1% of
the cell area), coverage 99.8% of lines and 99.3% of branches, mutants 28 of 30 and 18 of 20. The hand-off's
clock report on sign-off's extraction::

  core_clk insertion delay, maximum   298.7 ps (SS)   243.1 ps (TT)   215.4 ps (FF)
  core_clk skew (spread of arrivals)   75.3 ps         72.6 ps         74.5 ps
  core_clk macro mean ahead of flop    32.2 ps         28.0 ps         27.1 ps

Our steps printed ``SCAN PASS: 32 chains, 10350 bits compared over 1205 shift and 7 capture cycles, 21690
macro-cycles checked without a select``, ``XPROP PASS``, every clock figure within its target at each corner,
``report_targets: passed``, the floorplan check passed, and ``SPARES PASS: 768 spares in 64 groups``.

Views
-----

``make handoff`` on the release build passed its three checks (``LEF PASS``, ``CLOCK REPORT PASS`` for 5,642
register and 18 macro clock pins, ``LIBERTY PASS: 6 views at 4 points each, 1 differences at the SDC's driver
listed as lumped``). The lumped one is new::

  LIBERTY LUMPED shift SS at the SDC's driver and load: apb_rst_n rise setup core_clk off by +3.07 ps, over 2.38 ps

It is the APB reset pin's path, in scan test, to the done toggle's core-side synchronizer.

Release 2.0's layout was rebuilt at ``314844b`` from an empty folder (50 minutes) for its LEF; ``python3
scripts/compare_lef.py`` against release 2.1's printed ``LEF SAME: 271 pins, 307 shapes, 13 obstruction
shapes``. Release 2.0's Liberty models and clock listings were not rebuilt, so ``make compare-views`` did not run.

Reports
-------

On the first build (same DEF and netlist): ``make shift-power`` gave ``SHIFT POWER PASS: 11.623 mW at TT`` with
0.029 macro selects a cycle, and six more drc draws (seeds 3 to 8) passed with 0 violations::

  DRC WINDOWS: 174 of 294 windows covered by 7 draws

The layout picture (runs/routed.png) is the release build's, from ``make gds-image``. The spares' picture
(runs/spares.png) was not drawn again.

Second mutant draw on release 2.1's sources (``signoff run signoff/hae.toml --only mutants --seed 2``)::

  PASS  mutants      2 of 2 items passed, 191 s
  86.667 % (at least 85), 26 of 30 caught; 95 % (at least 70), 19 of 20 caught

The survivors are 0, 5, 16 and 20 over all modules and 105 in control logic, all of them survivors of release
2.0's second draw (105 was 104 there). ``make lane-mutants`` on release 2.1's sources: ``0 survived, 0 could not
be judged``; it failed on its first try, since its project copies lacked tests/xprop, which the lanes' script
has run since run 031 (mended in ``c07c875``).

Not checked here
----------------

``make touched-paths``, ``make output-offsets`` and ``make gate-mutants`` were not run on release 2.1. The
metal-only ECO stage was not run on this layout. Release 2.0's Liberty models and clock listings were not
rebuilt, so no view but the LEF was compared with release 2.0's.
