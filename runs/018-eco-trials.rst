ECO trials: the scan-shift hold-off on release 1.0's routed database
====================================================================

Release 1.1 holds every SRAM macro unselected in scan shift (interface, Scan test). We tried the ECO stage
(``flow/eco_scan_shift.tcl``) on a copy of release 1.0's routed database from run 017's build, whose DEF is
byte-identical to the one that the flow rebuilds from this checkout. These trials ran at 4 and then 6 threads
beside other work, so their router results are not the release's. The release run (run 019) repeats the stage
at the pinned 8 threads from a clean clone.

The stage
---------

* One NAND2 of ``test_mode`` and ``scan_en`` in the middle of the logic band, four BUFx4f, one for each quarter of
  the die, and one AND2 beside each macro's ``ce_in`` pin, on the pin's side of its channel: 23 cells.
* ``scan_en`` is taken from the leaf of its tree nearest the middle of the logic band (``net4714``). Its
  arrival at FF in the shift mode is about 330 ps, well after the macros' clock (about 150 ps), so the shift
  mode's hold at the enables needs no delay buffers. Reading release 1.0 in sign-off's view first showed that
  the enables have 680 ps of setup at SS and 14.4 ps of hold at FF, so an AND gate on the functional path costs
  nothing that matters and adds hold.
* Fill within 4 um of each new cell is taken out (955 cells), every start cell is locked, and the detailed
  placer moves only the new cells, 0.3 to 1.7 um from where the script put them. The gaps are filled again.
* The 43 nets whose pins changed lose their wires, and the incremental global route and the detailed router
  route them. The grid's 110 missing V4 cuts at the template buffers go in before routing (see below).

Trial 1 (4 threads): stopped after routing
------------------------------------------

The router started from release 1.0's wires and read 532,848 guides. It swept the whole die in each pass, so a
pass took as long as in a full route (about 12 minutes at 4 threads), but it kept the wires that met no
marker::

  [INFO DRT-0199]   Number of violations = 216.     (pass 0)
  [INFO DRT-0199]   Number of violations = 54.      (pass 1)
  [INFO DRT-0199]   Number of violations = 0.       (pass 2)

The run then stopped with ``[ERROR STA-0341] incomplete command at end of file``: the script had been edited
while the tool was reading it, and OpenSTA reads a script as it goes. Nothing was written. Trial 2 ran from a
copy of the scripts.

Trial 2 (6 threads): the database, and what sign-off read first
---------------------------------------------------------------

The router again ended at 0 violations after three passes (about 25 minutes), the flow's final report and GDS
followed, and our touched-path check with the flow's own extraction passed (enables: setup +674.0 ps at SS,
hold +18.7 ps at FF, in both modes).

sign-off's first read of the netlist stopped on a name::

  ERROR: Cannot add cell `\eco_scan_shift_n' because a signal with the same name was already created

The NAND and the four buffers had been named like their output nets. The stage now names them
``eco_scan_shift_gate`` and ``eco_scan_shift_buffer_*`` and stops if an instance would share a net's name. For
the remaining checks of this trial the five instances were renamed in its database.

=======================  =====================================================================
check (signoff --only)   result on trial 2
=======================  =====================================================================
frozen                   ports, pins, pin order, outline, placement and clock tree unchanged; 23 cells
                         added, 0 removed, 0 resized, 0 moved, 77 nets rerouted. It failed only on our
                         ``except = ["FILLER_*"]``, which matched nothing, since the placement check
                         counts no fill cell; the exception was taken out
equiv, rtl               pass, against a synthesis of the patched RTL and the patched RTL
structure, crossings     pass
slack                    setup +27.5 ps (output ``scan_out[19]``, SS), register setup +31.3 ps, hold
                         +7.7 ps (``scan_in[13]``, FF), output hold +13.9 ps (``dma_valid``, FF)
clocks, electrical, sdc  pass
gatesim                  24 of 24; the bench's macro models count 753 selects in the 200 functional cycles
                         before the scan test and 0 in 6,042 shift cycles on the ECO netlist
lvs, routing             pass
our scan flush           ``SCAN PASS: 32 chains, 10370 bits compared over 1205 shift and 7 capture
                         cycles, 21690 macro-cycles checked without a select``
=======================  =====================================================================

Of the 77 rerouted nets, 43 are the ECO's own. We compared the DEF's wiring of the rest with release 1.0's:
18 are clock nets whose only change is the TAPER mark on their pin vias (same vias, same points), and the others
are signal nets next to the new cells whose wires the router's repair passes moved.

Against release 1.0 in sign-off's view (run 017), output setup lost 0.8 ps (+28.3 to +27.5 ps at
``scan_out[19]``), hold lost 0.1 ps, and register setup and output hold gained 1.8 and 1.1 ps. None of the
nets on that output's data path is among the rerouted nets. We did not separate whether the loss comes from
the wiring around the path or from the clock nets' rewritten pin vias.

The grid's missing cuts
-----------------------

The PDN stage of every layout so far warned 110 times ``PDN-0110 No via inserted between M4 and M5``, all on the
VSS M5 strap at x = 114.72 um. That strap straddles the abutment of each template buffer with its bank, and
overlaps the buffer's M4 VSS stripe ends by only 0.024 um, where the grid generator's via (with its end
enclosure) is at least 0.046 um wide. Its debug output at each crossing reads ``Generate via rule deemed not
valid`` and ``Tech via rule deemed not valid: VIA45``. The strap is fed from M6 and feeds the logic band, so
nothing floats, but each template buffer's ground had one strap (x = 110.40 um) in place of two. A single
0.024 um V4 cut enclosed across the stripe fits each crossing inside the existing stripe and strap, so the fix
is cuts alone and goes in with the ECO (``flow/eco_pdn_vias.tcl``, 110 cuts). A window check with the kit's
deck around both crossing groups gave the same markers before and after, and the same cuts moved 0.024 um east
gave 55 errors, so the deck sees them. An own grid analysis read the buffers' VSS drop 15% lower with the
cuts; its absolute level was not trusted. The worst drop, at bank 3, is far from this strap.

Not checked here
----------------

drc, power, ir, mutants, faults and the hand-off views ran only in the release run.
