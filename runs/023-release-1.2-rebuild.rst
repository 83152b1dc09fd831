Release 1.2 rebuilt from an empty build folder
==============================================

Release 1.2 was signed off in run 022 on a build that continued run 021's, so release 1.0's database in it
came from an earlier commit. This run rebuilt it from nothing: a clean clone of ``c8f65b7`` (release 1.2's
commit ``cae46f5`` plus documents), build/ linked to a new empty folder, 8 threads, with the locked folder
beside the clone.

1. ``make signoff``: release 1.0's flow and timing ECO, release 1.2's ECO stage and its check stage, the
   synthesis of the changed RTL, the sign-off command and our six steps (2 h 29 min, with other runs beside
   it).
2. On the same build: ``signoff run signoff/hae.toml --release`` with its own ``--out``, ``make handoff``,
   ``make touched-paths``, ``make shift-power``, six more drc draws (seeds 3 to 8) and ``make drc-windows``;
   sign-off's extraction of release 1.0 (``--only parasitics``), ``make handoff RELEASE=1.0``, ``make
   compare-views`` and ``make touched-paths RELEASE=1.0``.
3. Release 1.1's route and views in the same folder, after the rest: ``make eco-layout RELEASE=1.1``, its
   extraction, ``make handoff RELEASE=1.1`` and ``make compare-views OLD_RELEASE=1.1``.

Results
-------

================================  =========================================================================
step                              result
================================  =========================================================================
``make signoff``                  SIGNOFF PASS, 31 checks, lock and record compared, [frozen] 24 of 24,
                                  faults 9 of 9; our six steps ``6 passed, 0 failed``
``signoff run --release``         SIGNOFF PASS, 31 checks, nothing open
``make handoff``                  LEF, clock-report and Liberty checks passed
``make handoff RELEASE=1.0``      passed its three checks
``make handoff RELEASE=1.1``      passed its three checks
seven drc draws                   no violation, 174 of 294 windows
shift power                       ``SHIFT POWER PASS: 11.706 mW at TT``
================================  =========================================================================

The ECO stages printed the lines of run 022, line for line: 23 cells, 955 fill cells taken out and 925 back,
67,431 nets held, 43 routed, the same six corner-spacing markers and the same three moved neighbours
(``_025512_``, ``_048863_``, ``net3700``).

Against run 022
---------------

``cmp`` of the DEFs: release 1.0's ``6_final.def`` and release 1.2's are byte for byte those of run 022. Of the
108 figures in sign-off's report, 107 are equal; the one that differs is the bench's wall time
(``rtl_simulation_s``, 6.7 s and 4.8 s). So every figure of the README's Targets, ECO and whole-block tables
is the same, and so are the touched paths (functional FF: setup +780.7 ps, hold +18.5 ps at the enables;
release 1.0's enables +14.4 ps, under the stage's 15 ps goal as before, so ``make touched-paths RELEASE=1.0``
fails on it as in run 022). ``make compare-views`` against release 1.0 gives run 022's listing: the LEF the
same, the 5,656 clock pins kept with arrivals moved by at most 0.7 ps, and the Liberty arcs moved by at most
1.0 ps (functional) and 2.7 ps (shift).

Release 1.1
-----------

Release 1.1's route (flow variant eco-1.1) printed ``43 nets of the ECO routed, 0 held nets released, 29
other nets changed``, as in run 020, and its DEF is byte for byte run 019's. Its views were written with the
table models of release 1.2's scripts. ``make compare-views OLD_RELEASE=1.1``, release 1.2 against these
rebuilt views::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  CLOCK PINS SAME: 5656 pins, largest arrival change 2.0 ps at u_capture.rd0_data[61]$_DFFE_PP_/CLK
  LIBERTY DIFF hae_func_FF_late.lib: 395 arcs compared, 390 differ, largest 2.192 ps at scan_out[1] ...
  LIBERTY DIFF hae_shift_SS_late.lib: 405 arcs compared, 402 differ, largest 2.047 ps at scan_en ...

With both sides as tables, release 1.2's arcs differ from release 1.1's by at most 2.2 ps, where run 022's
comparison with run 019's scalar models had to compare at one point and found up to 68.6 ps, most of it the
output transitions that the scalar models left out.

Not checked here
----------------

The first attempt to run the post-sign-off steps stopped the touched paths of release 1.0 before its
extraction existed; they were run again after it. Nothing of release 1.0 or 1.1 was signed off in full here:
release 1.0's database is the start of release 1.2's [frozen] check, and release 1.1's layout was compared
by its DEF and its views.
