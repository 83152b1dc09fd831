Release 2.0, first build: sources folded, spares and the moved M5 grid
=======================================================================

Release 2.0 is the block built again from RTL to GDS with release 1.2's function in its sources. This record
covers the folded sources and the first build from an empty build folder (a clean clone of ``2da13cc``, 8
threads, ``make signoff SIGNOFF_ARGS=--record``), which failed sign-off on three checks. Each cause was fixed
before the build of run 026.

Sources
-------

Release 1.1's three patches (RTL, bench, scan flush) were applied to ``rtl/``, ``tb/``, ``tests/scan`` and
``scripts/scan_flush.sh`` with ``patch -p1``. Right after that, every file was compared with release 1.2's
patched copy (``build/eco/src`` of run 022's build, written by ``make eco-sources`` at ``cae46f5``) with
``cmp``, and none differed. At the fold's commit ``ad3b8d8`` and at ``2da13cc``, ``diff -r`` against the same
copy lists one file::

  Files .../eco/src/tb/hae_tb.sv and ./tb/hae_tb.sv differ

The difference is the bench's lane count (run 024), which went into the same commit: the define
``HAE_LANES``, the ``+cases`` folder, and the ABORT cycle of ``test=seed`` as a function of the lane count
(5,070 at two lanes, as before). At two lanes the bench is the same. The commit message of ``ad3b8d8`` says
"no other change", which is not exact for ``tb/hae_tb.sv``. ``rtl/``, ``tests/scan`` and the scan flush are
the same file for file.

``design.json`` lists the macro check package first among the bench files. ``signoff run --only
lock,design,bench`` passed on the folded sources (16 of 16 runs).

Layout changes
--------------

* The M5 straps start at 4.256 um in place of 0.3 um. On run 019's tapcell database the grid generator gave 110
  warnings PDN-0110 with the old offset and none with the new one, and every macro was fed by at least two M4 to
  M5 via columns of each net (the template buffers by two, against one).
* 64 spare groups after the scan stitch: ``[INFO FLW-0963] Spare cells: 768 spares and 64 tie cells in 64
  groups, 20 of them in the pin channels.``

The build
---------

The grid's log has no PDN-0110. Global route left no overflow (M2 at 42.6% of its capacity, 19.3% over M2 to M7) and read setup
and hold with no violation in the flow's view. Detailed route ended with 0 violations after five passes
(12,539, 1,077, 565, 6, 0). The timing ECO swapped 263 chain buffers to SLVT (70 in release 1.0) and left no
output short. The output chains took 1,328 buffers on 96 outputs, the tree's repair 2,712 hold buffers, the
shift mode's repair 1,034 and global route's 137.

Sign-off failed on three checks:

====================  =========================================================================================
check                 result
====================  =========================================================================================
electrical            slew over 0.32 ns at 43 pins at SS (9 at FF, 2 at TT), worst ``_113857_/B`` 0.414 ns
gatesim               ``final/test=apb_reset`` with every seed: ``fakeram_256x64 address 2f read while its
                      write-back from 4 cycles before was pending`` (bank 4)
faults                9 of 10: the build of ``targets_all_slvt`` stopped with ``[ERROR ODB-0368] Attempt to
                      change master of dont_touch instance spare_59_and2_1``
====================  =========================================================================================

Every other check passed, with setup +6.8 ps and hold +2.5 ps in sign-off's view. The two new faults, ``spare_output_loaded`` on a layout with spares and
``macro_select_in_shift`` with the macro selects in the RTL, each failed their check as they must. The
fault ``targets_all_slvt`` swaps every LVT cell to SLVT, and odb refuses to swap a dont_touch spare; the script
now leaves dont_touch cells as they are (commit ``63b2f97``), and on this build's final database it swapped
136,702 cells without an error.

Slew
----

Two nets carried the 43 pins:

* ``_059195_``, the AND of ``test_mode`` and ``scan_en`` that synthesis makes for the macro selects, drove 18
  NOR2 gates beside the macros and one AND2 across the whole die from one AND2x2 (0.414 ns). The functional
  constraints hold ``test_mode`` at 0, so in every repair of the flow the net was a constant and was never
  repaired. Releases 1.1 and 1.2 had this decode as ECO cells with four buffers of their own.
* ``_053199_``, an INVx4 with 42 loads (0.344 ns at SS). Global route's repair had found no slew violation,
  so the routed extraction read the net about 10% slower than the flow's estimate.

Fixes (commit ``bc2d2aa``): the shift mode's session after the tree runs the flow's design repair before its
hold repair, since there ``test_mode`` is 1 and the decode is live, and every design repair keeps slew 20% under
the Liberty limit (``SLEW_MARGIN``). On this build's tree database, the shift session so changed found 5 slew
violations and inserted 11 buffers in 5 nets; ``_059195_``'s loads then hung on a BUFx10 (5 loads) and
``_053199_``'s on a BUFx24 (25 loads).

Gatesim
-------

The failure lies in the scan-shift test at the end of ``test=apb_reset``. After a shift stretch the state is the
chains' content, and in the capture cycles between stretches the accumulator reads and writes at random. The
256x64 model's read-modify-write rule, written for operation, then stops the run. Run 022's netlist happened not
to meet the rule there; this netlist's chain order does. The rule is now not checked from the scan test's start
to the resets after it (a package flag that the bench sets with ``scan_disturbed``); it is checked as before in
every other cycle of every run, in capture cycles with an unshifted state too (``seed_b`` in test mode). On this
build's final netlist, ``signoff run --only gatesim`` with the change passed ``test=apb_reset`` for seeds 1 to
3 and all ones (``test=minrepeat`` failed there only because that copy lacked the new case ``queued``).

Not checked here
----------------

The views, the release bars, the extra drc draws and shift power ran only on run 026's build.
