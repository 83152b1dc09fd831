Hold margin 15 ps: the full run
===============================

A clean clone of commit ``a682322`` ran ``make final HOLD_SLACK_MARGIN=15`` (the value committed since in
``b78db74``, so the committed scripts give the same build) in 56 minutes, then was brought to commit ``3a9b1d1``
(run records only) and ran ``make signoff SIGNOFF_ARGS=--record``.

Flow
----

The tree step's repair inserted 3,004 hold buffers and global route's 298, beside 1,216 in the 96 output
chains. Setup was -16.5 ps after the tree and -1.4 ps after global route (flow's view), and detailed route
went 13,040, 1,127, ..., 19, then 0 violations. Global route had no overflow: M2 44.8%, M3 34.8%, M4 18.6%,
M5 9.3%, M6 13.4%, M7 0.2% (19.9% of M2 to M7); ``runs/congestion.png`` is the flow's own congestion
picture of this layout, with the macro rows blocked and the band and channels below their capacity. The
flow's final report: setup -2.5 ps at SS
(``dma_data[63]``), hold +27.3 ps at SS and +9.1 ps at FF; 66,149 cells, 311 of them SLVT.

Sign-off command
----------------

**SIGNOFF FAIL**: 27 checks passed, one failed, and lock, frozen, antenna, rebuilt, levels and record not
applicable (no locked folder beside the clone; record wrote ``runs/signoff.csv``, which is committed as
signoff wrote it).

* ``slack``: output setup at SS, -4.1 ps from ``u_readout.dma_data[63]`` to ``dma_data[63]`` (two outputs,
  -4.1 ps in all). Every other timing item passed: hold +27.3 ps (SS) and +6.4 ps (FF, at ``scan_out[31]``)
  in the functional mode, +3.3 ps at FF in shift mode, and setup +208.1 ps in shift mode.

Passed: design, bench (16 of 16), coverage (99.6% of lines, 98.7% of branches), mutants (93.3% and 95.0%),
gatesim (24 of 24), size, equiv, rtl, structure, crossings (1,214), placement, macros, grid, routing (no
marker), power (204.9 mW, 186.9 of it the macros' stated figures, 2.4 mW leakage), IR drop (1.21%, 8.5 mV),
drc (0 violations, 38,119 markers in stock rules), lvs, corners, parasitics, electrical, clocks, sdc,
constrained, exceptions, goals (hop interval 2,500 cycles, no overrun) and faults (5 of 5). A second draw of
the deck's windows (``--only drc --seed 2``) passed too. Signoff's figures: 66,149 placed cells on
7,979.4 um2 (76.3% of the core with the macros), 319,400 um of wire, 602,256 vias.

Our own steps
-------------

All five passed. The scan flush compared 32,762 bits through the 32 chains of the routed netlist; no control
output was unknown after reset in the four-state check; the floorplan check read 52.8% and 1.591:1 (55.7% of
the core less the macros as placed), every pin on its edge, the longest chain 177 flops.

==========================  =========  =========  =========  ==========
figure (core_clk)           SS         TT         FF         target
==========================  =========  =========  =========  ==========
insertion, maximum          285.3 ps   229.9 ps   202.2 ps   350 ps
insertion, mean             264.2 ps   207.6 ps   178.7 ps   350 ps
insertion, minimum          218.6 ps   167.1 ps   140.0 ps
skew (flops and macros)     66.7 ps    62.8 ps    62.2 ps    80 ps
macro lead on flop mean     30.4 ps    27.2 ps    26.7 ps    15 to 45
port register mean          266.6 ps   210.3 ps   181.7 ps
apb_clk skew                29.9 ps    30.1 ps    30.8 ps    80 ps
hold buffers                4.1%       4.1%       4.1%       10%
==========================  =========  =========  =========  ==========

The target report counted 66,149 standard cells, 0.47% SLVT, and 4,518 hold buffers on 4.1% of the
standard-cell area. The SDC sets no clock-path transition limit, so no clock slew was measured.

The output window is narrow: the neighbours' 350 ps at FF asks each data output to hold about 180 ps past our
own clock, and the chain that gives it costs setup at SS. ``flow/eco_output_vt.tcl`` answers the two misses
on the routed database by swapping chain buffers to SLVT (run 014).
