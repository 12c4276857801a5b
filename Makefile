include flow/flow.mk

SIGNOFF_CONFIG = signoff/beluga_cfr.toml
SIGNOFF_CORES ?= 8

.PHONY: ci model-check function early-place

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

# CONTINUOUS INTEGRATION
ci: model-check function place floorplan-check early-place
