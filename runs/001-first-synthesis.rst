First synthesis of the full RTL
===============================

We synthesized the complete RTL at LANES = 4 (ORFS, CORNER = WC, LVT only, empty adder map,
``-noabc``, ABC_AREA = 1, DFFHQx4 and the platform's list on the command line) to size the outline and
to count cells for the lane count.

Figures from ``synth_stat.txt`` (macros excluded from the cell area):

============================  ==========  ==========  ==========  ==============
run                           cells       buffers     flops       cell area um2
============================  ==========  ==========  ==========  ==============
LANES 4, ABC_AREA 1 (flow)    68,482      2,963       5,451       7,709.5
LANES 2, ABC_AREA 1           71,442                  5,191       7,852.2
LANES 8, ABC_AREA 1           82,600                  5,971       9,280.6
LANES 4, ABC_AREA 0           56,916                              6,757.1
============================  ==========  ==========  ==========  ==============

Without buffers the flow's netlist has 65,519 cells. The lane count moves the size little: every setting
is well above the 48,000 cells that the requirements expect as placed, and LANES = 2 is not smaller than
LANES = 4 with this RTL. The ABC script moves it more (17% fewer cells with the speed script), at a timing
cost that was not measured here.

Outline
-------

The scan swap turns 5,451 DFFHQNx1 (0.2916 um2) into SDFHx1 (0.3645 um2), which adds 397.4 um2, so the scan
netlist holds 8,106.9 um2 of cells. With 11,938.1 um2 of macros the core must be
11,938.1 + 8,106.9 / 0.53 = 27,234 um2, or 130.47 by 208.75 um at 1.6:1. We took 484 rows (130.68 um),
because a row count of 8k + 4 puts the pins of the flipped north row on M4 tracks, and 3,872 sites
(209.088 um), which gives 1.600:1 and 52.7% utilization. The die adds 2.16 um on each side for the pins.
These numbers stand in ``flow/config.mk``. The RTL changed after this run: its next synthesis held
76,051 cells (2,843 buffers, 5,331 flops) on 8,421.4 um2, or 8,810 um2 with scan, which is 57.3% of this
core less the macros. A change of the RTL, of LANES or of the synthesis script needs the outline derived
again before it is frozen.
