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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement order after global placement"

# POWER
[power]
workload = "test=workload"
