Scan port buffers
=================

A clean clone of commit ``422998f`` (run 010's flow with a buffer of its own at every scan port, and the
thread count fixed at 8) ran ``make final``, then was brought to commit ``7859f52`` (run records only) and ran
``make signoff SIGNOFF_ARGS=--record``.

Flow: 52 minutes. The tree script padded 96 outputs with 1,152 buffers (69 with 882 in run 010: the scan
outputs now take chains too). Detailed route went 639, 12, then 0 violations in its last iterations. The
flow's final report, both corners in one session: setup +2.8 ps at SS, hold +15.6 ps at SS and -5.3 ps at
FF (TNS -9.9 ps, at ``scan_out[31]``).

Sign-off command: **SIGNOFF FAIL**, 25 checks passed, 3 failed:

* ``structure``: 32 undriven pins (``hold5060.A`` and others) and 32 nets with drivers that can fight
  (``scan_in[0]`` to ``scan_in[31]``). The stitch script moved each scan input port onto a new net and left the
  port's name on the inner net, so that the written netlist joined the two under one name. The script now
  keeps the port on its own net and gives the inner net a new name.
* ``slack``: hold at FF -1.3 ps at ``u_control.accum_cos[7]/SI`` (one endpoint), and output hold at FF
  -14.5 ps at ``scan_out[31]`` (seven scan outputs, -40.8 ps in all), in both modes. The flow's view had read
  these paths 10 to 11 ps better. Repair now keeps 20 ps of hold margin; the output chains keep 10 ps (a data
  output's setup at SS has no more to give: +7.7 ps at ``dma_last`` here) and the scan outputs' 30 ps.
* ``drc``: two M6.W.3 markers at (95.40, 63.89) and (95.71, 63.89) um, on the clock centre net, whose
  non-default rule doubled the M6 width; the deck forbids a width of an even multiple of the minimum on M4
  to M7. Run 010 passed drc because its deck ran on 62 of the die's 308 windows, which missed this one. The
  rule now takes three times the minimum on M6 and M7.

The routing check passed this time (no Corner Spacing marker). Passed as in run 010: bench, gatesim, coverage,
mutants (93.3% and 95.0%), equiv, rtl, crossings, size, placement, macros, grid, lvs, electrical (the scan
inputs now buffered), power (204.8 mW), IR drop (1.21%), corners, parasitics, clocks, sdc, constrained,
exceptions, goals and faults (5 of 5). Signoff's figures: setup +7.7 ps (SS), hold +17.7 ps (SS) and -14.5 ps
(FF), 64,746 placed cells on 7,877.0 um2, 317,849 um of wire.

All five of our own steps passed: scan flush, four-state check, clock report at SS, TT and FF, target report
and floorplan check.
