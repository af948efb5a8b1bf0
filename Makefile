# Top-level make targets of ckd_top. Stage targets come from flow/flow.mk.

SIGNOFF_CONFIG := signoff/ckd_top.toml
THREADS        ?= 8

.PHONY: all ci bench early floorplan-check signoff

all: place

-include flow/flow.mk

# CHECKS THAT NEED ONLY THE SOURCES
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION: sources, then the flow through global placement
ci: bench place early floorplan-check

early: build/flow/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/flow/place.odb --out build/signoff/early

floorplan-check: build/flow/place.odb
	python3 scripts/check_floorplan.py build/flow/place.odb

# FULL SIGN-OFF, outside CI
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
