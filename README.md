# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 65,000 placed cells and 18 SRAM macros.

![Routed layout of run 029, release 2.0, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

The current release is 2.0, a full-mask revision with release 1.2's function, outline, pins and LEF, built
from RTL to GDS in one flow with spare cells for metal-only fixes. From a clean clone with an empty build
folder at the release commit (run 029), `make signoff` gave **SIGNOFF PASS** with the lock compared, the record
renewed and our seven sign-off steps passing; on the same build the release bars (`signoff run --release`)
gave SIGNOFF PASS with 30 checks, the record compared and nothing open, and `make handoff` passed its three
view checks. The figures below come from run 029, which are run 026's to the last digit, beside release 1.2's
from runs 022 and 023.

## Targets

| target | required | release 2.0 (runs 026 and 029) | release 1.2 (runs 022 and 023) |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +11.0 ps (input `dma_ready` to the readout registers); shift mode +267.8 ps | +28.5 ps (output `scan_out[19]`); shift mode +213.4 ps |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +29.5 ps (SS), +8.3 ps (FF, a correlator-to-alignment register path), +9.1 ps at an APB input (`apb_pwdata[24]`); the same in shift mode | +28.8 ps (SS), +7.8 ps (FF, `scan_in[13]`); the same in shift mode |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | the same |
| clock insertion | at most 350 ps to every flop and macro pin | at most 280.5 ps (SS), 225.6 ps (TT), 198.3 ps (FF) | 286.6 ps (SS), 231.3 ps (TT), 203.7 ps (FF) |
| clock skew | at most 80 ps over flops and macro pins | 61.7 ps (SS), 58.1 ps (TT), 57.9 ps (FF) | 67.4 ps (SS), 63.8 ps (TT), 63.4 ps (FF) |
| macro clock lead | macros about 30 ps before the flop mean | 32.9 ps (SS), 29.4 ps (TT), 28.7 ps (FF) | 31.1 ps (SS), 27.9 ps (TT), 27.5 ps (FF) |
| hold buffers | under 10% of standard-cell area | 4.0% (4,355 buffers, output chains included) | 4.2% (4,630) |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met in both modes | the same |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% at the floorplan (55.0% as placed); die area goal met | the same outline (55.7% as placed) |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, core_clk at the north centre; the LEF is release 1.2's in every pin, shape and obstruction | as required |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, no overflow at global route (19.3% of their capacity); routing check clean | the same, release 1.0's global route (20.0%) |
| SLVT share | at most 35% of cells | 0.50% of 65,009 cells | 0.55% of 66,284 |
| static IR drop | at most 3% a rail | 1.24% (8.7 mV), at 204.3 mW of which the macros' stated figures are 186.9 mW | 1.21% (8.5 mV), 204.9 mW |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations in seven draws (171 of 294 windows); lvs passed | drc clean in seven draws (174 of 294 windows); lvs passed |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected in shift | 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain, with no macro enable active in 21,690 macro-cycles of shift | the same |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0%; second draw (`--seed 2`, run 029) 83.3% (25 of 30, under the bar) and 95.0% | the same; second draw 25 of 30 and 19 of 20 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | the same |
| shift power | (measured, no limit) | 11.60 mW at TT, 0.032 macro selects a cycle (capture cycles only) | 11.71 mW at TT, 0.025 selects a cycle |

The clock rows come from the hand-off's clock report on sign-off's extraction, the hold-buffer and SLVT rows
from our target report, and the rest from sign-off's report. Figures that rest on the fakeram macros'
typical-only, abstract timing models are estimates, and so are power and IR drop, which take the macros'
stated 8 mW and 4 mW.

signoff's drc checks, by its rule for a die of this size, 59 of the die's 294 windows of 10 um a draw, favouring
the windows with more wiring; other seeds draw others. On release 2.0's layout, seven draws (the default and
seeds 3 to 8, in run 026 and again in run 029) covered 171 of the 294 windows and found no violation; the whole
die was never checked in one run.

## Release 2.0

Release 2.0 is commit `314844b`, built from an empty build folder at that commit and signed off in run 029: a
clean clone that was never moved, `make signoff SIGNOFF_ARGS=--record` at 8 threads, gave SIGNOFF PASS with the
lock compared, faults 10 of 10 and our seven steps passing, and renewed the record to the committed file byte
for byte; `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks and the record compared.
Its layout inputs are those of `63b2f97`, which run 026 signed off first from a build that had begun one
commit earlier (`dc77cf7`, which differs in one fault script); run 029's DEF and netlist are byte for byte
run 026's, and so is every figure of sign-off's report. Commits after `314844b` change the metal-only ECO
trial (its change file, the check stage's rounds, its make targets and signoff/trial.toml), add a report of
the drc windows that hold given nets, hold the touched-paths report to the slew and load limits, and add
documents and run records; none changes the flow of the layout or a
sign-off step of release 2.0.

What changes for the chip team:

- Every mask is new. The function, ports, outline and pin placement are release 1.2's, and the LEF is the same
  in every pin, shape and obstruction (`make compare-views` against release 1.2's views of run 023). The
  netlists, SPEF, Liberty models and clock report are new, so the top must re-time with them; the differences
  by arc and by clock pin are in `changes_from_release_1.2.txt` beside the views. Every Liberty arc differs,
  most by the new layout's output and APB paths (up to 148.2 ps at `apb_prdata[8]`'s clock-to-output at SS);
  the core clock's insertion fell from 286.6 to 280.5 ps at SS. The clock listings keep 5,653 of the 5,656
  pins; three register clock pins carry new names from synthesis (`_113947_` to `_113949_` for `_117425_` to
  `_117427_`), so `make compare-views`, which requires every clock pin kept, reports them and fails.
  check-liberty passed on all six views at four points each, with no difference at the SDC's driver left to
  the lumped pin capacitance.
- The RTL holds release 1.1's change (the macros unselected in scan shift), so the netlists no longer carry the
  ECO cells `eco_scan_shift_*` and `*.eco_ce_gate`; synthesis makes the gating.
- The grid's M5 straps start at 4.256 um in place of 0.3 um, so that none straddles a macro edge. The grid
  generator places every V4 cut itself (no PDN-0110), and each template buffer is fed by two straps of each
  net. The supply pins, the M9 straps, do not move.
- 768 spare cells in 64 groups (two in each pin channel, 44 over the logic band): inverters, buffers, NAND2,
  NOR2, AND2, OR2, XOR2 and AO22, all LVT, inputs tied low by a tie cell of their group, outputs open,
  dont_touch and outside the scan chains (doc/plan.rst, section Spare cells; runs/spares.png). They are about
  1.2% of the placed cells and are not counted as hold buffers. There are no spare flops.
- A later fix can use them in the metal layers alone. The fix is written as an RTL patch and a change file of
  gates. `flow/eco_metal.tcl` maps each gate onto the nearest free spare of its type within 40 um and stops if
  there is none, adds, removes and moves no cell and takes out no fill, routes only the nets whose pins change
  with every other wire held, and then checks the new wires with the router's own rules and clears each marker
  beside its neighbour, in rounds (at most four, one a session), naming every neighbour that moves; a clock
  net never moves.
  A change file should take its inputs from logic near its loads: the spares are small, and one that drives
  across the die breaks the slew limit (run 027). Sign-off's [frozen] keeps `base_layers` against release
  2.0's database (`signoff/trial.toml`).

The stage was tried on release 2.0's database on a trial change of release 1.1's size kept as a patch in eco/
(each macro's write enable held low in scan shift too), which is not a release. The first try (run 027) decoded
scan shift with a spare NAND2 in the middle of the band driving four buffers across the die, which broke the
slew limit at their inputs (0.397 ns at SS), and its check stage, then one round long, stopped on a marker
that its own second route had made. The second try (run 028, commit `a19cea9`) reads the four regional copies of
`scan_shift` that already gate the chip enables: a spare inverter for each copy and an AND2 at each write
enable, 22 gates mapped 5.5 to 12.0 um from their loads. The stage routed the change's 57 nets with 0 other
nets changed; the check stage found 13 corner-spacing markers at the new wires, and one round of clearing
moved two named signal neighbours (`net3525`, `net3566`) and no clock net and left none. The trial's sign-off
(`signoff run signoff/trial.toml`) gave SIGNOFF PASS: [frozen] kept ports, pins, pin order, outline,
placement, `base_layers` (0 cells added, removed, resized or moved, fill included), the clock tree and every
layer from M1 to M9 outside the 57 nets and the two neighbours (59 nets rerouted); equiv against a synthesis
of the patched RTL, the bench and gatesim on the patched sources, routing, drc, lvs, electrical and timing
(setup +10.2 ps, hold +8.2 ps) passed. The write enables' hold at FF went from +14.8 to +23.2 ps. `make
trial-unmappable` shows the stage stopping on a gate that no spare provides, and `make trial-clear-limit` the
check stage stopping on markers that it may not clear. Built again from the committed stage in a clean clone
at `b553eb4`, the trial gave the same layout byte for byte and SIGNOFF PASS with its record compared (30
checks), and again the same layout with the check stage doing one round a session (`d234e7e`), which run 027's
change file needed and still did not pass (run 028).

## Release 1.2

Release 1.2 is commit `cae46f5`. It was signed off in run 022 and rebuilt in run 023 from a clean clone of
`c8f65b7` (the release commit plus documents) into an empty build folder: `make signoff` gave SIGNOFF PASS
with 31 checks and our six steps passing, `signoff run --release` on the same build SIGNOFF PASS, and `make
handoff` passed its three checks. Release 1.0's and release 1.2's DEFs of run 023 are byte for byte those of
run 022, and every figure of sign-off's report but the bench's wall time is the same. At main, make builds
release 2.0; release 1.2 builds only from its commit (`git checkout cae46f5`, then `make signoff`).

Its function, RTL, bench and cells are release 1.1's. Two things changed for the chip team:

- The ECO's layout touches the 43 nets whose pins it changes (23 of them new), VSS, which gains the 110 V4
  cuts, and three signal nets that the router moved to clear corner-spacing markers at the ECO's wires. Every
  other wire, every clock net's among them, is release 1.0's shape for shape, so a top timed with release 1.0's
  clock report keeps its clock timing. The ECO stage held every other routed net as fixed shapes during its
  route, checked the ECO's wires with the router's own rules afterwards and cleared each marker with the one
  neighbour in it, named every neighbour that moved, and stopped if a clock net or any other net would change.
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
equal to run 019's) and are the same in run 023, release 1.1's from run 019. In the shift mode the enables' setup comes from `scan_en`
with its 4.0 ns budget.

Over the whole block, in sign-off (5% OCV, sign-off's extraction):

| figure | release 1.0 (run 017) | release 1.1 (run 019) | release 1.2 (runs 022 and 023) |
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
the same scripts, and with `OLD_RELEASE=1.1` against release 1.1's views, runs 022 and 023): the LEF is the same
as both in every pin, shape and obstruction. The clock report lists the same 5,656 clock pins; against
release 1.0 their arrivals moved by at most 0.7 ps (at the capture flops of segment B), although every clock
wire is release 1.0's shape for shape. The cause is in the extraction of their surroundings, the new wires
and cells beside the clock wires, which we did not trace pin by pin; against release 1.1 they moved by at most
2.0 ps. The Liberty models are the new early and late tables. Against release 1.0's tables, 241 to 270 of each
model's 395 (functional) or 405 (shift) arcs moved, by at most 1.0 ps in the functional models and 2.7 ps in
the shift models (the reset bypass to `dma_last`). Against release 1.1's scalar models of run 019, compared at 10 ps and
10 fF, every arc differs, most by the new output transitions, which now include the block's output wire (up
to 68.6 ps at `apb_prdata[30]`). Run 023 rebuilt release 1.1's views as tables: against them release 1.2's
arcs differ by at most 2.2 ps and its clock pins by at most 2.0 ps. check-liberty passed on all six views at four points each, with 20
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

Release 1.1 builds only from its own commit (`git checkout 7568aac`, then `make signoff`), or as release 1.2's
flow variant eco-1.1 at release 1.2's commit (`make eco-layout RELEASE=1.1` and `make handoff RELEASE=1.1`),
which rebuilt its layout and views in run 023.

## Release 1.0

Release 1.0 is commit `f6185a2`, built in run 017 from a clean checkout with the locked limits compared:
`make signoff` gave SIGNOFF PASS with our five scripts passing, `signoff run signoff/hae.toml --release` on
the same build gave SIGNOFF PASS with nothing open, and `make handoff` wrote the views below from that
database and sign-off's extraction, with its three view checks passing. Run 017 counted 29 checks because it
ran with `--record`, which leaves the record check out; a plain run of the same configuration has 30.

Release 1.0 builds only from its own commit (`git checkout f6185a2`, then `make signoff`), or at release 1.2's
commit as `make release-1.0` and `make handoff RELEASE=1.0`, which rebuilt its database and views in run 023
(its DEF byte-identical to run 022's). Later releases' views have the same files, but for the timing models,
which are an early and a late table model for each mode and corner since release 1.2.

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

The RTL is frozen since commit `4e6d790` (doc/plan.rst, section RTL freeze): die 208.764 x 132.840 um, core
204.444 x 128.520 um (26,275.1 um2), 18 macros on 11,938.1 um2. Release 1.1's change, the macros held off in
scan shift, is the only RTL change since, and release 2.0 carries it in rtl/.

Closed:

- Specification (doc/interface.rst, with the scan test), plan with the datapath arithmetic, schedule,
  floorplan, clocking, power grid, spare cells, measured size by unit and timing margins (doc/plan.rst), review
  table with the closure findings and the second mutant draw (doc/design_review.rst), and integration notes
  (doc/integration.rst).
- Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and sixteen cases written
  from it (tests/cases/).
- RTL of every unit at full size, with `LANES` = 2, and the macro selects held off in scan shift.
- Self-checking bench with twelve runs (tb/), with the macro models' select count and the scan-shift test.
  Bench, coverage and mutants in CI; the bench at four and eight lanes in CI (`make bench-lanes`), with every
  run passing; four-state reset check. Eleven hand-made mutants of the shift gate are each caught (`make
  gate-mutants`), and the second mutant draw's three survivors that need a hop to wait for the accumulator are
  each caught at four and eight lanes by the case `queued` (`make lane-mutants`, run 024).
- Constraints for the functional and shift modes, with a written reason for every exception.
- Flow from a clean checkout to release 2.0's GDS with our own macro, pin, tap, grid, scan, spare, clock-tree
  and repair scripts and the timing ECO (about 75 minutes at 8 threads), with every V4 cut placed by the grid
  generator and 768 spare cells in 64 groups.
- A metal-only ECO stage (flow/eco_metal.tcl) that maps a change onto the spares alone and routes only its nets
  with every other wire held, then clears the router's markers at the new wires in rounds, naming each
  neighbour that moves. Its trial change on release 2.0 (run 028) gave SIGNOFF PASS with [frozen] keeping
  `base_layers` and every wire outside the change's 57 nets and two named signal neighbours.
- `make signoff` with our own scan flush (with capture cycles and the macro enables), four-state check, clock
  report, target report, floorplan check and spare check, and `make handoff` with our own LEF, clock-report and
  Liberty checks. Each of these is a signoff fault seen to fail on its bad input (faults 10 of 10 in runs 026
  and 029).
- SIGNOFF PASS with the lock compared from an empty build folder: runs 016 and 017 (release 1.0), 019 (release
  1.1), 023 (release 1.2, the rebuild), 026 and 029 (release 2.0; 029 from the release commit alone, with the
  DEF and every sign-off figure of 026).
- Timing models as early and late tables over transition and load, which any Liberty timer reads alike,
  checked against the block at table points of every kind.
- CI (`make ci`, through .ci/run) from a clean clone with an empty HOME at `d234e7e`: 5 passed, 0 failed, in
  11 minutes. Later commits change documents and run records only.

Open:

- The router does not check corner spacing between its new wires and held shapes, so every routed metal-only
  fix needs the check stage, and a fix can move signal neighbours (two in run 028), each named and excepted
  in [frozen] by hand. The stage maps gates without an electrical check; the slew and load limits are checked
  only after the route (`make touched-paths`, which fails on run 027's change file) and in sign-off.
- Run 027's change file, routed again with the rounds of clearing (run 028), still stopped: its second round
  left six end-of-line markers between a neighbour and a released held net (FLW-0986). Only the second change
  file gave a layout free of markers.
- There are no spare flops: a fix that needs a register needs new base layers.
- `make compare-views` against release 1.2 fails on its rule that every clock pin is kept, since three
  register clock pins of release 2.0 carry new names from synthesis; the other 5,653 are kept, and the LEF is
  the same.
- Release 2.0's worst setup is +11.0 ps (`dma_ready` to the readout registers at SS), against +28.5 ps in
  release 1.2; the input's hold buffer and its 64-load enable net carry it. The thinnest hold is +8.3 ps at FF
  (a correlator-to-alignment register path), where the flow's view kept 15 ps.
- The bench's read-modify-write rule for the accumulator banks is not checked from a scan test's start to the
  resets after it, since the capture cycles after a shift stretch follow no schedule.
- The bench at four and eight lanes runs the RTL only: gatesim, coverage, the four-state check and the scan
  flush were not run at those lane counts. signoff's own mutant draws build the block at two lanes, so the
  second draw (`--seed 2`) still catches 25 of 30 on release 2.0 (run 029), under the 85% bar; the three survivors that need four lanes
  or more are caught there by `make lane-mutants`, and three change no output at any lane count.
- A Liberty pin is one lumped capacitance, so at the SDC's driver the models can differ from the block; in
  release 1.2 by up to 3.3 ps at `dma_ready` and `apb_clk`, which check-liberty lists as lumped and does not
  fail on. In release 2.0 it listed none. Only OpenSTA has read the models. Transitions above 320 ps and loads
  above 92 fF are extrapolated by the top's timer.
- The output chains exist because the SDC takes the neighbours' 350 ps insertion at every corner while our
  tree ends near 180 ps at FF, so every core output is padded about 170 ps at FF. If the neighbours' trees
  scale with the corner this is pessimistic; the integration notes state the assumption.
- The clock trunk's rule is double spacing with three times the minimum width on M6 and M7 and the minimum
  width on M5, not double width: the kit's deck forbids widths of even multiples of the minimum on M4 to M7,
  and the router's Rect Only rule forbids a wide M5 wire that bends.
- signoff allows twelve bench runs, so the scan-shift test runs at the end of `test=apb_reset`, after that run's
  own checks. The scan flush compares 10,370 bits, since after a capture it compares only bits shifted in
  after it; every chain is still compared in every shift stretch.
- Timing through the SRAM macros rests on the fakeram models' single typical view, derated by 10%. The kit's
  macro Liberty charges every clock edge alike, so shift power's macro part does not see the accesses that the
  scan-shift hold-off removed; the access estimate rests on the stated macro figures.
- The SDC sets no clock-path transition limit, so no clock slew is measured against one of ours (signoff
  reads 56.7 ps against its 60 ps in release 2.0).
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
Python 3 and patch (the metal-only ECO trial's RTL change is a patch in eco/).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the four-state reset check, the bench at four and eight lanes, and the flow through global placement with our floorplan and constraint checks and `signoff run --early` |
| `make final` | synthesis, floorplan, placement with the spare cells, clock tree, routing, fill and GDS (build/flow) |
| `make eco` | the timing ECO on the routed database: SLVT buffers in the hold chains of outputs whose setup is below their hold |
| `make layout` | `make final` and `make eco` once, for the signed-off routed database |
| `make signoff` | all of the above, then `signoff run signoff/hae.toml` and our own scripts: scan flush, four-state check, clock report, target report, floorplan check, spare check |
| `make handoff` | after `make signoff`: GDS, LEF, both netlists, sign-off's SPEF, each mode's SDC, early and late Liberty models at SS, TT and FF, and the clock report in build/handoff, then our LEF, clock-report and Liberty checks |
| `make compare-views OLD_RELEASE=1.2 OLD_HANDOFF=...` | the views against an older release's (written by `make handoff` at that release's commit): the LEF must be the same and every clock pin kept; Liberty arcs and clock arrivals that moved are listed |
| `make check-spares` | the spares listed by type, region and group, checked (inputs tied, outputs open, dont_touch, placed, the mix complete) and drawn into runs/spares.png |
| `make trial-sources`, `trial-synth`, `trial-layout` | the metal-only ECO trial: the patched RTL copy, its synthesis for equiv, and the ECO stage on the routed database (flow variant trial); `signoff run signoff/trial.toml` signs it off |
| `make trial-unmappable` | passes only if the ECO stage stops on a gate that no spare can take |
| `make trial-clear-limit` | passes only if the ECO's check stage, allowed no round of clearing, stops on the trial's markers |
| `make touched-paths` | worst setup and hold at the macros' chip enables (`TOUCHED_PINS` for others) and over the block, both modes at SS and FF, and every pin held to the slew and load limits |
| `make output-offsets` | each output's slack in the chains' and the timing ECO's views against sign-off's extraction, for the chains' aims |
| `make shift-power` | shift power at TT from the scan flush's activity |
| `make gate-mutants` | hand-made mutants of the macro selects' shift gate, each through every bench run |
| `make bench-lanes`, `make lane-mutants` | the bench at four and eight lanes; the second draw's lane-count survivors there |
| `make sim` | builds the bench in Verilator and runs every run |
| `make xprop` | four-state reset check in Icarus |
| `make cases` | writes the bench's cases from the reference model |
| `make clock-report`, `make report-targets`, `make check-floorplan` | our own reports of the routed database |
| `make drc-windows DRC_OUTS=...` | how many distinct windows signoff's drc draws covered, and what each found; with `DRC_FOCUS=FILE`, how many of the windows listed in FILE |
| `make net-windows` | the drc windows that hold the wires of the nets in `WINDOWS_NETS` (by default the metal-only trial's routed nets) |
| `make size-by-unit` | cells and area by unit from the flow's synthesis, for the plan's size table |
| `make gds-image` | the layout picture above, from the GDS |

The flow's thread count is fixed at 8, since its results repeat exactly only at one count. Build results go
to build/, which may be a link to a cache folder. Releases 1.0, 1.1 and 1.2 are built from their own commits.
