# Tile timing views against flat timing

VIEW_CHECK_OUT := $(CHECKS_OUT)/view-check
VIEW_CHECK_LIB = $(FLOW_TILE_VIEWS)/dslash_tile_$(1).lib

# Time one corner on the view and flat, in one session
# $(call view_check_run,CORNER,VIEW_LIB,LOG,PIN_TABLE)
view_check_run = export VIEW_LIB=$(2) VIEW_TABLE=$(4); $(call flat_run,scripts/view_check.tcl,$(1),$(3),0)

.PHONY: view-check view-check-broken

# Setup at the slow corner and hold at the fast one, both run before either
# fails the target
view-check: $(FLAT_INPUTS) $(call VIEW_CHECK_LIB,slow) $(call VIEW_CHECK_LIB,fast)
	@mkdir -p $(VIEW_CHECK_OUT)
	@status=0; \
	$(call view_check_run,slow,$(call VIEW_CHECK_LIB,slow),$(VIEW_CHECK_OUT)/view_slow.log,$(VIEW_CHECK_OUT)/view_slow.pins) || status=1; \
	$(call view_check_run,fast,$(call VIEW_CHECK_LIB,fast),$(VIEW_CHECK_OUT)/view_fast.log,$(VIEW_CHECK_OUT)/view_fast.pins) || status=1; \
	for corner in slow fast; do \
	  grep -q '^view_check: [0-9]* passed, 0 failed' $(VIEW_CHECK_OUT)/view_$$corner.log || status=1; \
	done; \
	echo "view-check: verdicts of both corners"; \
	grep -h -E '^(PASS|FAIL) |^view-check: largest' $(VIEW_CHECK_OUT)/view_slow.log $(VIEW_CHECK_OUT)/view_fast.log; \
	exit $$status

# Lower every setup constraint of the slow view by 10 ps, which makes the
# view 10 ps optimistic at each input. The check must fail on its slack
# figure, with a largest difference of about 10 ps.
view-check-broken: $(FLAT_INPUTS) $(call VIEW_CHECK_LIB,slow)
	@mkdir -p $(BROKEN_OUT)
	@awk '/timing_type : / { setup = /setup_rising/ } \
	  setup && /^ *values\(|^ *"/ { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 10); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' $(call VIEW_CHECK_LIB,slow) > $(BROKEN_OUT)/dslash_tile_slow_setup.lib
	@if cmp -s $(call VIEW_CHECK_LIB,slow) $(BROKEN_OUT)/dslash_tile_slow_setup.lib; then \
	  echo "view-check-broken: the setup constraints of the view were not lowered"; exit 1; \
	fi
	@if $(call view_check_run,slow,$(BROKEN_OUT)/dslash_tile_slow_setup.lib,$(BROKEN_OUT)/view_slow_setup.log,$(BROKEN_OUT)/view_slow_setup.pins) \
	    > /dev/null; then \
	  echo "view-check-broken: the check passed a view with its setup constraints 10 ps low"; exit 1; \
	fi
	@grep -E '^FAIL view against flat, setup' $(BROKEN_OUT)/view_slow_setup.log && \
	  grep '^view-check: largest view minus flat' $(BROKEN_OUT)/view_slow_setup.log | awk '{ exit !($$6 >= 9) }' && \
	  echo "view-check-broken: the check failed the optimistic view as it should" || \
	  { echo "view-check-broken: the check failed for another reason"; tail -20 $(BROKEN_OUT)/view_slow_setup.log; exit 1; }
