# HERAT-HAE

HERAT-HAE is the hop-averaging settling engine of one receive channel of a signal source analyzer's
measurement ASIC. It captures each triggered synthesizer hop from the downconverter's sample stream, aligns
it to a fraction of a sample by cross-correlating its leading edge against a running template, resamples and
derotates it, and adds it into a coherent complex average of 2,048 samples, which leaves on a 64-bit
valid/ready stream to the capture DMA. A host programs and starts each run over APB. The block is flat, in
ASAP7, with a 1.0 GHz core clock, two correlator lanes, about 61,000 cells and 18 SRAM macros.

![Placed layout: two macro rows of nine, logic band and pin channels](runs/placement.png)

The design is **not signed off**. The figures below come from commit `COMMIT` unless a row says otherwise.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.0 GHz | setup WNS +79.9 ps at SS after placement (ideal clock, 300 ps) | run 005 |
| hold at SS and FF | 0 ps | -5.1 ps (SS), -15.3 ps (FF) before the clock tree | run 005 |
| throughput | hops of 2,048 samples every 2,500 cycles, no gap | hop interval 2,500 cycles, 0 overruns | bench `test=workload` |
| clock insertion, skew | at most 350 ps, at most 80 ps | not built yet | |
| hold buffers | under 10% of standard-cell area | not built yet | |
| port budgets | samples 400 ps, trigger and tag 500 ps, readout 450 ps, APB 4.0 ns | in the SDC; timed after placement | run 005 |
| outline | about 1.6:1, 53% starting utilization | 204.444 x 128.520 um core, 1.591:1, 52.8% | run 005 |
| pin edges | samples west, readout east, clock, APB and trigger north | as required (floorplan check) | run 005 |
| layers | signals M1 to M7, M8 and M9 power only | routing limited to M2 to M7 in the flow; not routed yet | |
| SLVT share | at most 35% of cells | 0.0% after placement | run 005 |
| static IR drop | at most 3% a rail | 1.09% (VDD), 1.07% (VSS) at floorplan, flow's analysis, estimate | run 004 |
| scan | full scan, chains of at most 400 | 30 core and 2 APB chains, longest 179; flush passes on the placed netlist | run 005 |

Figures that rest on the fakeram macros' typical-only, abstract timing models are estimates.

## Status

Closed:

- Specification (doc/interface.rst), plan with the datapath arithmetic (doc/plan.rst) and the review table
  (doc/design_review.rst).
- Bit-exact reference model (model/) and twelve cases written from it (tests/cases/).
- RTL of every unit at full size, ``LANES`` = 2 (rtl/).
- Self-checking bench with twelve runs (tb/), passing; four-state reset check in Icarus.
- Constraints for the functional and shift modes; flow through detailed placement on the designed floorplan.

Open:

- Clock tree, routing, GDS and the first whole sign-off run.
- Coverage in CI and RTL freeze.
- The flow alone gives ``scan_en`` ten core periods (a multicycle from the port) so that its net gets
  buffered during repair. Sign-off's functional mode holds ``scan_en`` at 0 and its shift mode times it at
  10 ns, so the multicycle is in no sign-off view, but it has no proof of its own.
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
