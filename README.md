# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 66,000 placed cells and 18 SRAM macros.

![Routed layout of run 017, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

`make signoff` from a clean checkout of commit `f6185a2` ended in **SIGNOFF PASS** (run 017), with the lock
check comparing the locked limits, and our own five sign-off scripts passed in it. The release bars
(`signoff run --release`) and `make handoff` with its three view checks ran on the same build. The figures
below come from run 017 unless a row names another source.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +28.3 ps (output `scan_out[19]`), +29.5 ps register paths; shift mode +213.4 ps | signoff, run 017 |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +28.8 ps (SS), +7.8 ps (FF, `scan_in[13]`), output hold +12.8 ps (FF, `dma_valid`); shift mode +7.8 ps (FF) | signoff, run 017 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | signoff goals, run 017 |
| clock insertion | at most 350 ps to every flop and macro pin | at most 286.4 ps (SS), 231.1 ps (TT), 203.5 ps (FF) | clock report, run 017 |
| clock skew | at most 80 ps over flops and macro pins | 67.4 ps (SS), 63.8 ps (TT), 63.4 ps (FF) | clock report, run 017 |
| macro clock lead | macros about 30 ps before the flop mean | 31.1 ps (SS), 27.9 ps (TT), 27.6 ps (FF) | clock report, run 017 |
| hold buffers | under 10% of standard-cell area | 4.2% (4,630 buffers, output chains included) | target report, run 017 |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met in both modes | signoff, run 017 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% (55.7% as placed); die area goal met | floorplan check and signoff goals, run 017 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, core_clk at the north centre | floorplan check, run 017 |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, no overflow at global route (20.0% of their capacity); routing check clean | flow and signoff routing, run 017 |
| SLVT share | at most 35% of cells | 0.55% of 66,261 cells | target report, run 017 |
| static IR drop | at most 3% a rail | 1.21% (8.5 mV), at 204.9 mW of which the macros' stated figures are 186.9 mW | signoff ir, run 017 |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations; lvs passed | signoff, run 017 |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage | 30 core and 2 APB chains, longest 177; flush through every chain of the routed netlist passes | scan flush, run 017 |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0% | signoff, run 017 and CI |
| coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | signoff, run 017 and CI |

Figures that rest on the fakeram macros' typical-only, abstract timing models are estimates, and so are power
and IR drop, which take the macros' stated 8 mW and 4 mW.

signoff's drc checks, by its rule for a die of this size, 59 of the die's 294 windows of 10 um a draw, favouring
the windows with more wiring; other seeds draw others. Seven draws (the default and seeds 3 to 8) on the layout of run
016, whose DEF is identical to run 017's, covered 174 of the 294 windows and found no violation; of the 120 never
drawn, all but one lie in the two macro rows, over the macros and the channels between them
(runs/017-closing-release.rst).

## Release 1.0

Release 1.0 is commit `f6185a2`, built in run 017 from a clean checkout with the locked limits compared:
`make signoff` gave SIGNOFF PASS with our five scripts passing, `signoff run signoff/hae.toml --release` on
the same build gave SIGNOFF PASS with nothing open, and `make handoff` wrote the views below from that
database and sign-off's extraction, with its three view checks passing. The targets above are that run's
figures. A later commit only shares the Liberty scripts' block loading; on run 017's build it writes the same
models, and its check and the faults check pass.

| view | file in build/handoff |
|---|---|
| layout | `hae.gds` (the SRAM cells are empty; the chip's merge supplies them) |
| abstract | `hae.lef`: die, every signal pin on its edge, the M9 supply straps as pins, M1 to M9 obstructed |
| netlists | `hae.v` for timing (no filler, tap or decap cells) and `hae.pg.v` with every cell, both with supply ports |
| parasitics | `hae_SS.spef`, `hae_TT.spef`, `hae_FF.spef` from sign-off's extraction |
| timing models | `hae_func_*.lib` and `hae_shift_*.lib` at SS, TT and FF |
| constraints | `hae_func.sdc`, `hae_shift.sdc` |
| clock report | `clock_report.txt` and `clock_pins_*.txt` at every flop and macro clock pin |

Our own checks of the views: `check-lef` (pins, layers, places, die and no signal pin on M8 or M9 against
the DEF), `check-clock-report` (every register and macro clock pin at every corner) and `check-liberty` (every
port arc of both modes at each corner against the block's own timing, within 2 ps or 2%). The integration
notes (doc/integration.rst) say how the top should place and read the block. Nothing is pending in
signoff/pending; the open items under Status are weaknesses, not misses of a bar.

## Status

The RTL is frozen since commit `4e6d790` (doc/plan.rst, section RTL freeze): die 208.764 x 132.840 um, core
204.444 x 128.520 um (26,275.1 um2), 18 macros on 11,938.1 um2, and a scan netlist of 7,568.6 um2, which gives
52.8% of the core less the macros and an aspect of 1.591:1. No run since has called for an RTL change.

Closed:

- Specification (doc/interface.rst), plan with the datapath arithmetic, schedule, floorplan, clocking, measured
  size by unit and timing margins (doc/plan.rst), review table with the closure findings and the second
  mutant draw (doc/design_review.rst), and integration notes (doc/integration.rst).
- Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and fifteen cases written
  from it (tests/cases/).
- RTL of every unit at full size, with `LANES` = 2, frozen.
- Self-checking bench with twelve runs (tb/); bench, coverage and mutants in CI; four-state reset check.
- Constraints for the functional and shift modes, with a written reason for every exception. The flow's own
  multicycle on `scan_en` is covered by the shift mode, which times `scan_en` to every SE pin at the shift
  clock.
- Flow from a clean checkout to GDS with our own macro, pin, tap, grid, scan, clock-tree and repair scripts
  (about 60 minutes at 8 threads). Output hold chains are sized on the legalized placement, hold is repaired
  in both modes' views, and a timing ECO on the routed database centres each output's window (doc/plan.rst,
  section Timing margins).
- `make signoff` with our own scan flush, four-state check, clock report, target report and floorplan check,
  and `make handoff` with our own LEF, clock-report and Liberty checks. Each of the eight is a signoff fault
  that was seen to fail on its deliberate bug.
- SIGNOFF PASS from a clean checkout with the lock compared (runs 016 and 017).

Open:

- The thinnest hold is +7.8 ps at FF, at the APB chain's scan input `scan_in[13]` in both modes, where the
  flow's view had 15 ps or more. Output hold has +12.8 ps (`dma_valid`).
- The output chains exist because the SDC takes the neighbours' 350 ps insertion at every corner while our
  tree ends near 180 ps at FF, so every core output is padded about 170 ps at FF. If the neighbours' trees
  scale with the corner this is pessimistic; the integration notes state the assumption.
- The chain aims rest on how far the flow's views lay from signoff's in runs 014 and 015; another layout
  may move those offsets.
- The clock trunk's rule is double spacing with three times the minimum width on M6 and M7 and the minimum
  width on M5, not double width: the kit's deck forbids widths of even multiples of the minimum on M4 to M7,
  and the router's Rect Only rule forbids a wide M5 wire that bends.
- A second draw of mutants (`--seed 2`) catches 25 of 30, under the 85% bar. Three survivors need a hop to
  wait for the accumulator, which two lanes never make; two change no output at any lane count. None was
  proved unreachable by signoff (doc/design_review.rst, section Second mutant draw).
- Timing through the SRAM macros rests on the fakeram models' single typical view, derated by 10%.
- The SDC sets no clock-path transition limit, so no clock slew is measured against one of ours (signoff
  reads 54.5 ps against its 60 ps).
- The Liberty models' setup and hold are scalar (exact for the SDC's driver), their early and late output
  arcs are told apart by `sdf_cond`, and they carry the block's derates (doc/integration.rst, section Using
  the Liberty models).
- The LEF abstract has no antenna data, obstructs every layer over the whole outline, and obstructs no via
  layer. `check-lef` compares it with the DEF's pins and the centre lines of its wiring, not with wire widths.
- The Liberty check times the model and the block with the same timer (OpenSTA), so it shows that the model
  states the block's timing, not how another timer reads the model.
- The macros are not held off in scan shift, so their contents are lost in scan test; shift power was not
  measured.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, KLayout with
its Python module (`PYTHON_EXE`, for the layout picture and the drc window count), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the four-state reset check, and the flow through global placement with our floorplan and constraint checks and `signoff run --early` |
| `make final` | synthesis, floorplan, placement, clock tree, routing, fill and GDS (build/flow) |
| `make eco` | the timing ECO on the routed database: SLVT buffers in the hold chains of outputs whose setup is below their hold |
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/hae.toml` and our own scripts: scan flush, four-state check, clock report, target report, floorplan check |
| `make sim` | builds the bench in Verilator and runs every run |
| `make xprop` | four-state reset check in Icarus |
| `make cases` | writes the bench's cases from the reference model |
| `make clock-report`, `make report-targets`, `make check-floorplan` | our own reports of the routed database |
| `make handoff` | after `make signoff`: GDS, LEF, both netlists, sign-off's SPEF, each mode's SDC and Liberty models at SS, TT and FF, and the clock report in build/handoff, then our LEF, clock-report and Liberty checks |
| `make drc-windows DRC_OUTS=...` | how many distinct windows signoff's drc draws covered, and what each found |
| `make size-by-unit` | cells and area by unit from the flow's synthesis, for the plan's size table |
| `make gds-image` | the layout picture above, from the GDS |

The flow's thread count is fixed at 8, since its results repeat exactly only at one count. Build results go
to build/, which may be a link to a cache folder.
