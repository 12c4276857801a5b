export DESIGN_NAME = beluga_cfr
export DESIGN_NICKNAME = beluga_cfr
export PLATFORM = ihp-sg13g2

export BELUGA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BELUGA_FLOW = $(BELUGA_ROOT)/flow

# SOURCES AND CONSTRAINTS
export VERILOG_FILES ?= $(sort $(wildcard $(BELUGA_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BELUGA_ROOT)/constraints/beluga_cfr_func.sdc
export BELUGA_SDC = $(SDC_FILE)
export SAMPLE_PERIOD_NS ?= 7.2338
export BELUGA_TEST_PINS_FREE = 1

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# CORNERS
# Synthesis maps against the slow corner, where the limits are judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Flat synthesis merged equal control registers of the two carrier lanes, so one register drove both
# lanes across the stage. Keeping the lanes, stages and limit cores as modules stops that.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 20000
# The limit tables and transform delay words are flop arrays by design, the largest 7,680 bits.
export SYNTH_MEMORY_MAX_BITS = 16384
# Those arrays become flops one word per element before the memory passes, and no two registers are
# merged, so every RTL register keeps its name in the netlist (flow/synth_names.tcl).
export SYNTH_CANONICALIZE_TCL = $(BELUGA_FLOW)/synth_names.tcl
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(SAMPLE_PERIOD_NS) * 1000 }')

# FLOORPLAN
# The outline follows the synthesized area (flow/outline.tcl). STDCELL_AREA_UM2, when given, replaces
# the estimate of the final standard-cell area.
export PRE_FLOORPLAN_TCL = $(BELUGA_FLOW)/outline.tcl
export BELUGA_UTILIZATION = 0.535
export BELUGA_CELL_GROWTH = 0.18
export STDCELL_AREA_UM2 ?=
# The outline is frozen with the RTL: core 3529.92 x 1765.26 um, die 3550.08 x 1787.94 um.
export BELUGA_CORE_SIZE = 3529.92 1765.26
export MAKE_TRACKS = $(BELUGA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BELUGA_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(BELUGA_FLOW)/scan.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(BELUGA_FLOW)/tapcell.tcl
export MACRO_PLACEMENT_TCL = $(BELUGA_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BELUGA_FLOW)/pin_order.tcl
export PDN_TCL = $(BELUGA_FLOW)/pdn.tcl
export BELUGA_STRAP_PITCH = 75.6
export BELUGA_STRAP_OFFSET = 13.6

# TIMING REPAIR
# Every repair step works to the 144 MHz period: setup is repaired with a margin of the two periods'
# difference (7.2338 - 6.9444 ns), so that the ECO which takes the routed base to 144 MHz has little
# left to do. The stock placement stage clears SETUP_SLACK_MARGIN, so its own repair pass
# (flow/remove_chains.tcl) reads the copy in BELUGA_SETUP_MARGIN.
export SETUP_SLACK_MARGIN = 0.29
export BELUGA_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# PLACEMENT
export PLACE_DENSITY = 0.60
# Without timing weights the placer left flops up to 1 ns of wire away from the logic that feeds
# them on the worst placed paths.
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
# Once global placement is done, the SRAM pin registers and drivers go to their pins and the scan
# chains are stitched in placement order. The stock flow's placement without pins, where stitching
# usually goes, is skipped here because the pins are placed with the floorplan.
export POST_GLOBAL_PLACE_TCL = $(BELUGA_FLOW)/post_global_place.tcl
# Tied pins then share tie cells (flow/tie_share.tcl), before the resizer and the legalizer.
export PRE_RESIZE_TCL = $(BELUGA_FLOW)/tie_share.tcl
export BELUGA_TIE_FANOUT = 8
export BELUGA_TIE_REACH = 20
# Pin registers and drivers go just outside the SRAM halo (MACRO_PLACE_HALO, 20 um).
export BELUGA_PIN_CLEARANCE = 23
export POST_DETAIL_PLACE_TCL = $(BELUGA_FLOW)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BELUGA_FLOW)/remove_chains.tcl
# improve_placement loses track of cells beside the upright delay lines and fails its own check
# (DPL-0033, then a crash). The legalizer alone places them cleanly.
export ENABLE_DPO = 0

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BELUGA_FLOW)/cts_detach.tcl
export POST_CTS_TCL = $(BELUGA_FLOW)/cts.tcl
export SRAM_CLOCK_LEAD_NS = 0.6
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(BELUGA_FLOW)/macro_antennas.tcl

# POST-ROUTE REPAIR
# Slow wires carry 1.12 times the nominal capacitance, fast ones 0.88 times, as sign-off extracts them.
# The setup margin is the two periods' difference, as in the earlier repairs, plus 0.05 ns for the
# difference between the estimates of the edited nets and their routes. The ECO rounds on the routed
# base only resize cells, so this is the last step that can buffer a path toward 144 MHz.
export BELUGA_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
export POST_ROUTE_SETUP_MARGIN = 0.34
# Nets within this many percent of their slew limits, by the extraction of the routed database, get
# a stronger driver or a buffer (flow/slew_repair.tcl).
export SLEW_REPAIR_MARGIN = 5
export POST_FINAL_REPORT_TCL = $(BELUGA_FLOW)/final_spefs.tcl

# FINISHING
# The platform's fill list includes decap cells; the block is filled with plain fill cells only.
# Each fill cell's active merges into its row's tie rail, and the kit's flat latch-up rules slow with
# the square of the fill cells in a row, so the wide ones go first.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
