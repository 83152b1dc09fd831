include = "signoff/hae.limits.toml"
name = "hae-trial"
design = "eco/trial_design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hae/trial/1_2_yosys.v"
odb = "build/flow/results/asap7/hae/trial/6_final.odb"
gds = "build/flow/results/asap7/hae/trial/6_final.gds"

[frozen]
start = "build/flow/results/asap7/hae/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "eco_scan_shift_n_*", "*.eco_we",
  "net5328", "net5384", "net5714", "net7454", "net7455", "net7456", "net7457",
  "u_accum.u_bank_0.we", "u_accum.u_bank_1.we", "u_accum.u_bank_2.we", "u_accum.u_bank_3.we", "u_accum.u_bank_4.we",
  "u_accum.u_bank_5.we", "u_accum.u_bank_6.we", "u_accum.u_bank_7.we", "u_capture.u_seg_a_0.we", "u_capture.u_seg_a_1.we",
  "u_capture.u_seg_a_3.we", "u_capture.u_seg_b_0.we", "u_capture.u_seg_b_1.we", "u_capture.u_seg_b_3.we", "u_template.u_buffer_0.we",
  "spare_5_lo", "spare_6_lo", "spare_7_lo", "spare_8_lo", "spare_9_lo", "spare_18_lo", "spare_45_lo", "spare_52_lo",
  "spare_54_lo", "spare_55_lo", "spare_56_lo", "spare_57_lo", "spare_58_lo",
  "net3525", "net3566",
]
reason = "the trial's own nets are routed: the spares' new nets, the write enables that now end at a spare, the regional scan_shift copies that gain a spare inverter's input, and the tie nets of the used spares; net3525 and net3566 are the signal neighbours that the check stage moved to clear corner spacing on M3 and M2 beside the trial's nets (run 028); every other wire is held"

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
