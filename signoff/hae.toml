include = "signoff/hae.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hae/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/hae/eco/6_final.odb"
gds = "build/flow/results/asap7/hae/eco/6_final.gds"

# RELEASE 1.2
# An ECO on release 1.0's routed database: the outline, the pins and their order, the placement of every
# start cell, the clock tree and the wiring of every net outside the ECO stay as they were. The exceptions
# are the ECO's 23 new nets, the 20 nets whose pins it changes (test_mode, the scan-enable leaf that the
# gate taps, and the 18 chip enables that now end at the new gates), VSS, which gains the 110 V4 cuts that
# the grid generator had left out at the template buffers' supply stripes, and three signal nets that the
# router moved to clear corner-spacing markers at the ECO's wires (_025512_, _048863_ and net3700, named by
# the ECO stage with their markers).
[frozen]
start = "build/flow/results/asap7/hae/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "eco_scan_shift_n*", "*.eco_ce",
  "test_mode", "net4714",
  "u_accum.u_bank_*.ce", "u_capture.u_seg_a_0.ce", "u_capture.u_seg_a_1.ce", "u_capture.u_seg_b_0.ce",
  "u_capture.u_seg_b_1.ce", "u_capture.u_seg_b_3.ce", "net3914", "net3920", "net5624", "net5692", "net5868",
  "VSS",
  "_025512_", "_048863_", "net3700",
]
reason = "the ECO's own nets are routed, VSS gains the missing V4 cuts, and three neighbours were moved to clear corner spacing at the ECO's wires; every other wire is held by the ECO stage"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and enter through hae_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "command handshake between the APB and core domains: a level request, a level acknowledge and the core's out-of-reset flag, each through hae_sync (interface, Commands)"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.state_run", "u_control.state_readout", "u_control.state_done"]
reason = "run state flags read in STATUS, each a level through hae_sync; a read may see a flag one APB period late"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_code", "u_regs.cfg_hops", "u_regs.cfg_tag"]
reason = "held in APB registers while the request is up; the core takes them in the cycle that its synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.snap_*", "u_regs.acknowledge_error"]
reason = "the core holds its snapshot and refusal while the acknowledge is up; the APB side loads them once its synchronized acknowledge is seen"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses; the byte address bits are ignored (interface, Registers)"

# POWER

[power]
workload = "test=workload"

# FAULTS
# Each of our own sign-off scripts must fail on a copy of the project with one deliberate bug.

[[fault]]
name = "scan_wrong_length"
build = "sh tests/faults/scan_wrong_length.sh"
command = "make signoff-scan"
says = "SCAN FAIL"

# Release 1.0's own routed database is a real bad input for the flush's macro check: its macros are selected
# in shift.
[[fault]]
name = "macros_live_in_shift"
build = "cp build/flow/results/asap7/hae/base/6_final.odb build/flow/results/asap7/hae/eco/6_final.odb"
command = "make signoff-scan"
says = "SCAN FAIL"
needs = ["build/flow/results/asap7/hae/base/6_final.odb"]

[[fault]]
name = "xprop_lost_reset"
patch = "tests/faults/xprop_lost_reset.patch"
command = "make signoff-xprop"
says = "XPROP FAIL"

[[fault]]
name = "weak_macro_clock"
build = "FAULT_IN=build/flow/results/asap7/hae/eco/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/weak_macro_clock.tcl"
command = "make signoff-clocks"
says = "misses"
needs = ["build/flow/results/asap7/hae/eco/6_final.spef"]

[[fault]]
name = "targets_all_slvt"
build = "FAULT_IN=build/flow/results/asap7/hae/eco/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/targets_all_slvt.tcl"
command = "make signoff-targets"
says = "failures"

[[fault]]
name = "misplaced_macro"
build = "FAULT_IN=build/flow/results/asap7/hae/eco/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/misplaced_macro.tcl"
command = "make signoff-floorplan"
says = "FAIL"
needs = ["build/flow/results/asap7/hae/base/2_floorplan.odb"]

[[fault]]
name = "lef_pin_on_m8"
build = "FAULT_IN=build/flow/results/asap7/hae/eco/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/lef_pin_on_m8.tcl"
command = "make check-lef"
says = "LEF FAIL"
needs = ["build/flow/results/asap7/hae/eco/6_final.def"]

# The listing's coverage does not depend on the parasitics, so this one reads the flow's own SPEF.
[[fault]]
name = "clock_listing_without_macros"
patch = "tests/faults/clock_listing_without_macros.patch"
command = "make check-clock-report CLOCK_SPEF=build/flow/results/asap7/hae/eco/6_final.spef"
says = "CLOCK REPORT FAIL"
needs = ["build/flow/results/asap7/hae/eco/6_final.spef"]

# The Liberty check of one mode and corner is enough to show the fault, and the parasitics do not change
# what it compares, so this one reads the flow's own SPEF.
[[fault]]
name = "liberty_early_arc_late"
patch = "tests/faults/liberty_early_arc_late.patch"
command = "make handoff-liberty check-liberty LIBERTY_MODES=func LIBERTY_CORNERS=SS LIBERTY_SPEF=build/flow/results/asap7/hae/eco/6_final.spef"
says = "LIBERTY FAIL"
needs = ["build/flow/results/asap7/hae/eco/6_final.spef"]
