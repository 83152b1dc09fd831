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

# POWER

[power]
workload = "test=workload"
