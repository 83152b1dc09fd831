Four-state check at four and eight lanes
========================================

The bench ran at four and eight lanes since run 024, but the four-state reset check ran only at two, so the
registers of the third to eighth correlator lanes were never started unknown. ``tests/xprop/hae_xprop_tb.sv``
now passes ``HAE_LANES`` to the design when it is defined, as the bench does, and
``tests/lanes/run_lanes.sh`` builds and runs it in Icarus after the twelve bench runs, counting it as one more
pass or fail. At two lanes and on a netlist the check is unchanged.

``make bench-lanes`` in the working checkout with this change (Icarus Verilog 13, 2 min 38 s):

=========  ==========================================================
lanes      result
=========  ==========================================================
4          ``lanes 4: 13 passed, 0 failed`` (``lanes 4 xprop: pass``)
8          ``lanes 8: 13 passed, 0 failed`` (``lanes 8 xprop: pass``)
=========  ==========================================================

A check in the testbench that printed ``LANES`` from the design read 4 and 8, and 2 without the define; it was
not kept.

Bad input. In a copy of the checkout, the APB interrupt's two registers were left out of the APB reset
(``irq_enable`` and ``irq_status`` hold their value). ``sh tests/lanes/run_lanes.sh 4`` on it::

  lanes 4 xprop: FAIL (XPROP unknown APB output at 1058000: pready=1 pslverr=0 irq=x)
  lanes 4: 10 passed, 3 failed

The two other failures there are the bench runs ``test=apb_reset`` and ``test=resets``. A bad input that leaves
``dma_valid`` out of the core reset passed the four-state check, since the first cycle after reset loads it
from a known value. The check looks at the control outputs after the resets and no more.

Not run: gatesim, coverage and the scan flush at four and eight lanes.
