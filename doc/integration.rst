HERAT-HAE integration notes
===========================

HERAT-HAE averages the synthesizer hops of one receive channel. It takes the downconverter's sample stream on
its west edge, hands the averaged record to the capture DMA on its east edge, and takes its clock, APB and hop
trigger on its north edge, where the spine root that also clocks both neighbours stands. The chip carries two
instances, one for each receive channel. Each is a flat hard block in ASAP7 whose outline and pin edges are
frozen. What the ports do is in the interface specification, and the floorplan and clock tree are derived in
the plan.

The figures below come from run 017 (commit ``f6185a2``), release 1.0's closing and release run, except where
a table names run 014 (commit ``0a7ebc5``), whose pin places and scan chains we read before it, run 019
(commit ``7568aac``), release 1.1's, run 022, release 1.2's, run 026 (commit ``63b2f97``), release 2.0's,
whose views run 029 built again at release 2.0's commit ``314844b`` to the same arcs and clock arrivals, or run
036 (commit ``06204ae``), release 2.1's.
Releases 1.1 and 1.2 keep release 1.0's outline, pins, placement and clock tree, and release 1.2 also the
wiring of every net outside its ECO. Release 2.0 keeps the outline, pins and LEF, and its placement, tree and
wiring are new (section Hand-off views), and so are release 2.1's, so a figure of run 017 describes release
1.0's layout; the later releases' clock figures are in their clock reports. Each table and paragraph of figures names its run and the report it was read from.
Budgets and rules taken from the constraints or the specification carry no run. The release history gives each
release's commit, how it is built and what it changes for the top.

Outline and pins
----------------

The outline is the block's die, 208.764 by 132.840 um, around a core of 204.444 by 128.520 um. In run 014's
routed database the ring of 2.16 um between the core and the outline holds only the pins and the wires that
reach them. Every pin lies on the outline, on M4 on the west and east edges and on M5 on the north and south
edges, 0.024 um wide and 0.24 um deep.

.. list-table:: Pin places in the R0 orientation, from the block's lower left corner (routed database, run 014)
   :header-rows: 1
   :widths: 10 40 8 24 18

   * - edge
     - ports, in order
     - layer
     - span (um)
     - pitch (um)
   * - west
     - ``ddc_valid``, ``ddc_data[0]`` to ``ddc_data[31]``
     - M4
     - y 46.14 to 86.70
     - about 1.27
   * - east
     - ``dma_valid``, ``dma_ready``, ``dma_last``, ``dma_data[0]`` to ``dma_data[63]``
     - M4
     - y 46.14 to 86.70
     - about 0.61
   * - north
     - ``hop_trigger``, ``hop_tag[0]`` to ``hop_tag[15]``, ``core_rst_n``
     - M5
     - x 87.08 to 103.40
     - 0.96
   * - north
     - ``core_clk``
     - M5
     - x 104.364
     -
   * - north
     - ``apb_clk``, ``apb_rst_n``, the APB controls and ``apb_irq``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``
     - M5
     - x 105.32 to 185.00
     - 0.96
   * - south
     - ``test_mode``, ``scan_en``
     - M5
     - x 103.40, 105.32
     -
   * - south
     - ``scan_in[i]`` beside ``scan_out[i]``, chain 0 at the west and chain 31 at the east
     - M5
     - x 2.80 to 205.98
     - 0.96 within a pair

The samples and the readout enter the logic band between the two macro rows, which is why the west and east
pins keep to its height.

Placement of the two instances
------------------------------

We ask for both instances in R0. It is the only orientation that keeps the samples on the west, the readout
on the east and the clock, APB and trigger on the north. MY also keeps the north edge on top, but it mirrors
the block about its vertical axis. MX and R180 turn the north edge to the south and are not usable.

.. list-table:: Pin edges by orientation
   :header-rows: 1
   :widths: 10 36 12 12 30

   * - orientation
     - north edge
     - west edge
     - east edge
     - south edge
   * - R0
     - hop sequencer and ``core_rst_n`` west of ``core_clk``, APB east of it
     - samples
     - readout
     - test ports, chain 0 at the west
   * - MY
     - the same ports in reverse order, APB west of ``core_clk``
     - readout
     - samples
     - test ports, chain 0 at the east

MY therefore suits only a channel whose downconverter lies east of the block and whose DMA lies west of it.
The timing views do not depend on the orientation. ``core_clk`` stays at the north centre in either one
(104.364 um from the west edge in R0, 104.400 um in MY).

The pins land on the kit's M4 and M5 routing tracks (offset 0.012 um, pitch 0.048 um) when an R0 instance's
origin is a multiple of 0.048 um in x and in y. An MY instance needs an x origin 0.012 um above such a multiple,
because the outline's width is not a whole number of pitches. The supply straps set a coarser grid (see Power).
With both instances in R0 and their x origins a multiple of 10.8 um apart, one top grid at a 10.8 um pitch
lands on the straps of both.

Spacing and keep-outs:

* The block needs no halo. Its cells stand at least 2.16 um inside the outline, and the LEF abstract
  obstructs M1 to M9 over the whole outline, so the top's router keeps its own spacing to the block.
* The top keeps a routing channel free of placement and routing blockages in front of each pin span in the
  table above. The channel widths follow from the pin counts and pitches there and are the top's to size. No
  run of ours measured them.
* The two instances must not abut edge to edge. Stacked north over south, the north pins of the lower
  instance would face the test pins of the upper one with no room for either.

Over the block the top routes no signal on any layer up to M9. Inside, our signals use M2 to M7 and our clock
nets M5 to M7. Run 014's sign-off routing check found no net above M7 and no wire on M8 or M9. M8 and M9 carry
only our supply straps.

* M8 holds horizontal straps (12 of VDD and 12 of VSS, 1.6 um wide at a 10.8 um pitch). They are not pins, and
  the top puts nothing on M8 over the outline.
* M9 holds the vertical straps that are the block's supply pins. The top's grid connects to every one of them
  and puts no other shape on M9 over the outline.
* The block draws nothing above M9.

Clocks
------

``core_clk`` enters at the north centre. A buffered trunk on M5 to M7 runs down to the centre of the logic band
and splits in an H to four quadrants. The 18 macro clock pins hang on branches of their own, balanced to arrive
about 30 ps ahead of the mean of the flops, which eases the macros' 50 ps input hold and leaves read data its
time. Insertion counts from the pin, driven by BUFx4_ASAP7_75t_L as the SDC assumes, to every flop and macro
clock pin, taken midway between early and late arrival.

.. list-table:: Clock tree in run 017 (our clock report with the flow's extraction, mean arrivals from sign-off)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - figure (ps)
     - SS
     - TT
     - FF
     - target
   * - ``core_clk`` insertion, maximum
     - 286.4
     - 231.1
     - 203.5
     - at most 350
   * - ``core_clk`` insertion, minimum
     - 219.0
     - 167.4
     - 140.2
     -
   * - ``core_clk`` skew over flops and macro clock pins
     - 67.4
     - 63.8
     - 63.4
     - at most 80
   * - macro clock pins' mean ahead of the flops' mean
     - 31.1
     - 27.9
     - 27.6
     - about 30
   * - ``core_clk`` mean register arrival, sign-off
     - 264.3
     - 207.4
     - 178.5
     -
   * - ``apb_clk`` insertion, maximum
     - 136.9
     - 113.1
     - 101.5
     - at most 350
   * - ``apb_clk`` skew
     - 30.8
     - 31.0
     - 31.8
     - at most 80

Sign-off's own skew figure, which counts registers alone and leaves the macro pins out, was 41.1 ps at worst
over both clocks, both modes and all corners in run 017.

``apb_clk`` runs at 100 MHz with no phase relation to ``core_clk``. The block synchronizes every crossing
itself and bounds each one in its SDC, so the top only declares the two clocks asynchronous. In scan shift both
clocks run at 10 ns.

Neighbours' trees
^^^^^^^^^^^^^^^^^

The port budgets count from the mean arrival of our registers (the SDC takes the register nearest the mean as
its reference). The constraints assume that the downconverter's and the DMA's trees end at the 350 ps cap at
every corner. Each core input's maximum delay therefore gets 350 ps less our mean arrival on top of its budget,
and each core output's minimum delay loses the same amount. Sign-off times one corner a session, so each corner
takes its own mean.

.. list-table:: Neighbour margin in run 017 (sign-off's mean arrivals)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - our mean register arrival (ps)
     - added to input maximum, taken from output minimum (ps)
   * - SS
     - 264.3
     - 85.7
   * - TT
     - 207.4
     - 142.6
   * - FF
     - 178.5
     - 171.5

In run 017 every core output must hold 171.5 ps longer at FF than our own clock needs, and the flow gives
each output a short chain of hold buffers for it. The chains cost setup at SS, which is why output setup is the
block's tightest setup figure (see Port budgets).

If the neighbours' insertion scales with the corner, reaching 350 ps only at SS:

* The added input margin and the output hold padding are larger than needed at TT and FF. Both are
  pessimistic and safe. A later run of ours could take corner-scaled insertion into the SDC and shed part of
  the output chains.
* Input hold and output setup rest on the neighbours' insertion being no shorter than our mean arrival at
  that corner (264.3, 207.4 and 178.5 ps in run 017). Inputs are allowed to change from our mean arrival, and
  outputs are checked against a capture edge at our mean arrival. Where a neighbour's tree ends earlier than
  that, the difference comes off input hold and output setup, and the top must time the interface with the
  timing views and the neighbours' real trees.

Port budgets
------------

Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF in both SDCs. An input's budget is the
time after the neighbours' clock edge at which its new value may still arrive, and its value may not change
before our mean register arrival. An output's budget is the time that the receiver needs ahead of its next
edge. A core output holds its value until the neighbours' edge at 350 ps.

.. list-table:: Functional mode (``core_clk`` 1.0 ns, ``apb_clk`` 10 ns, ``test_mode`` and ``scan_en`` at 0)
   :header-rows: 1
   :widths: 42 12 22 24

   * - ports
     - clock
     - budget
     - hold
   * - ``ddc_valid``, ``ddc_data``
     - core
     - 400 ps in
     - from our mean arrival
   * - ``hop_trigger``, ``hop_tag``
     - core
     - 500 ps in
     - from our mean arrival
   * - ``dma_ready``
     - core
     - 450 ps in
     - from our mean arrival
   * - ``dma_valid``, ``dma_data``, ``dma_last``
     - core
     - 450 ps out
     - to the neighbours' edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - APB
     - 4.0 ns in
     - from our mean arrival
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - APB
     - 4.0 ns out
     - to our mean arrival
   * - ``core_rst_n``
     - none
     - 500 ps in, bounded to 1.5 ns
     - none
   * - ``apb_rst_n``
     - none
     - 4.0 ns in, bounded to 5.0 ns
     - none
   * - ``test_mode``, ``scan_en``, ``scan_in`` of core chains
     - core
     - 500 ps in
     - from our mean arrival
   * - ``scan_out`` of core chains
     - core
     - 450 ps out
     - to the neighbours' edge
   * - ``scan_in[13]``, ``scan_in[20]``
     - APB
     - 500 ps in
     - from our mean arrival
   * - ``scan_out[13]``, ``scan_out[20]``
     - APB
     - 450 ps out
     - to our mean arrival

The reset pins are asynchronous. Each is bounded from its clock edge, outside delay included, to its reset
synchronizer (the core reset's bound also takes the neighbour margin), and neither has a hold check.

In scan shift (both clocks at 10 ns, ``test_mode`` at 1) every port has 4.0 ns on either side against the
clock of the registers behind it, and core ports keep the neighbour margin. ``scan_en`` is an ordinary core
input there, so the mode times the scan-enable tree to every SE pin and the capture cycle between shifts. The test bypass takes
each reset pin straight to its registers, so the reset pins are timed there as ordinary inputs with the same
4.0 ns.

.. list-table:: Worst slack at the ports in run 017 (sign-off, 5% OCV, sign-off's extraction)
   :header-rows: 1
   :widths: 26 20 14 40

   * - check
     - mode, corner
     - slack
     - path
   * - input to register, setup
     - func, SS
     - +29.5 ps
     - ``dma_ready`` to ``u_readout.count[2]``
   * - output setup
     - func, SS
     - +28.3 ps
     - ``u_correlator.g_lane[0].u_lane.product_ii[1]`` to ``scan_out[19]``
   * - output hold
     - func, FF
     - +12.8 ps
     - ``u_readout.dma_valid`` to ``dma_valid``
   * - input to register, hold
     - func and shift, FF
     - +7.8 ps
     - ``scan_in[13]`` to ``u_regs.shadow_align[9]/SI``
   * - output setup
     - shift, SS
     - +1423.7 ps
     - ``core_rst_n`` to ``dma_valid``

The Liberty views are measured under these SDCs with the input driving cell taken off, each port seeing the
transition of a table point instead, because the views would otherwise count the driver into every arc. The
top's own drivers and loads then take their places in the views' tables (section Using the Liberty models).
Each view carries our clock tree inside its arcs, with a source latency of 0, and is measured in a session
with one corner loaded. The functional views assume the functional mode above and the shift views the shift
mode.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a reset synchronizer in its own domain,
takes effect two rising edges of its clock after the pin falls and ends two rising edges after the pin rises.
The flops reset synchronously, so each reset needs its own clock running. The core reset's length also counts
``apb_clk`` periods, so both clocks must run through it. Either reset may be asserted alone.
The rows below restate the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - reset
     - minimum length
     - alone
     - first access after it ends
   * - ``core_rst_n``
     - 50 ns, and at least 5 ``apb_clk`` and 8 ``core_clk`` periods
     - The run or readout stops (``dma_valid`` falls with no ``dma_last``), both segments are freed, and
       counters, template state and latched configuration clear. APB accesses to ``CTRL`` and ``SNAP_*`` end
       with ``apb_pslverr`` once the APB side sees the reset. A command in progress ends with
       ``apb_pslverr`` if the core had not taken it, and otherwise may end either way, the core being idle
       after the reset in both cases. A SNAPSHOT that completed without an error holds the copy of the cycle
       in which the core took it. The APB registers keep their values, and a done entry just before the
       reset still sets ``IRQ_STATUS.DONE``.
     - Samples, triggers and ``dma_ready`` are seen from the third ``core_clk`` rising edge after the pin
       rises. The core is then idle, so a trigger is ignored and counted until a START. ``CTRL`` and
       ``SNAP_*`` accesses end with ``apb_pslverr`` until ``STATUS.CORE_READY`` reads 1.
   * - ``apb_rst_n``
     - 40 ns, and at least 4 ``apb_clk`` periods
     - The APB registers return to their reset values and ``apb_irq`` falls. ``apb_pready`` is 0 until the
       reset ends, so no transfer is accepted. A command in progress is either taken by the core or dropped.
       A run in progress goes on, and so does its readout. A done entry from the pin's fall until the reset
       ends sets no ``IRQ_STATUS.DONE``; for one in the first three ``core_clk`` cycles after it ends the
       outcome is free.
     - The APB inputs are seen from the third ``apb_clk`` rising edge after the pin rises. ``SNAP_*`` read 0
       until the first SNAPSHOT.
   * - both
     - each its own minimum
     - The block returns to its state after power-up.
     - as for each reset alone

From the edge on which a reset takes effect until it ends, ``dma_valid`` and ``dma_last`` (core reset) or
``apb_pready`` and ``apb_irq`` (APB reset) are 0.

Scan
----

Every flop is a scan flop on one of 32 chains, and each chain lies in one clock domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and each scan port meets its chain through a buffer of its own. The flow
writes the order of every chain to ``scan_chains.txt`` in its results.

.. list-table:: Scan chains in run 014 (flow's chain list)
   :header-rows: 1
   :widths: 40 16 20 24

   * - chains
     - clock
     - flops a chain
     - flops in all
   * - 0 to 12, 14 to 19, 21 to 31 (30 chains)
     - ``core_clk``
     - 176 or 177
     - 5,290
   * - 13 and 20
     - ``apb_clk``
     - 174
     - 348

Every scan flop inverts from its scan input to its output, so a chain of odd length returns its pattern
inverted. In run 014 these are the chains of 177 flops, numbers 1, 4, 7, 10, 14, 17, 21, 24, 27 and 30. Our scan
flush of run 014's routed netlist passed on all 32 chains (32,762 bits compared).

* In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns (100 MHz). The reset
  synchronizers pass their pins and every clock gate is open, since its test enable is ``scan_en``.
  Between shifts ``scan_en`` falls for the capture cycle, also at 10 ns.
* No chain crosses between the clocks and none needs a lockup latch, so the two shift clocks need no phase
  relation to each other.
* The reset pins should be held high through shift. Where they toggle, they are timed as inputs of their
  domain, with hold repaired in the shift mode's own view. The thinnest hold of the shift mode is at the APB
  chain's ``scan_in[13]`` (+7.7 ps at FF in run 019).
* Since release 1.1 no SRAM macro is selected while ``test_mode`` and ``scan_en`` are both 1, so shift
  neither reads nor writes them and their contents survive shift. In capture cycles the macros work as in
  operation, and a capture cycle may read or write one at the address that the loaded state gives
  (interface, Scan test). Read data is undefined after shift until a macro is next read, so a pattern that
  observes a macro's output must read it in a capture cycle first.
* Our scan flush shifts four patterns with capture cycles between them and checks every macro enable at every
  shift edge. On release 1.1's routed netlist no macro was selected in shift (run 019). On release 1.0's it
  counted 11,661 selects over the 18 macros in 21,690 macro-cycles of shift.
* Sign-off's shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so it times shift and capture
  together at 10 ns. The functional mode holds both at 0.
* In operation ``test_mode`` and ``scan_en`` must be tied to 0.

Power
-----

The supply pins are the block's M9 straps, 19 of VDD and 19 of VSS, 1.6 um wide at a 10.8 um pitch, running
north to south over the core (y 2.151 to 130.689 um). In R0 the VSS straps start at x = 3.36 + 10.8 k um and
the VDD straps at x = 6.56 + 10.8 k um (k = 0 to 18). In MY the order within each pair flips, with VDD at
x = 6.204 + 10.8 k um and VSS at 9.404 + 10.8 k um. Strap places are from run 014's routed database. Below them
the grid runs M8 to M5 straps over the whole core, the macro rows included, and M1 rails with M2 followpins.

.. list-table:: Power at the sustained workload in run 017 (sign-off, TT, functional mode)
   :header-rows: 1
   :widths: 60 40

   * - part
     - mW
   * - clock tree
     - 5.2
   * - sequential cells
     - 5.6
   * - combinational cells
     - 7.1
   * - 18 SRAM macros (estimate)
     - 186.9
   * - total for one instance
     - 204.9

The workload repeats hops of 2,048 samples every 2,500 cycles at 1 GHz, and its activity comes from a
simulation of the final netlist without cell delays, so glitches are left out. Leakage is 2.4 mW of the total.
The macros' part is an estimate. It holds the 136 mW stated for them (8 mW for each 256x64 macro and 4 mW for
each 256x32 macro at 1 GHz, plan, section Power grid) and 50.9 mW that the kit's macro Liberty gives with the
workload's activity. The two instances draw about 410 mW together.

Static IR drop in run 017 (sign-off, at the power above, every M9 strap held at the supply):

* VDD 1.21% (8.49 mV), VSS 1.18% (8.25 mV), both worst at accumulator bank 3 in the north-east corner
  (``u_accum.u_bank_3``).

The drops of the levels add, so the block takes 1.21% of VDD's and 1.18% of VSS's 3% budget a rail. The top's
grid, from the chip's supply down to the block's M9 straps, has the rest, 1.79% on VDD and 1.82% on VSS
(12.5 mV and 12.8 mV of TT's 0.70 V). The block's figure assumes that the top feeds every strap along its
length. A top that lands on only some of them raises the drop inside the block. Since the macros' power is an
estimate, so is the drop.

Shift power at TT in run 019, from the scan flush's shift and capture sequence on each release's final netlist
(964 shift and 6 capture cycles at 10 ns, sign-off's TT extraction, shift mode):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - release 1.0
     - release 1.1
   * - macro selects a cycle, summed over the 18 macros
     - 8.98
     - 0.03
   * - standard cells and clock tree
     - 4.55 mW
     - 4.53 mW
   * - macros, from the kit's macro Liberty (estimate)
     - 7.19 mW
     - 7.17 mW
   * - total
     - 11.74 mW
     - 11.71 mW

The kit's macro Liberty charges each macro for every clock edge, selected or not, so the table's macro figures
hardly move. At the stated macro figures, taken as one access every 1 ns cycle, release 1.0's selects would
add about 6.8 mW at 100 MHz, and release 1.1's 0.03 (all in capture cycles) about 0.02 mW. The supply grid
gained 110 V4 cuts in release 1.1 under the template buffers' VSS stripes; the worst drop, at bank 3, did not
move (1.21% on VDD and 1.18% on VSS in run 019).

What rests on the SRAM models
-----------------------------

The 18 macros are the kit's fakeram views. Their models are abstract and typical only, with a clock-to-output of
218 ps, setup and hold of 50 ps and one timing view for every corner, which the SDC derates by 10%. Everything
below is an estimate until real SRAM views replace them.

* Every timing path that starts or ends at a macro, at every corner and in both modes. Sign-off marks these
  paths as estimates in run 014.
* The macro clock lead of about 30 ps, which was set against the model's 50 ps hold.
* The macros' power (186.9 mW of 204.9 mW in run 017) and therefore the IR drop.
* The layout inside the macros. The block's GDS holds the two macro cells empty, so the chip's GDS merge must
  supply the SRAM layout. Sign-off's DRC and LVS took the macros as their LEF pins alone.
* The macro abstract itself, with signal pins on M4 along one edge and M1 to M4 blocked over it. A real SRAM
  with other pins, blockages or supply stripes would need our macro placement, grid and routing to be redone,
  since our M5 straps land on the macros' M4 stripes.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off routed block into build/handoff.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``hae.gds``
     - layout after the timing ECO, with the two SRAM cells empty
   * - ``hae.lef``
     - LEF abstract, with the signal pins, the M9 supply pins and M1 to M9 obstructed over the outline
   * - ``hae.v``
     - timing netlist, without physical-only cells
   * - ``hae.pg.v``
     - physical netlist, with every cell's VDD and VSS connections
   * - ``hae_SS.spef``, ``hae_TT.spef``, ``hae_FF.spef``
     - parasitics from sign-off's extraction at each corner (the kit has one set of RC rules, so the three
       files hold the same values)
   * - ``hae_func_SS_late.lib``, ``hae_func_SS_early.lib`` and the same for TT and FF
     - late and early timing models of the functional mode
   * - ``hae_shift_SS_late.lib``, ``hae_shift_SS_early.lib`` and the same for TT and FF
     - late and early timing models of the scan shift mode
   * - ``hae_func.sdc``, ``hae_shift.sdc``
     - the constraints of each mode as OpenSTA writes them on the routed block, with the neighbours' insertion
       stated once at the head of each file
   * - ``clock_report.txt``
     - insertion delay, skew, macro lead and mean port-register arrival at SS, TT and FF
   * - ``clock_pins_SS.txt``, ``clock_pins_TT.txt``, ``clock_pins_FF.txt``
     - the clock arrival at every flop and macro clock pin, one file a corner

Release 1.1's views replace release 1.0's file for file. Against release 1.0's (``make compare-views``, run
019):

* ``hae.lef`` is the same in every pin, shape and obstruction, so the top's floorplan and pin access stand.
* The clock pin listings hold the same 5,656 register and macro clock pins, with arrivals moved by at most
  2.5 ps. The clock report's insertion, skew and macro lead moved by at most 0.5 ps.
* The Liberty models are renewed. Of each model's 528 (functional) or 542 (shift) arcs, 463 to 474 moved, by at
  most 2.8 ps; the listing by arc is ``changes_from_release_1.0.txt`` beside the views. The top should re-run
  its timing with the new models.
* The netlists hold 23 more cells (``eco_scan_shift_gate``, ``eco_scan_shift_buffer_*`` and one
  ``*.eco_ce_gate`` at each macro), and the GDS and SPEF their wires. ``test_mode`` and ``scan_en`` now also
  reach the macros' enables, which matters only in scan test.

Release 1.2's views replace release 1.1's file for file, but for the timing models, which are now an early
and a late model for each mode and corner. With ``make compare-views`` in run 022:

* ``hae.lef`` is the same as release 1.0's and 1.1's in every pin, shape and obstruction.
* Every clock wire is release 1.0's shape for shape. The clock pin listings hold the same 5,656 pins, with
  arrivals moved by at most 0.7 ps against release 1.0 (at the capture flops of segment B) and by at most
  2.0 ps against release 1.1. We attribute the change against release 1.0 to the extraction of the clock
  wires' surroundings, the new wires and cells beside them, and did not trace it pin by pin.
* Against release 1.0's models written with the same scripts, 241 to 270 of each model's 395 (functional) or
  405 (shift) arcs moved, by at most 1.0 ps in the functional models and 2.7 ps in the shift models. Against
  release 1.1's scalar models, compared at 10 ps and 10 fF, every arc differs, most by the output transitions,
  which now include the block's own output wire (up to 68.6 ps at ``apb_prdata[30]``).
* The netlists hold release 1.1's 23 new cells, and the GDS and SPEF the ECO's wires, which differ from
  release 1.1's. Three signal nets, ``_025512_``, ``_048863_`` and ``net3700``, were rerouted beside the
  ECO's wires.

Release 2.0's views replace release 1.2's file for file. Its layout is new: the same flow built it from RTL with
release 1.1's change in the RTL, spare cells and a moved M5 grid. With ``make compare-views`` against release
1.2's views of run 023 (run 026):

* ``hae.lef`` is the same as release 1.2's in every pin, shape and obstruction, so the top's floorplan and pin
  access stand.
* The clock listings keep 5,653 of the 5,656 register and macro clock pins. Three register clock pins carry new
  names from synthesis (``_113947_`` to ``_113949_`` for ``_117425_`` to ``_117427_``), which ``make
  compare-views`` reports as removed and added, and for which it fails. The core clock's insertion is at most
  280.5 ps at SS, 225.6 ps at TT and 198.3 ps at FF (286.6, 231.3 and 203.7 ps in release 1.2), with skew of
  61.7, 58.1 and 57.9 ps and the macros 32.9, 29.4 and 28.7 ps ahead of the flops' mean.
* Every Liberty arc differs, most by the new output and APB paths (up to 148.2 ps at ``apb_prdata[8]``'s
  clock-to-output at SS); the listing by arc is ``changes_from_release_1.2.txt``. The top must re-time with
  the new models and clock report. check-liberty passed on all six views with no difference at the SDC's
  driver left to the lumped pin capacitance.

* The netlists no longer hold the ECO cells of releases 1.1 and 1.2; synthesis makes the macro selects' gating.
  They hold 768 spare cells and 64 tie cells (``spare_*``), whose inputs are tied low and whose outputs are open.
  A top that checks its netlist for unloaded outputs should accept these. They switch never and add only
  leakage.
* A later metal-only fix of release 2.0 changes only the metal and via layers of the GDS, and the netlists,
  SPEF, models and clock report as its own release says; the LEF stays the same.

The Liberty models since release 1.2 are tables, a late and an early model in place of each older model
(section Using the Liberty models). ``make compare-views`` compares them arc by arc with an older set, taking
the late or the early arcs of an older model by its ``sdf_cond`` tags. Tables of the same indexes are compared
at every point, and a scalar with a table at 10 ps and 10 fF, about the SDC's driver and its load.

Using the Liberty models
^^^^^^^^^^^^^^^^^^^^^^^^

Each mode and corner has a late and an early model, which the top reads as the maximum and the minimum library
of that corner (in OpenSTA ``read_liberty -max hae_func_SS_late.lib`` and ``read_liberty -min
hae_func_SS_early.lib``, with ``-corner`` where the top defines several). The two models hold the same pins
and arcs. They differ only in the clock-to-output and feedthrough delays and the output transitions, which are
the block's latest in the late model and its earliest in the early one. Setup, hold, recovery, removal and the
clock insertion arcs are the same in both, so a timer may take a check from either library.

We chose a pair of models because a timer reads a minimum and a maximum library in one way, with no tag to
tell an early arc from a late one. A single late model with the early case left to the top's derate would get
hold wrong at the outputs, because the early arcs are not a fixed fraction of the late ones. Our outputs carry
hold buffers that the early paths avoid, and the difference varies from port to port.

Each model is measured on the routed database with sign-off's extraction, one mode and corner a session, and
``make handoff`` compares both models with the block again (section Checking the models). The tables are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arcs
     - index_1
     - index_2
   * - setup, hold, recovery and removal
     - data pin transition
     - clock pin transition
   * - clock-to-output and feedthroughs, delay and output transition
     - clock or input pin transition
     - output load
   * - clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - clock pin transition
     -

Every table point is measured, none extrapolated:

* Transitions are 5, 20, 80 and 320 ps. 5 ps is about the edge of the kit's strongest buffers into one pin and
  the lowest index of the kit's own tables. Our SDC sets no ``set_max_transition``, so the limit that holds at
  a pin is the kit libraries' ``default_max_transition`` of 320 ps. Steps of four keep the SDC's
  BUFx4_ASAP7_75t_L (about 10 to 13 ps at the pin) between close points.
* Loads are 0.5, 4, 20 and 92 fF. 0.5 fF is one input pin of a small buffer (BUFx2_ASAP7_75t_L takes
  0.52 fF). Our SDC sets no maximum capacitance. Every output is driven by BUFx2_ASAP7_75t_L, whose Liberty
  ``max_capacitance`` of 92.16 fF is the largest load that any corner allows. At SS the 320 ps transition
  limit binds first, below 55 fF at every output. The SDC's 10 fF lies between 4 and 20 fF.
* Four points an index keep the measurement to 16 timing updates for each mode and corner. The data
  transition, clock transition and load of each update are chosen so that the 16 updates visit every pair of
  data and clock transition, of clock transition and load, and of data transition and load.

The top must read the models as follows.

* The arcs carry the block's 5% derates already. The top sets ``set_timing_derate -cell_delay 1.0`` on the
  instance, or clock-to-output counts the derate twice.
* The output arcs include the block's own output net, so the load is the top's alone. A transition or load
  beyond the last index is extrapolated by the top's timer and is not covered by our measurement.
* An input pin's capacitance is its whole routed net, lumped. The top's driver delay into it is longer than
  into the real net, whose far part the wire resistance shields, so the model is late by up to about 3 ps
  where the net behind the pin is long (``dma_ready`` with 11.1 fF, ``apb_clk`` with 9.1 fF). This makes
  input setup pessimistic and hold and the early clock insertion optimistic there.
* Where an output's path shares a gate with a path from an input, the timer carries the input's transition
  on to the output (``dma_valid`` and ``dma_last`` from ``dma_ready``, and ``apb_pready`` in shift). A Liberty
  arc cannot express that, so their clock-to-output moves by up to about 2.5 ps with an input transition that
  the arc does not see.
* The clock insertion arcs are used only with ideal clocks. A top that times with ideal clocks is off by up to
  the block's insertion spread, about 100 ps at SS in run 017's models; the top should propagate its clocks.
* The reset pins' arcs leave out the clock latency, because our SDC bounds them with
  ``set_max_delay -ignore_clock_latency``. The top must apply the same bound.
* In the shift models ``scan_en`` has its own arcs, and the reset pins pass through the test bypass to
  ``dma_valid``, ``dma_last``, ``apb_irq`` and ``apb_pready`` as combinational arcs.

Checking the models
^^^^^^^^^^^^^^^^^^^

``make check-liberty`` times a wrapper that holds the model cell under the block's own SDC, with the early
model read as the minimum library and the late model as the maximum. It compares the worst slack of every
port, transition, check and clock with the routed block's, within 2 ps or 2% of the arc, and also compares
the clock insertion and the input pin capacitances. It does so at four settings:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - setting
     - data transition
     - clock transition
     - output load
   * - SDC
     - BUFx4_ASAP7_75t_L
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - table point
     - 5 ps
     - 320 ps
     - 4 fF
   * - table point
     - 320 ps
     - 20 ps
     - 92 fF
   * - table point
     - 80 ps
     - 5 ps
     - 0.5 fF

A missing arc, a pin capacitance off its net or any difference over the tolerance at a table point fails the
check. At the SDC's driver the lumped pin capacitance above moves the model away from the block by an amount
that no table can hold, so there a difference over the tolerance is listed as lumped and does not fail. At
the table points the models followed the block to within 0.01 ps in setup, hold, feedthroughs and clock
insertion, and in clock-to-output apart from the outputs named above. At the SDC's driver, ``dma_ready``'s
setup and hold and ``apb_clk``'s early insertion were just over the tolerance (listed as lumped). In run 022
every table point of release 1.2's models was within 0.004 ps but for ``dma_valid`` and ``dma_last``
(2.3 ps), and the check listed 20 differences at the SDC's driver as lumped, the largest 3.3 ps at
``dma_ready``'s hold.

The check runs in OpenSTA alone and says so in its result. No other timer has read the models.
