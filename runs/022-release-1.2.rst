Release 1.2: the ECO with every other wire held, and table timing models
========================================================================

This build is run 021's clone, moved forward to commit ``cae46f5``. Its release 1.0 database is run 021's,
built from a clean checkout of ``9355bbc`` into an empty build folder. No input of that database changed
between the two commits (``git diff --stat 9355bbc cae46f5`` over rtl/, tb/, tests/ other than the faults,
constraints/ and the flow's own scripts lists no file), and the flow has given byte-identical DEFs for it
since run 017. At ``cae46f5``, at 8 threads:

1. ``make signoff``: the ECO stage (routing with every other net held), the stage that checks and clears its
   wires, the final report and GDS, the touched-path check, the synthesis of the changed RTL, the sign-off
   command and our six steps (83 minutes, with the post-sign-off steps below started beside it once the sign-off command was past its extraction).
2. ``signoff run signoff/hae.toml --release`` on the same build, with its own ``--out``; six more drc draws
   (seeds 3 to 8); ``make handoff``; ``make compare-views`` against release 1.0's views, written by
   ``make handoff RELEASE=1.0`` on this build after sign-off's extraction of release 1.0, and against release
   1.1's views from run 019; ``make touched-paths`` for releases 1.2 and 1.0 with sign-off's extraction;
   ``make shift-power``; the layout picture.

Nothing in this record comes from a build that started with an empty folder at ``cae46f5``; a full
rebuild from an empty folder at that commit was not run.

The ECO
-------

The routing stage (``5_4_eco``) and the stage that checks and clears its wires (``5_5_eco_clear``), each in a
session of its own::

  [INFO FLW-0982] ECO: 23 cells added, 955 fill cells taken out, 925 of them back in place
  [INFO FLW-0985] ECO: 67431 routed nets held as fixed shapes
  [INFO DRT-0199]   Number of violations = 172.   (then 2, 1, 0)
  [INFO FLW-0991] ECO: 43 nets of the ECO routed, 0 held nets released, 0 other nets changed
  [INFO FLW-0978] ECO: the router's check over 28 boxes found 6 markers at the ECO's nets
  [WARNING FLW-0973] ECO: Corner Spacing on M3 at 42.1380 44.4880 42.1560 44.4910 between
                     net:clknet_leaf_38_resample_clk, net:eco_scan_shift_n_south_west, routed again ...
  [INFO FLW-0974] ECO: 67425 routed nets held as fixed shapes
  [INFO DRT-0199]   Number of violations = 62.    (17 for eight passes, then 0)
  [WARNING FLW-0977] ECO: net _025512_ was moved to clear Corner Spacing on M3 at 39.7620 87.6830 ...
  [WARNING FLW-0977] ECO: net _048863_ was moved to clear Corner Spacing on M3 at 119.1780 71.0690 ...
  [WARNING FLW-0977] ECO: net net3700 was moved to clear Corner Spacing on M2 at 188.6270 89.2980 ...
  [INFO FLW-0978] ECO: the router's check over 28 boxes found 0 markers at the ECO's nets

The six markers and the three moved nets are those of run 021 and of the trial on run 020's database. The
clock net in the second marker and the signal nets ``_052744_`` and ``_041250_`` kept their wires.

Sign-off
--------

``make signoff``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  frozen       24 of 24 items passed, 182 s
  PASS  lvs          7 of 7 items passed, 240 s
  PASS  routing      6 of 6 items passed, 471 s
  PASS  drc          3 of 3 items passed, 679 s
  PASS  rtl          7 of 7 items passed, 763 s
  PASS  faults       9 of 9 items passed, 2540 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae: 31 passed; not applicable: antenna, rebuilt, levels

Our six steps: the sign-off command, the scan flush (``SCAN PASS: 32 chains, 10370 bits compared over 1205
shift and 7 capture cycles, 21690 macro-cycles checked without a select``), the four-state check, the clock
report, the target report (SLVT 0.545% of cells, 4,630 hold buffers, 4.2% of the standard-cell area) and
the floorplan check passed: ``6 passed, 0 failed``.

[frozen] against release 1.0's database: ports, pins, pin order, outline, placement and clock tree with 0
changes, and every layer from M1 to M9 with its vias (17 items) with no change outside the exceptions; 23
cells added, 0 removed, resized or moved, 47 nets rerouted (the ECO's 43, VSS and the three named
neighbours). The faults took 42 minutes, most of it the Liberty fault, whose check now measures 16 table
settings and four check points a mode and corner.

=====================================  ===================  ===================  ===================
figure                                 run 017 (1.0)        run 019 (1.1)        run 022 (1.2)
=====================================  ===================  ===================  ===================
setup, SS (worst, ``scan_out[19]``)    +28.3 ps             +27.5 ps             +28.5 ps
register setup, SS                     +29.5 ps             +31.3 ps             +29.2 ps
hold, FF (``scan_in[13]``)             +7.8 ps              +7.7 ps              +7.8 ps
output hold, FF (``dma_valid``)        +12.8 ps             +13.9 ps             +13.7 ps
shift-mode setup, SS                   +213.4 ps            +213.4 ps            +213.4 ps
insertion max SS / TT / FF             286.4 / 231.1 /      286.7 / 231.4 /      286.6 / 231.3 /
                                       203.5 ps             203.8 ps             203.7 ps
skew SS / TT / FF                      67.4 / 63.8 / 63.4   67.3 / 63.8 / 63.4   67.4 / 63.8 / 63.4
macro lead SS / TT / FF                31.1 / 27.9 / 27.6   31.4 / 28.2 / 27.8   31.1 / 27.9 / 27.5
cells, cell area                       66,261, 7,987.3 um2  66,284, 7,989.5 um2  66,284, 7,989.5 um2
power, IR drop                         204.9 mW, 1.21%      204.9 mW, 1.21%      204.9 mW, 1.21%
drc, lvs                               0, pass              0, pass              0, pass
bench, gatesim                         16 of 16, 24 of 24   16 of 16, 24 of 24   16 of 16, 24 of 24
coverage, mutants                      99.6 / 98.9%,        99.8 / 99.3%,        99.8 / 99.3%,
                                       93.3 / 95.0%         93.3 / 95.0%         93.3 / 95.0%
=====================================  ===================  ===================  ===================

The clock figures of run 022 are the hand-off clock report's, with sign-off's extraction.

``signoff run signoff/hae.toml --release --out build/signoff/release-bars`` on the same build::

  PASS  faults       9 of 9 items passed
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae: 31 passed; not applicable: antenna, rebuilt, levels

Touched paths and the whole block
---------------------------------

``make touched-paths`` with sign-off's extraction, release 1.2 and release 1.0 on this build (release 1.1
from run 019). The stage's own check with the flow's extraction gave the same figures for release 1.2::

  TOUCHED SUMMARY func SS enables setup 674.9 (u_template.u_buffer_1.u_macro/ce_in) hold 74.4 ...; block setup 28.5 hold 28.8
  TOUCHED SUMMARY func FF enables setup 780.7 (u_template.u_buffer_0.u_macro/ce_in) hold 18.5 ...; block setup 115.6 hold 7.8

=============  =============================  ==========================
mode, corner   enables setup 1.0 / 1.1 / 1.2  enables hold 1.0 / 1.1 / 1.2
=============  =============================  ==========================
func, SS       +679.2 / +674.0 / +674.9 ps    +64.4 / +74.5 / +74.4 ps
func, FF       +783.7 / +781.5 / +780.7 ps    +14.4 / +18.7 / +18.5 ps
shift, SS      +9,679.2 / +5,143.8 /          +64.4 / +74.5 / +74.4 ps
               +5,129.4 ps
shift, FF      +9,783.7 / +5,361.1 /          +14.4 / +18.7 / +18.5 ps
               +5,352.4 ps
=============  =============================  ==========================

Release 1.0's own check reports its FF hold of 14.4 ps as below the stage's 15 ps goal, as in run 019.

Views
-----

``make handoff`` passed its three checks::

  LEF PASS: 269 signal pins and VDD, VSS on the DEF's layers and places, die 208.764 132.84 um, ...
  CLOCK REPORT PASS: every one of the 5638 register and 18 macro clock pins of build/handoff/hae.v is listed ...
  LIBERTY LARGEST driver hold: +3.264 ps (3.76 ps allowed) at func SS point 0, dma_ready fall hold core_clk
  LIBERTY LARGEST driver insertion: +2.219 ps (2.00 ps allowed) at func TT point 0, apb_clk fall min
  LIBERTY LARGEST tables clock-to-output_late: +2.305 ps (19.08 ps allowed) at func SS point 2, dma_valid ...
  LIBERTY LARGEST tables setup: -0.004 ps (2.00 ps allowed) at func TT point 2, apb_pwdata[23] fall setup ...
  LIBERTY PASS: 6 views at 4 points each, 20 differences at the SDC's driver listed as lumped, timed in
  OpenSTA 3.1.0 (sta); no other timer read the models

``make compare-views`` against release 1.0's views (``make handoff RELEASE=1.0`` on this build, after
``signoff run signoff/release-1.0/hae.toml --only parasitics``)::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  LIBERTY DIFF hae_func_SS_late.lib: 395 arcs compared, 261 differ, largest 0.996 ps at dma_valid ...
  LIBERTY DIFF hae_shift_SS_late.lib: 405 arcs compared, 270 differ, largest 2.743 ps at dma_last from core_rst_n ...
  CLOCK PINS SAME: 5656 pins, largest arrival change 0.7 ps at u_capture.wdata_b[9]$_DFFE_PP_/CLK
  CLOCK PINS SAME: 5656 pins, largest arrival change 0.7 ps at u_capture.wdata_b[52]$_DFFE_PP_/CLK
  CLOCK PINS SAME: 5656 pins, largest arrival change 0.6 ps at u_capture.wdata_b[61]$_DFFE_PP_/CLK

and against release 1.1's views from run 019 (``OLD_RELEASE=1.1``), whose models are scalar::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  LIBERTY DIFF hae_func_SS_late.lib: 395 arcs compared, 395 differ, largest 68.580 ps at apb_prdata[30] ...
  CLOCK PINS SAME: 5656 pins, largest arrival change 1.6 ps at u_capture.wdata_b[6]$_DFFE_PP_/CLK
  CLOCK PINS SAME: 5656 pins, largest arrival change 2.0 ps at u_capture.rd0_data[61]$_DFFE_PP_/CLK

Every clock wire is release 1.0's, so the arrival changes of up to 0.7 ps against release 1.0 come from the
extraction of what lies beside the clock wires; we did not trace them pin by pin. Release 1.1's views were
not rebuilt: its route as variant eco-1.1 was stopped by the kernel for memory on this build.

DRC draws
---------

Besides the default draw, ``signoff run signoff/hae.toml --only drc --seed N`` ran for N = 3 to 8, each with
its own ``--out``. Every draw passed with no violation. ``make drc-windows`` over all seven::

  build/signoff/hae: pass, 0 violations, 59 windows, 59 distinct so far
  build/signoff/drc-seed5: pass, 0 violations, 59 windows, 142 distinct so far
  build/signoff/drc-seed8: pass, 0 violations, 59 windows, 174 distinct so far
  DRC WINDOWS: 174 of 294 windows covered by 7 draws

These are the windows of run 019's draws. We did not count which of them hold the six places where the
second route cleared corner spacing; sign-off's routing check, which found those markers in run 021, covers
the whole die and passed.

Shift power at TT with sign-off's extraction (``make shift-power``): 11.706 mW, with 0.025 macro selects a
cycle, as in release 1.1 (run 019).

Not checked
-----------

* A build from an empty folder at the release commit (release 1.0's database came from run 021's).
* The release of a held net by the router's own markers (route_held) was not exercised: the router left no
  marker in either route.
* The Liberty models were read by OpenSTA alone.
