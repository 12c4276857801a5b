include = "signoff/beluga_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/beluga_cfr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beluga_cfr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beluga_cfr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beluga_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beluga_cfr_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no functional data, but each scan_out is a flop's output and each scan_in reaches a
# flop, so they keep the budgets of the interface whose clock runs their chain.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0, 8]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0, 8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement order after global placement"

# POWER
[power]
workload = "test=workload"
