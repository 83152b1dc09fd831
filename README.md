# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 66,000 placed cells and 18 SRAM macros.

![Routed layout of run 022, release 1.2, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

Release 1.2 has release 1.1's function: the SRAM macros are held off in scan shift. It is an ECO on release
1.0's routed database that routes only the ECO's own nets and three named neighbours, so the outline, pins,
placement, clock tree and the wiring of every other net, every clock net's included, are release 1.0's. Its
timing models are tables in an early and a late model for each mode and corner. `make signoff` gave **SIGNOFF
PASS** (run 022): the ECO database against release 1.0's, with the lock compared, [frozen] keeping every
routing and via layer outside the ECO's nets and the three neighbours, and our six sign-off steps passing. On
the same build the release bars (`signoff run --release`) gave SIGNOFF PASS with 31 checks, the record compared and nothing open, and `make handoff` passed its three
view checks. The figures below
come from run 022 unless a row names another source.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +28.5 ps (output `scan_out[19]`), +29.2 ps register paths; shift mode +213.4 ps | signoff, run 022 |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +28.8 ps (SS), +7.8 ps (FF, `scan_in[13]`), output hold +13.7 ps (FF, `dma_valid`); shift mode +7.8 ps (FF) | signoff, run 022 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | signoff goals, run 022 |
| clock insertion | at most 350 ps to every flop and macro pin | at most 286.6 ps (SS), 231.3 ps (TT), 203.7 ps (FF) | hand-off clock report, sign-off's extraction, run 022 |
| clock skew | at most 80 ps over flops and macro pins | 67.4 ps (SS), 63.8 ps (TT), 63.4 ps (FF) | hand-off clock report, run 022 |
| macro clock lead | macros about 30 ps before the flop mean | 31.1 ps (SS), 27.9 ps (TT), 27.5 ps (FF) | hand-off clock report, run 022 |
| hold buffers | under 10% of standard-cell area | 4.2% (4,630 buffers, output chains included) | clock report, run 022 |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met in both modes | signoff, run 022 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% (55.7% as placed); die area goal met | floorplan check and signoff goals, run 022 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, core_clk at the north centre | floorplan check, run 022 |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no overflow at release 1.0's global route (20.0% of their capacity, run 017); routing check clean | signoff routing, run 022 |
| SLVT share | at most 35% of cells | 0.55% of 66,284 cells | target report, run 022 |
| static IR drop | at most 3% a rail | 1.21% (8.5 mV), at 204.9 mW of which the macros' stated figures are 186.9 mW | signoff ir, run 022 |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations in seven draws; lvs passed | signoff, run 022 |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected in shift | 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain of the routed netlist with no macro enable active in shift | scan flush, run 022 |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0% | signoff, run 022 and CI |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | signoff, run 022 and CI |

Figures that rest on the fakeram macros' typical-only, abstract timing models are estimates, and so are power
and IR drop, which take the macros' stated 8 mW and 4 mW.

signoff's drc checks, by its rule for a die of this size, 59 of the die's 294 windows of 10 um a draw, favouring
the windows with more wiring; other seeds draw others. On release 1.1's layout, seven draws (run 019's default
and seeds 3 to 8) covered 174 of the 294 windows and found no violation. They covered 17 of the 21 windows that
hold the ECO's 23 cells, but only 1 of the 10 windows with the new V4 cuts, which lie in the macro rows that the
draws seldom pick. Around both groups of cuts, a window check with the kit's deck on release 1.0's layout with
the same cuts added found the same markers as without them (runs/018-eco-trials.rst).

## Release 1.2

Release 1.2 is commit `cae46f5`, built and signed off in run 022. That build continued run 021's clean
checkout: release 1.0's database in it came from a clean checkout of `9355bbc` into an empty build folder,
and none of its inputs changed up to `cae46f5`, where `make signoff` redid the ECO and everything after it. A
rebuild from an empty folder at `cae46f5` was not run. Its function, RTL, bench and cells are release 1.1's.
Two things change for the chip team:

- The ECO's layout touches the 43 nets whose pins it changes (23 of them new), VSS, which gains the 110 V4
  cuts, and three signal nets that the router moved to clear corner-spacing markers at the ECO's wires. Every
  other wire, every clock net's among them, is release 1.0's shape for shape, so a top timed with release 1.0's
  clock report keeps its clock timing. The ECO stage holds every other routed net as fixed shapes during its
  route, checks the ECO's wires with the router's own rules afterwards and clears each marker with the one
  neighbour in it, names every neighbour that moved, and stops if a clock net or any other net would change
  (flow/eco_route_held.tcl, flow/eco_route_clear.tcl; doc/plan.rst, section RTL freeze).
- The Liberty models are tables, an early and a late model for each mode and corner, which any Liberty timer
  reads as a minimum and a maximum library, with no `sdf_cond` tags. Setup and hold follow the data and clock
  transitions, and clock-to-output the clock transition and the load (doc/integration.rst, section Using the
  Liberty models).

| ECO figure (signoff frozen, run 022) | value |
|---|---|
| cells added, removed, resized, moved | 23, 0, 0, 0 |
| nets rerouted | 47: the ECO's 43, VSS with its cuts and the three named neighbours |
| kept against release 1.0 | ports, pins, pin order, outline, placement of every start cell, clock tree, and the wires, vias and fill of M1 to M9 and V1 to V8 outside the exceptions: 0 changes |
| exceptions (`except`) | the ECO's 23 new nets, the 20 nets whose pins it changes (`test_mode`, the scan-enable leaf that its gate taps and the 18 chip enables), VSS, and the three signal nets that the ECO stage names as moved to clear corner spacing (`_025512_`, `_048863_`, `net3700`) |
| equivalence | equiv against a synthesis of the changed RTL and rtl against the changed RTL: pass |

[frozen]'s layer check was first run on release 1.1's database, where it failed on the clock and signal nets
that release 1.1's route had moved (runs/020-held-route-trials.rst). The stage's own comparison lists 29 such
nets on release 1.1's route (19 clock and 10 signal nets). On release 1.2's, the first build left six
corner-spacing markers between the ECO's wires and held nets, which the router had not checked (run 021);
the stage now finds them with the router's checker and routes each again with its neighbour, and three
signal neighbours moved (`_025512_`, `_048863_` and `net3700`, each named by the stage with its marker); the
clock net in one of the markers kept its wire.

Worst slack of the touched paths, the 18 macro chip enables, in sign-off's extraction (`make touched-paths`),
before the change (release 1.0) and in each release:

| mode and corner | setup, 1.0 | setup, 1.1 | setup, 1.2 | hold, 1.0 | hold, 1.1 | hold, 1.2 |
|---|---|---|---|---|---|---|
| functional, SS | +679.2 ps | +674.0 ps | +674.9 ps | +64.4 ps | +74.5 ps | +74.4 ps |
| functional, FF | +783.7 ps | +781.5 ps | +780.7 ps | +14.4 ps | +18.7 ps | +18.5 ps |
| shift, SS | +9,679.2 ps | +5,143.8 ps | +5,129.4 ps | +64.4 ps | +74.5 ps | +74.4 ps |
| shift, FF | +9,783.7 ps | +5,361.1 ps | +5,352.4 ps | +14.4 ps | +18.7 ps | +18.5 ps |

Release 1.0's and 1.2's columns are from run 022 (release 1.0's read again with its own sign-off extraction,
equal to run 019's), release 1.1's from run 019. In the shift mode the enables' setup comes from `scan_en`
with its 4.0 ns budget.

Over the whole block, in sign-off (5% OCV, sign-off's extraction):

| figure | release 1.0 (run 017) | release 1.1 (run 019) | release 1.2 (run 022) |
|---|---|---|---|
| setup, SS (worst, `scan_out[19]`) | +28.3 ps | +27.5 ps | +28.5 ps |
| register setup, SS | +29.5 ps | +31.3 ps | +29.2 ps |
| hold, FF (`scan_in[13]`, both modes) | +7.8 ps | +7.7 ps | +7.8 ps |
| output hold, FF (`dma_valid`) | +12.8 ps | +13.9 ps | +13.7 ps |
| shift-mode setup, SS | +213.4 ps | +213.4 ps | +213.4 ps |
| insertion max SS / TT / FF | 286.4 / 231.1 / 203.5 ps | 286.7 / 231.4 / 203.8 ps | 286.6 / 231.3 / 203.7 ps |
| cells, cell area | 66,261, 7,987.3 um2 | 66,284, 7,989.5 um2 | 66,284, 7,989.5 um2 |
| power, IR drop | 204.9 mW, 1.21% | 204.9 mW, 1.21% | 204.9 mW, 1.21% |

Shift power at TT is 11.71 mW with 0.025 macro selects a cycle, as in release 1.1 (`make shift-power`).

Views (`make handoff`, then `make compare-views` against release 1.0's views written on the same build with
the same scripts, and with `OLD_RELEASE=1.1` against release 1.1's views from run 019): the LEF is the same
as both in every pin, shape and obstruction. The clock report lists the same 5,656 clock pins; against
release 1.0 their arrivals moved by at most 0.7 ps (at the capture flops of segment B), although every clock
wire is release 1.0's shape for shape. The cause is in the extraction of their surroundings, the new wires
and cells beside the clock wires, which we did not trace pin by pin; against release 1.1 they moved by at most
2.0 ps. The Liberty models are the new early and late tables. Against release 1.0's tables, 241 to 270 of each
model's 395 (functional) or 405 (shift) arcs moved, by at most 1.0 ps in the functional models and 2.7 ps in
the shift models (the reset bypass to `dma_last`). Against release 1.1's scalar models, compared at 10 ps and
10 fF, every arc differs, most by the new output transitions, which now include the block's output wire (up
to 68.6 ps at `apb_prdata[30]`). check-liberty passed on all six views at four points each, with 20
differences at the SDC's driver listed as lumped (up to 3.3 ps at `dma_ready`'s hold and 2.2 ps at
`apb_clk`'s early insertion). The listings by arc and by clock pin are `changes_from_release_1.0.txt` and
`changes_from_release_1.1.txt` in the hand-off folder.

## Release 1.1

Release 1.1 is commit `7568aac`, built and signed off in run 019 from a clean checkout (its `make signoff` ran
at `1fe62b1`, which differs only in the record file; later commits change documents, and one comment in the
RTL patch to name its section of the interface). While `test_mode` and `scan_en` are both 1, no SRAM macro is
selected, so scan shift neither reads nor writes the macros; capture cycles and operation are as in release
1.0 (doc/interface.rst, section Scan test). The RTL and bench changes are patches in eco/, which make applies
to a copy, and the layout is an ECO on release 1.0's routed database (flow/eco_scan_shift.tcl): one NAND2 of
`test_mode` and `scan_en`, four buffers and an AND2 at each macro's chip enable, placed in free sites beside
the pins. The same stage adds the 110 V4 cuts that the grid generator had left out where a VSS strap meets the
template buffers' stripe ends (doc/plan.rst, section Power grid).

| ECO figure (signoff frozen, run 019) | value |
|---|---|
| cells added, removed, resized, moved | 23, 0, 0, 0 |
| nets rerouted | 77 by signoff's count. Our comparison of the DEF wiring finds 82 nets changed: the 43 whose pins changed (23 of them new), 27 clock nets with the trunk's non-default rule (8 of them only in the TAPER mark of their pin vias) and 12 signal nets near the new cells, which the router's repair passes moved |
| kept against release 1.0 | ports, pins, pin order, outline, placement of every start cell, clock tree: 0 changes |
| equivalence | equiv against a synthesis of the changed RTL and rtl against the changed RTL: pass |

Worst slack of the touched paths, the 18 macro chip enables, in sign-off's extraction (`make touched-paths`):

| mode and corner | setup before | setup after | hold before | hold after |
|---|---|---|---|---|
| functional, SS | +679.2 ps | +674.0 ps | +64.4 ps | +74.5 ps |
| functional, FF | +783.7 ps | +781.5 ps | +14.4 ps | +18.7 ps |
| shift, SS | +9,679.2 ps | +5,143.8 ps | +64.4 ps | +74.5 ps |
| shift, FF | +9,783.7 ps | +5,361.1 ps | +14.4 ps | +18.7 ps |

Over the whole block, setup went from +28.3 to +27.5 ps (`scan_out[19]`, whose data path kept its wires),
hold from +7.8 to +7.7 ps, register setup from +29.5 to +31.3 ps and output hold from +12.8 to +13.9 ps.

Shift power at TT, from the scan flush's shift and capture sequence on each release's final netlist, 964 shift
and 6 capture cycles at 10 ns, read with sign-off's TT extraction in the shift mode (`make shift-power`):

| | release 1.0 | release 1.1 |
|---|---|---|
| macro selects a cycle (sum over the 18 macros) | 8.98 | 0.03 (capture cycles only) |
| standard cells and clock | 4.55 mW | 4.53 mW |
| macros, from the kit's macro Liberty | 7.19 mW | 7.17 mW |
| total | 11.74 mW | 11.71 mW |

The kit's macro Liberty charges every clock edge alike, selected or not, so its figure does not show the
accesses. Taken at the stated figures (8 mW for a 256x64 and 4 mW for a 256x32 macro at one access every 1 ns),
release 1.0's 8.98 selects a cycle would add about 6.8 mW at 100 MHz, and release 1.1's 0.03 (all in capture
cycles) about 0.02 mW. Both macro figures are estimates.

Views (`make handoff`, then `make compare-views` against release 1.0's views): the LEF is the same as release
1.0's in every pin, shape and obstruction; the clock report lists the same 5,656 clock pins, with arrivals
moved by at most 2.5 ps; the Liberty models are renewed, and 463 to 474 of each model's 528 or 542 arcs moved,
by at most 2.8 ps (`scan_in[3]` hold at FF). The listing by arc is `changes_from_release_1.0.txt` in the
hand-off folder. The netlists, SPEF and GDS hold the new cells and wires.

Release 1.1's route stays in the ECO stage as flow variant eco-1.1: `make eco-layout RELEASE=1.1` rebuilds
its layout from release 1.0's database (in run 020 its DEF was byte-identical to run 019's), and `make handoff
RELEASE=1.1` its views, with the timing models in release 1.2's form. `make signoff RELEASE=1.1` has its own
configuration (signoff/release-1.1/hae.toml) and was not run in full after release 1.1.

## Release 1.0

Release 1.0 is commit `f6185a2`, built in run 017 from a clean checkout with the locked limits compared:
`make signoff` gave SIGNOFF PASS with our five scripts passing, `signoff run signoff/hae.toml --release` on
the same build gave SIGNOFF PASS with nothing open, and `make handoff` wrote the views below from that
database and sign-off's extraction, with its three view checks passing. Run 017 counted 29 checks because it
ran with `--record`, which leaves the record check out; a plain run of the same configuration has 30.

Release 1.0 stays buildable from this checkout, since rtl/, tb/, tests/ and the flow are still its own:
`make release-1.0` builds its routed database after the timing ECO (in run 019 its DEF was byte-identical to run
017's), `make signoff RELEASE=1.0` signs it off with its own configuration (signoff/release-1.0/hae.toml), and
`make handoff RELEASE=1.0` writes its views into build/handoff-1.0, with the timing models in release 1.2's
form. Later releases' views have the same files, but for the timing models, which are an early and a late
table model for each mode and corner since release 1.2.

| view | file in build/handoff |
|---|---|
| layout | `hae.gds` (the SRAM cells are empty; the chip's merge supplies them) |
| abstract | `hae.lef`: die, every signal pin on its edge, the M9 supply straps as pins, M1 to M9 obstructed |
| netlists | `hae.v` for timing (no filler, tap or decap cells) and `hae.pg.v` with every cell, both with supply ports |
| parasitics | `hae_SS.spef`, `hae_TT.spef`, `hae_FF.spef` from sign-off's extraction |
| timing models | `hae_func_*.lib` and `hae_shift_*.lib` at SS, TT and FF (since release 1.2 `hae_func_SS_early.lib`, `hae_func_SS_late.lib` and so on) |
| constraints | `hae_func.sdc`, `hae_shift.sdc` |
| clock report | `clock_report.txt` and `clock_pins_*.txt` at every flop and macro clock pin |

Our own checks of the views: `check-lef` (pins, layers, places, die and no signal pin on M8 or M9 against
the DEF), `check-clock-report` (every register and macro clock pin at every corner) and `check-liberty` (every
port arc of both modes at each corner against the block's own timing, within 2 ps or 2%; since release 1.2 at
the SDC's driver and at three table points, in OpenSTA alone). The integration notes (doc/integration.rst)
say how the top should place and read the block. Nothing is pending in
signoff/pending; the open items under Status are weaknesses, not misses of a bar.

## Status

The RTL of release 1.0 is frozen since commit `4e6d790` (doc/plan.rst, section RTL freeze): die 208.764 x
132.840 um, core 204.444 x 128.520 um (26,275.1 um2), 18 macros on 11,938.1 um2, and a scan netlist of 7,568.6
um2, which gives 52.8% of the core less the macros and an aspect of 1.591:1. Release 1.1 changes it only by the
patch in eco/, as an ECO that keeps that outline, and release 1.2 changes no RTL.

Closed:

- Specification (doc/interface.rst, with the scan test since release 1.1), plan with the datapath arithmetic,
  schedule, floorplan, clocking, measured size by unit and timing margins (doc/plan.rst), review table with the
  closure findings and the second mutant draw (doc/design_review.rst), and integration notes
  (doc/integration.rst).
- Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and fifteen cases written
  from it (tests/cases/).
- RTL of every unit at full size, with `LANES` = 2; release 1.1's macro hold-off as a patch of the macro
  wrappers' enables.
- Self-checking bench with twelve runs (tb/); release 1.1's macro check in the macro models and its scan-shift
  test come as a patch in eco/. Bench, coverage and mutants in CI on the patched sources; four-state reset
  check. Eleven hand-made mutants of the new gate are each caught (`make eco-mutants`).
- Constraints for the functional and shift modes, with a written reason for every exception.
- Flow from a clean checkout to release 1.0's GDS with our own macro, pin, tap, grid, scan, clock-tree and
  repair scripts (about 60 minutes at 8 threads), and the ECO stages on that database (about 20 minutes for
  release 1.2), which route only the ECO's nets with every other wire held, clear the router's markers at its
  wires beside their neighbours, compare every net's shapes before and after, and check the touched paths
  against the plan's margins.
- `make signoff` with our own scan flush (now with capture cycles and the macro enables), four-state check,
  clock report, target report and floorplan check, and `make handoff` with our own LEF, clock-report and
  Liberty checks. Each of these is a signoff fault seen to fail on its bad input (faults 9 of 9 in run 022),
  the scan flush also on release 1.0's own routed database, where it counts 11,661 macro selects in shift.
- SIGNOFF PASS with the lock compared: from a clean checkout in runs 016 and 017 (release 1.0) and run 019
  (release 1.1), and in run 022 (release 1.2) on run 021's build of a clean checkout, with [frozen] against
  release 1.0's database, in release 1.2 with the wiring of every net outside the ECO kept but three named
  neighbours.
- Timing models as early and late tables over transition and load, which any Liberty timer reads alike,
  checked against the block at table points of every kind.
- The grid's missing V4 cuts at the template buffers (110 warnings PDN-0110 in every layout), added by the ECO.

Open:

- The thinnest hold is +7.8 ps at FF, at the APB chain's scan input `scan_in[13]` in both modes, where the
  flow's view had 15 ps or more. Output hold has +13.7 ps (`dma_valid`).
- Release 1.2's sign-off build reused release 1.0's database from run 021's build of a clean checkout (no
  input of it changed); a rebuild from an empty build folder at the release commit was not run.
- The router does not check corner spacing between its new wires and held shapes. The ECO stage works around
  it with the router's own checker in a fresh session and a second route beside the neighbour, which moved
  three signal nets (named in the run record and excepted in [frozen]); the next ECO may move others.
- Release 1.1's views were not rebuilt in release 1.2's build (its route variant was stopped by the kernel for
  memory in run 021's clone), so `make compare-views` against release 1.1 read run 019's views, whose models
  are scalar and were compared at 10 ps and 10 fF.
- The ECO stage checks the touched paths against the plan's margins and stops below them, but has no repair
  step of its own; release 1.2's paths needed none (+18.5 ps of hold at FF at the enables). Its release of a
  held net that stands in a marker that the router cannot clear was never exercised, since no marker was left.
- At the SDC's driver the Liberty models and the block differ by more than 2 ps or 2% at two pins, because a
  Liberty pin is one lumped capacitance: `dma_ready`'s setup by up to 2.7 ps (pessimistic) and hold by up to
  3.2 ps (optimistic), and `apb_clk`'s early insertion by up to 2.3 ps (optimistic). check-liberty lists these
  as lumped and does not fail on them; at every table point the models follow the block within 0.01 ps, but
  for `dma_valid` and `dma_last` (and `apb_pready` in shift), whose paths meet an input's and whose
  clock-to-output moves up to 2.3 ps with that input's transition, which no arc can hold. Only OpenSTA has read
  the models. Transitions above 320 ps and loads above 92 fF are extrapolated by the top's timer.
- The output chains exist because the SDC takes the neighbours' 350 ps insertion at every corner while our
  tree ends near 180 ps at FF, so every core output is padded about 170 ps at FF. If the neighbours' trees
  scale with the corner this is pessimistic; the integration notes state the assumption.
- The chain aims rest on how far the flow's views lay from signoff's in runs 014 and 015; another layout
  may move those offsets.
- The clock trunk's rule is double spacing with three times the minimum width on M6 and M7 and the minimum
  width on M5, not double width: the kit's deck forbids widths of even multiples of the minimum on M4 to M7,
  and the router's Rect Only rule forbids a wide M5 wire that bends.
- A second draw of mutants (`--seed 2`) caught 25 of 30 on release 1.0 and again on release 1.2's sources
  (19 of 20 in control logic), under the 85% bar over all modules. The six survivors are the same: three need a
  hop to wait for the accumulator, which two lanes never make, and three change no output at any lane count,
  so no test was added. None was proved unreachable by signoff (doc/design_review.rst, section Second mutant
  draw).
- signoff allows twelve bench runs, so the scan-shift test runs at the end of `test=apb_reset`, after that run's
  own checks.
- The scan flush now compares 10,370 bits (32,762 before), since after a capture it compares only bits shifted
  in after it; every chain is still compared in every shift stretch.
- Timing through the SRAM macros rests on the fakeram models' single typical view, derated by 10%. The kit's
  macro Liberty charges every clock edge alike, so shift power's macro part does not see the accesses that
  release 1.1 removed; the access estimate rests on the stated macro figures.
- The SDC sets no clock-path transition limit, so no clock slew is measured against one of ours (signoff
  reads 54.4 ps against its 60 ps).
- The Liberty models carry the block's derates, so the top must not derate the instance again
  (doc/integration.rst, section Using the Liberty models).
- The LEF abstract has no antenna data: the ASAP7 kit on this machine states no antenna rules (no ANTENNA
  statement in its technology or cell LEFs), so signoff's antenna check has nothing to judge (N/A, "the kit
  has no antenna rules"). The LEF obstructs every layer over the whole outline and obstructs no via layer.
  `check-lef` compares it with the DEF's pins and the centre lines of its wiring, not with wire widths.
- The Liberty check times the models and the block with the same timer (OpenSTA), so it shows that the
  models state the block's timing, not how another timer reads them.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, KLayout with
its Python module (`PYTHON_EXE`, for the layout picture and the drc window count), Verilator, Icarus Verilog,
Python 3 and patch (release 1.1's sources are release 1.0's with the patches of eco/ applied).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the four-state reset check, and the flow through global placement with our floorplan and constraint checks and `signoff run --early` |
| `make final` | release 1.0: synthesis, floorplan, placement, clock tree, routing, fill and GDS (build/flow) |
| `make eco` | release 1.0's timing ECO on the routed database: SLVT buffers in the hold chains of outputs whose setup is below their hold |
| `make release-1.0` | `make final` and `make eco` once, for release 1.0's routed database |
| `make eco-sources` | the copy of rtl/, tb/ and the scan test with the patches of eco/ applied (build/eco/src) |
| `make eco-layout` | release 1.2's ECO stage on release 1.0's database, then the final report, GDS and touched-path check (build/flow/results/asap7/hae/eco); `RELEASE=1.1` runs release 1.1's route instead (.../eco-1.1) |
| `make eco-synth` | synthesis of the changed RTL, for the equivalence check |
| `make signoff` | all of the above, then `signoff run signoff/hae.toml` on release 1.2 and our own scripts: scan flush, four-state check, clock report, target report, floorplan check; `RELEASE=1.0` or `RELEASE=1.1` signs off that release with its own configuration instead |
| `make touched-paths` | worst setup and hold at the macros' chip enables and over the block, both modes at SS and FF |
| `make shift-power` | shift power at TT from the scan flush's activity (`RELEASE=1.0` for release 1.0's netlist) |
| `make eco-mutants` | hand-made mutants of the new gate, each through every bench run |
| `make sim` | builds the bench in Verilator and runs every run, on release 1.0's RTL |
| `make xprop` | four-state reset check in Icarus, on release 1.0's RTL (`make signoff-xprop` on release 1.1's) |
| `make cases` | writes the bench's cases from the reference model |
| `make clock-report`, `make report-targets`, `make check-floorplan` | our own reports of the routed database |
| `make handoff` | after `make signoff`: GDS, LEF, both netlists, sign-off's SPEF, each mode's SDC, early and late Liberty models at SS, TT and FF, and the clock report in build/handoff, then our LEF, clock-report and Liberty checks (`RELEASE=1.0` or `1.1`: that release's, in build/handoff-1.0 or build/handoff-1.1) |
| `make compare-views` | release 1.2's views against release 1.0's (`OLD_RELEASE=1.1`: release 1.1's): the LEF must be the same and every clock pin kept; Liberty arcs and clock arrivals that moved are listed |
| `make drc-windows DRC_OUTS=...` | how many distinct windows signoff's drc draws covered, and what each found |
| `make size-by-unit` | cells and area by unit from the flow's synthesis, for the plan's size table |
| `make gds-image` | the layout picture above, from the GDS |

The flow's thread count is fixed at 8, since its results repeat exactly only at one count. Build results go
to build/, which may be a link to a cache folder.
