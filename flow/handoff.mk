# HAND-OFF VIEWS
# The views of the base database (138.24 MHz) and of the ECO database (144 MHz) for chip integration,
# each into its own folder. make finish and make eco build the databases. These targets only read
# them, and stop if one is missing. Every view is written again on each run.
HANDOFF_WORK ?= $(CURDIR)/build/handoff
HANDOFF_JOBS ?= $(NUM_CORES)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_PERIOD_base = 7.2338
HANDOFF_PERIOD_eco = $(ECO_PERIOD_NS)
HANDOFF_ECO_SCRIPTS = flow/eco.tcl flow/eco_report.tcl flow/extract_corners.tcl flow/corner_parasitics.tcl

.PHONY: handoff handoff-base handoff-eco handoff-views

handoff: handoff-base handoff-eco

# Each view is an OpenROAD process of one thread, HANDOFF_JOBS of them side by side. One process
# holds the routed database and one SPEF.
handoff-base handoff-eco: handoff-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(HANDOFF_JOBS) HANDOFF_DATABASE=$* handoff-views

# ONE DATABASE
# HANDOFF_ODB names another database for a trial, and HANDOFF_SPEF=placement estimates the
# parasitics of one that is not routed.
HANDOFF_DATABASE ?= base
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/beluga_cfr/$(HANDOFF_DATABASE)
HANDOFF_OUT = $(HANDOFF_WORK)/$(HANDOFF_DATABASE)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final
HANDOFF_PERIOD_NS = $(HANDOFF_PERIOD_$(HANDOFF_DATABASE))
handoff_spef = $(if $(filter placement,$(HANDOFF_SPEF)),placement,$(HANDOFF_SPEF)_$(1).spef)

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/beluga_cfr_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/spef/beluga_cfr_$(corner).spef)
HANDOFF_COMPARES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/compare_$(corner).rpt)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/beluga_cfr_$(mode).sdc)
HANDOFF_SOURCE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/source/beluga_cfr_$(mode).sdc)
HANDOFF_STRIPPED = $(HANDOFF_OUT)/work/beluga_cfr_func_views.sdc $(HANDOFF_OUT)/work/beluga_cfr_func_compare.sdc \
  $(HANDOFF_OUT)/work/beluga_cfr_func_noderate.sdc
HANDOFF_PHYSICAL = $(HANDOFF_OUT)/pins/beluga_cfr_pins.txt
HANDOFF_GDS = $(HANDOFF_OUT)/gds/beluga_cfr.gds
HANDOFF_SCAN = $(HANDOFF_OUT)/scan/beluga_cfr_scan_chains.txt
HANDOFF_SCAN_EN = $(foreach corner,slow fast,$(HANDOFF_OUT)/scan/scan_en_timing_$(corner).rpt)
HANDOFF_ECO = $(if $(filter eco,$(HANDOFF_DATABASE)),$(HANDOFF_OUT)/eco/rounds.txt)
HANDOFF_VIEWS = $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_COMPARES) $(HANDOFF_SDCS) $(HANDOFF_SOURCE_SDCS) \
  $(HANDOFF_STRIPPED) $(HANDOFF_PHYSICAL) $(HANDOFF_GDS) $(HANDOFF_SCAN) $(HANDOFF_SCAN_EN) $(HANDOFF_ECO)
.PHONY: $(HANDOFF_VIEWS)

# The flow sets BELUGA_TEST_PINS_FREE for its repairs. The hand-off reads the SDC as sign-off does.
HANDOFF_RUN = env -u BELUGA_TEST_PINS_FREE FLOW_HOME=$(FLOW_HOME) HANDOFF_OUT=$(HANDOFF_OUT) \
  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PERIOD_NS=$(HANDOFF_PERIOD_NS)

handoff-views: $(HANDOFF_VIEWS)
	@echo "hand-off views of $(HANDOFF_DATABASE) in $(HANDOFF_OUT)"
	@grep -h -A8 "^arc " $(HANDOFF_COMPARES)

$(HANDOFF_OUT)/.database:
	@test -f $(HANDOFF_ODB) || { echo "$(HANDOFF_ODB) is missing: build the database first"; exit 1; }
	mkdir -p $(addprefix $(HANDOFF_OUT)/,lib spef compare sdc/source work pins lef netlist gds scan logs eco)
.PHONY: $(HANDOFF_OUT)/.database

# CONSTRAINTS
# Copies for the timing models, without set_driving_cell and set_load, and for the comparison,
# without set_driving_cell and port delays. write_timing_model sets the output loads aside, but
# the delays that it reads were already computed with them, so a load in its SDC is counted twice.
$(HANDOFF_OUT)/work/beluga_cfr_func_views.sdc: constraints/beluga_cfr_func.sdc | $(HANDOFF_OUT)/.database
	sed -e '/^\s*set_driving_cell/d' -e '/^\s*set_load/d' $< > $@
	! grep -q -e set_driving_cell -e set_load $@

$(HANDOFF_OUT)/work/beluga_cfr_func_compare.sdc: constraints/beluga_cfr_func.sdc | $(HANDOFF_OUT)/.database
	sed -e '/^\s*set_driving_cell/d' -e '/^\s*set_input_delay/d' -e '/^\s*set_output_delay/d' $< > $@
	! grep -q -e set_driving_cell -e set_input_delay -e set_output_delay $@

# The comparison's copy without its derate, for the derate's share of each setup and hold arc.
$(HANDOFF_OUT)/work/beluga_cfr_func_noderate.sdc: $(HANDOFF_OUT)/work/beluga_cfr_func_compare.sdc
	sed -e '/^\s*set_timing_derate/d' $< > $@
	grep -q set_timing_derate $<
	! grep -q set_timing_derate $@

$(HANDOFF_SOURCE_SDCS): $(HANDOFF_OUT)/sdc/source/%.sdc: constraints/%.sdc | $(HANDOFF_OUT)/.database
	cp $< $@

$(HANDOFF_SDCS): $(HANDOFF_OUT)/sdc/%.sdc: constraints/%.sdc | $(HANDOFF_OUT)/.database
	$(HANDOFF_RUN) HANDOFF_STEP=sdc HANDOFF_CORNER=slow HANDOFF_SPEF=$(call handoff_spef,slow) HANDOFF_SDC=$(CURDIR)/$< \
	  openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_views.tcl > $(HANDOFF_OUT)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/$*.log; exit 1; }
	test -s $@

# TIMING MODELS
# One process a corner, with only that corner's Liberty and SPEF loaded. write_timing_model leaves
# the SDC's 5% derate out of the setup and hold arcs, so its model goes to work/ first. Flat timing
# of the routed block is measured at the same corner with the derate and without it, and
# flow/handoff_derate.py adds the difference, the derate's own share, to each setup and hold arc.
HANDOFF_RAW_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/work/beluga_cfr_$(corner)_raw.lib)
HANDOFF_FLATS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/flat_$(corner).txt)
HANDOFF_NODERATE_FLATS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/compare/flat_noderate_$(corner).txt)
.PHONY: $(HANDOFF_RAW_LIBS) $(HANDOFF_FLATS) $(HANDOFF_NODERATE_FLATS)

$(HANDOFF_RAW_LIBS): $(HANDOFF_OUT)/work/beluga_cfr_%_raw.lib: $(HANDOFF_OUT)/work/beluga_cfr_func_views.sdc
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_SDC=$< \
	  openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_views.tcl > $(HANDOFF_OUT)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/model_$*.log; exit 1; }
	test -s $@

$(HANDOFF_LIBS): $(HANDOFF_OUT)/lib/beluga_cfr_%.lib: $(HANDOFF_OUT)/work/beluga_cfr_%_raw.lib \
    $(HANDOFF_OUT)/compare/flat_%.txt $(HANDOFF_OUT)/compare/flat_noderate_%.txt
	rm -f $@
	python3 $(CURDIR)/flow/handoff_derate.py $^ $@ | tee $(HANDOFF_OUT)/logs/derate_$*.log
	test -s $@

# Flat timing of the database at one corner: with the SDC as it stands, for the comparison and
# the derate's share, and without its derate lines, for the share.
$(HANDOFF_FLATS): $(HANDOFF_OUT)/compare/flat_%.txt: $(HANDOFF_OUT)/work/beluga_cfr_func_compare.sdc
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_STEP=flat HANDOFF_CORNER=$* HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_SDC=$< \
	  openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_compare.tcl > $(HANDOFF_OUT)/logs/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/flat_$*.log; exit 1; }
	test -s $@

$(HANDOFF_NODERATE_FLATS): $(HANDOFF_OUT)/compare/flat_noderate_%.txt: $(HANDOFF_OUT)/work/beluga_cfr_func_noderate.sdc
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_STEP=flat HANDOFF_FLAT_TAG=noderate HANDOFF_CORNER=$* HANDOFF_SPEF=$(call handoff_spef,$*) \
	  HANDOFF_SDC=$< openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_compare.tcl \
	  > $(HANDOFF_OUT)/logs/flat_noderate_$*.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/flat_noderate_$*.log; exit 1; }
	test -s $@

# The written model against flat timing of the database at the same corner, in OpenSTA, which
# prints the table and fails on a figure that either side lacks.
$(HANDOFF_COMPARES): $(HANDOFF_OUT)/compare/compare_%.rpt: $(HANDOFF_OUT)/lib/beluga_cfr_%.lib \
    $(HANDOFF_OUT)/work/beluga_cfr_func_compare.sdc $(HANDOFF_OUT)/compare/flat_%.txt
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_SDC=$(word 2,$^) \
	  sta -no_init -exit -threads 1 $(CURDIR)/flow/handoff_compare.tcl > $(HANDOFF_OUT)/logs/compare_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/compare_$*.log; exit 1; }
	sed -n '/^corner /,$$p' $(HANDOFF_OUT)/logs/compare_$*.log > $@

# ABSTRACT, NETLISTS AND PIN ORDER
$(HANDOFF_PHYSICAL): | $(HANDOFF_OUT)/.database
	rm -f $@ $(HANDOFF_OUT)/lef/beluga_cfr.lef $(HANDOFF_OUT)/netlist/beluga_cfr.v $(HANDOFF_OUT)/netlist/beluga_cfr_physical.v
	$(HANDOFF_RUN) HANDOFF_STEP=physical openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_views.tcl \
	  > $(HANDOFF_OUT)/logs/physical.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/physical.log; exit 1; }
	test -s $(HANDOFF_OUT)/lef/beluga_cfr.lef -a -s $(HANDOFF_OUT)/netlist/beluga_cfr.v \
	  -a -s $(HANDOFF_OUT)/netlist/beluga_cfr_physical.v -a -s $@

# COPIES
$(HANDOFF_GDS): | $(HANDOFF_OUT)/.database
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_SPEFS): $(HANDOFF_OUT)/spef/beluga_cfr_%.spef: | $(HANDOFF_OUT)/.database
	cp $(call handoff_spef,$*) $@

# The ECO adds no register and keeps the chains, so both databases hand over the base's chain order.
$(HANDOFF_SCAN): | $(HANDOFF_OUT)/.database
	cp $(FLOW_RESULTS)/scan_chains.txt $@

# The window in which the tester may switch scan_en, which neither mode's SDC times, at the slow
# and fast corners (flow/handoff_scan_en.tcl).
$(HANDOFF_SCAN_EN): $(HANDOFF_OUT)/scan/scan_en_timing_%.rpt: constraints/beluga_cfr_shift.sdc | $(HANDOFF_OUT)/.database
	rm -f $@
	$(HANDOFF_RUN) SCAN_EN_REPORT=$@ SCAN_EN_ODB=$(HANDOFF_ODB) SCAN_EN_CORNER=$* SCAN_EN_SPEF=$(call handoff_spef,$*) \
	  SCAN_EN_SDC=$(CURDIR)/$< openroad -no_init -exit -threads 1 $(CURDIR)/flow/handoff_scan_en.tcl \
	  > $(HANDOFF_OUT)/logs/scan_en_$*.log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/scan_en_$*.log; exit 1; }
	test -s $@
	grep "^window" $@

# The ECO database's scripts and the report of every round (WNS, TNS, hold, changed instances).
$(HANDOFF_OUT)/eco/rounds.txt: | $(HANDOFF_OUT)/.database
	cp $(HANDOFF_ECO_SCRIPTS) $(HANDOFF_OUT)/eco/
	ls $(HANDOFF_RESULTS)/round*.rpt > /dev/null
	cp $(HANDOFF_RESULTS)/round*.rpt $(HANDOFF_OUT)/eco/
	for report in $(HANDOFF_RESULTS)/round*.rpt; do echo "== $$(basename $$report)"; cat $$report; done > $@
