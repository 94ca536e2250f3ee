# Four-state reset simulation of the top

RESET_BUILD = $(BUILD)/reset
RESET_TB = dslash_reset_tb
RESET_TB_SOURCES = tb/dslash_reset_tb.sv
RESET_THREADS ?= 2

# The broken copy keeps the result valid register out of reset, so res_tvalid
# must turn unknown once the port opens
RESET_BROKEN_FILE = rtl/top/dslash_result_collector.sv
RESET_BROKEN_COPY = $(RESET_BUILD)/broken/$(notdir $(RESET_BROKEN_FILE))
RESET_BROKEN_LINE = out_valid_q <= 1'b0;
RESET_BROKEN_SOURCES = $(filter-out $(RESET_BROKEN_FILE),$(RTL_SOURCES)) $(RESET_BROKEN_COPY)

# Run the reset testbench on a set of RTL sources. It passes when the simulator
# exits with 0 and the bench printed RESET PASS and no RESET FAIL.
# $(call reset_run,NAME,CACHE_DIR,RTL,LOG)
define reset_run
	@mkdir -p $(dir $(4)) && rm -f $(4).verdict
	@echo "$(1): $(RESET_TB) in the four-state simulator, log in $(4)"
	@start=$$(date +%s%N); \
	$(call sim_four_state,$(RESET_TB),$(2),$(3) $(RTL_CELL_MODELS) $(RESET_TB_SOURCES)) \
	  +period_ns=$(SIM_PERIOD_NS) > $(4) 2>&1 < /dev/null; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -qx 'RESET PASS' $(4) && ! grep -q 'RESET FAIL' $(4); then \
	  verdict=PASS; else verdict=FAIL; fi; \
	sed 's/^/$(1):     /' $(4); \
	printf '%s: %s in %d.%03d s (exit %d)\n' $(1) $$verdict $$((milliseconds / 1000)) \
	  $$((milliseconds % 1000)) $$status; \
	echo $$verdict > $(4).verdict
endef

.PHONY: reset-sim reset-sim-broken

reset-sim: SIM_4STATE_THREADS = $(RESET_THREADS)
reset-sim: SIM_4STATE_BUILD_THREADS = $(RESET_THREADS)
reset-sim:
	$(call reset_run,reset-sim,$(RESET_BUILD)/four-state,$(RTL_SOURCES),$(RESET_BUILD)/reset.log)
	@[ "$$(cat $(RESET_BUILD)/reset.log.verdict)" = PASS ]

# Expect the check to fail on the broken copy, and for the planted reason. The
# target exits with 0 only when it does.
reset-sim-broken: SIM_4STATE_THREADS = $(RESET_THREADS)
reset-sim-broken: SIM_4STATE_BUILD_THREADS = $(RESET_THREADS)
reset-sim-broken:
	@mkdir -p $(dir $(RESET_BROKEN_COPY))
	@grep -vF "$(RESET_BROKEN_LINE)" $(RESET_BROKEN_FILE) > $(RESET_BROKEN_COPY); \
	removed=$$(( $$(wc -l < $(RESET_BROKEN_FILE)) - $$(wc -l < $(RESET_BROKEN_COPY)) )); \
	if [ $$removed -ne 1 ]; then \
	  echo "reset-sim-broken: expected to remove one line from $(RESET_BROKEN_FILE), removed $$removed"; exit 1; \
	fi
	@echo "reset-sim-broken: $(RESET_BROKEN_COPY) has no reset for out_valid_q"
	$(call reset_run,reset-sim-broken,$(RESET_BUILD)/four-state-broken,$(RESET_BROKEN_SOURCES),$(RESET_BUILD)/broken.log)
	@if [ "$$(cat $(RESET_BUILD)/broken.log.verdict)" = PASS ]; then \
	  echo "reset-sim-broken: the check passed a copy without the reset of out_valid_q"; exit 1; \
	elif grep -q 'res_tvalid unknown' $(RESET_BUILD)/broken.log; then \
	  echo "reset-sim-broken: the check failed the broken copy as it should"; \
	else \
	  echo "reset-sim-broken: the check failed for another reason"; tail -n 20 $(RESET_BUILD)/broken.log; exit 1; \
	fi
