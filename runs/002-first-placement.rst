First placement: the scan enable in the flow
============================================

The first placement read the functional SDC as sign-off does, with ``scan_en`` and ``test_mode`` held at 0.
It reached detailed placement at SS with WNS -25.6 ps and TNS -128.3 ps, but the resizer left the scan
enable unbuffered, because its net is constant under case analysis. The report listed every SE pin:

::

    u_interp.high_hold[11]$_DFF_P_/SE     320.00 35543.19 -35223.19 (VIOLATED)

One net drove 5,451 SE pins and six clock gates with a 35 ns slew.

We then left both test controls free in the flow. That failed at the floorplan: the reset synchronizers'
test bypass joins ``test_mode`` and ``apb_rst_n`` to APB outputs, and the floorplan's repair worked on
paths that cannot occur in either mode:

::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: apb_irq (output port clocked by apb_clk)
    -4065.66   slack (VIOLATED)

The fix keeps ``test_mode`` at 0 in the flow and frees only ``scan_en`` (HAE_FLOW_SCAN_FREE in
``flow/config.mk``). Its net is now buffered, and the scan paths (QN to SI) are timed, which the hold repair
after the tree needs. A first try timed the scan enable at one core period: setup repair then chased the
SE pins (WNS -136 ps at ``u_regs.shadow_cancelled[27]/SE``, 1,901 endpoints). The flow now gives the scan
enable ten core periods of setup, since it settles within a shift period. With that, setup repair on the
placed design had 32 violating endpoints left and cleared them (10 cells resized, 2 buffers), so the flow
now repairs setup after detailed placement (``flow/place_repair.tcl``). Sign-off's view, with the case
analysis, is what ``scripts/check_constraints.tcl`` and the timing figures in the table use.
