First full pass: two lanes from a clean checkout to GDS and the whole sign-off
===========================================================================

A clean clone of commit ``33c111d`` ran ``make final NUM_CORES=8`` into an empty build folder. The clone was
then brought to commit ``59a36be``, which changed the sign-off configuration, the shift-mode SDC and the fault
tests but no input of the flow (the flow's make found nothing to redo), and ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The design is the two-lane RTL of commit ``4e6d790``.

Flow
----

=====================  ==========  ============================================================
stage                  time        result
=====================  ==========  ============================================================
synthesis              14 s        62,085 cells by Yosys (signoff: 59,509 logic cells), 5,638 flops
floorplan, grid        2 min       scan netlist 7,568.6 um2, 52.8% of the core less the macros
placement              6 min       32 chains (30 core_clk of 176 to 177, 2 apb_clk of 174)
clock tree, repair     9 min       setup -0.15 ps, hold +7.1 ps in the flow's view (two corners)
global route           5 min       no overflow; M2 44.8%, M3 34.6%, M4 18.3%, M5 9.0%, M6 13.3%,
                                   M7 0.3% (19.8% of M2 to M7); 185 hold buffers added
detailed route         28 min      12,924, 1,208, 582, 38, 4, 4, then 0 violations; 19.6 GB
final report, GDS      4 min       setup +16.3 ps (SS), hold +0.7 ps (SS) and +4.1 ps (FF), flow's
                                   extraction; 313 SLVT cells (0.5%)
=====================  ==========  ============================================================

The whole flow took 56 minutes. The routed layout is in ``runs/routed.png`` (``make gds-image``, M2 blue, M3
red, M4 green, M5 orange, M6 violet, M7 cyan); the macro rows and the pin channels between them stand as
planned, and the M6 and M7 straps of the grid cover the macros.

Sign-off command
----------------

``signoff run signoff/hae.toml -j 8 --record``: **SIGNOFF FAIL**, 25 checks passed, 3 failed, and lock,
frozen, antenna, rebuilt, levels and record not applicable (the clone stands where no locked folder is
beside it, so lock compared nothing; record wrote ``runs/signoff.csv``).

Failed:

* ``electrical``: ``scan_in[13]`` meets logic with no buffer between. The stitch script had joined the port
  straight to its chain's first flop; the other scan inputs had a hold buffer of the flow's repair there.
* ``slack``: output hold at FF, -5.3 ps at ``scan_out[2]`` (five scan outputs, -11.7 ps in all), in both
  modes. The output hold chains of the tree script pad only outputs behind a port buffer, and the scan
  outputs had none.
* ``routing``: one Corner Spacing marker on M3 between ``net3311`` and ``net4721`` at (105.399, 73.812) um,
  which the router's own check had not reported.

Passed, with the figures that signoff gave: bench 16 of 16, gatesim 24 of 24, coverage 99.6% of lines and
98.7% of branches, mutants 93.3% and 95.0%, equiv, rtl, structure, crossings (1,214 crossings), size
(62,067 cells), placement, macros, grid, lvs, drc (0 violations; 38,090 markers in rules that stock blocks
break too), power 204.8 mW (186.9 mW of it the macros' stated figures), IR drop 1.21% (8.5 mV), corners,
parasitics, clocks, sdc, constrained, exceptions, goals (hop interval 2,500 cycles, no overrun) and faults
(5 of 5: each of our sign-off scripts failed on its deliberate bug).

Worst paths in signoff's view:

====================  ==========  ==============================================================
view                  slack       path
====================  ==========  ==============================================================
func, SS, setup       +15.8 ps    ``u_core_reset_sync.second_stage`` to ``dma_last``, through nine
                                  output hold buffers
func, SS, hold        +0.6 ps     ``scan_in[13]`` to ``u_regs.shadow_align[9]`` (the unbuffered port)
func, FF, hold        -5.3 ps     ``u_correlator.window[0][22]`` to ``scan_out[2]``
func, FF, hold        +9.5 ps     worst register to register: ``u_regs.shadow_rejected[7]`` to ``[9]``
shift, SS, setup      +207.1 ps   ``u_regs.command_code[1]`` to ``u_control.align_value[29]``, the
                                  1 ns bound of an APB to core crossing
====================  ==========  ==============================================================

Our own steps
-------------

All five passed: the scan flush through every chain of the routed netlist, the four-state reset check, the
clock report at SS, TT and FF, the target report and the floorplan check on the final database.

==========================  =========  =========  =========  ==========
figure (core_clk)           SS         TT         FF         target
==========================  =========  =========  =========  ==========
insertion, maximum          283.7 ps   228.5 ps   201.0 ps   350 ps
insertion, mean             263.1 ps   206.3 ps   177.4 ps   350 ps
insertion, minimum          219.6 ps   167.6 ps   140.3 ps
skew (flops and macros)     64.1 ps    60.8 ps    60.7 ps    80 ps
macro lead on flop mean     31.9 ps    28.7 ps    28.2 ps    15 to 45
port register mean          264.1 ps   207.7 ps   179.0 ps
apb_clk skew                40.7 ps    40.0 ps    40.6 ps    80 ps
hold buffers                3.0%       3.0%       3.0%       10%
==========================  =========  =========  =========  ==========

The target report counted 64,849 standard cells, 0.48% of them SLVT, and 3,273 hold buffers on 3.0% of the
standard-cell area. The SDC sets no clock-path transition limit, so no clock slew was measured.

What followed
-------------

The stitch script now puts a buffer of its own at every scan port, so that the scan outputs take the tree
script's output hold chains (commit ``4194b56``), and the flow was run again from a clean clone (run 011).
A routing ECO for the Corner Spacing marker (the two nets' wires destroyed, then the detailed router on the
routed database at 4 threads) was tried twice on this run's database, from the filled and from the unfilled
route: both stopped after about 25 minutes on DRT-1231 (a pin of an untouched flop without an access point),
so no ECO stage was kept. Run 011's routing had no such marker.
