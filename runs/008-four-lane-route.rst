Four lanes through routing, fill and GDS
========================================

The four-lane placement of run 004 went through the clock tree of run 006, global route, detailed route, fill,
the final report and the GDS (``make rerun-route rerun-final`` on a work area of its own), at 8 threads beside
other runs. It is the first routed database of the block. The two-lane outline has not been routed to the end
yet (run 007).

Global route
------------

No layer overflowed, with 20.7% of the M2 to M7 resources used and 465,708 um of wire. Repair after global
route found 63 setup endpoints and left setup at +0.5 ps, with 154 more hold buffers (hold +10.0 ps against the
10 ps margin), in 5.5 minutes.

Detailed route
--------------

The first detailed route fell from 14,761 violations to 6 in four iterations and then stayed at 6. All six were
``Rect Only`` on M5 of ``clock_centre``, where the double-width trunk drops to the north macro branch buffers::

    violation type: Rect Only
        srcs: net:clock_centre
        bbox = (158.7360, 90.3360) - (158.7600, 90.3840) on Layer M5

We stopped it at iteration 20. The trunk rule now keeps M5 at its own width with double spacing, and M6 and
M7 at double width and spacing (``flow/cts_trunk.tcl``). For this database the rule was changed in the global
route database by a two-line odb edit, instead of building the tree again, and the detailed route was run
again from it: 14,728, 1,317, 819, 19 and then no violation, in 38 minutes and 21.8 GB. It left 350,730 um of
wire and 729,613 vias. ``check_antennas`` found no violation (ASAP7 has no antenna rules).

Extraction
----------

The first final report printed 1,001 warnings of this kind::

    [WARNING STA-1652] 6_final.spef line 248518, pin clock_centre:355 not found.

Our clock nets had the names of the buffers that drive them, so the SPEF reader took each net's inner nodes
for pins of that instance and dropped their resistance. The clock report then read a mean insertion of 226 ps
at SS with 95 ps of skew and the macros 53 ps early, against 288 ps from the tree step. The tree's buffers are
now named ``NAME_buffer`` (``flow/cts_procs.tcl``). For this database the 894 nets were renamed in the routed
database and the finishing steps run again. The warnings were gone, and the report read:

``make clock-report`` (flow extraction, one corner a session, ``core_clk`` unless noted)

==========================  =========  =========  =========  ==========
figure                      SS         TT         FF         target
==========================  =========  =========  =========  ==========
insertion, maximum          295.9 ps   236.1 ps   210.8 ps   350 ps
insertion, mean             269.4 ps   213.6 ps   185.5 ps   350 ps
insertion, minimum          227.2 ps   177.6 ps   150.1 ps
skew (flops and macros)     68.7 ps    58.6 ps    60.7 ps    80 ps
macro lead on flop mean     34.3 ps    30.4 ps    29.6 ps    15 to 45
port register mean          274.0 ps   217.8 ps   189.4 ps   350 ps
apb_clk insertion, max      121.5 ps   98.8 ps    87.7 ps    350 ps
apb_clk skew                20.0 ps    20.2 ps    20.9 ps    80 ps
hold buffers                2.4%       2.4%       2.4%       10%
==========================  =========  =========  =========  ==========

The hold buffers are 3,075 cells on 224.2 um2 of the 9,345.5 um2 of standard cells (2,222 from repair, 853 in
the output chains).

Timing in sign-off's functional view (``scan_en`` at 0, one corner a session, the SDC read after the flow's
parasitics, so that the neighbour margin follows the routed tree):

=================  ========  ==========  ========  ==========
corner             setup     setup TNS   hold      hold TNS
=================  ========  ==========  ========  ==========
slow (SS)          +11.8 ps  0           +16.0 ps  0
fast (FF)          +120.0    0           +2.5 ps   0
=================  ========  ==========  ========  ==========

The flow's own final report (``reports/.../6_final_figures.rpt``, both corners in one session, with the port
budgets frozen at the tree step) read SS setup -4.5 ps (TNS -46.7 ps) and FF hold +5.1 ps. Its budgets come
from the SDC before the margin by corner (run 007), which gave the SS inputs the FF tree's margin.

The design has 78,871 standard cells, 19.8% of them SLVT. The flow's static drop analysis in the final report
fed the grid from its default source and read 75.7 mV on VDD; it is no sign-off figure and was not looked into.

Clock report on a bad input
---------------------------

``tests/faults/weak_macro_clock.tcl`` writes a copy of the routed database whose macro cluster buffers are
BUFx2. ``make clock-report CLOCK_ODB=...`` on it failed at every corner (exit 2)::

    core_clk skew (spread of arrivals)                        83.6 ps   FAIL (at most 80)
    core_clk macro mean ahead of flop mean                   -50.6 ps   FAIL (15 to 45)
    clock report at slow: 2 misses
    core_clk macro mean ahead of flop mean                    -6.7 ps   FAIL (15 to 45)
    clock report at fast: 1 misses

With a SPEF that does not exist it stopped on ``cannot read file`` and failed too.

Not done here
-------------

Signoff was not run on this database (its configuration names the main flow's results). The KLayout deck,
LVS, IR drop at sign-off power and the shift mode were not checked. The fixes of the trunk rule and of the net
names were applied to this database by edits; run 009 went through the scripts with both.
