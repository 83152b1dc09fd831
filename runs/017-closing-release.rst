Closing and release run: clean checkout of f6185a2
==================================================

A clean clone of commit ``f6185a2``, with the locked folder beside it and an empty build folder, ran in turn
``make signoff SIGNOFF_ARGS=--record`` at 8 threads (77 minutes: flow, output ECO, sign-off command and our
five scripts), ``signoff run signoff/hae.toml --release -j 8`` on the same build (20 minutes), and
``make handoff`` (13 minutes). The commit adds the hand-off views and their checks to run 016's flow, which it
leaves as it was: the tree stage's database and the final DEF are identical to run 016's, and the ECO swapped
the same 53 buffers.

Results
-------

=====================================  ===========================================================
step                                   result
=====================================  ===========================================================
``make signoff``, sign-off command     SIGNOFF PASS, 29 checks; frozen, antenna, rebuilt, levels and
                                       record not applicable; lock compared
``make signoff``, our five scripts     scan flush, four-state check, clock report, target report and
                                       floorplan check passed (6 passed, 0 failed)
faults                                 8 of 8: each of our eight scripts failed on its deliberate bug
``signoff run --release``              SIGNOFF PASS, 30 checks (record compared against this run's
                                       ``runs/signoff.csv``), nothing open
``make handoff``                       every view written; LEF PASS, CLOCK REPORT PASS, LIBERTY PASS
                                       (6 views)
=====================================  ===========================================================

Report lines of the hand-off checks::

  LEF PASS: 269 signal pins and VDD, VSS on the DEF's layers and places, die 208.764 132.84 um, wiring on M1,
  M2, M3, M4, M5, M6, M7, M8, M9 obstructed
  CLOCK REPORT PASS: every one of the 5638 register and 18 macro clock pins of build/handoff/hae.v is listed in
  clock_pins_SS.txt, clock_pins_TT.txt, clock_pins_FF.txt
  LIBERTY PASS func SS: 1048 port checks, 8 clock insertions and 136 pin capacitances, 8 constraints on block
  internals left to the model, 4 unclocked ends in the block; largest difference -0.002 ps at apb_paddr[6]
  rise setup apb_clk (13.43 ps allowed)
  LIBERTY PASS shift FF: 1076 port checks, 8 clock insertions and 136 pin capacitances, 10 constraints on
  block internals left to the model, 0 unclocked ends in the block; largest difference -0.002 ps at
  ddc_data[10] fall setup core_clk (2.00 ps allowed)
  LIBERTY PASS: 6 views

The Liberty check compares each model, read alone in a wrapper, with the block timed by the same timer, so its
differences are the rounding of the Liberty file; a 3 ps edit to one arc and a removed arc were each reported
when it was written, and its fault (early output arcs written from late arrivals) gave 266 misses.

Timing in signoff's view, as in run 016: output setup +28.3 ps (``scan_out[19]``, SS), register setup +29.5 ps
(``dma_ready`` to ``u_readout.count[2]``, SS), hold +7.8 ps at FF in both modes (``scan_in[13]`` to
``u_regs.shadow_align[9]/SI``), output hold +12.8 ps (``dma_valid``, FF), shift-mode setup +213.4 ps. Clock
insertion at most 286.4 / 231.1 / 203.5 ps, skew 67.4 / 63.8 / 63.4 ps and macro lead 31.1 / 27.9 / 27.6 ps at
SS / TT / FF; 66,261 cells on 7,987.3 um2, 4,630 hold buffers (4.2% of cell area), SLVT 0.55%; power 204.9 mW,
IR drop 1.21%; drc 0 violations, lvs passed; bench 16 of 16, gatesim 24 of 24, coverage 99.6% and 98.9%,
mutants 93.3% and 95.0%.

DRC draws
---------

signoff's drc checks 59 of the die's 294 windows a draw. Besides the default draw we ran six more with
``signoff run signoff/hae.toml --only drc --seed N`` (N = 3 to 8), each with its own ``--out``, on run 016's
layout, whose DEF is identical to this run's. ``make drc-windows`` counted the windows they covered:

=======  ============  ==========================
draw     violations    distinct windows so far
=======  ============  ==========================
default  0             59
seed 3   0             94
seed 4   0             119
seed 5   0             142
seed 6   0             155
seed 7   0             167
seed 8   0             174
=======  ============  ==========================

The draws favour windows with more wiring. Of the 120 windows never drawn, all but one lie in the two macro
rows (y below 46 um or above 87 um), over the macros and the channels between them.
The GDS files of runs 016 and 017 differ in their time stamps, so the draws were not repeated on this run's
own file beyond the default draw of its two sign-off runs.

Not checked
-----------

* The whole die in one drc run: 174 of 294 windows were checked over seven draws.
* Timing through the macros rests on their typical-only models, and power and IR drop on their stated power.

After the release
-----------------

A later commit moved the loading of the block, which the Liberty generator and its check had each written
out, into one file (``scripts/liberty_block.tcl``), and renewed the fault patch's line numbers. On this run's
build ``make handoff-liberty check-liberty`` with the new scripts wrote six models byte-identical to the
release's, the check printed ``LIBERTY PASS: 6 views``, and ``signoff run --only faults`` passed 8 of 8.
