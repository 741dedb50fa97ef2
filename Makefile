# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of pri
# ---------------------------------------------------------------------------
.DEFAULT_GOAL := help

include flow/flow.mk
-include model/model.mk

SIGNOFF_CONFIG  = signoff/pri.toml
SIGNOFF_JOBS   ?= 8

.PHONY: help test bench mutants early signoff

help:
	@echo "make test      checks run on every landing (bench, mutants, flow to placement, equivalence, early sign-off, floorplan check)"
	@echo "make bench     sign-off's lock, design and bench checks"
	@echo "make model     protocol model checks (outside CI)"
	@echo "make place     synthesis to detailed placement under build/pri"
	@echo "make signoff   everything from a clean checkout to GDS, then the whole sign-off"

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
test:
	bash scripts/run_tests.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: $(BUILD_DIR)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_3_detail_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early
