Trunk width and 20 ps of hold margin
====================================

A clean clone of commit ``85238fe`` (the scan input ports on their own nets, output chains at 10 ps and scan
outputs at 30 ps, repair at 20 ps of hold margin, and the trunk at three times the minimum width on M6 and
M7) ran ``make final`` in 58 minutes.

The tree step's repair inserted 5,650 hold buffers (1,789 in run 011) and ended at -24.4 ps of setup in the
flow's view; global route's repair added 298 more and left -18.6 ps at the readout's ``dma_data`` registers
and ports. Detailed route went 12,808 to 578, 21 and 0 violations: the wider trunk routed clean. The flow's
final report read setup -21.1 ps (TNS -42.3 ps) at SS and hold +12.1 ps at FF.

``signoff run signoff/hae.toml --only timing``: slack FAILED on output setup at SS, -22.7 ps at
``dma_data[57]`` (six outputs, -50.7 ps in all), and on hold in shift mode at FF, -0.07 ps from ``core_rst_n``
to ``u_regs.acknowledge/D`` (one endpoint). Hold in the functional mode passed at every corner. The other
timing checks passed. No other check was run on this database.

The extra margin bought hold with setup on the paths from the accumulator macros through the readout
registers to the ports, which need both. Run 013 takes 15 ps.
