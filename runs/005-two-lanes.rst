Two lanes and the outline derived again
=======================================

The three lane counts were synthesized on one RTL (ORFS synthesis with the flow's settings, in a scratch
folder, only the default of ``LANES`` changed):

========  =========  ========  ======  ==============
LANES     cells      buffers   flops   cell area um2
========  =========  ========  ======  ==============
2         60,734     2,565     5,638   6,810
4         67,080     2,738     5,898   7,515
8         79,851     3,103     6,418   9,002
========  =========  ========  ======  ==============

A lane costs about 3,200 cells, and every count lies above the 48,000 cells that the requirements expect
as placed. Two lanes come nearest, so ``LANES`` is now 2. The earlier counts in run 001 were taken on RTL that
changed between the runs, which is why LANES 2 looked larger than LANES 4 there.

The outline was derived again from the floorplan database of the two-lane scan netlist. A first try with
the synthesis area plus the scan swap (7,221 um2) gave 468 rows by 3,744 sites, and ``make check-floorplan``
read the scan netlist at 7,569 um2 there, 55.6% of the core less the macros::

    utilization of the scan netlist (%)                55.615   FAIL (51.5 to 54.5)

With 7,569 um2 the core is 26,219 um2. We took 476 rows (128.52 um) and 3,786 sites (204.444 um): 1.591:1
and 52.8%. ``make place`` then gave, in sign-off's functional view with placement parasitics and an ideal
clock of 300 ps:

=================  ========  ==========  ========  ==========
corner             setup     setup TNS   hold      hold TNS
=================  ========  ==========  ========  ==========
slow (SS)          +79.9 ps  0           -5.1 ps   -18.1 ps
fast (FF)          +258.7    0           -15.3 ps  -5,289.9 ps
=================  ========  ==========  ========  ==========

The placed design holds 61,261 cells (1,752 buffers) and 4 SLVT cells. The worst setup path now starts at the
``dma_ready`` input (500 ps of budget with the neighbour margin) and ends at the readout's data register
through 7 levels. Hold is left for the clock tree. ``make check-floorplan`` passes every figure, ``make
check-constraints`` passes (800 APB to core and 250 core to APB paths bounded), and ``signoff run
signoff/hae.toml --early`` on the global placement gives SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed. Not run here: routing, and the shift mode's timing.
