FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beluga_cfr/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beluga_cfr/eco
# The database that the routed checks read: the base's by default, the 144 MHz ECO's with CHECKED=eco.
CHECKED ?= base
CHECKED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beluga_cfr/$(CHECKED)
CHECKED_PERIOD_NS = $(if $(filter eco,$(CHECKED)),$(ECO_PERIOD_NS),7.2338)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-gate cts route finish floorplan-check scan-check utilization-check \
  clock-tree-check timing-report drc-extra eco eco-changes routed-picture clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# The clock tree starts from the placement after the timing repair and the removal of its chains,
# where the stock flow would take the placement before repair.
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb

# The stock flow decides whether synthesis and placement are current.
$(FLOW_RESULTS)/3_6_place_repair_timing.odb: FORCE
	$(ORFS) place_repair_timing

FORCE:

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp -p $< $(FLOW_RESULTS)/3_place.odb
	cp -p $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route

# Post-route repair: the routed database is extracted at each corner in a session of its own, then
# flow/post_route_repair.tcl repairs slew, setup and hold against those parasitics and routes the
# edits. flow/slew_repair.tcl then judges every net by the extraction of that routed result and
# mends the nets within SLEW_REPAIR_MARGIN percent of their slew limits, in passes, each extracted
# again, until a pass finds none or SLEW_REPAIR_PASSES passes have edited. The stock final report
# extracts again, flow/final_spefs.tcl writes that SPEF at each corner, and the GDS is written.
SLEW_REPAIR_PASSES ?= 3

$(FLOW_RESULTS)/5_route_slow.spef: $(FLOW_RESULTS)/5_route.odb
	EXTRACT_ODB=$< EXTRACT_PREFIX=$(FLOW_RESULTS)/5_route \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=6_0_extract

$(FLOW_RESULTS)/6_1_route_repair.odb: $(FLOW_RESULTS)/5_route_slow.spef
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=6_1_post_route_repair
	test -f $@

# The passes of the slew repair: $(1) is the stock flow's command for the variant, $(2) the prefix of the
# database that the first pass reads, $(3) the variant's results folder. Each pass PREFIX is written
# as $(3)/6_1_slew_passN, and the last database becomes $(3)/6_1_fill.odb.
define slew_repair_passes
	rm -f $(3)/6_1_fill.odb $(3)/6_1_slew_pass*
	set -e; input=$(2); pass=1; \
	while :; do \
	  EXTRACT_ODB=$$input.odb EXTRACT_PREFIX=$$input \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=6_1_slew_pass$${pass}_extract; \
	  output=$(3)/6_1_slew_pass$$pass; \
	  check_only=$$([ $$pass -gt $(SLEW_REPAIR_PASSES) ] && echo 1 || echo 0); \
	  SLEW_REPAIR_INPUT=$$input SLEW_REPAIR_OUTPUT=$$output SLEW_REPAIR_CHECK_ONLY=$$check_only \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/slew_repair.tcl RUN_LOG_NAME_STEM=6_1_slew_pass$$pass; \
	  found=$$(cat $$output.nets); \
	  if [ "$$found" = 0 ]; then break; fi; \
	  if [ $$check_only = 1 ]; then \
	    echo "SLEW REPAIR: $$found nets still within the margin after $(SLEW_REPAIR_PASSES) passes; sign-off judges them"; \
	    break; \
	  fi; \
	  test -f $$output.odb; \
	  input=$$output; \
	  pass=$$((pass + 1)); \
	done; \
	cp $$input.odb $(3)/6_1_fill.odb
endef

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_1_route_repair.odb
	$(call slew_repair_passes,$(ORFS),$(FLOW_RESULTS)/6_1_route_repair,$(FLOW_RESULTS))
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds

# THE 144 MHZ TIMING ECO
# Rounds on a copy of the base's final database, in the flow variant eco, each saved as roundN.odb with
# its corner SPEFs and its report roundN.rpt, so that a round restarts from the one before it. Round 0
# is the base itself, timed at 6.9444 ns. Each round (flow/eco.tcl) repairs against the corner
# parasitics of the round before, routes incrementally and is extracted at each corner in a session of
# its own; flow/eco_report.tcl then times it and writes roundN.rpt only if hold is met at both corners.
# The last round then gets the base's slew repair on extracted parasitics, whose result becomes
# 6_1_fill.odb of the variant, with the last round's SDC as the final one (the variant has no
# 5_route.sdc for the stock step to copy), and the stock final report and GDS follow.
ECO_ROUNDS ?= 2
ECO_PERIOD_NS = 6.9444
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco SAMPLE_PERIOD_NS=$(ECO_PERIOD_NS)
ECO_LAST = $(ECO_RESULTS)/round$(ECO_ROUNDS)

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/round0.rpt: $(FLOW_RESULTS)/6_final.odb
	rm -f $@
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/round0.odb
	for corner in slow typ fast; do \
	  cp $(FLOW_RESULTS)/6_final_$$corner.spef $(ECO_RESULTS)/round0_$$corner.spef || exit 1; \
	done
	ECO_ROUND=0 $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco_round0_report
	test -f $@

define eco_round
$(ECO_RESULTS)/round$(1).rpt: $(ECO_RESULTS)/round$(2).rpt
	rm -f $(ECO_RESULTS)/round$(1).odb $$@
	ECO_ROUND=$(1) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round$(1)
	test -f $(ECO_RESULTS)/round$(1).odb
	EXTRACT_ODB=$(ECO_RESULTS)/round$(1).odb EXTRACT_PREFIX=$(ECO_RESULTS)/round$(1) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=6_0_eco_round$(1)_extract
	ECO_ROUND=$(1) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco_round$(1)_report
	test -f $$@
endef
$(foreach n,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(n),$(shell expr $(n) - 1))))

$(ECO_RESULTS)/6_final.odb: $(ECO_LAST).rpt
	$(call slew_repair_passes,$(ECO_ORFS),$(ECO_LAST),$(ECO_RESULTS))
	cp $(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_LAST).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# The ECO's changes against the base (tests/eco_changes.tcl): at most 4% of the base's standard cells
# without fill and taps, no SRAM moved, the Metal5 grid unchanged, no register or clock cell added.
eco-changes:
	ECO_CHANGES_BASE=$(FLOW_RESULTS)/6_final.odb ECO_CHANGES_ODB=$(ECO_RESULTS)/6_final.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) tests/eco_changes.tcl

# The placement timing gate: timing repair on the detailed placement, then the same placement timed
# at the base period and at the ECO's period.
place-gate: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	for period in 7.2338 6.9444; do \
	  TIMING_GATE_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb SAMPLE_PERIOD_NS=$$period \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/timing_gate.tcl > $(FLOW_WORK)/gate_$$period.rpt || exit 1; \
	  grep -A1 "^worst slack\|^tns" $(FLOW_WORK)/gate_$$period.rpt; \
	done

floorplan-check:
	FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit -threads $(NUM_CORES) tests/floorplan_check.tcl

# Scan shift on the final netlist, with both resets held deasserted as the tester holds them.
scan-check:
	NUM_CORES=$(NUM_CORES) tests/scan_shift.sh $(CHECKED_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt \
	  $(FLOW_WORK)/scan_shift_$(CHECKED)

utilization-check:
	UTILIZATION_ODB=$(CHECKED_RESULTS)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) tests/utilization.tcl \
	  > $(FLOW_WORK)/utilization_$(CHECKED).rpt || { cat $(FLOW_WORK)/utilization_$(CHECKED).rpt; exit 1; }
	grep -A4 "^core area" $(FLOW_WORK)/utilization_$(CHECKED).rpt

clock-tree-check:
	for corner in slow typ fast; do \
	  CLOCK_TREE_ODB=$(CHECKED_RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(CHECKED_RESULTS)/6_final_$$corner.spef \
	    CLOCK_TREE_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) tests/clock_tree.tcl \
	    > $(FLOW_WORK)/clock_tree_$(CHECKED)_$$corner.rpt || { cat $(FLOW_WORK)/clock_tree_$(CHECKED)_$$corner.rpt; exit 1; }; \
	  grep -A3 "^clock" $(FLOW_WORK)/clock_tree_$(CHECKED)_$$corner.rpt; \
	done

timing-report:
	for corner in slow fast; do \
	  TIMING_REPORT_ODB=$(CHECKED_RESULTS)/6_final.odb TIMING_REPORT_SPEF=$(CHECKED_RESULTS)/6_final_$$corner.spef \
	    TIMING_REPORT_CORNER=$$corner TIMING_REPORT_PERIOD=$(CHECKED_PERIOD_NS) openroad -no_init -exit -threads $(NUM_CORES) flow/timing_report.tcl \
	    > $(FLOW_WORK)/timing_report_$(CHECKED)_$$corner.rpt || { cat $(FLOW_WORK)/timing_report_$(CHECKED)_$$corner.rpt; exit 1; }; \
	  grep -E "^(corner|worst|tns|endpoints|hold buffers)" $(FLOW_WORK)/timing_report_$(CHECKED)_$$corner.rpt; \
	done

# The rules of the kit's extra active part, which the sign-off cannot finish on this die, run in tiles
# (runs/drc_runtime.rst).
drc-extra:
	NUM_CORES=$(NUM_CORES) tests/drc_extra_active.sh $(CHECKED_RESULTS)/6_final.gds $(FLOW_WORK)/drc_extra_active_$(CHECKED)

# The committed picture of the routed GDS.
routed-picture:
	PICTURE_GDS=$(CHECKED_RESULTS)/6_final.gds PICTURE_PNG=doc/images/beluga_cfr_routed.png $(PYTHON_EXE) flow/gds_picture.py

clean-flow:
	rm -rf $(FLOW_WORK)
