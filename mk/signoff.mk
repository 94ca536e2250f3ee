# Layout of both levels to GDS, the sign-off and the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
# Pass --record to renew runs/signoff.csv after a change that moves the
# main figures
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks

# Build both levels to GDS, then run every check before failing on any. The
# two sign-off runs go one after the other, as each takes most of the memory.
signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) tile-final tile-views top-final pictures-final
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run signoff/dslash_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tile || status=1; \
	$(SIGNOFF) run signoff/dslash_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top || status=1; \
	$(MAKE) --no-print-directory views views-check-broken || status=1; \
	echo "signoff: own checks, both sign-off runs and the views done, logs in $(SIGNOFF_OUT)"; \
	exit $$status

# The project's own checks of the layouts, each with its broken input
OWN_CHECKS = floorplan-check floorplan-check-broken scan-sim scan-sim-broken reset-sim reset-sim-broken \
  flat-timing flat-timing-broken view-check view-check-broken cell-share cell-share-broken mutant-proofs \
  arbitration-check arbitration-check-broken

own-checks:
	@status=0; failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL:$$failed"; fi; \
	exit $$status
