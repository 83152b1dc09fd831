Four lanes from placement with the fixed tree scripts
=====================================================

Run 008 reached its routed database through two edits: the trunk rule's M5 width was changed in the global
route database, and the tree's nets were renamed before extraction. This run checks both fixes in the scripts.
The four-lane placement of run 004 went through ``make rerun-cts rerun-route rerun-final`` with the scripts
as committed after run 008, with the SDC's neighbour margin by corner (run 007), at 8 threads.

The tree step gave the same tree (flop mean 287.8 ps at SS at placement, 853 output chain buffers) and ended
at -2.5 ps of setup (TNS -5.8 ps) and +9.7 ps of hold in the flow's view. Global route had no overflow (20.7%
of M2 to M7) and its repair left +1.7 ps of setup and +10.0 ps of hold, with 234 more hold buffers. Detailed route went
15,047, 1,247, 775, 8 and no violation, in 41 minutes and 22.1 GB, with 350,703 um of wire and 729,285 vias.
``check_antennas`` found nothing, and the final report read the SPEF with no warning.

``make clock-report`` passed at every corner:

==========================  =========  =========  =========  ==========
figure (core_clk)           SS         TT         FF         target
==========================  =========  =========  =========  ==========
insertion, maximum          296.2 ps   236.0 ps   210.3 ps   350 ps
insertion, mean             270.2 ps   214.5 ps   186.4 ps   350 ps
skew (flops and macros)     67.5 ps    57.9 ps    59.7 ps    80 ps
macro lead on flop mean     34.3 ps    30.4 ps    29.6 ps    15 to 45
apb_clk skew                20.8 ps    21.0 ps    21.7 ps    80 ps
hold buffers                2.5%       2.5%       2.5%       10%
==========================  =========  =========  =========  ==========

There are 3,156 hold buffers (2,303 from repair, 853 in the output chains) on 230.1 um2 of the 9,350.5 um2 of
standard cells. 19.7% of the 78,947 standard cells are SLVT.

Timing in sign-off's functional view, with the flow's extraction, one corner a session:

=================  ========  ==========  ========  ==========
corner             setup     setup TNS   hold      hold TNS
=================  ========  ==========  ========  ==========
slow (SS)          +7.3 ps   0           +15.3 ps  0
fast (FF)          +121.2    0           +4.0 ps   0
=================  ========  ==========  ========  ==========

The flow's final report, both corners in one session, read +6.2 ps of setup at SS and +5.3 ps of hold at FF.
Run times: tree 11 minutes, global route 10, detailed route 41, final report and GDS 5.

Signoff was not run on this database, and neither were the KLayout deck (a full-die run of the flow's deck
had not passed its rule 186 of 561 after an hour and was stopped), LVS, IR drop at sign-off power and the
shift mode. Fast-corner hold has 4 ps left against the 4 to 6 ps that flat timing was seen to lose.
