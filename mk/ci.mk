# Continuous integration

SIGNOFF ?= signoff
CI_CORES ?= 8
CI_OUT := $(BUILD)/ci

.PHONY: test tools-check ci-function ci-tile ci-top

# Run every check that a landing must pass
test: tools-check
	$(MAKE) --no-print-directory -j 2 ci-function ci-top
	@echo "test: PASS"

# Check that the team's tools answer
tools-check:
	@for tool in $(SYNTH) $(OPENROAD_EXE) $(SIMULATOR) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	done
	@echo "tools-check: PASS"

# Check the models, the RTL, the reset from X and the testbench with
# coverage and mutants
ci-function:
	$(MAKE) --no-print-directory -j 1 model-check cases-check lint reset-sim reset-sim-broken
	$(SIGNOFF) run signoff/dslash_tile.toml --only lock,design --out $(CI_OUT)/tile-design
	$(SIGNOFF) run signoff/dslash_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top-function

# Synthesize, prove and place the tile, and judge its constraints
ci-tile:
	$(MAKE) --no-print-directory -j 1 synth-tile equiv-tile tile-place early-tile

# Synthesize the top on the tile's views, and judge constraints and floorplans
ci-top: ci-tile
	$(MAKE) --no-print-directory -j 1 TILE_VIEW_STAGE=place tile-views synth-top early-top floorplan-check floorplan-check-broken
