Scan stitching and the floorplan check
======================================

Two faults of the stitching script were found on the full design.

- The strips of a domain were cut by flop count, and a synchronizer pair counts two flops, so the last strip
  of a domain could be a stray remainder: ``[ERROR FLW-0922] Built 33 scan chains for 32 scan ports.`` The
  last strip of each domain now takes all that is left.
- A core flop fed from APB state and driving one APB synchronizer was taken as the first stage of a pair,
  which put two APB flops on a core chain. ``scripts/check_floorplan.tcl`` found it:

  ::

      FAIL chain 12 (core_clk) holds u_regs.u_core_ready_sync.first_stage$_DFF_P_
      FAIL u_regs.u_core_ready_sync.first_stage$_DFF_P_ is on two chains

  A pair is now formed only inside one domain. The chains are 32: 30 for the 5,103 core flops and 2 for the
  348 APB flops, 170 to 174 flops each.

A broken copy
-------------

``tests/faults/misplaced_macro.tcl`` writes a copy of a placed database with the westmost north macro
flipped (R180 to MX) and ``ddc_valid`` moved to the east edge. The floorplan check fails on it (exit 2),
with these lines beside the utilization miss that the unbroken design also shows (run 004):

::

    FAULT_IN=build/flow/results/asap7/hae/base/3_place.odb FAULT_OUT=build/flow/faults/3_place.odb \
      openroad -no_init -exit tests/faults/misplaced_macro.tcl
    make check-floorplan CHECK_ODB=$PWD/build/flow/faults/3_place.odb

    FAIL u_capture.u_seg_a_0.u_macro has its pins on the wrong side
    FAIL u_capture.u_seg_a_0.u_macro has no keep-out strip at its pin edge
    keep-out strips at macro pin edges                 17.000   FAIL (18 to 18)
    FAIL pin ddc_valid is on the 'east' edge, not the west edge
    pins off their edge                                 1.000   FAIL (0 to 0)
    check_floorplan: 6 failures
