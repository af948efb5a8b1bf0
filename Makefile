# Top-level targets of ckd_top. Flow stages come from flow/flow.mk and the
# project's own checks from scripts/checks.mk.

SIGNOFF_CONFIG := signoff/ckd_top.toml
THREADS        ?= 8

.PHONY: all ci sources early signoff

all: place

include flow/flow.mk
include scripts/checks.mk

# CHECKS THAT NEED ONLY THE SOURCES
sources:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# CONTINUOUS INTEGRATION
# The sources, the project's own checks on bad inputs, then the flow through
# placement with its early sign-off and the floorplan check.
ci: sources fourstate check-cases mutant-proofs place early floorplan_check floorplan_check_bad

early: $(FLOW_OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_OUT)/place.odb --out build/signoff/early

# FULL SIGN-OFF, outside CI
# The flow from synthesis to the final views, the sign-off command, then the
# project's own checks on the final layout. Every part runs, and the target
# fails at the end if any part failed.
signoff: final handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	for check in scan-shift fourstate gray-report clock-report floorplan_check; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status
