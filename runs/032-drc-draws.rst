More drc draws on release 2.0
=============================

signoff's drc checks 59 of the die's 294 windows of 10 um a draw, favouring the windows with more wiring.
Runs 026 and 029 made seven draws on release 2.0 (the default and seeds 3 to 8), which covered 171 windows.
This run made eight more on run 029's build at ``314844b`` (``signoff run signoff/hae.toml --only drc --seed N
--out build/signoff/drc-seedN -j 2`` for N = 9 to 16, four at a time, 16 to 19 min each), then ``make
drc-windows`` over all fifteen::

  build/signoff/drc-seed9: pass, 0 violations, 59 windows, 175 distinct so far
  build/signoff/drc-seed10: pass, 0 violations, 59 windows, 178 distinct so far
  build/signoff/drc-seed11: pass, 0 violations, 59 windows, 183 distinct so far
  build/signoff/drc-seed12: pass, 0 violations, 59 windows, 185 distinct so far
  build/signoff/drc-seed13: pass, 0 violations, 59 windows, 187 distinct so far
  build/signoff/drc-seed14: pass, 0 violations, 59 windows, 188 distinct so far
  build/signoff/drc-seed15: pass, 0 violations, 59 windows, 190 distinct so far
  build/signoff/drc-seed16: pass, 0 violations, 59 windows, 191 distinct so far
  DRC WINDOWS: 191 of 294 windows covered by 15 draws

Every draw passed with 0 violations. Each of the last four added one or two windows, so more seeds add little:
the draw keeps to the windows with more wiring, and 103 windows were never drawn. The whole die was still not
checked in one run.

The same eight seeds on the metal-only trial's layout (run 030's, which is run 028's byte for byte; ``signoff run
signoff/trial.toml --only drc --seed N``, 16 to 20 min each) passed with 0 violations and drew the same windows,
to 191 of 294 over fifteen draws with the seven of run 028. Of the 49 windows that hold the trial change's
wires (``make net-windows``), ``make drc-windows`` with ``DRC_FOCUS`` counts::

  FOCUS WINDOWS: 45 of 49 listed windows covered; not covered: 1,4 5,9 11,4 15,4

against 37 of 49 after seven draws. The four left lie in rows 4 and 9, where write enables reach their macros'
pins, and sign-off's routing check found no violation there.
