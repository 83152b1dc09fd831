# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 65,000 placed cells and 18 SRAM macros.

![Routed layout of run 036, release 2.1, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

The current release is 2.1, commit `06204ae`: release 2.0's outline, pins, grid, spare cells and flow with three
mends at the ports (the done interrupt after a short done state, ABORT against the last readout word, a
trigger in START's own cycle), built again from RTL to GDS. Its layout inputs are those of `c07c875`, built
from an empty build folder in run 036, where `make signoff` gave **SIGNOFF PASS** with the lock compared and
our six own scripts passing, `signoff run --release` with the renewed record gave SIGNOFF PASS with 30
checks and nothing open, and `make handoff` passed its three view checks. The figures below come from run
036. Earlier releases and the metal-only ECO trial are in the release history in doc/.

## Targets

| target | required | release 2.1 | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +6.9 ps (input `dma_ready` to the readout registers); shift mode +204.7 ps | 036 |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +24.0 ps (SS), +9.2 ps (FF, an accumulator scan path), +3.2 ps at the output `dma_last` (FF); the same in shift mode | 036 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns; the shortest lossless repeat is 2,070 cycles at four and eight lanes | 036, 034 |
| clock insertion | at most 350 ps to every flop and macro pin | at most 298.7 ps (SS), 243.1 ps (TT), 215.4 ps (FF) | 036 |
| clock skew | at most 80 ps over flops and macro pins | 75.3 ps (SS), 72.6 ps (TT), 74.5 ps (FF) | 036 |
| macro clock lead | macros about 30 ps before the flop mean | 32.2 ps (SS), 28.0 ps (TT), 27.1 ps (FF) | 036 |
| hold buffers | under 10% of standard-cell area | 4.1% (4,452 buffers, output chains included) | 036 |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met in both modes | 036 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% at the floorplan (55.3% as placed); die area goal met | 036 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, `core_clk` at the north centre; the LEF is release 2.0's in every pin, shape and obstruction | 036 |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, no overflow at global route (19.4% of their capacity); routing check clean | 036 |
| SLVT share | at most 35% of cells | 0.51% of 65,329 cells | 036 |
| static IR drop | at most 3% a rail | 1.24% (8.7 mV), at 204.6 mW of which the macros' stated figures are 186.9 mW | 036 |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations in seven draws (174 of 294 windows); lvs passed | 036 |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected in shift | 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain, with no macro enable active in 21,690 macro-cycles of shift | 036 |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 90.0%; second draw (`--seed 2`) 86.7% and 95.0% | 036 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | 036 |
| shift power | (measured, no limit) | 11.62 mW at TT, 0.029 macro selects a cycle (capture cycles only) | 036 |

The clock rows come from the hand-off's clock report on sign-off's extraction, the hold-buffer and SLVT rows
from our target report, and the rest from sign-off's report. Figures that rest on the fakeram macros'
typical-only, abstract timing models are estimates, and so are power and IR drop, which take the macros'
stated 8 mW and 4 mW. signoff's drc checks 59 of the die's 294 windows of 10 um a draw. On release 2.1 its
default draw ran on the release build and seeds 3 to 8 on run 036's first build, whose DEF and netlist are the
release build's byte for byte; the whole die was never checked in one run.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command, which .ci/run calls: the design, bench, coverage and mutant checks of `signoff`, the model's self-checks, the four-state reset check, the bench and that check at four and eight lanes, and the flow through global placement with `signoff run --early` |
| `make signoff` | the flow from RTL to the routed, timing-fixed GDS, then `signoff run signoff/hae.toml` and our six own scripts: scan flush, four-state check, clock report, target report, floorplan check and spare check |
| `make handoff` | after `make signoff`: GDS, LEF, netlists, SPEF, SDC, early and late Liberty models and the clock report in build/handoff, with our three view checks |
| `make compare-views OLD_RELEASE=2.0 OLD_HANDOFF=...` | the views against an older release's: the LEF must be the same and every clock pin kept |
| `make bench-lanes`, `python3 tests/lanes/repeat_sweep.py --bench` | the bench at four and eight lanes; the shortest lossless trigger repeat at every alignment |

The full table of make targets is in the release history, section Make targets. The flow's thread count is
fixed at 8, since its results repeat exactly only at one count. Build results go to build/, which may be a link
to a cache folder. At main, make builds release 2.1; releases 1.0 to 2.0 build only from their own commits, and
the metal-only ECO trial's targets run at `964fde5` on release 2.0's layout (release history, each release's
section).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, KLayout with
its Python module (`PYTHON_EXE`, for the layout picture and the drc window count), Verilator, Icarus Verilog,
Python 3 with NumPy and patch (a sign-off fault's bad input is a patch in tests/faults/). CI runs with Icarus
Verilog 13 and Verilator 5.046. With the older Icarus Verilog 12 and Verilator 5.032 first on PATH, the
four-state check does not compile (it uses `break`) and signoff's coverage check stops with an error.

Documents in doc/, in reStructuredText: the interface specification, the plan with the floorplan, clocking,
power grid, spare cells and timing margins, the design review, the integration notes and the release history.
runs/ holds a record of every run, the table of runs and the record of sign-off's figures.

## Status

The RTL is frozen since `4e6d790` (plan, section RTL freeze); its changes since are release 1.1's and release
2.1's three mends at the ports.

Closed (in full in the release history, section Closed items):

- The documents, the reference model with sixteen cases, the RTL at full size and a self-checking bench.
- Constraints for both modes, and the flow to GDS with our own scripts, a timing ECO and a metal-only ECO stage.
- Our own sign-off steps and view checks, each a signoff fault seen to fail (faults 10 of 10, run 036).
- SIGNOFF PASS from an empty build folder in runs 016, 017, 019, 023, 026, 029 and 036 (release 2.1).
- CI (`make ci`, through .ci/run) from a clean clone with an empty HOME at `c07c875`: 5 passed, 0 failed, in
  11 minutes. Later commits change the record of sign-off's figures, documents and run records only.

Open, one line each, with the detail in the release history, section Open items, under the same number.
Nothing is pending in signoff/pending.

- O1: the router misses corner spacing at held shapes; a metal-only fix needs the check stage and can move neighbours.
- O2: the metal-only stage picks spares by distance alone, and its check before the route sees no detour.
- O3: the check stage stopped in its second round on run 027's change file, which now stops before the route.
- O4: there are no spare flops, so a fix that needs a register needs new base layers (as release 2.1 did).
- O5: release 2.1's views were compared with release 2.0's by the LEF alone; Liberty and clock listings were not.
- O6: setup +6.9 ps (`dma_ready`), output hold +3.2 ps (`dma_last`) and macro input hold are the thinnest margins.
- O7: the bench's read-modify-write rule for the accumulator banks is scoped out of the scan test.
- O8: the bench at four and eight lanes runs the RTL only (no gatesim, coverage or scan flush).
- O9: two control mutants of the default draw survive; both change no output once the resets have acted.
- O10: a Liberty pin is one lumped capacitance, and only OpenSTA has read the models.
- O11: the output hold chains rest on the neighbours' 350 ps insertion at every corner, which may be pessimistic.
- O12: the clock trunk's rule is double spacing and triple width on M6 and M7, not double width.
- O13: the scan-shift test runs inside `test=apb_reset`, and the scan flush compares 10,350 bits (run 036).
- O14: timing through the SRAM macros rests on the fakeram models' single typical view.
- O15: the SDC sets no clock-path transition limit of its own.
- O16: the Liberty models carry the block's derates, so the top must not derate the instance again.
- O17: the LEF abstract has no antenna data, since the kit states no antenna rules.
- O18: the Liberty check times the models and the block with the same timer.
- O19: seven drc draws covered 174 of 294 windows on release 2.1 (run 036); the whole die was never checked in one run.
- O20: the clock skew of 75.3 ps at SS rests on the timing ECO slowing two macro clock buffers.
- O21: no bench run checks that `STATUS.DONE` is never behind the interrupt, or an APB reset with the done toggle at 1.
