Metal-only ECO: slew and load check before the route
====================================================

The metal-only ECO stage mapped each gate onto the nearest free spare by distance alone, and the first
electrical check came after the route: run 027's change file mapped and routed without complaint, and only
sign-off and ``make touched-paths`` found its four spare buffer inputs at 0.397 ns against 0.32 ns at SS. A
change that no spare can drive should stop before the route, which takes about 20 minutes with the check
stage.

Change (commit ``00bb0a4``):

* ``flow/eco_metal.tcl``, after the edits and before the route, estimates placement parasitics with the
  platform's layer RC and, for every net whose pins changed, prints the worst slew over its pins (FLW-0948)
  and reports the net's slew and load violators at the session's corners. A net with any violator, or a pin
  without a slew, stops the stage (FLW-0947). The limits are the libraries' own: 320 ps at the standard
  cells and 227 ps at the macros' inputs.
* Run 027's change file is kept as ``eco/trial_long_reach.tcl``, and ``make trial-electrical`` runs the stage
  on it and passes only when the stage fails with FLW-0947. It shares its recipe with ``make
  trial-unmappable`` (commit ``184d1e3``). Both passed again after that commit, and ``make trial-electrical``
  failed when its recipe was made to look for another message.

Where it ran: the trial clone of run 028 (``/var/cache/hae-trial28``, run 026's ``6_final.odb`` as the
start), 8 threads, moved to ``00bb0a4``.

The first change file
---------------------

``make trial-electrical`` passed. The stage mapped the same 23 gates as in run 027 and stopped before the
route, after 25 seconds::

  [INFO FLW-0948] ECO: worst slew  411.0 ps at spare_56_buf_1/A    net eco_scan_shift_n
  Pin spare_56_buf_1/A ^ (corner slow)   max slew 320.00  slew 411.02  Slack -91.02 (VIOLATED)
  (spare_8_buf_2/A 410.48, spare_45_buf_2/A 407.28, spare_12_buf_1/A 407.03)
  [ERROR FLW-0947] ECO: 1 nets over the slew or load limit before the route: eco_scan_shift_n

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

Setup +10.2 ps and hold +8.2 ps, as in run 028. The run began with the clone at ``34c20c4`` and the three
changed files of ``00bb0a4`` copied in; the clone moved to ``00bb0a4`` while it ran, which changed no file that
sign-off reads (the stage's script, the Makefile and documents).

Not checked
-----------

* Placement parasitics take no detour of the route. On this change they read above the routed extraction,
  but a wire that detours around held shapes can read higher after the route, so ``make touched-paths`` and
  sign-off remain the final electrical checks.
* The check stops a change. It does not pick another spare or a stronger cell, and it holds the load limit
  with no margin.
