Release 2.0 built from an empty folder at its commit
====================================================

Run 026 built release 2.0 from a clean clone of ``dc77cf7`` and moved the clone to ``63b2f97`` before its
sign-off, so no build had begun and ended at one commit. This run did: a clean clone of ``314844b`` (its
layout inputs are those of ``63b2f97``; the commits after it add the metal-only ECO trial, run records and
documents) with build/ linked to a new empty folder and the locked folder beside it, 8 threads, the clone
never moved. ``make signoff SIGNOFF_ARGS=--record`` (1 h 48 min from 17:24 UTC, the trial of run 028 and its sign-off and a CI
run beside it), then on the same build: ``signoff run signoff/hae.toml --release`` with its own ``--out``,
``make handoff``, ``make compare-views`` against release 1.2's views of run 023 and against run 026's views,
``make touched-paths``, ``make output-offsets``, ``make check-spares``, ``make gds-image``, ``make
shift-power``, six more drc draws and ``make drc-windows``.

The flow
--------

The flow reached GDS and the timing ECO in 63 minutes. The grid's log has no PDN-0110. The detailed route went
13,074, 1,004, 626, 10, 1, 1, 0 violations (peak 19.5 GB), as in run 026. The final DEF and netlist, the
scan chain list and the final SDC are byte for byte run 026's; the synthesis netlist differs only in the
source paths that Yosys writes into its attributes (the clone's folder).

Sign-off
--------

``make signoff``::

  PASS  electrical   13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  faults       10 of 10 items passed, 1587 s
  SIGNOFF PASS hae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF STEP signoff-spares: pass
  7 passed, 0 failed

With ``--record`` the record check is left out and runs/signoff.csv is renewed: the renewed file is byte for
byte the committed one (run 026's). Every figure of sign-off's report is run 026's, and our seven steps printed
the same lines (``SCAN PASS: 32 chains, 10370 bits compared over 1205 shift and 7 capture cycles, 21690
macro-cycles checked without a select``, ``XPROP PASS``, the clock report, the target report, the floorplan
check and ``SPARES PASS: 768 spares in 64 groups ...``).

``signoff run signoff/hae.toml --release --out build/signoff/release-bars -j 4`` on the same build::

  PASS  faults       10 of 10 items passed, 1862 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Views
-----

``make handoff`` passed its three checks (``LEF PASS``, ``CLOCK REPORT PASS`` for 5,638 register and 18 macro
clock pins, ``LIBERTY PASS: 6 views at 4 points each, 0 differences at the SDC's driver listed as lumped``).
``make compare-views OLD_RELEASE=2.0`` against run 026's views::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  LIBERTY DIFF hae_func_SS_late.lib: 395 arcs compared, 0 differ, largest 0.000 ps at none
  (the same for the other eleven models, 395 or 405 arcs each)
  CLOCK PINS SAME: 5656 pins, largest arrival change 0.0 ps at u_template.writing_seed$_DFFE_PP_/CLK

So the views are run 026's, arc for arc and pin for pin. ``make compare-views OLD_RELEASE=1.2`` against release
1.2's views of run 023 printed run 026's lines (``LEF SAME``, every arc different, up to 148.207 ps at
``apb_prdata[8]``; ``CLOCK PINS DIFFER: 3 removed, 3 added, 5653 kept``) and failed on its kept-clock-pin rule,
as in run 026: three register clock pins carry new names from synthesis.

Reports
-------

``make touched-paths`` and ``make output-offsets`` printed run 026's lines, ``make check-spares`` passed, and
``make shift-power`` gave ``SHIFT POWER PASS: 11.599 mW at TT`` with 0.032 macro selects a cycle, as in run
026. Seven drc draws (the default and seeds 3 to 8) passed with 0 violations and covered the windows that run
026's draws covered::

  DRC WINDOWS: 171 of 294 windows covered by 7 draws

The layout picture (runs/routed.png) is this run's; it differs from run 026's only in the PNG's metadata.

Second mutant draw
------------------

``signoff run signoff/hae.toml --only mutants --seed 2 --out build/signoff/mutants-seed2 -j 8`` on the same
clone (147 s)::

  FAIL  mutants      1 of 2 items passed, 145 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw over all modules caught 25 of 30, one short of its bar, and the draw in control logic caught 19 of 20 and passed. The
survivors are numbers 0, 5, 16, 20, 28 and 104, the six of release 1.2's draw (doc/design_review.rst, section
Second mutant draw), at the same lines; the draw builds the block at two lanes, where the case ``queued``
cannot reach numbers 0, 20 and 104 (run 024). The default draw passed in both sign-off runs above (28 of 30
and 19 of 20).
