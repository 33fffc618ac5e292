include = "signoff/uwb_analyzer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/uwb_analyzer/base/1_2_yosys.v"
odb = "build/flow/results/asap7/uwb_analyzer/base/6_final.odb"
gds = "build/flow/results/asap7/uwb_analyzer/base/6_final.gds"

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
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after floorplan; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_host_n"]
modes = ["func"]
reason = "port resets enter two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "rst_host_n"]
modes = ["shift"]
reason = "the reset synchronizers are held inactive by scan_mode in scan shift"

# POWER
[power]
workload = "test=workload,case=workload"
