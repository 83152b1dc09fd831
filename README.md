# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 65,000 placed cells and 18 SRAM macros.

![Routed layout of run 014, M2 to M7: two macro rows of nine, logic band and pin channels](runs/routed.png)

`make signoff` from a clean checkout ended in **SIGNOFF PASS** (run 014: the flow of commit `a682322`, whose
settings commit `b78db74` keeps, and the timing ECO of commit `0a7ebc5`), and our own five sign-off scripts
passed in it. Its lock check had no locked folder beside that checkout to compare, and passed in the working
checkout at the same commit. The figures below come from run 014 unless a row names another source; open
items and weaknesses are listed under Status.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup +10.8 ps (output `dma_data[16]`), +24.1 ps register paths; shift mode +208.1 ps | signoff, run 014 |
| hold at SS and FF | no violation, 8 ps uncertainty, both modes | +27.3 ps (SS), +6.4 ps (FF, at `scan_out[31]`); shift mode +3.3 ps (FF) | signoff, run 014 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | signoff goals, run 014 |
| clock insertion | at most 350 ps to every flop and macro pin | at most 285.3 ps (SS), 229.9 ps (TT), 202.2 ps (FF) | clock report, run 014 |
| clock skew | at most 80 ps over flops and macro pins | 66.7 ps (SS), 62.8 ps (TT), 62.2 ps (FF) | clock report, run 014 |
| macro clock lead | macros about 30 ps before the flop mean | 30.4 ps (SS), 27.2 ps (TT), 26.7 ps (FF) | clock report, run 014 |
| hold buffers | under 10% of standard-cell area | 4.1% (4,518 buffers, output chains included) | target report, run 014 |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC with the neighbours' 350 ps; met | signoff, run 014 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% (55.7% as placed) | floorplan check, run 014 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required, core_clk at the north centre | floorplan check, run 014 |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, no overflow at global route (19.9% of their capacity, run 013); routing check clean | signoff routing, run 014 |
| SLVT share | at most 35% of cells | 0.49% of 66,149 cells | target report, run 014 |
| static IR drop | at most 3% a rail | 1.21% (8.5 mV), at 204.9 mW of which the macros' stated figures are 186.9 mW | signoff ir, run 014 |
| DRC and LVS | the kit's deck clean beyond a stock block's rules | drc 0 violations (sampled windows, see Status), lvs passed | signoff, runs 013 and 014 |
| scan | full scan, chains of at most 400 flops, none ending on a synchronizer's first stage | 30 core and 2 APB chains, longest 177; flush through every chain of the routed netlist passes | scan flush, run 014 |
| bench | every run passes on RTL and netlists; mutants 85% and 70% | 16 of 16 runs, gatesim 24 of 24; mutants 93.3% and 95.0% | signoff, run 014 and CI |
| coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff, run 014 and CI |

Figures that rest on the fakeram macros' typical-only, abstract timing models are estimates, and so are power
and IR drop, which take the macros' stated 8 mW and 4 mW.

## Status

The RTL is frozen since commit `4e6d790` (doc/plan.rst, section RTL freeze): die 208.764 x 132.840 um, core
204.444 x 128.520 um (26,275.1 um2), 18 macros on 11,938.1 um2, and a scan netlist of 7,568.6 um2, which gives
52.8% of the core less the macros and an aspect of 1.591:1. The outline was derived in commit `4e6d790` from
the scan netlist's area, and the floorplan check of run 013 measured it again. The first full pass (run 010, a
clean checkout of commit `33c111d`) built that RTL to GDS and ran `make signoff` to its verdict. After freeze
an RTL change needs a reason from a report, a review or a failing test.

Closed:

- Specification (doc/interface.rst), plan with the datapath arithmetic, schedule, floorplan and clocking
  (doc/plan.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and fourteen cases written
  from it (tests/cases/).
- RTL of every unit at full size, with `LANES` = 2 chosen from the first cell counts (rtl/), frozen.
- Self-checking bench with twelve runs (tb/); bench, coverage and mutants in CI; four-state reset check.
- Constraints for the functional and shift modes, with a written reason for every exception.
- Flow from a clean checkout to GDS with our own macro, pin, tap, grid, scan, clock-tree and repair scripts
  (about 52 minutes at 8 threads), and `make signoff` with our own scan flush, four-state check, clock report,
  target report and floorplan check, each of which signoff's faults check sees fail on a deliberate bug.
- A timing ECO stage on the routed database (`make eco`), and SIGNOFF PASS from a clean checkout (run 014).

Open:

- The output timing window is narrow. Each data output carries a chain of hold buffers, because the SDC
  takes the neighbours' 350 ps insertion at every corner while our tree ends near 180 ps at FF, and the chain
  costs setup at SS: run 013 missed by 4.1 ps at `dma_data[63]`. The timing ECO stage met it by swapping ten
  chain buffers to SLVT (run 014); output setup is +10.8 ps and output hold +6.4 ps in signoff's view.
- If the neighbours' trees scale with the corner, the 180 ps of output padding at FF is pessimistic; the
  integration notes state the assumption.
- signoff's drc checks a sample of the die's 10 um windows (62 of 308 a draw). Two draws passed on run 013's
  layout and one on run 014's; the whole die has not been checked in one run. The first draw of run 010
  missed an M6 width marker on the clock trunk that run 011's draw found, since fixed.
- The router's own check reported no violation where signoff's routing check found one Corner Spacing marker
  on M3 (run 010); runs 011 and 013 had none. A routing ECO tried on that marker stopped on DRT-1231 and
  was not kept.
- The clock trunk's rule is double spacing with three times the minimum width on M6 and M7 and the minimum
  width on M5, not double width: the kit's deck forbids widths of even multiples of the minimum on M4 to M7,
  and the router's Rect Only rule forbids a wide M5 wire that bends.
- Shift-mode hold at FF has 3.3 ps (runs 013 and 014); the flow repairs hold in the functional view only,
  with the scan enable left free.
- A second draw of mutants (`--seed 2`) catches 24 of 30, under the 85% bar. The survivors left change no
  output at two lanes (coefficient reloads that two lanes never make, a sample path that no hop reaches
  outside a capture), so no test can catch them.
- The flow alone gives `scan_en` ten core periods (a multicycle from the port) so that its net gets buffered
  during repair. Sign-off's functional mode holds `scan_en` at 0 and its shift mode at 1, so the multicycle
  is in no sign-off view, but it has no proof of its own.
- Timing through the SRAM macros rests on the fakeram models' single typical view, derated by 10%.
- The locked planned size (96,000 cells) is twice the requirements' 48,000; listed in signoff/pending. The
  synthesized netlist has 62,067 cells (59,509 logic cells), within 1.5 times either figure.
- The SDC sets no clock-path transition limit, so no clock slew is measured.
- signoff's lock check needs the locked folder beside the checkout; in a checkout without it the check has
  nothing to compare (runs 010 to 014 ran so).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, KLayout with
its Python module (`PYTHON_EXE`, for the layout picture), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the four-state reset check, and the flow through global placement with our floorplan and constraint checks and `signoff run --early` |
| `make final` | synthesis, floorplan, placement, clock tree, routing, fill and GDS (build/flow) |
| `make eco` | the timing ECO on the routed database: SLVT buffers in the hold chains of outputs short of setup |
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/hae.toml` and our own scripts: scan flush, four-state check, clock report, target report, floorplan check |
| `make sim` | builds the bench in Verilator and runs every run |
| `make xprop` | four-state reset check in Icarus |
| `make cases` | writes the bench's cases from the reference model |
| `make clock-report`, `make report-targets`, `make check-floorplan` | our own reports of the routed database |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF, SDC and clock report in build/handoff |
| `make gds-image` | the layout picture above, from the GDS |

The flow's thread count is fixed at 8, since its results repeat exactly only at one count. Build results go
to build/, which may be a link to a cache folder.
