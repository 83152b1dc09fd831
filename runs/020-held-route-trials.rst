Release 1.2 trials: an ECO route that holds every other wire
============================================================

Release 1.1's detailed route moved the wires of 39 nets that the ECO did not touch (run 019). These trials ran
the ECO stage on a copy of run 019's release 1.0 database (``make eco-layout`` in a scratch clone, 8 threads),
to route only the ECO's own nets. Every trial started from the same database and added the same 23 cells at
the same places.

Sign-off's check of the wiring
------------------------------

First we tried [frozen] with ``layers`` (every routing and via layer from M1 to M9) on release 1.1's own
database from run 019, with no exception (``signoff run ... --only frozen``, signoff 1.6d). It failed as it
must::

  FAIL  frozen       10 of 23 items passed, 105 s
        fail layer/M1: 68 changes: _024266_ (VIA12 new at 153.981 58.437), ... align_clk (VIA12 new at ...
        fail layer/V5: 22 changes: align_clk (VIA56 gone from 95.58 77.52), apb_clk (VIA56 new at ...
        fail layer/V6: 5 changes: clknet_0_align_clk (VIA67 new at 103.76 84.624), ...

The changes name the clock nets (``align_clk``, ``apb_clk``, the ``clknet_0_*`` and ``clock_tap_*`` nets),
the signal nets near the new cells and VSS with its added cuts, next to the ECO's own nets. [frozen] takes an
``except`` list of names with one reason, so the ECO's nets and VSS can be named and every other net held.

Holding the wires
-----------------

The router rips up wires that stand in the way of its repairs, whatever their wire type. We made every routed
net outside the ECO special for the route, with its wire's shapes copied as special wiring, and routed the
rest (``flow/eco_route_held.tcl``). The shapes are read with the wire decoder, one segment, via or patch at a
time. No call returns a patch's offsets in Tcl, so they are read from the wire's raw entries.

=====  ==========================================================  ==============================================
trial  change                                                      result
=====  ==========================================================  ==============================================
1      67,431 nets held, 43 routed                                 router clean (103, 3, 1, 0 markers), then a
                                                                   crash in the write-back of pin access
                                                                   (``dbITerm::setAccessPoint``)
2      release 1.0's access points removed before the route        router clean (129, 9, 1, 0); the stage's own
                                                                   comparison passed, but [frozen] found 67,431
                                                                   nets changed
3      each held net's wire detached before the route and          router clean (172, 2, 1, 0); 43 nets routed,
       attached again after it; the comparison counts a lost wire  0 released, 0 other nets changed
=====  ==========================================================  ==============================================

Trial 2 showed two faults. The router destroys the regular wire of every net when it writes back, special nets
included: a probe on release 1.0's database kept one net's wire through global route and lost it in detailed
route. And our comparison skipped nets with no wire after the route, so it passed a layout that had lost
every held wire. [frozen] caught it::

  fail layer/M1: 67431 changes: _000000_ (VIA12 gone from 118.161 79.155), ...

Trial 3 detaches each held wire before the route and attaches it after, and the comparison now counts a net
whose wire is missing on either side. The same probe then changed only the net that it routed. On trial 3's
database, [frozen] with the ECO's 43 nets and VSS in ``except`` passed::

  PASS  frozen       24 of 24 items passed, 89 s
        note: layer/M1: frozen.except allows 43 changes
        ...
        note: layer/M6: frozen.except allows 8 changes

with 23 cells added, 0 removed, resized or moved, and 44 nets rerouted (the 43 and VSS). Its touched paths,
with the flow's extraction (``make touched-paths`` inside the stage):

=============  =============  ===========  =====================
mode, corner   enables setup  enables hold  block setup, hold
=============  =============  ===========  =====================
func, SS       +674.9 ps      +74.4 ps     +28.5 ps, +28.8 ps
func, FF       +781.0 ps      +18.5 ps     +115.7 ps, +7.8 ps
shift, SS      +5,129.2 ps    +74.4 ps     +212.9 ps, +28.8 ps
shift, FF      +5,352.5 ps    +18.5 ps     +556.4 ps, +7.8 ps
=============  =============  ===========  =====================

Release 1.1's route as a variant
--------------------------------

The stage keeps release 1.1's route as flow variant ``eco-1.1`` (``make eco-layout RELEASE=1.1``). Run on the
same start, it gave the router's markers of run 019 (216, 54, 54, 0) and a DEF byte-identical to run 019's.
The new comparison lists what that route moved, by shape rather than by DEF text, which leaves out the 8 nets
that differed only in a TAPER mark::

  [WARNING FLW-0993] ECO: wiring changed on nets outside the ECO: _004362_ _024266_ _044538_ _045201_
  _054481_ _054914_ align_clk apb_clk clknet_0_accum_clk clknet_0_align_clk clknet_0_clock_tap_north_east
  ... readout_clk resample_clk resample_enable template_clk

29 nets: 19 clock nets and 10 signal nets. This is the comparison's failing case on a real layout. In release
1.2's route the same comparison stops the stage.

Not checked in these trials: sign-off as a whole, drc, and the release 1.2 route's repeatability. The release
run checks them.
