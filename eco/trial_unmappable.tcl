# A TRIAL OF THE METAL-ONLY ECO FLOW, NOT A RELEASE
# No spare group holds a three-input NAND, so the stage must stop on this gate.
gate u_capture.u_seg_a_0.eco_we NAND3xp33_ASAP7_75t_L {A old B test_mode C test_mode} u_capture.u_seg_a_0.u_macro/we_in
