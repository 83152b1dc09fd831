Placement with setup repair
===========================

Synthesis of the RTL as it stood after the first run (76,051 cells, 2,843 of them buffers, 5,331 flops, 8,421 um2 of
cells) through floorplan, global placement with scan stitching, resizing, detailed placement and setup
repair (``make place``), with an ideal core clock of 300 ps insertion.

Timing in sign-off's view (``scan_en`` held at 0), placement parasitics, 5% OCV, 10% on the macros:

=================  ========  ==========  ========  ==========
corner             setup     setup TNS   hold      hold TNS
=================  ========  ==========  ========  ==========
slow (SS)          -0.4 ps   -0.4 ps     -5.7 ps   -18.4 ps
fast (FF)          252.6 ps  0           -14.1 ps  -2,816.7 ps
=================  ========  ==========  ========  ==========

Before the setup repair was added, an earlier RTL placed with WNS -51.1 ps and TNS -621.6 ps at SS. The worst paths were then
the interpolator's multiply (``u_interp.taps[2][10]`` to ``u_interp.product_q2[21]``, 25 levels) and the
derotator's products. After the repair the worst path is a correlator lane's complex product
(``u_correlator.template_entry[2]`` to ``u_correlator.g_lane[2].u_lane.term_re[16]``, 25 levels), which
starts at the template broadcast: the launching SDFHx1 drives 22.5 fF with a 287 ps slew before two buffer
levels. Hold is left for the tree.

The placed design holds 75,480 cells (2,291 buffers, 20.1% SLVT) on 9,007 um2. A trial global route of it
had no overflow on any layer (19.9% of the M2 to M7 resources, 445,764 um of wire), so the two macro rows
with cell-filled pin channels route at this density.

The floorplan's static drop, with 8 mW on each 256x64 macro and 4 mW on each 256x32 macro (136 mW, fed at
every M9 strap, 0.70 V), was 7.61 mV (1.09%) on VDD and 7.51 mV (1.07%) on VSS.

``make check-constraints`` passed: check_setup is clean and each exception covers its paths (815 APB to
core, 250 core to APB, two from each reset pin). ``signoff run signoff/hae.toml --early`` on the global
placement gave SIGNOFF PARTIAL with lock, placement, constrained, sdc and exceptions passed.
``make check-floorplan`` failed on one figure: the scan netlist fills 58.8% of the core less the macros,
against the 53% on which the outline was sized. The RTL grew by 9% after the first synthesis, so the
outline must be derived again when the RTL is frozen.
