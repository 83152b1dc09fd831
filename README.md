# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 65,000 placed cells and 18 SRAM macros.

![Routed layout of run 029, release 2.0, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

The current release is 2.0, commit `314844b`: a full-mask revision with release 1.2's function, outline, pins and
LEF, built from RTL to GDS in one flow with spare cells for metal-only fixes. Built from an empty build folder at
that commit in run 029, `make signoff` gave **SIGNOFF PASS** with the lock compared and our six own scripts
passing, `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks and nothing open, and `make
handoff` passed its three view checks. The figures below come from run 029 at `314844b`, which are run 026's to
the last digit, and the drc row also from run 032. Earlier releases, the views compared and the metal-only ECO
trial are in the release history in doc/.

## Targets

| target | required | release 2.0 | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +11.0 ps (input `dma_ready` to the readout registers); shift mode +267.8 ps | 026, 029 |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +29.5 ps (SS), +8.3 ps (FF, a correlator-to-alignment register path), +9.1 ps at an APB input (`apb_pwdata[24]`); the same in shift mode | 026, 029 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | 026, 029 |
| clock insertion | at most 350 ps to every flop and macro pin | at most 280.5 ps (SS), 225.6 ps (TT), 198.3 ps (FF) | 026, 029 |
| clock skew | at most 80 ps over flops and macro pins | 61.7 ps (SS), 58.1 ps (TT), 57.9 ps (FF) | 026, 029 |
| macro clock lead | macros about 30 ps before the flop mean | 32.9 ps (SS), 29.4 ps (TT), 28.7 ps (FF) | 026, 029 |
| hold buffers | under 10% of standard-cell area | 4.0% (4,355 buffers, output chains included) | 026, 029 |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met in both modes | 026, 029 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% at the floorplan (55.0% as placed); die area goal met | 026, 029 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, core_clk at the north centre; the LEF is release 1.2's in every pin, shape and obstruction | 026, 029 |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, no overflow at global route (19.3% of their capacity); routing check clean | 026, 029 |
| SLVT share | at most 35% of cells | 0.50% of 65,009 cells | 026, 029 |
| static IR drop | at most 3% a rail | 1.24% (8.7 mV), at 204.3 mW of which the macros' stated figures are 186.9 mW | 026, 029 |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations in fifteen draws (191 of 294 windows); lvs passed | 029, 032 |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage; no macro selected in shift | 30 core and 2 APB chains, longest 177; the flush with capture cycles passes every chain, with no macro enable active in 21,690 macro-cycles of shift | 026, 029 |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0%; second draw (`--seed 2`) 83.3% (25 of 30, under the bar) and 95.0% | 026, 029 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | 026, 029 |
| shift power | (measured, no limit) | 11.60 mW at TT, 0.032 macro selects a cycle (capture cycles only) | 026, 029 |

The clock rows come from the hand-off's clock report on sign-off's extraction, the hold-buffer and SLVT rows
from our target report, and the rest from sign-off's report; run 026 gave the same figures. Figures that rest
on the fakeram macros' typical-only, abstract timing models are estimates, and so are power and IR drop, which
take the macros' stated 8 mW and 4 mW. signoff's drc checks 59 of the die's 294 windows of 10 um a draw; seven
draws ran in run 026 and again in run 029 and eight more in run 032, and the whole die was never checked in
one run.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command, which .ci/run calls: the design, bench, coverage and mutant checks of `signoff`, the model's self-checks, the four-state reset check, the bench and that check at four and eight lanes, and the flow through global placement with `signoff run --early` |
| `make signoff` | the flow from RTL to the routed, timing-fixed GDS, then `signoff run signoff/hae.toml` and our six own scripts: scan flush, four-state check, clock report, target report, floorplan check and spare check |
| `make handoff` | after `make signoff`: GDS, LEF, netlists, SPEF, SDC, early and late Liberty models and the clock report in build/handoff, with our three view checks |
| `make compare-views OLD_RELEASE=1.2 OLD_HANDOFF=...` | the views against an older release's: the LEF must be the same and every clock pin kept |
| `make trial-sources`, `make trial-synth`, `make trial-layout`, then `signoff run signoff/trial.toml` | the metal-only ECO stage on a trial change: its patched sources, their synthesis for equiv, the stage on the routed database, and its sign-off |

The full table of make targets is in the release history, section Make targets. The flow's thread count is
fixed at 8, since its results repeat exactly only at one count. Build results go to build/, which may be a link
to a cache folder. At main, make builds release 2.0; releases 1.0, 1.1 and 1.2 build only from their own
commits (release history, each release's section).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, KLayout with
its Python module (`PYTHON_EXE`, for the layout picture and the drc window count), Verilator, Icarus Verilog,
Python 3 and patch (the metal-only ECO trial's RTL change is a patch in eco/). CI runs with Icarus Verilog 13
and Verilator 5.046. With the older Icarus Verilog 12 and Verilator 5.032 first on PATH, the four-state check
does not compile (it uses `break`) and signoff's coverage check stops with an error.

Documents in doc/, in reStructuredText: the interface specification, the plan with the floorplan, clocking,
power grid, spare cells and timing margins, the design review, the integration notes and the release history.
runs/ holds a record of every run, the table of runs and the record of sign-off's figures.

## Status

The RTL is frozen since `4e6d790` (plan, section RTL freeze), with release 1.1's change as its only change since.

Closed (in full in the release history, section Closed items):

- The documents, the reference model with sixteen cases, the RTL at full size and a self-checking bench.
- Constraints for both modes, and the flow to GDS with our own scripts and a metal-only ECO stage (trial, run 028).
- Our own sign-off steps and view checks, each a signoff fault seen to fail (faults 10 of 10, runs 026 and 029).
- SIGNOFF PASS from an empty build folder in runs 016, 017, 019, 023, 026 and 029 (release 2.0 at its commit).
- CI (`make ci`, through .ci/run) from a clean clone with an empty HOME at `78e7b2a`: 5 passed, 0 failed, in
  14 minutes. Later commits change documents and run records only.

Open, one line each, with the detail in the release history, section Open items, under the same number.
Nothing is pending in signoff/pending.

- O1: the router misses corner spacing at held shapes; a metal-only fix needs the check stage and can move neighbours.
- O2: the metal-only stage picks spares by distance alone, and its check before the route sees no detour.
- O3: the check stage stopped in its second round on run 027's change file, which now stops before the route.
- O4: there are no spare flops, so a fix that needs a register needs new base layers.
- O5: `make compare-views` against release 1.2 fails its kept-clock-pin rule on three renamed register pins.
- O6: setup +11.0 ps (`dma_ready`) and hold +8.3 ps are the thinnest margins (run 029).
- O7: the bench's read-modify-write rule for the accumulator banks is scoped out of the scan test.
- O8: the bench at four and eight lanes runs the RTL only (no gatesim, coverage or scan flush).
- O9: signoff's second mutant draw (`--seed 2`) catches 25 of 30 at two lanes, under the 85% bar (run 029).
- O10: a Liberty pin is one lumped capacitance, and only OpenSTA has read the models.
- O11: the output hold chains rest on the neighbours' 350 ps insertion at every corner, which may be pessimistic.
- O12: the clock trunk's rule is double spacing and triple width on M6 and M7, not double width.
- O13: the scan-shift test runs inside `test=apb_reset`, and the scan flush compares 10,370 bits (run 029).
- O14: timing through the SRAM macros rests on the fakeram models' single typical view.
- O15: the SDC sets no clock-path transition limit of its own.
- O16: the Liberty models carry the block's derates, so the top must not derate the instance again.
- O17: the LEF abstract has no antenna data, since the kit states no antenna rules.
- O18: the Liberty check times the models and the block with the same timer.
- O19: fifteen drc draws covered 191 of 294 windows (run 032), and the whole die was never checked in one run.
