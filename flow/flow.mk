FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beluga_cfr/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-gate cts floorplan-check scan-check clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

cts:
	$(ORFS) cts

# The placement timing gate: timing repair on the detailed placement, then the same placement timed
# at the base period and at the ECO's period.
place-gate:
	$(ORFS) place_repair_timing
	for period in 7.2338 6.9444; do \
	  TIMING_GATE_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb SAMPLE_PERIOD_NS=$$period \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/timing_gate.tcl > $(FLOW_WORK)/gate_$$period.rpt || exit 1; \
	  grep -A1 "^worst slack\|^tns" $(FLOW_WORK)/gate_$$period.rpt; \
	done

floorplan-check:
	FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit -threads $(NUM_CORES) tests/floorplan_check.tcl

scan-check:
	NUM_CORES=$(NUM_CORES) tests/scan_shift.sh $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/scan_chains.txt \
	  $(FLOW_WORK)/scan_shift

clean-flow:
	rm -rf $(FLOW_WORK)
