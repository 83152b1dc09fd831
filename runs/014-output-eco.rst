Timing ECO on run 013's database: SIGNOFF PASS
==============================================

Run 013's clean clone was brought to commit ``0a7ebc5``, which adds the timing ECO stage (``make eco``,
``flow/eco_output_vt.tcl``) and puts it ahead of the sign-off in ``make signoff``, and ran
``make signoff SIGNOFF_ARGS=--record``. The flow found nothing to redo; the ECO ran on run 013's routed
database.

ECO
---

Four outputs were under the stage's 8 ps of setup in the flow's view. Ten of their chain buffers went from
BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, one at a time, each kept only while hold at FF stayed at 8 ps or
more. In the flow's view after the swaps:

=================  ==========  ==========
output             setup, SS   hold, FF
=================  ==========  ==========
``dma_data[63]``   +9.0 ps     +13.7 ps
``dma_data[62]``   +13.1 ps    +11.4 ps
``dma_data[27]``   +12.3 ps    +13.7 ps
``dma_data[17]``   +9.2 ps     +11.4 ps
=================  ==========  ==========

The masters share their footprint and pins, so no wire moved; the stage wrote the database, DEF and netlist
again and streamed a new GDS (about 7 minutes in all).

Sign-off command
----------------

``signoff run signoff/hae.toml -j 8 --record``: **SIGNOFF PASS**, 28 checks passed, and lock, frozen,
antenna, rebuilt, levels and record not applicable. Lock had no locked folder beside the clone to compare;
the same check passed in the working checkout at this commit.

Timing in signoff's view (5% OCV, its own extraction):

==============================  ==========  ===============================================================
item                            slack       path
==============================  ==========  ===============================================================
output setup, func, SS          +10.8 ps    ``u_readout.dma_data[16]`` to ``dma_data[16]``
setup, func, SS                 +24.1 ps    ``dma_ready`` to ``u_readout.count[2]``
hold, func, SS                  +27.3 ps    ``u_control.count_overruns[12]`` to ``u_align.mw_product[13]/SI``
hold, func, FF                  +9.1 ps     ``u_accum.wdata_high[36]`` to ``u_accum.wdata_high[18]/SI``
output hold, func, FF           +6.4 ps     ``u_derotate.high_sum[23]`` to ``scan_out[31]``
hold, shift, FF                 +3.3 ps     ``core_rst_n`` to ``u_regs.acknowledge/D``
setup, shift, SS                +208.1 ps   ``u_regs.command_code[1]`` to ``u_control.align_value[29]``
==============================  ==========  ===============================================================

The other checks gave what run 013 gave, the ECO moving no figure of theirs: bench 16 of 16, gatesim 24 of
24, coverage 99.6% and 98.7%, mutants 93.3% and 95.0%, equiv, rtl, crossings, drc (0 violations), lvs,
routing, power 204.9 mW, IR drop 1.21%, goals and faults (5 of 5). ``runs/signoff.csv`` holds this run's
figures as signoff recorded them.
