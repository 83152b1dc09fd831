Output window and shift-mode hold: trials on run 014
=====================================================

Run 014 passed with thin margins at the core outputs: setup +10.8 ps at SS (``dma_data[16]``) and hold
+6.4 ps at FF (``scan_out[31]``), with +3.3 ps of hold in shift mode. We read the output paths of run 014 at
SS and FF side by side, then tried the tree stage, a shift-mode hold repair and the ECO again on its
databases, in a scratch copy at four and eight threads. These trials decided the changes of commit
``dedb58e``; they made no sign-off of their own.

Outputs
-------

The data outputs were not short of window, only badly placed in it. Signoff's view of run 014:

================  ==========  ==========
output            setup, SS   hold, FF
================  ==========  ==========
``dma_data[16]``  +10.8 ps    +54.3 ps
``dma_data[63]``  +11.5 ps    +56.7 ps
``dma_last``      +18.7 ps    +19.9 ps
``scan_out[31]``  +105.9 ps   +6.4 ps
``scan_out[0]``   +112.2 ps   +6.8 ps
================  ==========  ==========

A chain buffer moves an output by about 26 ps at SS and 11.5 ps at FF, so each data output carried three to
four buffers more than its hold needed, and each scan output two to three fewer. Probes at each step of the
tree stage of run 014 (the same database, our own session) show where the chains went wrong:

===================================  ========================  ========================
step                                 ``dma_data[16]``          ``scan_out[31]``
===================================  ========================  ========================
chains sized (stacked, unlegalized)  setup +110.5, hold +14.1  setup +72.5, hold +32.5
after repair                         +98.0, +20.7              +72.5, +32.5
after legalization                   +16.3, +60.6              +68.1, +34.8
global route                         +18.5, +59.5              +62.0, +41.9
signoff                              +10.8, +54.3              +105.9, +6.4
===================================  ========================  ========================

Every chain was sized with its buffers stacked on one spot. Legalization spread them over about 10 um and
added 40 ps at FF and 82 ps at SS to the data outputs. The scan outputs run long nets to the south edge, whose
delay every estimate put 28 to 35 ps too high at FF against the routed extraction.

The ECO had a fault of its own. It read the constraints before the SPEF, so the tree's mean arrival at FF
was measured without wires (134.1 ps against 171.6 ps) and every output's hold read 37 ps short. On run 014
it therefore stopped after one swap at ``dma_data[16]`` (hold 9.5 ps in its view, 54.3 ps in signoff's).

Changes
-------

* The chains are sized, then legalized and measured, twice, then legalized once more. A chain stops where
  setup at SS would fall below 20 ps. Data outputs aim at 40 ps of hold at FF and scan outputs at 55 ps, on
  the legalized placement.
* The ECO reads the SPEF first. It then swaps chain buffers to SLVT while setup at SS is below both hold at
  FF and 50 ps, and hold stays at 8 ps. On run 014's routed database it swapped 70 buffers on 18 outputs and
  left every data output near the middle of its window in the flow's view (the narrowest ``dma_data[12]``,
  setup +34.0 ps and hold +33.4 ps).
* Hold in the shift mode's view is repaired after the tree (``flow/shift_hold.tcl``), in a session of its own,
  because the sign-off helper's port delays can't be replaced by a second mode's in one session. With
  placement parasitics that fresh session saw up to 160 ps of false skew and 243 hold misses; on a global
  route it saw none, so the repair runs on a global route. On the trial's tree it found 326 endpoints under
  15 ps (worst -2.9 ps at ``dma_last``, then scan inputs and SE pins) and inserted 327 buffers.
* The shift mode leaves ``scan_en`` free, timed with the shift budget, so signoff times the scan-enable tree
  to every SE pin at 10 ns. On run 014's database ``signoff run --only timing`` with this mode passed its 8
  checks, worst hold +3.3 ps as before.

Trial of the tree stage with the new chains (run 014's placement, four threads), in the flow's view after the
chains were legalized and after global route:

==================  ========================  ========================
output              legalized                 global route
==================  ========================  ========================
``dma_data[16]``    setup +51.7, hold +43.3   setup +66.4, hold +33.0
``dma_valid``       +21.6, -19.9              +25.1, +26.0
``dma_last``        +32.6, -28.3              +60.1, +15.0
``scan_out[31]``    +24.6, +54.0              +16.8, +61.5
==================  ========================  ========================

Global route of the trial gave setup -4.3 ps and hold +12.8 ps over the whole design (run 014: -1.4 ps and
+14.6 ps), with 1,314 chain buffers against 1,216. The trial was not routed in detail; the closing run is.
