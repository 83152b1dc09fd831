Metal-only ECO trial, second try: regional decode and rounds of clearing
========================================================================

Run 027 left the trial without a layout free of markers: its change file decoded scan shift with a spare NAND2
in the middle of the logic band that drove four quarter buffers across the die (0.397 ns of slew at their
inputs at SS, against 0.32 ns), and the check stage cleared markers in one round and stopped on one that its
second route had made. This run changes both and signs the trial off.

Changes (commit ``a19cea9``):

* ``eco/trial_write_enables.tcl`` reads the decode that the layout already has. Each macro's ``ce_in`` comes
  from a NOR2 of its select and a regional copy of ``scan_shift`` (``test_mode`` and ``scan_en``), buffered
  from one AND2: ``net7454`` to ``net7457``, one for each quarter of the band. The change file traces each
  macro's ``ce_in`` back through buffers to that gate and takes its input that leads back to ``test_mode``.
  Each copy gets a spare INVx2, and each write enable an AND2 of the old enable and its region's inverted
  copy in front of the macro's ``we_in`` pin: 4 inverters and 18 AND2, 22 gates, of release 1.1's size and
  kind, and no net of the change crosses the die. The RTL patch is unchanged.
* ``flow/eco_route_clear.tcl`` clears in rounds. Each round checks the ECO's wires and the wires of the
  neighbours moved so far with the router's checker, routes the ECO nets (and moved neighbours) of each marker
  again with the marker's other net regular and every other net held, then names every neighbour that moved;
  a clock net stops the stage. It stops with FLW-0969 on markers left after ``HAE_ECO_CLEAR_ROUNDS`` rounds
  (4).
* ``make trial-layout`` redoes the routing stage and the check stage each when the content of its own inputs
  changes, and its stamps no longer hold the checkout's path. ``make trial-clear-limit`` runs the check stage
  with no round allowed and passes only if it stops with FLW-0969.

Where it ran: the routing stage in the trial folder of run 027 (``/var/cache/hae-trial20``, run 026's
``6_final.odb`` as the start, byte for byte), with the new change file and the first form of the rounds
(which checked only the ECO's own wires); then a clean clone of ``314844b`` with the committed scripts
(``hae-trial28``), which took that routing stage's database (its stamp written from the same inputs' content)
and ran the check stage again. 8 threads, beside the release build of run 029.

Mapping and route (``5_4_eco``)
-------------------------------

::

  [INFO FLW-0958] ECO: eco_scan_shift_n_0    INVx2_ASAP7_75t_L    spare_56_inv_1   11.43 um  mean of 5 pins at (147.90, 88.05)
  [INFO FLW-0958] ECO: eco_scan_shift_n_1    INVx2_ASAP7_75t_L    spare_18_inv_2    6.22 um  mean of 4 pins at (160.70, 43.47)
  [INFO FLW-0958] ECO: eco_scan_shift_n_2    INVx2_ASAP7_75t_L    spare_45_inv_2    7.21 um  mean of 4 pins at (47.31, 89.10)
  [INFO FLW-0958] ECO: eco_scan_shift_n_3    INVx2_ASAP7_75t_L    spare_7_inv_1    11.97 um  mean of 5 pins at (58.30, 43.06)
  (18 AND2 at 5.54 to 7.91 um from their we_in pins)
  [INFO FLW-0951] ECO: 137887 cells with the start's masters and places after the edits
  [INFO FLW-0959] ECO: 65460 routed nets held as fixed shapes
  [INFO DRT-0199]   Number of violations = 147.   (then 2, 2, 2, 0)
  [INFO FLW-0959] ECO: 57 nets of the ECO routed, 0 held nets released, 0 other nets changed
  [INFO FLW-0951] ECO: 137887 cells with the start's masters and places after the route

The 57 nets: the 4 inverters' and 18 AND2s' new nets, the 18 write-enable nets that now end at a spare
(three are named after the hold buffer that drives them: ``net5328``, ``net5384``, ``net5714``), the four
regional copies, and the 13 tie nets of the used spares. The stage took about 5 minutes, with a peak of
9.5 GB (the router's figure).

Check stage (``5_5_eco_clear``)
-------------------------------

The router's check over 21 boxes found 13 corner-spacing markers at the ECO's nets (12 on M3, one on M2),
one of them beside the clock net ``clknet_leaf_12_clock_tap_north_east``. Round 1 routed the ECO nets of the
13 markers again with the 13 neighbours regular and 65,447 nets held (87, then 15 for eight passes, then 0
violations), and two signal neighbours moved::

  [WARNING FLW-0977] ECO: round 1: net net3525 was moved to clear Corner Spacing on M3 at 138.0780 88.8910
                     138.0960 88.8910 between net:net3525, net:eco_scan_shift_n_0
  [WARNING FLW-0977] ECO: round 1: net net3566 was moved to clear Corner Spacing on M2 at 105.7960 46.2240
                     105.7990 46.2420 between net:net3566, net:net7455
  [INFO FLW-0978] ECO: the router's check over 23 boxes found 0 markers at the ECO's nets
  [INFO FLW-0972] ECO: no marker at the ECO's wires after 1 rounds of clearing
  [INFO FLW-0979] ECO: 2 neighbours moved: net3525 net3566; 0 held nets released:

The clock net kept its wire. The first form of the stage checked 21 boxes after the round (the ECO's wires
only); the committed form checked 23 (with the two moved neighbours' wires) and found none either. Its
database, DEF and netlist are byte for byte the first form's, and so are the touched paths. The check stage
took about 12 minutes (its detailed route 6.6), with a peak of 10.2 GB.

``make trial-clear-limit`` (``HAE_ECO_CLEAR_ROUNDS=0``) on the same routing stage's database stopped as it
must::

  [ERROR FLW-0969] ECO: 13 markers at the ECO's wires after 0 rounds of clearing.

Sign-off
--------

``signoff run signoff/trial.toml --record --out build/signoff/trial2 -j 4`` on the cleared layout
(``--record`` because the trial has no record rows)::

  PASS  frozen       25 of 25 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS hae-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

[frozen] against release 2.0's database (run 026's ``6_final.odb``) kept ports, pins, pin order, outline,
placement, ``base_layers``, the clock tree and every layer from M1 to M9: 0 cells added, removed, resized or
moved, 59 nets rerouted, which are the 57 nets of the change and the two named neighbours under ``except``;
no name under ``except`` matches no change. equiv passed against a synthesis of the patched RTL (``make
trial-synth``), and the bench and gatesim ran on the patched sources. The router's rules over the whole die
found 0 violations.

=================================  ======================  ======================
figure                             release 2.0 (run 026)   trial (this run)
=================================  ======================  ======================
setup, SS                          +11.0 ps                +10.2 ps
hold, FF                           +8.3 ps                 +8.2 ps
output setup, SS                   +26.8 ps                +27.5 ps
output hold, FF (``dma_valid``)    +19.1 ps                +19.2 ps
worst slew, SS (``_106472_/B1``)   0.264 ns                0.264 ns (at most 0.32)
wire                               308,965 um              309,446 um
power, IR drop                     204.3 mW, 1.24%         204.3 mW, 1.24%
=================================  ======================  ======================

The worst setup path is release 2.0's, ``dma_ready`` to ``u_readout.dma_data[16]``, with the same cells and
data delays (to 0.1 ps). Its 0.8 ps come from the input delay, which follows the latest clock arrival at the
reference registers: that arrival rose 0.7 ps, from the south-west tap to the north-east tap's
``u_capture.cycle_count[23]``, whose branch lies beside the new wires of the north-east region. The clock
wires are unchanged (``clock_tree`` and every layer kept), so the change is in the extraction of their
surroundings; it was not traced further.

DRC draws. Six more draws of sign-off's drc on the trial (``signoff run signoff/trial.toml --only drc --seed
N`` for N = 3 to 8, each with its own ``--out``) passed with 0 violations. ``make net-windows`` lists the 49
windows that hold a wire of the change's 57 nets (commit ``bce5c5e``), and ``make drc-windows`` with
``DRC_FOCUS`` on the seven draws::

  DRC WINDOWS: 171 of 294 windows covered by 7 draws
  FOCUS WINDOWS: 37 of 49 listed windows covered; not covered: 1,4 5,4 5,9 6,9 9,9 10,4 11,4 11,9 15,4 16,9
  17,9 19,9

The twelve windows left undrawn lie in rows 4 and 9 (y from 38 to 47 um and from 85 to 95 um), where the
write enables reach their macros' pins; the router's own rules over the whole die (sign-off's routing check) found no violation there.

Touched paths (``make touched-paths TOUCHED_PINS="ce_in we_in"``, the flow's extraction of each layout):

================================  ==================  ==================
worst at the macros               release 2.0         trial
================================  ==================  ==================
``we_in`` hold, FF                +14.8 ps            +23.2 ps
``we_in`` setup, SS (functional)  +697.2 ps           +669.1 ps
``ce_in`` hold, FF                +15.9 ps            +15.9 ps
``ce_in`` setup, SS (functional)  +679.1 ps           +679.1 ps
================================  ==================  ==================

The target (every enable at least 15 ps of hold and 0 of setup) passes on the trial. In shift mode the
write enables' setup comes from ``scan_en`` with its 4.0 ns budget (+5,055.7 ps at SS).

From the committed stage
------------------------

The trial was then built again in the clean clone (``hae-trial28``) at ``b553eb4``, which holds the committed
stage and the trial's record rows (``hae-trial`` in runs/signoff.csv, from the ``--record`` run above), from
the start database with no trial result left: ``make trial-layout``, ``make trial-sources``, then ``signoff run
signoff/trial.toml --out build/signoff/trial -j 8``. The routing stage found the same 13 markers, the check
stage moved the same two neighbours in one round, and the final database, DEF and netlist are byte for byte
the ones signed off above; the touched paths printed the same lines. Sign-off, with the record compared::

  PASS  frozen       25 of 25 items passed
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hae-trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

An earlier attempt in that clone was stopped by hand: the clone still stood at ``314844b`` when ``make
trial-layout`` was called, and that commit's target began the first change file's route; it was killed in its
first minute and its results were removed.

The first change file again
---------------------------

After the above, the first change file (run 027's, ``eco/trial_write_enables.tcl`` of ``314844b``, copied into
the trial folder and named by ``TRIAL_CHANGE``) was routed again on the same start, to try the rounds on it.
Its routing stage repeated run 027's (23 gates, 57 nets, 0 other nets changed, 13 markers).

With every round in one session (the stage as committed in ``a19cea9``), round 1 moved run 027's four
neighbours (``_031377_``, ``_055121_``, ``net3525``, ``net4679``), and the check after it, which now covers the
moved neighbours' wires, found two markers: run 027's (``_008302_`` beside ``u_accum.u_bank_1.eco_we``) and
one between the moved ``net4679`` and ``_058038_``. Round 2's route in the same session went 16, then 0
violations over 2 nets, and the stage stopped::

  [ERROR FLW-0989] ECO: nets left unrouted.

A second route in one session had left nets unrouted before (the reason the check stage runs in a session of
its own). So the stage now does one round a session (commit ``d234e7e``): it passes the rounds' state in
``eco_clear_state.tcl``, and ``make trial-layout`` runs it until a session writes ``eco_clear.done`` or fails.
With it, the second change file's trial gave the same layout byte for byte (its second session found no
marker), and the first change file's round 2 ran in a session of its own: the router released the held net
``_058327_`` (an end-of-line keep-out marker beside the regular neighbour ``_058038_``), stayed at 6 markers
between those two nets for 52 passes, and the stage stopped, as it must::

  [ERROR FLW-0986] ECO: 6 markers left after round 2, see .../5_route_drc_3_2.rpt.

So the first change file still gives no layout free of markers, and no database of its was written.

The electrical check. ``make touched-paths`` now also holds every pin of the block to the libraries' slew and
load limits. On the second change file's layout it passes at every mode and corner (``0 pins over slew or
load limits``), and on release 2.0's own database too. To see it fail, the flow's final report was made on the
first change file's routing-stage database and the target run on it::

  TOUCHED FAIL func SS 4 pins over the slew limit, 0 over the load limit (.../func_SS/electrical.rpt)
  spare_56_buf_1/A   320.00  396.46  -76.46 (VIOLATED)   (spare_8_buf_2, spare_45_buf_2, spare_12_buf_1 the same)

These are the four pins that sign-off's electrical check named in run 027.

Not checked
-----------

* The scan flush, the clock report and the Liberty views were not run on the trial; it is a trial of the
  flow, not a release.
* ``make trial-unmappable`` was not run again: it reads ``flow/eco_metal.tcl`` and its own change file, which
  did not change since run 027.
* The mapping step checks no electrical rule of the gates that it picks; the touched-paths step after the
  route is the stage's first electrical check.
