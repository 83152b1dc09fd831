include = "signoff/hae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hae/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hae/base/6_final.odb"
gds = "build/flow/results/asap7/hae/base/6_final.gds"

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
scheme = "synchroniser"
from = ["u_regs.done_toggle"]
reason = "done entry event for IRQ_STATUS.DONE: the toggle flips once on each entry into the done state and holds until the next, so the APB side sees every entry through hae_sync however soon a START or core reset ends the done state, and sets the bit on each change (interface, Registers)"

# In scan test the APB reset pin passes its synchronizer, so it reaches the core-side stage directly.
[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_regs.u_apb_reset_core_sync.first_stage"]
modes = ["shift"]
reason = "scan test drives the APB reset from its pin past hae_reset_sync, and the pin holds its level through shift and capture (interface, Scan test)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.second_stage"]
reason = "the APB reset, already synchronized in its own domain, clears the done toggle through hae_sync in the core domain while the APB side follows the toggle (interface, Resets)"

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

[[fault]]
name = "macro_select_in_shift"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/macro_select_in_shift.tcl"
command = "make signoff-scan"
says = "SCAN FAIL"

# A spare's output on a real load, as a half-made metal fix would leave it.
[[fault]]
name = "spare_output_loaded"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/spare_output_loaded.tcl"
command = "make check-spares SPARE_PNG=build/spares/fault.png"
says = "SPARES FAIL"

[[fault]]
name = "xprop_lost_reset"
patch = "tests/faults/xprop_lost_reset.patch"
command = "make signoff-xprop"
says = "XPROP FAIL"

[[fault]]
name = "weak_macro_clock"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/weak_macro_clock.tcl"
command = "make signoff-clocks"
says = "misses"
needs = ["build/flow/results/asap7/hae/base/6_final.spef"]

[[fault]]
name = "targets_all_slvt"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/targets_all_slvt.tcl"
command = "make signoff-targets"
says = "failures"

[[fault]]
name = "misplaced_macro"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/misplaced_macro.tcl"
command = "make signoff-floorplan"
says = "FAIL"
needs = ["build/flow/results/asap7/hae/base/2_floorplan.odb"]

[[fault]]
name = "lef_pin_on_m8"
build = "FAULT_IN=build/flow/results/asap7/hae/base/6_final.odb FAULT_OUT=build/flow/results/asap7/hae/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/lef_pin_on_m8.tcl"
command = "make check-lef"
says = "LEF FAIL"
needs = ["build/flow/results/asap7/hae/base/6_final.def"]

# The listing's coverage does not depend on the parasitics, so this one reads the flow's own SPEF.
[[fault]]
name = "clock_listing_without_macros"
patch = "tests/faults/clock_listing_without_macros.patch"
command = "make check-clock-report CLOCK_SPEF=build/flow/results/asap7/hae/base/6_final.spef"
says = "CLOCK REPORT FAIL"
needs = ["build/flow/results/asap7/hae/base/6_final.spef"]

# The Liberty check of one mode and corner is enough to show the fault, and the parasitics do not change
# what it compares, so this one reads the flow's own SPEF.
[[fault]]
name = "liberty_early_arc_late"
patch = "tests/faults/liberty_early_arc_late.patch"
command = "make handoff-liberty check-liberty LIBERTY_MODES=func LIBERTY_CORNERS=SS LIBERTY_SPEF=build/flow/results/asap7/hae/base/6_final.spef"
says = "LIBERTY FAIL"
needs = ["build/flow/results/asap7/hae/base/6_final.spef"]
