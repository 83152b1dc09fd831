Two lanes through the tree and routing
======================================

The two-lane placement (run 005) went through the clock tree of run 006 (``make rerun-cts``), global route
and detailed route, at 6 to 10 threads beside other runs.

Clock tree and global route
---------------------------

The tree script reported, at placement parasitics and SS::

    [INFO FLW-0944] 18 macro clock pins in 10 clusters, flop mean arrival 292.6 ps.
    [INFO FLW-0945] 69 outputs padded for hold with 882 buffers.
    [INFO RSZ-0032] Inserted 1518 hold buffers.

The first global route read the SS setup at -52.8 ps in our report, on the path from ``dma_ready`` to the
readout's count. The report had read the SDC before estimating parasitics, so the SDC measured the tree's
mean arrival without wires and gave the inputs 142 ps of neighbour margin instead of about 50. With the
parasitics first (``scripts/report_timing.tcl``), the same database read, in sign-off's functional view:

=================  ========  ==========  ========  ==========
corner             setup     setup TNS   hold      hold TNS
=================  ========  ==========  ========  ==========
slow (SS)          +4.2 ps   0           +10.4 ps  0
fast (FF)          +206.3    0           +4.1 ps   0
=================  ========  ==========  ========  ==========

Global route had no overflow, with 19.8% of the M2 to M7 resources used and 412,078 um of wire. 64,874 cells
(5,365 buffers), 313 SLVT (0.5%).

Before that, the SDC had given both inputs and outputs the margin of the earliest mean arrival over the loaded
corners, which put the FF tree's 216 ps on the SS input budgets: the global route of an earlier tree missed
setup by 48.3 ps at ``u_readout.dma_data[19]``. Inputs now take the latest arrival and outputs the earliest
(commit "Neighbour margin by corner"), and the same database read +3.1 ps.

Detailed route
--------------

The router fell from 12,965 violations after its first pass to 48 after the tenth and then stayed there, at
four minutes an iteration::

    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 48.

All 51 markers of the iteration-10 report were ``Rect Only`` on the clock trunk, 42 on ``clock_centre`` and 9
on ``clock_trunk_1``, 48 of them on M5. The tree of this run gave the trunk a double-width M5, which bends where
the trunk drops to a buffer pin, and M5 must not bend. The tree script had meanwhile been changed to keep M5 at
its own width in the trunk rule (run 006). We stopped the route and ran the tree, global route, detailed route
and finishing again from the placement with that script.
