Release 2.1, first build
========================

A clean clone of ``5339574`` (the mended RTL, before the bench's new tests and the sign-off configuration's
shift-mode crossing) built from an empty folder with ``make layout`` at 8 threads, in 46 minutes. The layout
inputs are release 2.0's flow with the new RTL.

============================================  ==============================================================
stage                                         result
============================================  ==============================================================
tree, after repair                            worst setup +12.3 ps, hold +14.6 ps in the flow's view
global route                                  no overflow (19.4% of M2 to M7); 71 endpoints short of setup
                                              (-24.9 ps at ``u_readout.dma_data[23]``), repaired to +1.7 ps;
                                              30 hold buffers
detailed route                                0 violations
timing ECO                                    38 chain buffers swapped to SLVT, no output short
============================================  ==============================================================

Checks on this layout
---------------------

``signoff run`` with the crossings check alone on the tree stage's database found one crossing unlisted in the
shift mode: the APB reset pin, past its synchronizer in scan test, into the new core-side synchronizer of the
done toggle's clear (``u_regs.u_apb_reset_core_sync.first_stage``). signoff/hae.toml lists it since ``b82d594``,
and crossings then passed 12 of 12.

``signoff run`` on the routed layout with the layout checks (``--only structure,crossings,placement,macros,
grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``)::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.001095 ns (at least 0), dma_ready to u_readout.dma_data[15]$_DFFE_PP_/D;
        14 of 12560 endpoints miss, by 0.005442 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.432 ps (at most 60), u_regs.shadow_ignored[5]$_DFFE_PP_/CLK; 9 of 5642 pins over

Every other check passed (hold +4.2 ps at FF, on an APB scan path, ``u_regs.shadow_ignored[18]`` to ``[0]``).

Setup. The path is release 2.0's thinnest: ``dma_ready`` through the input's hold buffer and ``input113``
(BUFx2, LVT) to the readout's word enable and its 64 data registers. Release 2.0 met it by 11.0 ps; here it
missed by 1.1 ps (the flow's view read -0.66 ps). The mend adds one gate load on ``dma_ready`` (the last word's
move into the ABORT decision), and the placement is new. The timing ECO now has a second step: a path short of 5
ps in the flow's view gets SLVT cells along its worst path, from the start forward, each kept only while every
path through it keeps 15 ps of hold, registers and hold buffers excluded. On this layout it swapped one cell,
``input113`` (flow's view +7.6 ps), and sign-off's slack check then passed 36 of 36 with setup +7.1 ps at SS
and hold +4.2 ps at FF.

Clock slew. The leaf net ``clknet_leaf_8_apb_clk`` drives 20 APB registers in two pin channels on either side of a
north-row macro (x 133 to 184 um), with its buffer in the east channel at the core's north edge, 18 um east
and 15 um north of its sinks' centroid. The tree builder allowed clusters 50 um across. The tree is now built
with clusters at most 30 um across (``HAE_CLUSTER_DIAMETER``).

Rerun from the tree stage
-------------------------

The same clone with the two flow changes of ``c30f05e`` (clusters at most 30 um across, the ECO's path step),
rebuilt from the placed database with ``make rerun-cts`` and ``make layout``. The ECO's path step again swapped
``input113`` alone. ``signoff run`` with ``--only parasitics,slack,clocks,electrical,routing,corners,sdc,
constrained,exceptions`` passed all nine: setup +7.4 ps at SS, hold +2.7 ps at FF (an APB scan path,
``u_regs.shadow_align[10]`` to ``[31]``), clock slew at most 43.9 ps at TT (0 of 5,642 pins over 60).

The rerun's shift-mode hold repair chased -148 ps at ``u_regs.u_apb_reset_core_sync.first_stage``, where the APB
reset pin arrives past its synchronizer in scan test, and stalled at -8.3 ps for its remaining iterations, as in
the first build. That first stage has no hold requirement against the asynchronous pin, as at the reset
synchronizers, and signoff/hae.toml lists the path as a reset crossing in the shift mode; the shift constraints
leave it out of hold since ``f27b082``. Release 2.1's build (run 036) is the first with that change.
