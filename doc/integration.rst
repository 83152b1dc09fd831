HERAT-HAE integration notes
===========================

The ASIC carries two instances of HERAT-HAE, one for each receive channel. Each sits between its channel's
downconverter on the west and the capture DMA on the east, and is placed as a hard block with its outline and
pin edges fixed. These notes give what the top level must provide and what it gets. The behaviour at the ports
is in the interface specification.

Clocks
------

* ``core_clk`` comes from the spine root at the north edge, shared with the downconverter and the DMA. Our
  tree's insertion from the pin to every flop and macro clock pin is at most 350 ps, the neighbours' fixed
  insertion, so the three blocks' interfaces stay synchronous at 1 GHz.
* ``apb_clk`` runs at 100 MHz and has no phase relation to ``core_clk``. The block synchronizes every
  crossing itself, so the top needs no constraint between the two clocks beyond keeping them asynchronous.
* In scan shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each must be held for its minimum length, given in the
interface specification (section Resets): 50 ns for ``core_rst_n`` and 40 ns for ``apb_rst_n`` at the
nominal clocks, with both clocks running. Either may be asserted alone.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - outside delay
     - counted from
   * - ``ddc_valid``, ``ddc_data``
     - 400 ps in
     - ``core_clk`` at the neighbours' 350 ps insertion
   * - ``hop_trigger``, ``hop_tag``
     - 500 ps in
     - the same
   * - ``dma_valid``, ``dma_data``, ``dma_last`` out, ``dma_ready`` in
     - 450 ps
     - the same
   * - APB
     - 4.0 ns both ways
     - ``apb_clk``
   * - test ports
     - 4.0 ns in shift
     - the shift clocks

Our SDC adds the difference between 350 ps and our own mean port-register arrival to every core input's
maximum delay and takes it from every core output's minimum delay, so the budgets hold against neighbours
whose trees end at the cap. Inputs are taken as driven by BUFx4_ASAP7_75t_L and outputs as loaded by 10 fF.

Test
----

``test_mode`` and ``scan_en`` must be tied low in operation. In scan shift both are 1: the reset
synchronizers pass their pins, the clock gates are open, and 32 chains (30 on ``core_clk``, 2 on ``apb_clk``,
at most 400 flops each) run from ``scan_in[i]`` to ``scan_out[i]``, each port through a buffer of its own. Every scan flop inverts, so a chain of odd
length returns its pattern inverted. The chain list is written by the flow (``scan_chains.txt``).

Power
-----

The supply pins are the block's M9 straps, VDD and VSS. The top's grid lands on them from above. The static
drop inside the block at the stated macro power is about 1.2% a rail (signoff's IR check, runs 010 and 011), so the 3% budget leaves the rest to the
top's grid. The macros' 8 mW and 4 mW are estimates.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into build/handoff: GDS, the LEF abstract, Liberty
timing models for the slow, typical and fast corners (each written in a session of its own, from an SDC
without the input driving cell), the routed netlist, the SPEF (the kit has one set of RC rules for every
corner), the SDC of each mode, and the clock report. Timing through the macros rests on the fakeram models'
single typical view, derated by 10%, and is an estimate.
