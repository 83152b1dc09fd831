Release 1.1: the scan-shift hold-off as an ECO, from a clean checkout
=====================================================================

A clean clone with the locked folder beside it and an empty build folder ran, at 8 threads, in turn:

1. ``make signoff`` at commit ``f19ef6c``: ``make release-1.0`` rebuilt release 1.0's database (flow and timing
   ECO, 53 chain buffers swapped as in run 017, DEF byte-identical to run 017's), then the patched copy, the ECO
   stage (19 minutes, 15 of them detailed route), the final report and GDS (8 minutes), the touched-path check
   and the synthesis of the changed RTL. The sign-off command failed on one item of the record check::

     FAIL  record       19 of 20 items passed
           synth_cells: 60319, recorded as 62067 (within 1.24e+03)

   Every other check passed, and so did our six steps. The synthesis of the changed RTL maps to 1,748 fewer
   cells than release 1.0's (ABC's area mapping moved with the change, mostly AOI21, OAI21, NOR2, INV and
   NAND2); equiv proves it equal to the ECO's netlist in the functional mode. A first attempt at ``cb78d9d``
   was stopped before its sign-off command finished, to take in the new fault below.
2. ``make signoff SIGNOFF_ARGS=--record`` at commit ``1fe62b1`` (the clock report now reads the ECO's own
   extraction): **SIGNOFF PASS**, 30 checks passed, antenna, rebuilt, levels and record not applicable, lock
   compared; our six steps passed (``6 passed, 0 failed``). The renewed ``runs/signoff.csv`` is commit
   ``7568aac``.
3. ``signoff run signoff/hae.toml --release`` at ``7568aac`` on the same build, three more drc draws (seeds 3
   to 5), ``make handoff`` and ``make compare-views``, ``make handoff RELEASE=1.0`` after
   ``signoff run signoff/release-1.0/hae.toml --only parasitics``, ``make shift-power`` for both releases, and
   ``make touched-paths`` for both releases with sign-off's extraction.

The ECO
-------

::

  [INFO FLW-0980] ECO: scan-enable tap net4714 at (103.896, 62.64) um
  [INFO FLW-0982] ECO: 23 cells added, 955 fill cells taken out, 925 of them back in place
  [INFO FLW-0953] VSS strap at x 114.720 um: 110 cuts on u_template.u_buffer_0.u_macro u_template.u_buffer_1.u_macro.
  [INFO DRT-0199]   Number of violations = 216.     (pass 0)
  [INFO DRT-0199]   Number of violations = 54.      (pass 1)
  [INFO DRT-0199]   Number of violations = 0.       (pass 2)

signoff's frozen check against release 1.0's database: ports, pins, pin order, outline, placement and clock tree
with 0 changes; 23 cells added, 0 removed, 0 resized, 0 moved; 77 nets rerouted. A comparison of the two DEFs'
wiring finds 82 nets changed: the ECO's 43 (23 new), 27 clock nets with the trunk's non-default rule, 8 of which
differ only in the TAPER mark of their pin vias, and 12 signal nets near the new cells. The router's first pass
reported 216 markers on a layout that release 1.0 had left clean, and its repair passes took up these nets; we
did not find which markers lay on the clock nets.

Touched paths, the 18 macro chip enables, with sign-off's extraction (``make touched-paths``, one session a mode
and corner):

=============  ============  ============  ===========  ===========
mode, corner   setup before  setup after   hold before  hold after
=============  ============  ============  ===========  ===========
func, SS       +679.2 ps     +674.0 ps     +64.4 ps     +74.5 ps
func, FF       +783.7 ps     +781.5 ps     +14.4 ps     +18.7 ps
shift, SS      +9,679.2 ps   +5,143.8 ps   +64.4 ps     +74.5 ps
shift, FF      +9,783.7 ps   +5,361.1 ps   +14.4 ps     +18.7 ps
=============  ============  ============  ===========  ===========

In the shift mode the enables' setup now comes from ``scan_en`` with its 4.0 ns budget. No touched path fell
below the plan's 15 ps of hold, so the stage inserted no delay and resized nothing.

Sign-off figures, release 1.0 (run 017) against release 1.1 (this run)
----------------------------------------------------------------------

=====================================  ===================  ===================
figure                                 run 017              run 019
=====================================  ===================  ===================
setup, SS (worst, ``scan_out[19]``)    +28.3 ps             +27.5 ps
register setup, SS                     +29.5 ps             +31.3 ps
hold, FF (``scan_in[13]``, both modes)  +7.8 ps              +7.7 ps
output hold, FF (``dma_valid``)        +12.8 ps             +13.9 ps
shift-mode setup, SS                   +213.4 ps            +213.4 ps
insertion max SS / TT / FF             286.4 / 231.1 /      286.7 / 231.4 /
                                       203.5 ps             203.8 ps
skew SS / TT / FF                      67.4 / 63.8 / 63.4   67.3 / 63.8 / 63.4
macro lead SS / TT / FF                31.1 / 27.9 / 27.6   31.4 / 28.2 / 27.8
cells, cell area                       66,261, 7,987.3 um2  66,284, 7,989.5 um2
hold buffers, SLVT                     4.2%, 0.55%          4.2%, 0.545%
power, IR drop                         204.9 mW, 1.21%      204.9 mW, 1.21%
drc, lvs                               0, pass              0, pass
bench, gatesim                         16 of 16, 24 of 24   16 of 16, 24 of 24
coverage lines, branches               99.6%, 98.9%         99.8%, 99.3%
mutants                                93.3%, 95.0%         93.3%, 95.0%
faults                                 8 of 8               9 of 9
=====================================  ===================  ===================

Coverage counts the patched RTL, whose new gate adds lines that the bench reaches. Gatesim ran the bench's own
macro models on both netlists: on the ECO netlist they counted 753 selects in the 200 functional cycles before
the scan test and none in its 6,042 shift cycles.

Scan flush and shift power
--------------------------

Our flush on the ECO netlist::

  SCAN PASS: 32 chains, 10370 bits compared over 1205 shift and 7 capture cycles, 21690 macro-cycles checked without a select

The same flush on release 1.0's netlist (a real bad input, and the fault ``macros_live_in_shift``, which failed
as it should in the faults check)::

  SCAN FAIL: 0 mismatches of 10370 bits, 11661 selects (1655 of them unknown) in 21690 macro-cycles of shift

Shift power at TT (``make shift-power``), 964 shift and 6 capture cycles at 10 ns, sign-off's TT extraction:

===============================  ============  ============
group (mW)                       release 1.0   release 1.1
===============================  ============  ============
sequential                       1.323         1.322
combinational                    2.475         2.458
clock                            0.752         0.752
macro (kit's Liberty, estimate)  7.185         7.174
total                            11.735        11.706
macro selects a cycle            8.975         0.025
===============================  ============  ============

The kit's macro Liberty charges every clock edge, selected or not, so its figure barely moves. 1,344 nets behind
unknown macro read data get no switching in either release.

Views
-----

``make handoff``: ``LEF PASS``, ``CLOCK REPORT PASS``, ``LIBERTY PASS: 6 views``. ``make compare-views``
against release 1.0's views, built from release 1.0's database with its own sign-off extraction::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  LIBERTY DIFF: 528 arcs compared, 465 differ, largest 2.544 ps at scan_out[1] from core_clk rising_edge sdf_cond=late, cell_fall at 11.52 fF
  LIBERTY DIFF: 528 arcs compared, 464 differ, largest 2.774 ps at scan_in[3] from core_clk hold_rising, fall_constraint
  LIBERTY DIFF: 542 arcs compared, 474 differ, largest 2.544 ps at scan_out[1] from core_clk rising_edge sdf_cond=late, cell_fall at 11.52 fF
  CLOCK PINS SAME: 5656 pins, largest arrival change 2.3 ps at u_capture.wdata_b[9]$_DFFE_PP_/CLK
  CLOCK PINS SAME: 5656 pins, largest arrival change 2.5 ps at u_capture.wdata_b[6]$_DFFE_PP_/CLK

(three of the six Liberty lines and one of the three clock lines shown). Pin capacitances moved too, most by about
0.001 fF; ``apb_clk`` went from 8.950 to 9.126 fF and ``test_mode`` from 26.236 to 24.252 fF.

Release bars
------------

``signoff run signoff/hae.toml --release`` at ``7568aac`` on the same build::

  PASS  faults       9 of 9 items passed, 499 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae: 31 passed; not applicable: antenna, rebuilt, levels

DRC draws
---------

Besides the default draw, ``signoff run signoff/hae.toml --only drc --seed N`` ran for N = 3 to 8, each with
its own ``--out``, on this layout. ``make drc-windows``::

  build/signoff/hae: pass, 0 violations, 59 windows, 59 distinct so far
  build/signoff/drc-seed5: pass, 0 violations, 59 windows, 142 distinct so far
  build/signoff/drc-seed8: pass, 0 violations, 59 windows, 174 distinct so far
  DRC WINDOWS: 174 of 294 windows covered by 7 draws

Counted from the new cells' places, 17 of the 21 windows that hold them were drawn. Of the 10 windows with the
new V4 cuts (x = 114.72 um, in both macro rows) one was drawn; those cuts were checked with the kit's deck only
in run 018, on release 1.0's layout with the same cuts.

Not checked
-----------

* The clock nets' rerouting was not traced to the markers that caused it.
* A second mutant draw (``--seed 2``) was not run on release 1.1.
