include flow/flow.mk

SIGNOFF_CONFIG = signoff/beluga_cfr.toml
SIGNOFF_CORES ?= 4

.PHONY: ci model-check function early-place four-state signoff signoff-record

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

# The base's final database, after its post-route repair, and its GDS.
signoff: finish
	$(MAKE) floorplan-check scan-check four-state utilization-check clock-tree-check timing-report
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-record: finish
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_CORES) --record $(SIGNOFF_ARGS)

# CONTINUOUS INTEGRATION
ci: model-check function place floorplan-check early-place
