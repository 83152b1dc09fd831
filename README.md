# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 61,000 cells and 18 SRAM macros.

![Placed layout: two macro rows of nine, logic band and pin channels](runs/placement.png)

The design is **not signed off**. The figures below come from runs of commit `9ec431f` (the two-lane design at global route after the clock tree, rebuilt with the trunk rule of run 006; run 007 records the run before it; the tree step also had the buffer naming of commit `dd88123`) unless a row names another run.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | setup WNS +2.3 ps at SS after the tree, at global route | 9ec431f |
| hold at SS and FF | no violation, 8 ps uncertainty | +10.4 ps (SS), +7.1 ps (FF) at global route | 9ec431f |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | bench `test=workload` |
| clock insertion | at most 350 ps to every flop and macro pin | two lanes: flop mean 292.6 ps, macro mean 262.6 ps at SS, estimate after the tree; routed four-lane trial: at most 295.9 ps (SS) | run 007, run 008 |
| clock skew | at most 80 ps | routed four-lane trial: 68.7 ps (SS), 58.6 ps (TT), 60.7 ps (FF); two-lane design open | run 008 |
| hold buffers | under 10% of standard-cell area | 3.0% (3,273 buffers, output chains included) at global route; routed design open | 9ec431f |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC, with the neighbours' 350 ps margin; met at global route | run 007 |
| outline | about 1.6:1, 53% starting utilization | core 204.444 x 128.520 um, 1.591:1, 52.8% | run 005 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required (floorplan check) | run 005 |
| layers | signals M1 to M7, M8 and M9 power only | flow routes signals on M2 to M7; no overflow at global route (19.8% used) | 9ec431f |
| SLVT share | at most 35% of cells | 0.5% (313 of 64,849 cells) at global route | 9ec431f |
| static IR drop | at most 3% a rail | 1.09% (VDD), 1.07% (VSS) at floorplan, flow's own analysis, an estimate | run 004 |
| scan | full scan, chains of at most 400 flops | 30 core and 2 APB chains, longest 179; flush passes through every chain | run 005 |
| bench | every run passes; mutants 85% and 70% | 12 of 12 runs; mutants 28 of 30 and 19 of 20 | CI |
| coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | CI draft run, not in CI yet |

Figures that rest on the fakeram macros' typical-only, abstract timing models are estimates.

## Status

Closed:

- Specification (doc/interface.rst), plan with the datapath arithmetic, schedule, floorplan and clocking
  (doc/plan.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/), calibrated cycle for cycle against the RTL, and fourteen cases written
  from it (tests/cases/).
- RTL of every unit at full size, with ``LANES`` = 2 chosen from the first cell counts (rtl/).
- Self-checking bench with twelve runs (tb/), all passing, mutants in CI; four-state reset check in Icarus.
- Constraints for the functional and shift modes; flow through placement, clock tree and global route on the
  designed floorplan, with our own macro, pin, tap, grid, scan and clock-tree scripts.

Open:

- Detailed routing, GDS and the first whole sign-off run (`make signoff`); every item that it judges is open
  until then, and the design is not signed off. The first detailed route stopped at 48 markers on the clock
  trunk's M5 (run 007); the tree script was changed for it, and the route of the rebuilt tree had not
  finished when these figures were taken.
- Clock skew, insertion and hold-buffer share on the routed two-lane design. The same scripts met every
  clock target on a routed trial of the four-lane placement (run 008), which is not the built design.
- Coverage is not in CI yet, and the RTL is not frozen.
- A second draw of mutants (`--seed 2`) catches 24 of 30, under the 85% bar. The survivors left change no
  output at two lanes (coefficient reloads that two lanes never make, a sample path that no hop reaches
  outside a capture), so no test can catch them.
- The flow alone gives `scan_en` ten core periods (a multicycle from the port) so that its net gets buffered
  during repair. Sign-off's functional mode holds `scan_en` at 0 and its shift mode times it at 10 ns, so the
  multicycle is in no sign-off view, but it has no proof of its own.
- We take the neighbours' 350 ps insertion at every corner, so at FF every core output is padded by about
  180 ps of hold buffers. If the neighbours' trees scale with the corner, that padding is pessimistic.
- The locked planned size (96,000 cells) is twice the requirements' 48,000; listed in signoff/pending.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, Verilator,
Icarus Verilog and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model's self-checks, the four-state reset check, and the flow through global placement with our floorplan and constraint checks and `signoff run --early` |
| `make sim` | builds the bench in Verilator and runs every run |
| `make xprop` | four-state reset check in Icarus |
| `make cases` | writes the bench's cases from the reference model |
| `make place` | synthesis, floorplan, placement (build/flow) |
| `make check-floorplan`, `make check-constraints`, `make report-timing` | our own checks and reports of a placed database |
| `sh scripts/scan_flush.sh ODB CHAINS` | flushes a pattern through every scan chain of a netlist |

Build results go to build/, which may be a link to a cache folder.
