run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001-first-synthesis,synthesis,,,,,,7709.5,68482,LANES 4; outline derived from this run
002-first-placement,detailed placement,-25.6,-128.3,,,,,,flow held scan_en at 0; its net stayed unbuffered (35 ns slew)
002-first-placement,floorplan,-4065.7,,,,,,,test_mode left free in the flow; false paths through the reset bypass; stopped
003-scan-stitch,global placement,,,,,,,,33 chains for 32 ports; then APB flops on a core chain; fixed
004-placement,detailed placement,-51.1,-621.6,-14.8,,,8409.1,68861,earlier RTL without setup repair; hold at FF
004-placement,detailed placement,-0.4,-0.4,-14.1,0,,9006.9,75480,later RTL with setup repair; hold at FF; overflow from a trial global route
005-two-lanes,detailed placement,79.9,0,-15.3,,,7519.6,61261,LANES 2; outline 204.444 x 128.520; hold at FF before the tree
006-clock-tree,clock tree,-124.9,-1634.5,9.7,,,,,LANES 4; first SLVT tree (mean 241 ps at SS); output hold repair broke setup; flow view
006-clock-tree,clock tree,-72.0,-1370.1,9.6,,,,,LANES 4; own LVT output hold chains before trunk repeaters; flow view
006-clock-tree,clock tree,-1.9,-4.9,9.7,,,,,LANES 4; own trunk and macro branches; output hold chains
007-two-lane-route,global route,4.2,0,4.1,0,,,64874,LANES 2 after the tree; sign-off view; hold at FF
007-two-lane-route,detailed route,,,,,48,,,stopped at 48 Rect Only markers on the M5 trunk; tree rebuilt
008-four-lane-route,global route,0.5,0,10.0,0,,,,LANES 4 tree of run 006; after repair; 20.7% of M2 to M7; flow view
008-four-lane-route,detailed route,,,,0,6,,,stopped at iteration 20; Rect Only on the double-width M5 trunk
008-four-lane-route,final,11.8,0,2.5,0,0,9345.5,78871,M5 at its own width; sign-off view per corner; hold at FF; 19.8% SLVT
009-four-lane-full-run,clock tree,-2.5,-5.8,9.7,,,,,LANES 4; fixed tree scripts from placement; flow view
009-four-lane-full-run,global route,1.7,0,10.0,0,,,,after repair; 20.7% of M2 to M7; flow view
009-four-lane-full-run,final,7.3,0,4.0,0,0,9350.5,78947,flow extraction; sign-off view per corner; hold at FF; 19.7% SLVT
010-first-full-pass,clock tree,-0.15,,7.1,,,,65640,LANES 2 from a clean checkout; flow view
010-first-full-pass,global route,,0,,0,,8005.4,68961,19.8% of M2 to M7; flow view
010-first-full-pass,final,16.3,0,4.1,0,0,7885.5,64849,flow extraction; hold at FF; 0.5% SLVT
010-first-full-pass,sign-off,15.8,,-5.3,,1,7885.5,64849,signoff FAIL: electrical (scan_in[13]); hold at scan_out[2] FF; one M3 corner spacing
011-scan-port-buffers,final,2.8,0,-5.3,0,0,,,flow extraction; hold at FF on scan_out[31]
011-scan-port-buffers,sign-off,7.7,,-14.5,,2,7877.0,64746,signoff FAIL: structure (scan_in net names); hold at FF; drc M6.W.3 on the doubled trunk
012-trunk-width-hold-20,clock tree,-24.4,-48.7,17.9,,,,,hold margin 20 ps; 5650 hold buffers; flow view
012-trunk-width-hold-20,global route,-18.6,-24.3,19.4,0,,,,flow view
012-trunk-width-hold-20,final,-21.1,-42.3,12.1,0,0,,68795,flow extraction; hold at FF
012-trunk-width-hold-20,sign-off timing,-22.7,-50.7,-0.07,,,,,output setup at dma_data[57] SS; shift hold core_rst_n to u_regs.acknowledge
013-hold-15,clock tree,-16.5,-16.5,13.7,,,,,hold margin 15 ps; 3004 hold buffers; flow view
013-hold-15,global route,-1.4,-1.4,14.6,0,,,,flow view
013-hold-15,final,-2.5,-2.5,9.1,0,0,,66149,flow extraction; hold at FF
013-hold-15,sign-off,-4.1,-4.1,3.3,,0,7979.4,66149,signoff FAIL on slack alone: output setup at dma_data[63] SS; hold at FF in shift mode
014-output-eco,sign-off,10.8,0,3.3,,0,7979.4,66149,SIGNOFF PASS after the output ECO (10 chain buffers to SLVT); hold at FF in shift mode
015-output-window,global route,-4.3,,12.8,0,,8209.2,,trial on run 014's placement (4 threads): chains sized on the legalized placement and shift-mode hold repair; no detailed route
016-closing-candidate,sign-off,28.3,0,7.8,0,0,7987.3,66261,SIGNOFF PASS from a clean checkout of dedb58e with the lock compared; output hold 12.8 ps; shift hold 7.8 ps
017-closing-release,sign-off,28.3,0,7.8,0,0,7987.3,66261,closing and release run of f6185a2: SIGNOFF PASS; release bars PASS; make handoff with its three checks
018-eco-trials,detailed route,27.5,0,7.7,0,,7989.5,66284,release 1.1 ECO on a copy of release 1.0's database at 4 and 6 threads: router clean in 3 passes; first trial lost to a script edit mid-run; second found an instance named like its net
019-release-1.1,sign-off,27.5,0,7.7,0,0,7989.5,66284,release 1.1 from a clean checkout: SIGNOFF PASS with [frozen] against release 1.0 after a record run; 23 cells added; views compared with release 1.0's
020-held-route-trials,detailed route,28.5,0,7.8,0,,,,release 1.2 ECO route trials on a copy of run 019's release 1.0 database: the router destroys held wires on write-back (fixed by detaching them); third trial routed only the ECO's 43 nets and [frozen] with layers passed; release 1.1's route rebuilt byte for byte as variant eco-1.1
021-first-release-1.2-build,sign-off,28.5,0,7.8,0,7,7989.5,,first release 1.2 build from a clean checkout of 9355bbc: SIGNOFF FAIL on routing (six corner-spacing markers next to held wires) and drc (one); every other check passed; fixes tried in the ECO stage
022-release-1.2,sign-off,28.5,0,7.8,0,0,7989.5,66284,release 1.2 on run 021's build moved to cae46f5: SIGNOFF PASS with [frozen] keeping every layer outside the ECO's nets (47 rerouted: 43 own + VSS + 3 named neighbours); table Liberty models checked; views compared with releases 1.0 and 1.1
023-release-1.2-rebuild,sign-off,28.5,0,7.8,0,0,7989.5,66284,release 1.2 rebuilt from an empty folder at c8f65b7: SIGNOFF PASS and release bars PASS; DEFs of releases 1.0 and 1.2 byte for byte run 022's; release 1.1's route and views rebuilt (DEF byte for byte run 019's)
024-lane-counts,bench,,,,,,,,the bench at 4 and 8 lanes: 12 of 12 runs pass at each; case queued catches the second draw's survivors 0 20 104 at both
025-release-2.0-first-build,sign-off,6.8,0,2.5,0,0,7945.5,65918,first release 2.0 build from an empty folder (2da13cc): SIGNOFF FAIL on electrical (43 pins over the slew limit) gatesim (scan test's write-back rule) and faults (a dont_touch spare); no PDN-0110; 768 spares
026-release-2.0,sign-off,11.0,0,8.3,0,0,7886.2,65073,release 2.0 from an empty folder (dc77cf7 moved to 63b2f97 before sign-off): SIGNOFF PASS with faults 10 of 10 and seven own steps; LEF the same as release 1.2's
027-metal-eco-trial,sign-off,8.4,0,8.2,0,4,,,metal-only ECO trial on release 2.0: 23 gates on spares; 57 nets routed with the rest held; check stage stopped on one marker after moving 4 named neighbours; [frozen] with base_layers passed; routing drc and electrical failed
028-metal-eco-trial-2,sign-off,10.2,0,8.2,0,0,7886.2,65073,metal-only ECO trial on release 2.0 with the regional decode: 22 gates on spares; 57 nets routed with the rest held; one round of clearing moved 2 named neighbours and no clock net; SIGNOFF PASS for the trial with [frozen] keeping base_layers and every other wire
029-release-2.0-at-commit,sign-off,11.0,0,8.3,0,0,7886.2,65073,release 2.0 from an empty folder at its commit 314844b never moved: SIGNOFF PASS (faults 10 of 10; seven own steps) and release bars SIGNOFF PASS (30 checks); DEF netlist views and every sign-off figure equal to run 026
030-metal-eco-electrical-check,sign-off,10.2,0,8.2,0,0,7886.2,65073,metal-only ECO stage holds the changed nets to the slew and load limits before the route: run 027's change file stops there (411 ps against 320); the trial's layout byte for byte run 028's; SIGNOFF PASS for the trial with the record compared
031-lanes-four-state,bench,,,,,,,,four-state reset check at four and eight lanes in make bench-lanes: both pass (13 of 13 each); fails on a copy with the APB interrupt registers left out of reset
032-drc-draws,drc,,,,,0,,,eight more drc draws on release 2.0 and on the metal-only trial (seeds 9 to 16): all clean; fifteen draws cover 191 of 294 windows and 45 of the 49 windows of the trial change
033-done-abort-trigger,bench,,,,,,,,mends at the ports of release 2.0's RTL (done entry carried as a toggle; ABORT against the last word; trigger in START's cycle) with a bench test each that fails before them: 12 of 12 runs at two lanes and 13 of 13 at four and eight after
034-shortest-repeat,bench,,,,,,,,shortest lossless repeat at every alignment: 2070 cycles at four and eight lanes (i0 2 4 6) and 2241 at two; 42 bench runs of 1200 hops at the repeat and one cycle below all as the model gives
035-release-2.1-first-build,sign-off,-1.1,-5.4,4.2,0,,7924,,first release 2.1 build at 5339574: layout checks failed on setup at dma_ready (-1.1 ps) and clock slew at TT (61.4 ps against 60); ECO path step and 30 um leaf clusters fixed both on a rerun from the tree stage
036-release-2.1,sign-off,6.9,0,3.2,0,0,7922.8,65329,release 2.1 from an empty folder at c07c875: SIGNOFF PASS with the lock compared and faults 10 of 10; seven own steps; core_clk skew 75.3 ps at SS after the ECO's macro clock swaps; LEF the same as release 2.0's
