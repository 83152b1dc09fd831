Clean checkout of dedb58e: SIGNOFF PASS with the output window centred
=======================================================================

A clean clone of commit ``dedb58e``, with the locked folder beside it and an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads: the flow to GDS (about 60 minutes, of which detailed
routing took 28), the output ECO, the sign-off command and our five scripts. Every step passed.

Flow
----

The tree stage sized 1,314 output chain buffers on 97 outputs on the legalized placement, then repair
inserted 2,205 hold buffers in the functional view. The shift-mode hold repair, on a global route of its own,
found 326 endpoints under 15 ps (worst -2.9 ps at ``dma_last``) and inserted 327 buffers. Global route ended
with no overflow (20.0% of M2 to M7), setup +9.7 ps and hold +15.0 ps in the flow's view. On the routed
database the ECO swapped 53 chain buffers to SLVT on outputs whose setup was below their hold, and left every
one of them between +28 and +37 ps of setup and hold in its view (``scan_out[21]``: +33.6 and +28.3 ps).

Sign-off
--------

``signoff run signoff/hae.toml -j 8 --record``: **SIGNOFF PASS**, 29 checks passed, with lock compared
against the locked folder, and frozen, antenna, rebuilt, levels and record not applicable.

============================  ==========  ==========  ========================================================
item                          run 014     run 016     path (run 016)
============================  ==========  ==========  ========================================================
output setup, func, SS        +10.8 ps    +28.3 ps    ``u_correlator.g_lane[0].u_lane.product_ii[1]`` to ``scan_out[19]``
setup, func, SS               +24.1 ps    +29.5 ps    ``dma_ready`` to ``u_readout.count[2]``
hold, func, FF                +9.1 ps     +7.8 ps     ``scan_in[13]`` to ``u_regs.shadow_align[9]/SI``
output hold, func, FF         +6.4 ps     +12.8 ps    ``u_readout.dma_valid`` to ``dma_valid``
hold, shift, FF               +3.3 ps     +7.8 ps     ``scan_in[13]`` to ``u_regs.shadow_align[9]/SI``
setup, shift, SS              +208.1 ps   +213.4 ps   ``u_regs.command_code[1]`` to ``u_control.align_value[29]``
============================  ==========  ==========  ========================================================

The shift mode now leaves ``scan_en`` free, so these rows include the scan-enable tree and the capture cycle.
``core_rst_n`` is no longer the shift mode's worst hold. The thinnest hold of both modes is the APB chain's
scan input ``scan_in[13]``, which the flow's view had at 15 ps or more.

Other figures: clock insertion at most 286.4 / 231.1 / 203.5 ps and skew 67.4 / 63.8 / 63.4 ps at SS / TT /
FF (our clock report), macro lead 31.0 / 27.8 / 27.5 ps; signoff's register skew 41.1 ps and clock slew
54.5 ps; 66,261 cells on 7,987.3 um2, 4,630 hold buffers (4.2% of cell area), SLVT 0.55%; power 204.9 mW and
IR drop 1.21%; drc 0 violations on 59 of 294 windows; lvs passed; bench 16 of 16, gatesim 24 of 24, coverage
99.6% and 98.9%, mutants 93.3% and 95.0%, faults 5 of 5. Our scripts: scan flush, four-state check, clock
report, target report and floorplan check passed.

This run's commit carries no hand-off views or their checks; the closing run repeats it at the commit that
does.
