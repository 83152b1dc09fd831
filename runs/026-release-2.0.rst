Release 2.0 from an empty build folder
======================================

The release build: a clean clone of ``dc77cf7`` with build/ linked to a new empty folder and the locked folder
beside it, 8 threads, ``make signoff SIGNOFF_ARGS=--record`` (2 h 7 min, other runs beside it). While the flow
ran, the first build's faults check (run 025) showed that one fault's script could not swap a dont_touch spare;
its fix is commit ``63b2f97``, which changes ``tests/faults/targets_all_slvt.tcl`` alone, and the clone was
moved to it before the sign-off command started. No step of the layout reads that file. After the sign-off, on
the same build: ``signoff run signoff/hae.toml --release`` with its own ``--out``, ``make handoff``, ``make
compare-views`` against release 1.2's views of run 023, ``make touched-paths``, ``make output-offsets``,
``make check-spares``, ``make gds-image``, ``make shift-power``, six more drc draws and ``make drc-windows``.

The flow
--------

============================================  ==============================================================
stage                                         result
============================================  ==============================================================
grid                                          no PDN-0110
spares                                        768 spares and 64 tie cells in 64 groups, 20 in the pin channels
repair at placement (slew margin 20%)         2 slew violations, 3 buffers in 2 nets
output chains after the tree                  1,323 buffers on 96 outputs
hold repair after the tree                    2,694 hold buffers
shift mode's session after the tree           3 slew violations, 8 buffers in 3 nets; 302 hold buffers
global route                                  no overflow (19.3% of M2 to M7); 1 slew violation, 2 buffers;
                                              36 hold buffers; no setup or hold violation in the flow's view
detailed route                                13,074, 1,004, 626, 10, 1, 1, 0 violations
timing ECO                                    34 chain buffers swapped to SLVT, no output short
============================================  ==============================================================

Sign-off
--------

``make signoff``::

  PASS  electrical   13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  faults       10 of 10 items passed, 1785 s
  SIGNOFF PASS hae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF STEP signoff-spares: pass
  7 passed, 0 failed

With ``--record`` the record check is left out and runs/signoff.csv is renewed. Our steps: ``SCAN PASS: 32
chains, 10370 bits compared over 1205 shift and 7 capture cycles, 21690 macro-cycles checked without a
select``, ``XPROP PASS``, the clock report within its targets at every corner, the target report (SLVT 0.50%
of 65,009 cells, 4,355 hold buffers on 4.0% of the standard-cell area), the floorplan check and ``SPARES
PASS: 768 spares in 64 groups, inputs tied in their groups, outputs open, all dont_touch and placed, each ce_in
within 7.44 um of an AND2 of its nearest group``.

``signoff run signoff/hae.toml --release --out build/signoff/release-bars`` on the same build::

  PASS  record       20 of 20 items passed
  PASS  faults       10 of 10 items passed, 2155 s
  SIGNOFF PASS hae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=====================================  ======================  ======================
figure                                 release 1.2 (run 023)   release 2.0 (run 026)
=====================================  ======================  ======================
setup, SS                              +28.5 ps                +11.0 ps
output setup, SS                       +28.5 ps                +26.8 ps
hold, FF                               +7.8 ps                 +8.3 ps
output hold, FF (``dma_valid``)        +13.7 ps                +19.1 ps
shift-mode setup, SS                   +213.4 ps               +267.8 ps
macro enables, hold at FF              +18.5 ps                +15.9 ps
cells placed, cell area                66,284, 7,989.5 um2     65,073, 7,886.2 um2
wire                                   320,904 um              308,965 um
power, IR drop                         204.9 mW, 1.21%         204.3 mW, 1.24%
sign-off's register skew               41.2 ps                 37.0 ps
clock slew                             54.4 ps                 56.7 ps
=====================================  ======================  ======================

The worst setup is an input path, ``dma_ready`` through its hold buffer, two NOR2 and a 64-load enable net to
``u_readout.dma_data[16]`` (+11.0 ps). The worst hold is a register path, ``u_correlator.lag_re[7]`` to
``u_align.queue_re[2][8]`` (+8.3 ps at FF). Release 1.2's worst setup was a scan output and its worst hold a
scan input.

Views
-----

``make handoff`` passed its three checks (``LEF PASS``, ``CLOCK REPORT PASS`` for 5,638 register and 18 macro
clock pins, and ``LIBERTY PASS: 6 views at 4 points each, 0 differences at the SDC's driver listed as
lumped``). ``make compare-views OLD_RELEASE=1.2`` against release 1.2's views of run 023::

  LEF SAME: 271 pins, 307 shapes, 13 obstruction shapes
  LIBERTY DIFF hae_func_SS_late.lib: 395 arcs compared, 395 differ, largest 148.207 ps at apb_prdata[8] ...
  LIBERTY DIFF hae_func_FF_early.lib: 395 arcs compared, 395 differ, largest 117.442 ps at apb_prdata[1] ...
  CLOCK PINS DIFFER: 3 removed, 3 added, 5653 kept

The LEF is release 1.2's. The target fails, as it must on a new synthesis, because three register clock pins
carry new names (``_113947_`` to ``_113949_`` for ``_117425_`` to ``_117427_``); every other clock pin is kept.
The clock report (sign-off's extraction) gives insertion at most 280.5, 225.6 and 198.3 ps at SS, TT and FF,
skew 61.7, 58.1 and 57.9 ps and the macros 32.9, 29.4 and 28.7 ps ahead of the flops' mean. Shift power at TT
is 11.599 mW with 0.032 macro selects a cycle (``make shift-power``). Seven drc draws (the default and seeds 3
to 8) passed and covered 171 of the 294 windows.

Output chain aims
-----------------

``make output-offsets`` puts each output's slack in the chains' view on the legalized placement (the tree
stage's FLW-0946 lines) and in the timing ECO's view beside sign-off's (setup at SS, hold at FF)::

  view minus sign-off, by kind of output (mean, least, most; ps)
  apb   chain hold     -2.0   -23.6    23.6  (35 outputs)
  data  chain hold      6.8   -20.7    12.8  (66 outputs)
  data  eco setup       2.0     2.0     2.0  (11 outputs)
  data  eco hold      -12.4   -12.6   -11.9  (11 outputs)
  scan  chain hold     15.3     5.7    28.6  (32 outputs)
  scan  eco setup       2.0     2.0     2.0  (3 outputs)
  scan  eco hold      -10.5   -10.8   -10.3  (3 outputs)

Data outputs lost 6.8 ps of hold between the chains' view and sign-off (run 014: about 6), scan outputs 15.3
ps on average and 28.6 ps at most (run 014: 28). The ECO's view read setup 2.0 ps above sign-off and hold 10 to
13 ps below it (run 014: within 1 ps, and 3 to 13 ps below). The aims (40 ps for data, 55 ps for scan outputs,
the ECO's 8 ps and 50 ps) therefore stand, and the plan's margin table gives both derivations.

Not checked here
----------------

The layout picture and the spares' picture are from this build. The trial of the metal-only ECO on this
database is run 027.
