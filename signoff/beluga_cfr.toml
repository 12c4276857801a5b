include = "signoff/beluga_cfr.limits.toml"
design = "design.json"

# The base's final database and GDS, after its post-route repair. On an earlier stage's database:
# -D stage=4_cts; on a flow built elsewhere: -D flow=build/OTHER.
[vars]
flow = "build/flow"
variant = "base"
stage = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/beluga_cfr/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/beluga_cfr/$variant/$stage.odb"
gds = "$flow/results/ihp-sg13g2/beluga_cfr/$variant/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: htrans[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); a slave that serves every transfer alike does not read htrans[0]"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func"]
reason = "sample-domain reset, asserted at once and released through u_sample_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_sample_reset_sync.second_stage"]
to = ["u_ahb_slave.u_bank_reset_sync.*"]
modes = ["func"]
reason = "the synchronized sample reset asserts u_bank_reset_sync at once and is released through it on hclk; its output clears the slave's request, draining flag and its state and acknowledge synchronizers only while hresetn is also asserted, when every other hclk register that reads them is held in reset or is loaded again before it is used"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_reset_sync.second_stage"]
to = ["u_ahb_slave.u_bank_state_sync.*"]
reason = "the slave reads whether the sample domain is out of reset through a two-flop synchronizer, cleared to 'in reset' only while both resets are asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "request level of the register handshake, into u_config.u_request_sync on sample_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "acknowledge level of the register handshake, into u_ahb_slave.u_acknowledge_sync on hclk, cleared only while both resets are asserted; the slave reads its output only together with u_bank_state_sync's"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
reason = "payload held by the slave while its request is up; u_config captures it in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
reason = "read data held by u_config from its acknowledge until the request falls; the slave loads hrdata when the synchronized acknowledge rises, and with the sample reset held low for two hclk cycles, as the interface requires, the register bank performs a held read again only after the slave has stopped reading an acknowledge from before the reset"

# POWER
[power]
workload = "test=workload"

# FAULTS OF THE PROJECT'S OWN CHECKS
[[fault]]
patch = "tests/faults/hreadyout_unknown.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "swapped_chain"
build = "openroad -no_init -exit tests/faults/swap_chain.tcl"
command = "make floorplan-check NUM_CORES=2"
says = "FAIL: chain 0"
needs = ["build/flow/results/ihp-sg13g2/beluga_cfr/base/3_3_place_gp.odb", "build/flow/results/ihp-sg13g2/beluga_cfr/base/scan_chains.txt"]
