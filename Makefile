include flow/flow.mk
include flow/handoff.mk

SIGNOFF_CONFIG = signoff/beluga_cfr.toml
ECO_SIGNOFF_CONFIG = signoff/beluga_cfr_eco.toml
# A whole sign-off run's own process held about 15 GB, and its DRC jobs up to 15 GB more. Two ran
# side by side at -j 3 on the 48 GB machine, with 13 to 20 GB left (the release run of the base and
# the whole run of the ECO database, with the flow's ECO rounds and project scripts beside them).
SIGNOFF_CORES ?= 3
# make signoff runs the release bars. A release run of this size leaves out the kit's extra DRC
# rules; SIGNOFF_ARGS= runs the plain whole runs, which include them.
SIGNOFF_ARGS ?= --release

.PHONY: ci model-check function early-place four-state signoff base-signoff eco-signoff signoff-record

# MODEL
model-check:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# SIGN-OFF
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

early-place: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# FULL RUN
# Every stage from synthesis to GDS, the project's own scripts on the results, then the whole sign-off.
four-state:
	tests/four_state.sh

# The base's final database at 138.24 MHz, after its post-route repair, and the 144 MHz ECO database
# built from it: the base's checks and sign-off run beside the ECO rounds.
signoff: finish
	$(MAKE) base-signoff & base=$$!; \
	$(MAKE) eco-signoff; eco=$$?; \
	wait $$base; base=$$?; \
	echo "base sign-off exit $$base, ECO sign-off exit $$eco"; \
	test $$base -eq 0 -a $$eco -eq 0

base-signoff: finish
	$(MAKE) floorplan-check scan-check four-state utilization-check clock-tree-check timing-report
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

eco-signoff: eco
	$(MAKE) eco-changes
	$(MAKE) CHECKED=eco scan-check utilization-check clock-tree-check timing-report
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/eco -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-record: finish
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_CORES) --record

# CONTINUOUS INTEGRATION
ci: model-check function place floorplan-check early-place
