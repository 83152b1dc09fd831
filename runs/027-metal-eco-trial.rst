Metal-only ECO trial: the write enables on spare cells
======================================================

Release 2.0 carries 64 groups of spare cells for metal-only changes. The ECO stage for them
(``flow/eco_metal.tcl``) reads a change file of gates, maps each gate onto the nearest free spare of its
type within a reach, stops when there is none, and routes only the nets whose pins changed with every
other wire held (``flow/eco_route_held.tcl``). No cell is added, removed or moved, fill included, and the
stage compares every instance's master, place and orientation with the start after the edits and after
the route. ``flow/eco_route_clear.tcl`` then checks and clears the ECO's wires as in release 1.2.

The trial change holds each macro's write enable low in scan shift as well as its chip select
(``eco/trial_write_enables.patch``, ``.we_in (we & ~scan_shift)`` in both wrappers). It is a trial of the
flow, not a release, and the patch never enters ``rtl/``. Its change file (``eco/trial_write_enables.tcl``)
asks for 23 gates, as release 1.1 did for the chip enables:

* a NAND2 of ``test_mode`` and the scan-enable leaf nearest the middle of the logic band,
* a BUFx2 for each quarter of the die,
* an AND2 in front of each of the 18 macros' ``we_in`` pins.

On release 2.0's database
-------------------------

The trial ran on run 026's routed database (``6_final.odb`` after the timing ECO, copied into a clone of
``bca24b9``), 8 threads: ``make trial-sources trial-synth``, ``make trial-unmappable``, then ``make
trial-layout``. The stand-in runs further down came first and shaped the stage.

Mapping and route (``5_4_eco``)::

  [INFO FLW-0954] ECO: free spares AND2x2_ASAP7_75t_L 128 AO22x1_ASAP7_75t_L 64 BUFx2_ASAP7_75t_L 128 ...
  [INFO FLW-0951] ECO: 137887 cells with the start's masters and places after the edits
  [INFO FLW-0959] ECO: 65461 routed nets held as fixed shapes
  [INFO DRT-0199]   Number of violations = 190.   (then 3, 2, 2, 0)
  [INFO FLW-0959] ECO: 57 nets of the ECO routed, 0 held nets released, 0 other nets changed
  [INFO FLW-0951] ECO: 137887 cells with the start's masters and places after the route

The NAND2 came from ``spare_25_nand2_2`` (12.4 um from its four loads), the quarter buffers from groups 45,
56, 12 and 8 (7.2 to 11.4 um), and each of the 18 AND2 from its channel's mouth group (5.5 to 7.9 um), but
bank 2's, which took ``spare_52_and2_2`` because the mouth group's two AND2 went to banks 0 and 1 first. The
scan-enable tap was the leaf ``net4658``. The 57 nets are the 23 new ones, the 18 write-enable nets that now
end at a spare (three of them named after the hold buffer that drives them), the tap, ``test_mode`` and the 14
tie nets of the used spares. The stage took 16 minutes (the
detailed route 7 minutes), with a peak of 12.0 GB.

Check and second route (``5_5_eco_clear``). The router's check over 29 boxes found 13 markers at the ECO's
nets, all corner spacing on M3, one of them beside the clock net ``clknet_leaf_12_clock_tap_north_east``. The
second route with the 13 neighbours regular went 83, 12 (eight passes), 0, and moved four signal neighbours,
each named::

  [WARNING FLW-0977] ECO: net _031377_ was moved to clear Corner Spacing on M3 at 127.0980 53.0150 ...
  [WARNING FLW-0977] ECO: net _055121_ was moved to clear Corner Spacing on M3 at 70.9380 87.8690 ...
  [WARNING FLW-0977] ECO: net net3525 was moved to clear Corner Spacing on M3 at 138.0780 88.8910 ...
  [WARNING FLW-0977] ECO: net net4679 was moved to clear Corner Spacing on M3 at 106.4340 55.4810 ...

The clock net kept its wire. The check after it found one new marker, which the second route had made::

  Corner Spacing on M3 at (138.942, 88.349) - (138.960, 88.352) between net:_008302_ and
  net:u_accum.u_bank_1.eco_we
  [ERROR FLW-0969] ECO: 1 markers at the ECO's wires after the second route.

The stage has one round of clearing and stops on what is left, so it wrote no database. The first attempt of
this stage was stopped at its last check by our own memory guard on the machine (it matched the trial's folder
by name); it was run again from the routing stage's database and gave the same moves and the same marker.

The flow's final report and GDS were then made from the routing stage's database (``6_1_fill.odb`` of
``5_4_eco``, without the second route), and sign-off's trial configuration read that layout, so its [frozen]
exceptions are the 57 nets alone:

``signoff run signoff/trial.toml --record`` (``--record`` because the trial has no record rows)::

  PASS  frozen       25 of 25 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst spare_56_buf_1/A 0.3965 ns (at most 0.32), spare_8_buf_2/A ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (48.44, 49.00)
        fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (127.11, 53.02) ...
  FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 1 ... _022239_ and spare_12_lo at 48.444 49.005 um
        fail rules/Corner_Spacing/M3: 12 ...
  SIGNOFF FAIL hae-trial (not signed off): 26 passed; failed: routing, drc, electrical

[frozen] against release 2.0's database kept ports, pins, pin order, outline, placement, ``base_layers`` and
the clock tree, and every layer from M1 to M9 outside the 57 nets: 0 cells added, removed, resized or moved, 57
nets rerouted. So the change is metal-only, and equiv proves it against a synthesis of the patched RTL.

The routing and drc misses are the 13 corner-spacing markers that the check stage found, which this layout
keeps since the stage stopped; the drc draws met four of them. The slew misses are new: the spare NAND2x1
drives the four quarter buffers across the die, up to about 60 um each way, and their inputs read 0.397 ns at
SS against 0.32 ns. The stage maps gates but checks no electrical rule; a decode of this reach needs a stronger
driver or a buffer at each quarter first, which the change file did not ask for. Setup over the block was +8.4
ps and hold +8.2 ps (release 2.0: +11.0 and +8.3 ps), the setup loss on the input path from ``dma_ready`` to
the readout registers, whose cause was not traced.

Touched paths (``make touched-paths TOUCHED_PINS="ce_in we_in"``, the flow's extraction of each layout):

================================  ==================  ==================
worst at the macros               release 2.0         trial
================================  ==================  ==================
``we_in`` hold, FF                +14.8 ps            +23.2 ps
``we_in`` setup, SS (functional)  +697.2 ps           +669.1 ps
``ce_in`` hold, FF                +15.9 ps            +16.0 ps
``ce_in`` setup, SS (functional)  +679.1 ps           +679.1 ps
================================  ==================  ==================

The target, which holds every enable to 15 ps of hold, fails on release 2.0's write enables (+14.8 ps at
``u_accum.u_bank_2``) and passes on the trial. In shift mode the write enables' setup comes from
``scan_en`` with its 4.0 ns budget (+4,817.2 ps at SS).


The stand-in database
---------------------

Every run below was made on a stand-in, since no routed release 2.0 database existed yet: a copy of a routed
release 1.0 database from a clean build, with 64 spare groups put in by a scratch script outside the
project. The group points, names, mix and ties follow ``flow/spare_cells.tcl`` (grid 11 x 4 in the logic
band, two groups in each of the ten pin channels). Each cell replaced fill cells
near its group's point, and the rest of each cut fill cell was filled again. The tie nets were then routed
with every other wire held. Release 1.0's wrappers have no chip-select gating, which the write-enable trial
does not need.

=====================================  ======================================================================
try                                    result
=====================================  ======================================================================
spares on the nearest fill             the tie route stayed at 14 markers through 16 stubborn passes, its
                                       memory rose to 30 GB, and the machine stopped the run
spares only where no M2 wire or V1     tie route 111, 10, 0 markers, no other net moved, 12 minutes at 4
via of a signal net lies over them     threads, 16.3 GB peak; cells 3.6 um from their group's point on
                                       average, 17.1 um at most
=====================================  ======================================================================

The first placement put spares under held M2 wires, where the router could not reach their pins. A spare
placed by the flow before routing does not meet this.

Mapping
-------

``make trial-layout`` (stanzas in a copy of the Makefile, at 4 threads)::

  [INFO FLW-0954] ECO: free spares AND2x2_ASAP7_75t_L 128 AO22x1_ASAP7_75t_L 64 BUFx2_ASAP7_75t_L 128 ...

=================================  ===================  =================  ========  =============================
net                                type                 spare              distance  target
=================================  ===================  =================  ========  =============================
``eco_scan_shift_n``               NAND2x1              spare_37_nand2_1    7.71 um  4 buffer inputs
``eco_scan_shift_n_north_west``    BUFx2                spare_45_buf_2      6.74 um  4 AND2 inputs
``eco_scan_shift_n_north_east``    BUFx2                spare_51_buf_1     13.83 um  5 AND2 inputs
``eco_scan_shift_n_south_west``    BUFx2                spare_12_buf_1      4.94 um  4 AND2 inputs
``eco_scan_shift_n_south_east``    BUFx2                spare_8_buf_2       9.92 um  5 AND2 inputs
``u_capture.u_seg_a_0.eco_we``     AND2x2               spare_54_and2_2     1.73 um  its macro's ``we_in``
``u_capture.u_seg_a_1.eco_we``     AND2x2               spare_44_and2_2     7.47 um
``u_capture.u_seg_a_2.eco_we``     AND2x2               spare_46_and2_2    10.24 um
``u_capture.u_seg_a_3.eco_we``     AND2x2               spare_55_and2_2     9.54 um
``u_template.u_buffer_0.eco_we``   AND2x2               spare_48_and2_1     8.33 um
``u_accum.u_bank_0.eco_we``        AND2x2               spare_56_and2_2     6.22 um
``u_accum.u_bank_1.eco_we``        AND2x2               spare_50_and2_1     9.78 um
``u_accum.u_bank_2.eco_we``        AND2x2               spare_57_and2_1    11.02 um
``u_accum.u_bank_3.eco_we``        AND2x2               spare_57_and2_2     4.77 um
``u_capture.u_seg_b_0.eco_we``     AND2x2               spare_6_and2_2      3.13 um
``u_capture.u_seg_b_1.eco_we``     AND2x2               spare_6_and2_1      9.53 um
``u_capture.u_seg_b_2.eco_we``     AND2x2               spare_7_and2_2      3.76 um
``u_capture.u_seg_b_3.eco_we``     AND2x2               spare_7_and2_1      1.76 um
``u_template.u_buffer_1.eco_we``   AND2x2               spare_5_and2_1      7.44 um
``u_accum.u_bank_4.eco_we``        AND2x2               spare_8_and2_2      9.12 um
``u_accum.u_bank_5.eco_we``        AND2x2               spare_8_and2_1      8.64 um
``u_accum.u_bank_6.eco_we``        AND2x2               spare_9_and2_1      3.41 um
``u_accum.u_bank_7.eco_we``        AND2x2               spare_9_and2_2      7.47 um
=================================  ===================  =================  ========  =============================

Distances are Manhattan, from the spare's output pin to the mean of the pins that its net drives, with a
reach of 40 um. The scan-enable tap was ``net4714``, the net that release 1.2 tapped on the same database.

Route
-----

::

  [INFO FLW-0951] ECO: 141373 cells with the start's masters and places after the edits
  [INFO FLW-0959] ECO: 67478 routed nets held as fixed shapes
  [INFO DRT-0199]   Number of violations = 170.   (then 2, 1, 0)
  [INFO FLW-0959] ECO: 60 nets of the ECO routed, 0 held nets released, 0 other nets changed
  [INFO FLW-0951] ECO: 141373 cells with the start's masters and places after the route

The 60 nets are the 23 new ones, the 18 old write-enable nets, ``test_mode``, the tap and the 17 tie nets
that lost inputs. The detailed route took 7 minutes at 4 threads, with a peak of 12.0 GB. Sign-off's
[frozen] check (``signoff/trial.toml``, ``--only frozen``) passed on this layout against the stand-in start
with every layer from M1 to M9 kept outside the 60 nets: 25 of 25 items, 0 cells added, removed, resized or
moved, 60 nets rerouted.

Sign-off's routing check (``--only routing``) on the same layout failed on 23 corner-spacing markers (1 on
M2, 22 on M3). Eight lie between an ECO net and a held net, and they are exactly the eight that the stage's
check found below. The other 15 lie between the stand-in's own tie nets and their neighbours, a clock net
among them, and come from the stand-in's tie route, which had no check of its own.

The check of the wires failed
-----------------------------

The router's check over 33 boxes found 8 corner-spacing markers between the ECO's nets and held nets, as in
release 1.2 (run 021). The second route, with the 8 neighbours regular, ended on one marker, a new one::

  [WARNING FLW-0973] ECO: Corner Spacing on M3 at 181.2420 83.6110 181.2600 83.6110 between net:net4791,
                     net:eco_scan_shift_n_north_east, routed again with both nets regular
  [INFO DRT-0199]   Number of violations = 56.    (4 for eight passes, then 1 to the end)
  [ERROR FLW-0986] ECO: 1 markers left after round 1, see .../5_route_drc_2_1.rpt.

  violation type: Metal Spacing
        srcs: net:net4791 net:VSS
        bbox = (183.8880, 87.4490) - (183.9060, 87.4630) on Layer M3

The marker lies 4.7 um from the corner-spacing marker, at the scan-enable pin of
``u_control.readout_header[49]``, beside the M3 pad of the VSS via stack where the M2 followpin meets the
M5 strap at x = 183.84 um. The router's check found no marker there on the start. The neighbour's pin access
is found again in the second route (the held route removes the access points of the first), and the new
access at that pin stands against the VSS pad. We tried routing the stuck neighbour again from its pins in a
further round of ``route_held``: the router gave the same marker at the same place, so that change was taken
out again. The stage stops here, as it must, and no layout with a moved neighbour was written. The stage took
21 minutes at 4 threads up to the stop, with a peak of 12.1 GB.

Touched paths
-------------

The flow's final report and GDS were then run on the routing stage's layout (without the second route), and
``make touched-paths`` with ``TOUCHED_PINS="ce_in we_in"`` on it and on release 1.0, each with the flow's own
extraction. The worst write enable:

=============  ===========================  ===========================
mode, corner   setup, release 1.0 / trial   hold, release 1.0 / trial
=============  ===========================  ===========================
func, SS       +708.5 / +673.4 ps           +55.7 / +71.2 ps
func, FF       +799.2 / +779.8 ps           +12.7 / +20.5 ps
shift, SS      +9,708.5 / +4,961.2 ps       +55.7 / +71.2 ps
shift, FF      +9,799.2 / +5,265.7 ps       +12.7 / +20.5 ps
=============  ===========================  ===========================

The target failed on both, as it must: release 1.0's chip enables, which this trial does not touch, hold
14.4 ps at FF (14.5 ps on the trial), below the 15 ps goal. The write enables were below the goal on release
1.0 (12.7 ps, ``u_accum.u_bank_4``) and are above it with the AND gates.

Gates that no spare can take
----------------------------

``make trial-unmappable`` asks for a NAND3, which no group holds, and passes only when the stage stops::

  [ERROR FLW-0957] ECO: no spare NAND3xp33_ASAP7_75t_L within 40 um of (18.87, 89.58) um for
                   u_capture.u_seg_a_0.eco_we; no spare group holds one.

With the trial's own change file and a reach of 2 um, the stage maps the first write enable (1.73 um) and
stops on the second::

  [ERROR FLW-0957] ECO: no spare AND2x2_ASAP7_75t_L within 2 um of (31.36, 89.58) um for
                   u_capture.u_seg_a_1.eco_we; the nearest free one, spare_44_and2_2, lies 7.47 um away.

Both stop before any routing, in about 10 seconds.

Bench
-----

``make sim`` in a copy of the project with the trial patch applied passed all 12 bench runs, since
``scan_shift`` is 0 in operation.

Not checked
-----------

* The runs in the section on the stand-in database were made on a copy of release 1.0's routed database with
  spares put in by a scratch script, before release 2.0's database existed.
* The check stage clears markers in one round. A second round, with the new marker's neighbour regular, was
  not written or tried, so the trial ends without a layout free of markers, and nothing after the routing stage
  was signed off.
* The stage checks no electrical rule of the gates that it maps.
* The scan flush and the Liberty views were not run on the trial.
