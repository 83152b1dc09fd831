Release 1.2, first build: corner spacing next to held wires
===========================================================

A clean clone of commit ``9355bbc`` with the locked folder beside it and an empty build folder ran
``make signoff`` at 8 threads (99 minutes). The ECO stage routed as in run 020's third trial (router markers
172, 2, 1, 0; 43 nets routed, none released, no other net changed). The sign-off command failed on two
checks::

  FAIL  routing      5 of 7 items passed, 633 s
        fail rules/Corner_Spacing/M2: 1 ...: net3700 and u_accum.u_bank_3.eco_ce at 188.629 89.307 um
        fail rules/Corner_Spacing/M3: 5 ...: _025512_ and u_capture.u_seg_a_1.ce at 39.771 87.685 um, ...
  FAIL  drc          3 of 4 items passed, 744 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (97.88, 62.43)

Every other check passed: frozen with the layers kept (24 of 24), slack (setup +28.5 ps, hold +7.8 ps), lvs,
faults 9 of 9 (the Liberty fault included) and the record (20 of 20). Our five other steps passed.

Cause
-----

All six markers lie between an ECO net and a held net, one of them a clock net
(``clknet_leaf_38_resample_clk`` and ``eco_scan_shift_n_south_west``). At each, the router had put a short
patch or wire end of an ECO net within 20 nm, corner to corner, of a held wire. At the M2 marker the DEF holds
``NEW M2 ( 188649 89289 ) RECT ( -19 -9 -14 9 )``, a patch 5 nm wide whose corner stands 19.7 nm from the end
of ``net3700``'s M2 wire. The router checks corner spacing between regular nets, but not between its new
wires and the fixed shapes of the held nets: its own checker (``drt::check_drc``) found the M2 marker in a
7 um box of the written database, where every net is regular again, and nothing when run in the routing
session, which reads the router's own copy of the design with the held nets still fixed.

What was tried
--------------

Each trial ran the ECO stage on the same start at 8 threads, or on run 020's routed database.

=================================================  =====================================================
change                                             result
=================================================  =====================================================
``detailed_route -clean_patches``                  the same six markers in sign-off's routing check
a non-default rule of double spacing on the        682 markers after the router's first pass; the run
ECO's nets                                         was then killed for memory, and the idea dropped
the router's check in a session of its own on      found the six markers. The first version checked
the written database                               each ECO net's whole box, and one box of 104 x 46 um
                                                   took the checker past 15 GB until the kernel stopped
                                                   it. Over tiles of 20 um it checked 28 boxes and found
                                                   exactly sign-off's six
a blockage of 40 nm around each marker, and a      the second route was clean, but the check found the
second route of the ECO nets in it with every      same six markers at the same places: the router put
other net held                                     its patches there again. A third route held the ECO's
                                                   other nets too, and one of them, ``net3920``, came
                                                   out with a new wire (the stage stopped, FLW-0994)
the ECO nets in the markers routed again with      on run 020's database: the router cleared every
the six neighbours left regular beside them        marker (62 markers after its first pass, 17 for a
                                                   while, then 0), the check found none, and three
                                                   signal neighbours moved (``_025512_``, ``_048863_``,
                                                   ``net3700``); the clock net and the two others kept
                                                   their wires
=================================================  =====================================================

The stage now does the last: after each route the router's check runs over the ECO's wires, and for each
marker between an ECO net and another net the ECO nets lose their wires and are routed again, with the other
net regular beside them and every other net held. A neighbour that moves is named with its marker, and a
clock net that moves stops the stage. [frozen] names the three neighbours in its exceptions.

Memory on this machine limits what runs side by side: the kernel also stopped release 1.1's route variant
(21 GB) while a full flow, a sign-off run and two ECO trials shared the 47 GB.

Not checked on this build: the hand-off, the release bars and the extra drc draws.
