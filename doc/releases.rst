HERAT-HAE release history
=========================

HERAT-HAE has had five releases at one outline and one set of pins. Release 1.0 was the first signed-off
layout. Releases 1.1 and 1.2 were ECOs on its routed database that hold the SRAM macros unselected in scan
shift. Release 2.0 is a full-mask revision that carries that change in its RTL and adds spare cells for
metal-only fixes. Release 2.1 is a full-mask revision of release 2.0 with three mends at the ports. At main,
make builds release 2.1, and releases 1.0 to 2.0 build only from their own commits. A section's figures come from the release run that it names, unless a table or sentence names
another run. The run records are in runs/ under their numbers.

Release 2.1
-----------

Release 2.1 is commit ``06204ae``, release 2.0's outline, pins, grid, spare cells and flow with three mends of the
RTL at the ports, built again from RTL to GDS. Its layout inputs, sources, bench, constraints and sign-off
configuration are those of ``c07c875``, which was built from an empty build folder in run 036: a clean clone
that was never moved, ``make layout`` and ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, with the lock
compared. ``06204ae`` adds the renewed record of sign-off's figures and the run table's rows, and later commits
add documents. On that build ``make signoff``
gave SIGNOFF PASS with faults 10 of 10 and our six own scripts passing, ``signoff run --release`` with the renewed
record gave SIGNOFF PASS with 30 checks and nothing open, and ``make handoff`` passed its three view checks.

How it is built: at main or at ``06204ae``, from an empty build folder, ``make signoff`` and then ``make
handoff`` (section Make targets).

What changes for the chip team:

* The done interrupt. Every entry into the done state sets ``IRQ_STATUS.DONE`` once, also when a START or a core
  reset ends the done state within a few core cycles; release 2.0 lost the bit then. A done entry while the APB
  reset is asserted sets nothing (interface, Registers and Resets). The entry reaches the APB side as a toggle
  through ``hae_sync``, a new crossing that signoff/hae.toml lists.
* ABORT against the last word. An ABORT taken in the cycle in which word 2,048 moves, or in the cycle after,
  does nothing: the core enters done and sets DONE. Otherwise the stream is flushed in the ABORT's own cycle, so
  no word moves once the core is idle (interface, Where requests meet).
* A trigger in the cycle in which the core takes START is ignored before START and its count cleared, so
  ``IGNORED`` is 0 while a run is in the run state.
* Every mask is new. The function is otherwise release 2.0's, and so are the outline and pins. The LEF
  is the same in every pin, shape and obstruction (``compare_lef.py`` against release 2.0's LEF, rebuilt at
  ``314844b``). The netlists, SPEF, Liberty models and clock report are new, so the top must re-time with them. Six
  registers are new (``u_regs.done_toggle``, ``u_regs.done_toggle_seen`` and the two stages of each of
  ``u_regs.u_done_toggle_sync`` and ``u_regs.u_apb_reset_core_sync``) and two are gone
  (``u_regs.done_previous``, ``u_control.readout_flush``), so the clock listings differ from release 2.0's.
* The flow builds the leaf trees with clusters at most 30 um across, since the tool's 50 um let one APB leaf
  span two pin channels (61.4 ps of clock slew at TT against 60, run 035). The timing ECO on the routed database
  has two more steps: SLVT cells along any path short of setup (one cell, ``input113`` on ``dma_ready``'s path
  to the readout), and LVT in place of SLVT in the earliest macros' own clock buffers while the clock spread is
  over its goal (two buffers ahead of the capture segment A macros), each step holding its hold margins. The
  shift constraints leave the APB reset pin's hold into the new core-side synchronizer out, as at the reset
  synchronizers.
* The 768 spare cells are placed as in release 2.0's plan (``make check-spares``). The metal-only ECO stage has
  not been run on this layout; its trial and targets belong to release 2.0.

Whole block against release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block's targets with release 2.1's figures (run 036) beside release 2.0's (runs 026 and 029).

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - target
     - required
     - release 2.1 (run 036)
     - release 2.0 (runs 026 and 029)
   * - core clock
     - 1.0 GHz at SS with 5% OCV and 30 ps uncertainty
     - setup +6.9 ps (input ``dma_ready`` to the readout registers); shift mode +204.7 ps
     - +11.0 ps (the same path); shift mode +267.8 ps
   * - hold at SS and FF
     - no violation, 8 ps uncertainty, both modes
     - +24.0 ps (SS), +9.2 ps (FF, an accumulator scan path), +3.2 ps at the output ``dma_last`` (FF); the
       same in shift mode
     - +29.5 ps (SS), +8.3 ps (FF), +9.1 ps at an APB input
   * - throughput
     - hops of 2,048 samples every 2,500 cycles, no gap
     - hop interval 2,500 cycles, 0 overruns
     - the same
   * - clock insertion
     - at most 350 ps to every flop and macro pin
     - at most 298.7 ps (SS), 243.1 ps (TT), 215.4 ps (FF)
     - 280.5 ps (SS), 225.6 ps (TT), 198.3 ps (FF)
   * - clock skew
     - at most 80 ps over flops and macro pins
     - 75.3 ps (SS), 72.6 ps (TT), 74.5 ps (FF)
     - 61.7 ps (SS), 58.1 ps (TT), 57.9 ps (FF)
   * - macro clock lead
     - macros about 30 ps before the flop mean
     - 32.2 ps (SS), 28.0 ps (TT), 27.1 ps (FF)
     - 32.9 ps (SS), 29.4 ps (TT), 28.7 ps (FF)
   * - clock slew
     - sign-off's 60 ps at TT
     - 43.3 ps
     - 56.7 ps
   * - hold buffers
     - under 10% of standard-cell area
     - 4.1% (4,452 buffers, output chains included)
     - 4.0% (4,355)
   * - port budgets
     - samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns
     - in the SDC with the neighbours' 350 ps; met in both modes
     - the same
   * - outline
     - about 1.6:1, 53% starting utilization
     - release 2.0's outline; 55.3% as placed
     - 55.0% as placed
   * - layers
     - signals M1 to M7, M8 and M9 power only
     - signals on M2 to M7, no overflow at global route (19.4% of their capacity); routing check clean
     - the same (19.3%)
   * - SLVT share
     - at most 35% of cells
     - 0.51% of 65,329 cells
     - 0.50% of 65,009
   * - static IR drop
     - at most 3% a rail
     - 1.24% (8.7 mV), at 204.6 mW
     - 1.24% (8.7 mV), 204.3 mW
   * - DRC and LVS
     - the kit's deck clean beyond a stock block's rules
     - drc 0 violations in seven draws (174 of 294 windows); lvs passed
     - drc 0 violations in fifteen draws (191 windows); lvs passed
   * - scan
     - full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected
       in shift
     - 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain (10,350 bits
       compared), with no macro enable active in 21,690 macro-cycles of shift
     - the same chains, 10,370 bits
   * - bench
     - every run passes on RTL and netlists; mutants 85% and 70%
     - 16 of 16, gatesim 24 of 24; mutants 93.3% and 90.0%; second draw (``--seed 2``) 86.7% (26 of 30) and
       95.0%
     - 16 of 16, gatesim 24 of 24; 93.3% and 95.0%; second draw 83.3% (25 of 30, under the bar)
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.3% of branches
     - the same
   * - shift power
     - (measured, no limit)
     - 11.62 mW at TT, 0.029 macro selects a cycle (capture cycles only)
     - 11.60 mW at TT, 0.032 macro selects a cycle

The clock rows come from the hand-off's clock report on sign-off's extraction, the hold-buffer and SLVT rows
from our target report, and the rest from sign-off's report. The 30 um leaf clusters raised the clock spread,
and the timing ECO's clock step brought it under 80 ps by slowing the capture segment A macros' own clock
buffers, at the cost of macro input hold (9.3 ps in the flow's view at the worst macro below them). Figures that
rest on the fakeram macros' typical-only, abstract timing models are estimates, and so are power and IR drop.

Views compared
^^^^^^^^^^^^^^

Release 2.0's views were not all rebuilt on this machine: its layout was rebuilt at ``314844b`` for its LEF
alone (``make layout`` and ``make handoff-layout``), and ``scripts/compare_lef.py`` printed ``LEF SAME: 271
pins, 307 shapes, 13 obstruction shapes`` against release 2.1's. Its Liberty models and clock listings were not
rebuilt, so ``make compare-views`` was not run against release 2.0. The Liberty models and the clock listings
differ by construction: the placement, tree and wiring are new, and the clock listings gain six register clock
pins and lose two. ``make handoff`` passed its three checks on run 036's build: ``LEF PASS``, ``CLOCK REPORT PASS`` for 5,642 register and 18 macro clock pins, and ``LIBERTY PASS: 6 views at 4 points each, 1 differences at the SDC's driver listed as lumped``: ``apb_rst_n``'s setup to ``core_clk`` in the shift mode at SS, 3.07 ps, on its new path to the done toggle's core-side synchronizer.

Release 2.0
-----------

Release 2.0 is commit ``314844b``, a full-mask revision with release 1.2's function, outline, pins and LEF,
built from RTL to GDS in one flow with spare cells for metal-only fixes. It was built from an empty build
folder at that commit and signed off in run 029: a clean clone that was never moved, ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, gave SIGNOFF PASS with the
lock compared, faults 10 of 10 and our seven steps passing, and renewed the record to the committed file byte
for byte; ``signoff run --release`` on the same build gave SIGNOFF PASS with 30 checks and the record compared,
and ``make handoff`` passed its three view checks. Its layout inputs are those of ``63b2f97``, which run 026
signed off first from a build that had begun one commit earlier (``dc77cf7``, which differs in one fault
script); run 029's DEF and netlist are byte for byte run 026's, and so is every figure of sign-off's report.
Commits after ``314844b`` change the metal-only ECO trial (its change file, the check stage's rounds, the
stage's check of the slew and load limits before the route, its make targets and signoff/trial.toml), run the
four-state check at four and eight lanes as well (its testbench is unchanged at two lanes), add a
report of the drc windows that hold given nets, hold the touched-paths
report to the slew and load limits, and add documents and run records; none changes the flow of the layout or
a sign-off step of release 2.0.

How it is built: at ``314844b``, from an empty build folder, ``make signoff`` and then ``make handoff``
(section Make targets). The metal-only ECO trial's targets below run at any commit from ``314844b`` to
``964fde5``; at main they are no longer in make.

What changes for the chip team:

* Every mask is new. The function, ports, outline and pin placement are release 1.2's, and the LEF is the same
  in every pin, shape and obstruction (``make compare-views`` against release 1.2's views of run 023). The
  netlists, SPEF, Liberty models and clock report are new, so the top must re-time with them; the differences
  by arc and by clock pin are in ``changes_from_release_1.2.txt`` beside the views. Every Liberty arc differs,
  most by the new layout's output and APB paths (up to 148.2 ps at ``apb_prdata[8]``'s clock-to-output at SS);
  the core clock's insertion fell from 286.6 to 280.5 ps at SS. The clock listings keep 5,653 of the 5,656
  pins; three register clock pins carry new names from synthesis (``_113947_`` to ``_113949_`` for ``_117425_``
  to ``_117427_``), so ``make compare-views``, which requires every clock pin kept, reports them and fails.
  check-liberty passed on all six views at four points each, with no difference at the SDC's driver left to
  the lumped pin capacitance.
* The RTL holds release 1.1's change (the macros unselected in scan shift), so the netlists no longer carry the
  ECO cells ``eco_scan_shift_*`` and ``*.eco_ce_gate``; synthesis makes the gating.
* The grid's M5 straps start at 4.256 um in place of 0.3 um, so that none straddles a macro edge. The grid
  generator places every V4 cut itself (no PDN-0110), and each template buffer is fed by two straps of each
  net. The supply pins, the M9 straps, do not move.
* 768 spare cells in 64 groups (two in each pin channel, 44 over the logic band): inverters, buffers, NAND2,
  NOR2, AND2, OR2, XOR2 and AO22, all LVT, inputs tied low by a tie cell of their group, outputs open,
  dont_touch and outside the scan chains (the plan, section Spare cells; runs/spares.png). They are about
  1.2% of the placed cells and are not counted as hold buffers. There are no spare flops.
* A later fix can use them in the metal layers alone. The fix is written as an RTL patch and a change file of
  gates. ``flow/eco_metal.tcl`` maps each gate onto the nearest free spare of its type within 40 um and stops if
  there is none, adds, removes and moves no cell and takes out no fill, holds the changed nets to the slew and
  load limits with placement parasitics (since run 030), routes only the nets whose pins change
  with every other wire held, and then checks the new wires with the router's own rules and clears each marker
  beside its neighbour, in rounds (at most four, one a session), naming every neighbour that moves; a clock
  net never moves. A change file should take its inputs from logic near its loads: the spares are small, and
  one that drives across the die breaks the slew limit (run 027). Sign-off's [frozen] keeps ``base_layers``
  against release 2.0's database (``signoff/trial.toml``).

Whole block against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block's targets with release 2.0's figures (runs 026 and 029, equal to the last digit) beside
release 1.2's (runs 022 and 023).

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - target
     - required
     - release 2.0 (runs 026 and 029)
     - release 1.2 (runs 022 and 023)
   * - core clock
     - 1.0 GHz at SS with 5% OCV and 30 ps uncertainty
     - setup +11.0 ps (input ``dma_ready`` to the readout registers); shift mode +267.8 ps
     - +28.5 ps (output ``scan_out[19]``); shift mode +213.4 ps
   * - hold at SS and FF
     - no violation, 8 ps uncertainty, both modes
     - +29.5 ps (SS), +8.3 ps (FF, a correlator-to-alignment register path), +9.1 ps at an APB input
       (``apb_pwdata[24]``); the same in shift mode
     - +28.8 ps (SS), +7.8 ps (FF, ``scan_in[13]``); the same in shift mode
   * - throughput
     - hops of 2,048 samples every 2,500 cycles, no gap
     - hop interval 2,500 cycles, 0 overruns
     - the same
   * - clock insertion
     - at most 350 ps to every flop and macro pin
     - at most 280.5 ps (SS), 225.6 ps (TT), 198.3 ps (FF)
     - 286.6 ps (SS), 231.3 ps (TT), 203.7 ps (FF)
   * - clock skew
     - at most 80 ps over flops and macro pins
     - 61.7 ps (SS), 58.1 ps (TT), 57.9 ps (FF)
     - 67.4 ps (SS), 63.8 ps (TT), 63.4 ps (FF)
   * - macro clock lead
     - macros about 30 ps before the flop mean
     - 32.9 ps (SS), 29.4 ps (TT), 28.7 ps (FF)
     - 31.1 ps (SS), 27.9 ps (TT), 27.5 ps (FF)
   * - hold buffers
     - under 10% of standard-cell area
     - 4.0% (4,355 buffers, output chains included)
     - 4.2% (4,630)
   * - port budgets
     - samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns
     - in the SDC with the neighbours' 350 ps; met in both modes
     - the same
   * - outline
     - about 1.6:1, 53% starting utilization
     - core 204.444 x 128.520 um, 1.591:1, 52.8% at the floorplan (55.0% as placed); die area goal met
     - the same outline (55.7% as placed)
   * - pin edges
     - samples west, readout east, clock, APB and trigger north
     - as required, ``core_clk`` at the north centre; the LEF is release 1.2's in every pin, shape and
       obstruction
     - as required
   * - layers
     - signals M1 to M7, M8 and M9 power only
     - signals on M2 to M7, no overflow at global route (19.3% of their capacity); routing check clean
     - the same, release 1.0's global route (20.0%)
   * - SLVT share
     - at most 35% of cells
     - 0.50% of 65,009 cells
     - 0.55% of 66,284
   * - static IR drop
     - at most 3% a rail
     - 1.24% (8.7 mV), at 204.3 mW of which the macros' stated figures are 186.9 mW
     - 1.21% (8.5 mV), 204.9 mW
   * - DRC and LVS
     - the kit's deck clean beyond a stock block's rules
     - drc 0 violations in seven draws (171 of 294 windows); lvs passed
     - drc clean in seven draws (174 of 294 windows); lvs passed
   * - scan
     - full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected
       in shift
     - 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain, with no macro
       enable active in 21,690 macro-cycles of shift
     - the same
   * - bench
     - every run passes on RTL and netlists; mutants 85% and 70%
     - 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0%; second draw (``--seed 2``, run 029) 83.3% (25
       of 30, under the bar) and 95.0%
     - the same; second draw 25 of 30 and 19 of 20
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.3% of branches
     - the same
   * - shift power
     - (measured, no limit)
     - 11.60 mW at TT, 0.032 macro selects a cycle (capture cycles only)
     - 11.71 mW at TT, 0.025 selects a cycle

The clock rows come from the hand-off's clock report on sign-off's extraction, the hold-buffer and SLVT rows
from our target report, and the rest from sign-off's report. Figures that rest on the fakeram macros'
typical-only, abstract timing models are estimates, and so are power and IR drop, which take the macros'
stated 8 mW and 4 mW.

Views compared
^^^^^^^^^^^^^^

``make compare-views`` on run 029's views:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - against run 026's views (``OLD_RELEASE=2.0``)
     - against release 1.2's views of run 023 (``OLD_RELEASE=1.2``, the same lines in run 026)
   * - LEF
     - same: 271 pins, 307 shapes, 13 obstruction shapes
     - same in every pin, shape and obstruction
   * - Liberty models
     - 0 of 395 (functional) or 405 (shift) arcs differ, in all twelve models
     - every arc differs, up to 148.2 ps (``apb_prdata[8]``'s clock-to-output at SS)
   * - clock pins
     - the same 5,656 pins, largest arrival change 0.0 ps
     - 5,653 kept, 3 removed and 3 added (renamed by synthesis); the rule that every clock pin is kept fails

``make handoff`` passed its three checks on both builds: ``LEF PASS``, ``CLOCK REPORT PASS`` for 5,638 register
and 18 macro clock pins, and ``LIBERTY PASS: 6 views at 4 points each, 0 differences at the SDC's driver listed
as lumped`` (run 029).

DRC window cover
^^^^^^^^^^^^^^^^

signoff's drc checks, by its rule for a die of this size, 59 of the die's 294 windows of 10 um a draw, favouring
the windows with more wiring; other seeds draw others. On release 2.0's layout, seven draws (the default and seeds
3 to 8, in run 026 and again in run 029) covered 171 of the 294 windows and found no violation. Eight more draws
on run 029's build (seeds 9 to 16, run 032) found none either and raised the cover to 191 windows, each of the
last four adding one or two; the whole die was never checked in one run. On the metal-only ECO trial's layout (run
028) seven draws were clean as well; they cover 37 of the 49 windows that hold a wire of the change's 57 nets
(``make net-windows``, then ``make drc-windows`` with ``DRC_FOCUS``). Eight more draws on the trial (run 032)
were clean and raised that to 45 of 49. The four windows left undrawn lie in rows 4 and 9, where the write
enables reach their macros' pins; sign-off's routing check, the router's rules over the whole die, found no
violation there.

Metal-only ECO trial (runs 027 and 028)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage was tried on release 2.0's database on a trial change of release 1.1's size kept as a patch in eco/
(each macro's write enable held low in scan shift too), which is not a release. The first try (run 027) decoded
scan shift with a spare NAND2 in the middle of the band driving four buffers across the die, which broke the
slew limit at their inputs (0.397 ns at SS), and its check stage, then one round long, stopped on a marker that
its own second route had made. The second try (run 028, commit ``a19cea9``) reads the four regional copies of
``scan_shift`` that already gate the chip enables: a spare inverter for each copy and an AND2 at each write
enable, 22 gates mapped 5.5 to 12.0 um from their loads. The stage routed the change's 57 nets with 0 other nets
changed; the check stage found 13 corner-spacing markers at the new wires, and one round of clearing moved two
named signal neighbours (``net3525``, ``net3566``) and no clock net and left none. The trial's sign-off
(``signoff run signoff/trial.toml``) gave SIGNOFF PASS: [frozen] kept ports, pins, pin order, outline,
placement, ``base_layers`` (0 cells added, removed, resized or moved, fill included), the clock tree and every
layer from M1 to M9 outside the 57 nets and the two neighbours (59 nets rerouted); equiv against a synthesis of
the patched RTL, the bench and gatesim on the patched sources, routing, drc, lvs, electrical and timing (setup
+10.2 ps, hold +8.2 ps) passed. The write enables' hold at FF went from +14.8 to +23.2 ps. ``make
trial-unmappable`` shows the stage stopping on a gate that no spare provides, and ``make trial-clear-limit``
the check stage stopping on markers that it may not clear. Built again from the committed stage in a clean
clone at ``b553eb4``, the trial gave the same layout byte for byte and SIGNOFF PASS with its record compared
(30 checks), and again the same layout with the check stage doing one round a session (``d234e7e``), which run
027's change file needed and still did not pass (run 028). Run 030 added the stage's slew and load check before
the route, on which run 027's change file now stops (``make trial-electrical``); the trial's layout from the
changed stage is run 028's byte for byte, and its sign-off gave SIGNOFF PASS again with the record compared.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ECO figure (signoff frozen, run 028)
     - value
   * - gates mapped onto spares
     - 22: 4 INVx2 and 18 AND2, 5.5 to 12.0 um from their loads
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0, fill included (``base_layers`` kept)
   * - nets rerouted
     - 59: the change's 57 and the two named neighbours ``net3525`` and ``net3566``
   * - kept against release 2.0
     - ports, pins, pin order, outline, placement, ``base_layers``, the clock tree and every layer from M1 to M9
       outside the exceptions
   * - equivalence
     - equiv against a synthesis of the patched RTL: pass

Whole block and touched paths. The whole-block rows are sign-off's figures of run 026 (release 2.0) and run
028 (the trial). The touched-path rows (``we_in`` and ``ce_in``) were measured in run 028 on both layouts, with
the flow's extraction of each (``make touched-paths TOUCHED_PINS="ce_in we_in"``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - trial
   * - setup, SS
     - +11.0 ps
     - +10.2 ps
   * - hold, FF
     - +8.3 ps
     - +8.2 ps
   * - output setup, SS
     - +26.8 ps
     - +27.5 ps
   * - output hold, FF (``dma_valid``)
     - +19.1 ps
     - +19.2 ps
   * - wire
     - 308,965 um
     - 309,446 um
   * - worst slew, SS (``_106472_/B1``, at most 0.32 ns)
     - 0.264 ns
     - 0.264 ns
   * - power, IR drop
     - 204.3 mW, 1.24%
     - 204.3 mW, 1.24%
   * - ``we_in`` hold, FF
     - +14.8 ps
     - +23.2 ps
   * - ``we_in`` setup, SS (functional)
     - +697.2 ps
     - +669.1 ps
   * - ``ce_in`` hold, FF
     - +15.9 ps
     - +15.9 ps
   * - ``ce_in`` setup, SS (functional)
     - +679.1 ps
     - +679.1 ps

Release 1.2
-----------

Release 1.2 is commit ``cae46f5``. It was signed off in run 022 and rebuilt in run 023 from a clean clone of
``c8f65b7`` (the release commit plus documents) into an empty build folder: ``make signoff`` gave SIGNOFF PASS
with 31 checks and our six steps passing, ``signoff run --release`` on the same build SIGNOFF PASS, and ``make
handoff`` passed its three checks. Release 1.0's and release 1.2's DEFs of run 023 are byte for byte those of
run 022, and every figure of sign-off's report but the bench's wall time is the same.

How it is built: only from its own commit (``git checkout cae46f5``, then ``make signoff``). At main, make
builds release 2.1.

Its function, RTL, bench and cells are release 1.1's. Two things changed for the chip team:

* The ECO's layout touches the 43 nets whose pins it changes (23 of them new), VSS, which gains the 110 V4
  cuts, and three signal nets that the router moved to clear corner-spacing markers at the ECO's wires. Every
  other wire, every clock net's among them, is release 1.0's shape for shape, so a top timed with release 1.0's
  clock report keeps its clock timing. The ECO stage held every other routed net as fixed shapes during its
  route, checked the ECO's wires with the router's own rules afterwards and cleared each marker with the one
  neighbour in it, named every neighbour that moved, and stopped if a clock net or any other net would change.
* The Liberty models are tables, an early and a late model for each mode and corner, which any Liberty timer
  reads as a minimum and a maximum library, with no ``sdf_cond`` tags. Setup and hold follow the data and clock
  transitions, and clock-to-output the clock transition and the load (the integration notes, section Using
  the Liberty models).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ECO figure (signoff frozen, run 022)
     - value
   * - cells added, removed, resized, moved
     - 23, 0, 0, 0
   * - nets rerouted
     - 47: the ECO's 43, VSS with its cuts and the three named neighbours
   * - kept against release 1.0
     - ports, pins, pin order, outline, placement of every start cell, clock tree, and the wires, vias and fill
       of M1 to M9 and V1 to V8 outside the exceptions: 0 changes
   * - exceptions (``except``)
     - the ECO's 23 new nets, the 20 nets whose pins it changes (``test_mode``, the scan-enable leaf that its
       gate taps and the 18 chip enables), VSS, and the three signal nets that the ECO stage names as moved to
       clear corner spacing (``_025512_``, ``_048863_``, ``net3700``)
   * - equivalence
     - equiv against a synthesis of the changed RTL and rtl against the changed RTL: pass

[frozen]'s layer check was first run on release 1.1's database, where it failed on the clock and signal nets
that release 1.1's route had moved (run 020). The stage's own comparison lists 29 such nets on release 1.1's
route (19 clock and 10 signal nets). On release 1.2's, the first build left six corner-spacing markers between
the ECO's wires and held nets, which the router had not checked (run 021); the stage now finds them with the
router's checker and routes each again with its neighbour, and three signal neighbours moved (``_025512_``,
``_048863_`` and ``net3700``, each named by the stage with its marker); the clock net in one of the markers kept
its wire.

Worst slack of the touched paths, the 18 macro chip enables, in sign-off's extraction (``make touched-paths``),
before the change (release 1.0) and in each release:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - mode and corner
     - setup, 1.0
     - setup, 1.1
     - setup, 1.2
     - hold, 1.0
     - hold, 1.1
     - hold, 1.2
   * - functional, SS
     - +679.2 ps
     - +674.0 ps
     - +674.9 ps
     - +64.4 ps
     - +74.5 ps
     - +74.4 ps
   * - functional, FF
     - +783.7 ps
     - +781.5 ps
     - +780.7 ps
     - +14.4 ps
     - +18.7 ps
     - +18.5 ps
   * - shift, SS
     - +9,679.2 ps
     - +5,143.8 ps
     - +5,129.4 ps
     - +64.4 ps
     - +74.5 ps
     - +74.4 ps
   * - shift, FF
     - +9,783.7 ps
     - +5,361.1 ps
     - +5,352.4 ps
     - +14.4 ps
     - +18.7 ps
     - +18.5 ps

Release 1.0's and 1.2's columns are from run 022 (release 1.0's read again with its own sign-off extraction,
equal to run 019's) and are the same in run 023, release 1.1's from run 019. In the shift mode the enables'
setup comes from ``scan_en`` with its 4.0 ns budget.

Over the whole block, in sign-off (5% OCV, sign-off's extraction):

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - release 1.0 (run 017)
     - release 1.1 (run 019)
     - release 1.2 (runs 022 and 023)
   * - setup, SS (worst, ``scan_out[19]``)
     - +28.3 ps
     - +27.5 ps
     - +28.5 ps
   * - register setup, SS
     - +29.5 ps
     - +31.3 ps
     - +29.2 ps
   * - hold, FF (``scan_in[13]``, both modes)
     - +7.8 ps
     - +7.7 ps
     - +7.8 ps
   * - output hold, FF (``dma_valid``)
     - +12.8 ps
     - +13.9 ps
     - +13.7 ps
   * - shift-mode setup, SS
     - +213.4 ps
     - +213.4 ps
     - +213.4 ps
   * - insertion max SS / TT / FF
     - 286.4 / 231.1 / 203.5 ps
     - 286.7 / 231.4 / 203.8 ps
     - 286.6 / 231.3 / 203.7 ps
   * - cells, cell area
     - 66,261, 7,987.3 um2
     - 66,284, 7,989.5 um2
     - 66,284, 7,989.5 um2
   * - power, IR drop
     - 204.9 mW, 1.21%
     - 204.9 mW, 1.21%
     - 204.9 mW, 1.21%

Shift power at TT is 11.71 mW with 0.025 macro selects a cycle, as in release 1.1 (``make shift-power``).

Views (``make handoff``, then ``make compare-views`` against release 1.0's views written on the same build with
the same scripts, and with ``OLD_RELEASE=1.1`` against release 1.1's views, runs 022 and 023): the LEF is the
same as both in every pin, shape and obstruction. The clock report lists the same 5,656 clock pins; against
release 1.0 their arrivals moved by at most 0.7 ps (at the capture flops of segment B), although every clock
wire is release 1.0's shape for shape. The cause is in the extraction of their surroundings, the new wires and
cells beside the clock wires, which we did not trace pin by pin; against release 1.1 they moved by at most 2.0
ps. The Liberty models are the new early and late tables. Against release 1.0's tables, 241 to 270 of each
model's 395 (functional) or 405 (shift) arcs moved, by at most 1.0 ps in the functional models and 2.7 ps in
the shift models (the reset bypass to ``dma_last``). Against release 1.1's scalar models of run 019, compared at
10 ps and 10 fF, every arc differs, most by the new output transitions, which now include the block's output
wire (up to 68.6 ps at ``apb_prdata[30]``). Run 023 rebuilt release 1.1's views as tables: against them release
1.2's arcs differ by at most 2.2 ps and its clock pins by at most 2.0 ps. check-liberty passed on all six views
at four points each, with 20 differences at the SDC's driver listed as lumped (up to 3.3 ps at ``dma_ready``'s
hold and 2.2 ps at ``apb_clk``'s early insertion). The listings by arc and by clock pin are
``changes_from_release_1.0.txt`` and ``changes_from_release_1.1.txt`` in the hand-off folder.

Release 1.1
-----------

Release 1.1 is commit ``7568aac``, built and signed off in run 019 from a clean checkout (its ``make signoff``
ran at ``1fe62b1``, which differs only in the record file; later commits change documents, and one comment in
the RTL patch to name its section of the interface). While ``test_mode`` and ``scan_en`` are both 1, no SRAM
macro is selected, so scan shift neither reads nor writes the macros; capture cycles and operation are as in
release 1.0 (the interface, section Scan test). The RTL and bench changes are patches in eco/, which make
applied to a copy, and the layout is an ECO on release 1.0's routed database (``flow/eco_scan_shift.tcl``): one
NAND2 of ``test_mode`` and ``scan_en``, four buffers and an AND2 at each macro's chip enable, placed in free
sites beside the pins. The same stage adds the 110 V4 cuts that the grid generator had left out where a VSS
strap meets the template buffers' stripe ends (the plan, section Power grid).

How it is built: from its own commit (``git checkout 7568aac``, then ``make signoff``). At release 1.2's
commit its layout and views can also be rebuilt as the flow variant eco-1.1 (``make eco-layout RELEASE=1.1``
and ``make handoff RELEASE=1.1``), which run 023 did. At main no target builds it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ECO figure (signoff frozen, run 019)
     - value
   * - cells added, removed, resized, moved
     - 23, 0, 0, 0
   * - nets rerouted
     - 77 by signoff's count. Our comparison of the DEF wiring finds 82 nets changed: the 43 whose pins changed
       (23 of them new), 27 clock nets with the trunk's non-default rule (8 of them only in the TAPER mark of
       their pin vias) and 12 signal nets near the new cells, which the router's repair passes moved
   * - kept against release 1.0
     - ports, pins, pin order, outline, placement of every start cell, clock tree: 0 changes
   * - equivalence
     - equiv against a synthesis of the changed RTL and rtl against the changed RTL: pass

Worst slack of the touched paths, the 18 macro chip enables, in sign-off's extraction (``make touched-paths``):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - functional, SS
     - +679.2 ps
     - +674.0 ps
     - +64.4 ps
     - +74.5 ps
   * - functional, FF
     - +783.7 ps
     - +781.5 ps
     - +14.4 ps
     - +18.7 ps
   * - shift, SS
     - +9,679.2 ps
     - +5,143.8 ps
     - +64.4 ps
     - +74.5 ps
   * - shift, FF
     - +9,783.7 ps
     - +5,361.1 ps
     - +14.4 ps
     - +18.7 ps

Over the whole block, setup went from +28.3 to +27.5 ps (``scan_out[19]``, whose data path kept its wires),
hold from +7.8 to +7.7 ps, register setup from +29.5 to +31.3 ps and output hold from +12.8 to +13.9 ps.

Shift power at TT, from the scan flush's shift and capture sequence on each release's final netlist, 964 shift
and 6 capture cycles at 10 ns, read with sign-off's TT extraction in the shift mode (``make shift-power``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * -
     - release 1.0
     - release 1.1
   * - macro selects a cycle (sum over the 18 macros)
     - 8.98
     - 0.03 (capture cycles only)
   * - standard cells and clock
     - 4.55 mW
     - 4.53 mW
   * - macros, from the kit's macro Liberty
     - 7.19 mW
     - 7.17 mW
   * - total
     - 11.74 mW
     - 11.71 mW

The kit's macro Liberty charges every clock edge alike, selected or not, so its figure does not show the
accesses. Taken at the stated figures (8 mW for a 256x64 and 4 mW for a 256x32 macro at one access every 1 ns),
release 1.0's 8.98 selects a cycle would add about 6.8 mW at 100 MHz, and release 1.1's 0.03 (all in capture
cycles) about 0.02 mW. Both macro figures are estimates.

Views (``make handoff``, then ``make compare-views`` against release 1.0's views): the LEF is the same as release
1.0's in every pin, shape and obstruction; the clock report lists the same 5,656 clock pins, with arrivals moved
by at most 2.5 ps; the Liberty models are renewed, and 463 to 474 of each model's 528 or 542 arcs moved, by at
most 2.8 ps (``scan_in[3]`` hold at FF). The listing by arc is ``changes_from_release_1.0.txt`` in the hand-off
folder. The netlists, SPEF and GDS hold the new cells and wires.

Release 1.0
-----------

Release 1.0 is commit ``f6185a2``, built in run 017 from a clean checkout with the locked limits compared:
``make signoff`` gave SIGNOFF PASS with our five scripts passing, ``signoff run signoff/hae.toml --release`` on
the same build gave SIGNOFF PASS with nothing open, and ``make handoff`` wrote the views below from that
database and sign-off's extraction, with its three view checks passing. Run 017 counted 29 checks because it
ran with ``--record``, which leaves the record check out; a plain run of the same configuration has 30.

How it is built: from its own commit (``git checkout f6185a2``, then ``make signoff``). At release 1.2's
commit its database and views can also be rebuilt with ``make release-1.0`` and ``make handoff RELEASE=1.0``,
which run 023 did (its DEF byte-identical to run 022's). At main no target builds it.

What it gave the chip team: the block's outline, pins and LEF, which every later release keeps, and the first
set of views, listed below. Later releases' views have the same files, but for the timing models,
which are an early and a late table model for each mode and corner since release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - file in build/handoff
   * - layout
     - ``hae.gds`` (the SRAM cells are empty; the chip's merge supplies them)
   * - abstract
     - ``hae.lef``: die, every signal pin on its edge, the M9 supply straps as pins, M1 to M9 obstructed
   * - netlists
     - ``hae.v`` for timing (no filler, tap or decap cells) and ``hae.pg.v`` with every cell, both with supply
       ports
   * - parasitics
     - ``hae_SS.spef``, ``hae_TT.spef``, ``hae_FF.spef`` from sign-off's extraction
   * - timing models
     - ``hae_func_*.lib`` and ``hae_shift_*.lib`` at SS, TT and FF (since release 1.2 ``hae_func_SS_early.lib``,
       ``hae_func_SS_late.lib`` and so on)
   * - constraints
     - ``hae_func.sdc``, ``hae_shift.sdc``
   * - clock report
     - ``clock_report.txt`` and ``clock_pins_*.txt`` at every flop and macro clock pin

Our own checks of the views: ``check-lef`` (pins, layers, places, die and no signal pin on M8 or M9 against the
DEF), ``check-clock-report`` (every register and macro clock pin at every corner) and ``check-liberty`` (every
port arc of both modes at each corner against the block's own timing, within 2 ps or 2%; since release 1.2 at
the SDC's driver and at three table points, in OpenSTA alone). The integration notes say how the top should
place and read the block. Nothing is pending in signoff/pending; the open items (section Open items) are
weaknesses, not misses of a bar.

Closed items
------------

What release 2.1 closes, in full; the README gives it in a few lines.

* Specification (the interface specification, with the scan test), plan with the datapath arithmetic,
  schedule, floorplan, clocking, power grid, spare cells, measured size by unit and timing margins, review
  table with the closure findings, the second mutant draw, release 2.0's plan review and release 2.1's review
  of its crossing (the design review), integration notes and this release history.
* Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and sixteen cases written
  from it (tests/cases/).
* RTL of every unit at full size, with ``LANES`` = 2, the macro selects held off in scan shift, and release
  2.1's mends: every done entry sets ``IRQ_STATUS.DONE``, ABORT against the last word, and a trigger in START's
  cycle (run 033).
* Self-checking bench with twelve runs (tb/), with the macro models' select count and the scan-shift test.
  Bench, coverage and mutants in CI; the bench at four and eight lanes in CI (``make bench-lanes``), with every
  run passing; four-state reset check, at two lanes and, since run 031, at four and eight lanes in ``make
  bench-lanes``. A test for each of release 2.1's three faults, failing before its mend at two, four and eight
  lanes (run 033). Eleven hand-made mutants of the shift gate are each caught (``make
  gate-mutants``), and the second mutant draw's three survivors that need a hop to wait for the accumulator
  are each caught at four and eight lanes by the case ``queued`` (``make lane-mutants``, run 024, and again
  on release 2.1's sources). signoff's second draw (``--seed 2``) passes on release 2.1's sources, 26 of 30
  and 19 of 20.
* The shortest lossless trigger repeat at every alignment, from the model and checked on the bench at seven
  alignments and each lane count (``tests/lanes/repeat_sweep.py``, run 034).
* Constraints for the functional and shift modes, with a written reason for every exception.
* Flow from a clean checkout to release 2.1's GDS with our own macro, pin, tap, grid, scan, spare, clock-tree
  and repair scripts and the timing ECO (about 50 minutes at 8 threads), with every V4 cut placed by the grid
  generator and 768 spare cells in 64 groups.
* A metal-only ECO stage (``flow/eco_metal.tcl``) that maps a change onto the spares alone and routes only its
  nets with every other wire held, then clears the router's markers at the new wires in rounds, naming each
  neighbour that moves. Its trial change on release 2.0 (run 028) gave SIGNOFF PASS with [frozen] keeping
  ``base_layers`` and every wire outside the change's 57 nets and two named signal neighbours.
* ``make signoff`` with our own scan flush (with capture cycles and the macro enables), four-state check, clock
  report, target report, floorplan check and spare check, and ``make handoff`` with our own LEF, clock-report
  and Liberty checks. Each of these is a signoff fault seen to fail on its bad input (faults 10 of 10 in runs
  026, 029 and 036).
* SIGNOFF PASS with the lock compared from an empty build folder: runs 016 and 017 (release 1.0), 019 (release
  1.1), 023 (release 1.2, the rebuild), 026 and 029 (release 2.0; 029 from the release commit alone, with the
  DEF and every sign-off figure of 026) and 036 (release 2.1).
* Timing models as early and late tables over transition and load, which any Liberty timer reads alike,
  checked against the block at table points of every kind.
* CI (``make ci``, through .ci/run) from a clean clone with an empty HOME at ``c07c875``: 5 passed, 0 failed, in
  11 minutes (also at ``c1b1124``). Later commits change the record of sign-off's figures, documents and run
  records only.

Open items
----------

The open items of release 2.1, which the README lists one line each under these numbers. Each is a weakness
or a check not made. None fails a bar of the signed-off configuration. O1 to O3 concern the metal-only ECO
stage, which was tried on release 2.0's layout only.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - #
     - item
   * - O1
     - The router does not check corner spacing between its new wires and held shapes, so every routed
       metal-only fix needs the check stage, and a fix can move signal neighbours (two in run 028), each named
       and excepted in [frozen] by hand.
   * - O2
     - The metal-only ECO stage picks each spare by distance alone. Since run 030 it holds the change's nets to
       the slew and load limits before the route, with placement parasitics, and stops on a pin over one
       (``make trial-electrical``, where run 027's change file read up to 411 ps before the route and 396.5 ps
       after it). It picks no other spare or stronger cell, and placement parasitics take no detour of the
       route. The check after the route (``make touched-paths``, which also fails on run 027's change file) and
       sign-off stay the final ones. Until run 030 the stage had no electrical check before the route.
   * - O3
     - Run 027's change file, routed again with the rounds of clearing (run 028), still stopped: its second
       round left six end-of-line markers between a neighbour and a released held net (FLW-0986). Only the
       second change file gave a layout free of markers. Since run 030 that change file stops before the route
       on the slew limit and no longer reaches the check stage, whose failure on it stays open.
   * - O4
     - There are no spare flops: a fix that needs a register needs new base layers, which is why release 2.1's
       mends are a new build.
   * - O5
     - Release 2.1's views were compared with release 2.0's by the LEF alone (the same); release 2.0's Liberty
       models and clock listings were not rebuilt on this machine, so ``make compare-views`` was not run
       against them. Its kept-clock-pin rule fails by construction against any earlier release, since release
       2.1 adds six register clock pins and removes two; against release 1.2 it already failed on release
       2.0's three renamed pins.
   * - O6
     - Release 2.1's worst setup is +6.9 ps (``dma_ready`` to the readout registers at SS), reached with one
       SLVT swap in the timing ECO; release 2.0 had +11.0 ps. The thinnest hold is +3.2 ps at the output
       ``dma_last`` at FF (release 2.0: +8.3 ps on a register path), and the macro data pins below the two
       slowed clock buffers keep 9.3 ps in the flow's view.
   * - O7
     - The bench's read-modify-write rule for the accumulator banks is not checked from a scan test's start to
       the resets after it, since the capture cycles after a shift stretch follow no schedule.
   * - O8
     - The bench at four and eight lanes runs the RTL only: gatesim, coverage and the scan flush were not run
       at those lane counts. The four-state check runs at both since run 031.
   * - O9
     - signoff's default draw on release 2.1 leaves two survivors over all modules (3 and 28) and
       two in control logic: 94 keeps the readout's active flag set after the last word, which only keeps its
       clock gate open, and 108 inverts the done toggle, which the APB side follows through every APB reset.
       Neither changes an output once the resets have acted, so no bench test can catch them. The second draw
       (``--seed 2``) passes on release 2.1's sources, 26 of 30 and 19 of 20; on release 2.0 it caught 25 of
       30 (run 029).
   * - O10
     - A Liberty pin is one lumped capacitance, so at the SDC's driver the models can differ from the block; in
       release 1.2 by up to 3.3 ps at ``dma_ready`` and ``apb_clk``, which check-liberty lists as lumped and
       does not fail on. In release 2.0 it listed none, and in release 2.1 one (``apb_rst_n`` to ``core_clk``
       in the shift mode at SS, 3.07 ps). Only OpenSTA has read the models. Transitions above 320
       ps and loads above 92 fF are extrapolated by the top's timer.
   * - O11
     - The output chains exist because the SDC takes the neighbours' 350 ps insertion at every corner while our
       tree ends near 180 ps at FF, so every core output is padded about 170 ps at FF. If the neighbours' trees
       scale with the corner this is pessimistic; the integration notes state the assumption.
   * - O12
     - The clock trunk's rule is double spacing with three times the minimum width on M6 and M7 and the minimum
       width on M5, not double width: the kit's deck forbids widths of even multiples of the minimum on M4 to
       M7, and the router's Rect Only rule forbids a wide M5 wire that bends.
   * - O13
     - signoff allows twelve bench runs, so the scan-shift test runs at the end of ``test=apb_reset``, after
       that run's own checks. The scan flush compares 10,350 bits, since after a capture it compares only bits
       shifted in after it; every chain is still compared in every shift stretch.
   * - O14
     - Timing through the SRAM macros rests on the fakeram models' single typical view, derated by 10%. The
       kit's macro Liberty charges every clock edge alike, so shift power's macro part does not see the
       accesses that the scan-shift hold-off removed; the access estimate rests on the stated macro figures.
   * - O15
     - The SDC sets no clock-path transition limit, so no clock slew is measured against one of ours (signoff
       reads 56.7 ps against its 60 ps in release 2.0).
   * - O16
     - The Liberty models carry the block's derates, so the top must not derate the instance again (the
       integration notes, section Using the Liberty models).
   * - O17
     - The LEF abstract has no antenna data: the ASAP7 kit on this machine states no antenna rules (no ANTENNA
       statement in its technology or cell LEFs), so signoff's antenna check has nothing to judge (N/A, "the kit
       has no antenna rules"). The LEF obstructs every layer over the whole outline and obstructs no via layer.
       ``check-lef`` compares it with the DEF's pins and the centre lines of its wiring, not with wire widths.
   * - O18
     - The Liberty check times the models and the block with the same timer (OpenSTA), so it shows that the
       models state the block's timing, not how another timer reads them.
   * - O19
     - signoff's drc checks 59 of the die's 294 windows a draw. On release 2.1 seven draws covered 174 (run
       036), on release 2.0 fifteen draws covered 191 (run 032). The whole die was never checked in one run.
   * - O20
     - The 30 um leaf clusters that cure the APB clock slew raised the core clock's spread to 83.5 ps at SS on
       release 2.1's routed layout, and the timing ECO brought it to 75.3 ps by slowing the clock buffers of the
       capture segment A macros and their neighbours to LVT, at the cost of macro input hold. The tree's own
       balancing was not changed.
   * - O21
     - No bench run checks that ``STATUS.DONE`` is never behind ``IRQ_STATUS.DONE``, or an APB reset that
       begins with the done toggle at 1; both rest on the reasoning in the design review (rows E3 and E4).

Make targets
------------

The flow's thread count is fixed at 8, since its results repeat exactly only at one count. Build results go to
build/, which may be a link to a cache folder. The metal-only ECO trial's targets (``trial-sources``,
``trial-synth``, ``trial-layout``, ``trial-unmappable``, ``trial-electrical``, ``trial-clear-limit`` and
``net-windows``) work on release 2.0's layout and run at commit ``964fde5``; section Release 2.0 describes them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command: ``signoff run --only lock,design,bench,coverage,mutants``, the model's self-checks,
       the four-state reset check, the bench and the four-state check at four and eight lanes, and the flow
       through global placement
       with our floorplan and constraint checks and ``signoff run --early``
   * - ``make final``
     - synthesis, floorplan, placement with the spare cells, clock tree, routing, fill and GDS (build/flow)
   * - ``make eco``
     - the timing ECO on the routed database: SLVT buffers in the hold chains of outputs whose setup is below
       their hold
   * - ``make layout``
     - ``make final`` and ``make eco`` once, for the signed-off routed database
   * - ``make signoff``
     - all of the above, then ``signoff run signoff/hae.toml`` and our own scripts: scan flush, four-state
       check, clock report, target report, floorplan check, spare check
   * - ``make handoff``
     - after ``make signoff``: GDS, LEF, both netlists, sign-off's SPEF, each mode's SDC, early and late Liberty
       models at SS, TT and FF, and the clock report in build/handoff, then our LEF, clock-report and Liberty
       checks
   * - ``make compare-views OLD_RELEASE=1.2 OLD_HANDOFF=...``
     - the views against an older release's (written by ``make handoff`` at that release's commit): the LEF
       must be the same and every clock pin kept; Liberty arcs and clock arrivals that moved are listed
   * - ``make check-spares``
     - the spares listed by type, region and group, checked (inputs tied, outputs open, dont_touch, placed, the
       mix complete) and drawn into runs/spares.png
   * - ``make touched-paths``
     - worst setup and hold at the macros' chip enables (``TOUCHED_PINS`` for others) and over the block, both
       modes at SS and FF, and every pin held to the slew and load limits
   * - ``make output-offsets``
     - each output's slack in the chains' and the timing ECO's views against sign-off's extraction, for the
       chains' aims
   * - ``make shift-power``
     - shift power at TT from the scan flush's activity
   * - ``make gate-mutants``
     - hand-made mutants of the macro selects' shift gate, each through every bench run
   * - ``make bench-lanes``, ``make lane-mutants``
     - the bench and the four-state reset check at four and eight lanes; the second draw's lane-count
       survivors there
   * - ``python3 tests/lanes/repeat_sweep.py [--bench]``
     - the shortest lossless trigger repeat at every alignment and lane count from the model, and with
       ``--bench`` checked on the bench at seven alignments (about 7 minutes)
   * - ``make sim``
     - builds the bench in Verilator and runs every run
   * - ``make xprop``
     - four-state reset check in Icarus
   * - ``make cases``
     - writes the bench's cases from the reference model
   * - ``make clock-report``, ``make report-targets``, ``make check-floorplan``
     - our own reports of the routed database
   * - ``make drc-windows DRC_OUTS=...``
     - how many distinct windows signoff's drc draws covered, and what each found; with ``DRC_FOCUS=FILE``, how
       many of the windows listed in FILE
   * - ``make size-by-unit``
     - cells and area by unit from the flow's synthesis, for the plan's size table
   * - ``make gds-image``
     - the README's layout picture, from the GDS
