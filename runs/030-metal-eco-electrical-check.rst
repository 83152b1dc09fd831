Metal-only ECO: slew and load check before the route
====================================================

The metal-only ECO stage mapped each gate onto the nearest free spare by distance alone, and the first
electrical check came after the route: run 027's change file mapped and routed without complaint, and only
sign-off and ``make touched-paths`` found its four spare buffer inputs at 0.397 ns against 0.32 ns at SS. A
change that no spare can drive should stop before the route, which takes about 20 minutes with the check
stage.

Change (commit ``00bb0a4``):

* ``flow/eco_metal.tcl``, after the edits and before the route, estimates placement parasitics and, for every
  net whose pins changed, prints the worst slew over its pins (FLW-0948) and reports the net's slew and load
  violators at the session's corners (slow and fast, functional mode). A net with any violator stops the
  stage (FLW-0947). The limits are the libraries' own: 320 ps at the standard cells and 227 ps at the macros'
  inputs.
* Run 027's change file is kept as ``eco/trial_long_reach.tcl``, and ``make trial-electrical`` runs the stage
  on it and passes only when the stage fails with FLW-0947. It shares its recipe with ``make
  trial-unmappable`` (commit ``184d1e3``). Both passed with the shared recipe just before that commit, and
  ``make trial-electrical`` failed when its recipe was made to look for another message (no log kept).

Where it ran: the trial clone of run 028, with run 026's ``6_final.odb`` as the start, 8 threads, at
``34c20c4`` with the changed script, Makefile and change file copied in, then moved to ``00bb0a4``.

The first change file
---------------------

``make trial-electrical`` passed. The stage mapped the same 23 gates as in run 027 and stopped before the
route (the target's wall time was 25 s). From the stage's log::

  [INFO FLW-0948] ECO: worst slew  411.0 ps at spare_56_buf_1/A                         net eco_scan_shift_n
  Pin spare_56_buf_1/A ^ (corner slow)
  max slew  320.00
  slew      411.02
  ----------------
  Slack     -91.02 (VIOLATED)
  [ERROR FLW-0947] ECO: 1 nets over the slew or load limit before the route: eco_scan_shift_n

The report lists ``spare_8_buf_2/A`` (410.48 ps), ``spare_45_buf_2/A`` (407.28 ps) and ``spare_12_buf_1/A``
(407.03 ps) in the same form.

====================  ================================  ==========================================
pin                   before the route (placement)      after the route (run 028, touched-paths)
====================  ================================  ==========================================
``spare_56_buf_1/A``  411.0 ps                          396.5 ps
``spare_8_buf_2/A``   410.5 ps                          over 320 ps (the same four pins)
``spare_45_buf_2/A``  407.3 ps                          over 320 ps
``spare_12_buf_1/A``  407.0 ps                          over 320 ps
====================  ================================  ==========================================

Here placement parasitics read about 15 ps above the routed extraction. The next worst pin of the stage's
nets was 177.6 ps (``test_mode``'s load ``_100300_/A``).

The second change file
----------------------

``make trial-layout`` redid both stages, since the content of ``flow/eco_metal.tcl`` changed. The check
passed::

  [INFO FLW-0948] ECO: every pin of 57 nets within the slew and load limits before the route

The worst pin was 118.7 ps (``spare_57_and2_2/B`` on ``eco_scan_shift_n_0``). The routing stage's database is
byte for byte run 028's (MD5 ``12ebb842...``), the check stage moved the same two neighbours in one round,
the final DEF and netlist are run 028's byte for byte, and the touched paths printed run 028's lines (``0 pins
over slew or load limits`` in both modes at SS and FF). ``make trial-unmappable`` still stops on its NAND3 (FLW-0957).

Sign-off
--------

``signoff run signoff/trial.toml --out build/signoff/trial-030 -j 8`` on the rebuilt trial, with the record
compared (14 min)::

  PASS  frozen       25 of 25 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 151 s
  PASS  routing      6 of 6 items passed, 401 s
  PASS  drc          3 of 3 items passed, 730 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae-trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +10.2 ps and hold +8.2 ps, as in run 028. The run began with the clone at ``34c20c4`` and the changed
script, Makefile and change file of ``00bb0a4`` copied in. The clone moved to ``00bb0a4`` while it ran, which
changed documents besides those three files, none of which sign-off reads.

Changes after a reading of the check
------------------------------------

Commit ``6d6ffc1`` gives a net without a pin and a pin without a slew their own message (FLW-0946), so that
FLW-0947 means a broken limit alone, and ``make trial-electrical``'s search for it can match nothing else. It
no longer loads the platform's layer RC a second time, since the design's loading has already done so. The
bad-input targets remove the stage's log before they run it. In the trial clone of run 027, moved to
``6d6ffc1``: ``make trial-electrical`` and ``make trial-unmappable`` passed, the first with the same four pins
and slews as above, and ``make trial-layout`` redid both stages (25 min) and gave the same routing-stage
database (MD5 ``12ebb842...``), the same final DEF and netlist as run 028 and the same touched-path lines.

Not checked
-----------

* Placement parasitics take no detour of the route. On this change they read above the routed extraction,
  but a wire that detours around held shapes can read higher after the route, so ``make touched-paths`` and
  sign-off remain the final electrical checks.
* The check stops a change. It does not pick another spare or a stronger cell, and it holds the load limit
  with no margin.
