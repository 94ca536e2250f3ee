# Bank arbitration check

ARBITRATION_BUILD = $(BUILD)/arbitration
ARBITRATION_CHECKS = tb/checks/bank_arbitration_check.sv
ARBITRATION_BENCH = $(ARBITRATION_BUILD)/sim/verilator/V$(TB_TOP)
ARBITRATION_SUMMARY = ^bank arbitration: [0-9]* grants checked, [0-9]* errors$$

.PHONY: arbitration-check arbitration-bench arbitration-check-broken arbitration-broken-bench

# Build the testbench as make sim does, with the check bound into the design
arbitration-bench:
	@$(MAKE) --no-print-directory sim-build SIM_BUILD=$(ARBITRATION_BUILD)/sim \
	  TB_SOURCES='$(TB_SOURCES) $(ARBITRATION_CHECKS)'

# Every run must pass, and its log must close with the check's count of grants.
# A run without that line fails, as the check may not have been bound.
arbitration-check: arbitration-bench
	$(call sim_runs,$(ARBITRATION_BUILD)/runs,$(ARBITRATION_BENCH),$(ARBITRATION_SUMMARY))
	@failed=0; \
	while read -r plusargs; do \
	  case "$$plusargs" in ''|'#'*) continue;; esac; \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ARBITRATION_BUILD)/runs/$$name.log; \
	  summary=$$(grep '$(ARBITRATION_SUMMARY)' $$log); \
	  read -r grants errors <<< "$$(echo "$$summary" | sed -n 's/^bank arbitration: \([0-9]*\) grants checked, \([0-9]*\) errors$$/\1 \2/p')"; \
	  if [ $$(echo "$$summary" | grep -c .) -ne 1 ]; then \
	    echo "arbitration-check: $$name has no single summary line"; failed=$$((failed + 1)); \
	  elif [ "$$grants" -eq 0 ] || [ "$$errors" -ne 0 ]; then \
	    echo "arbitration-check: $$name: $$summary"; failed=$$((failed + 1)); \
	  else \
	    echo "arbitration-check: $$name: $$summary"; \
	  fi; \
	done < $(TB_RUNS); \
	if [ $$failed -ne 0 ]; then \
	  echo "arbitration-check: FAIL, $$failed runs without a clean summary"; exit 1; \
	fi
	@echo "arbitration-check: PASS"

# Broken copy of the arbiter and the controller
ARBITRATION_BROKEN = $(ARBITRATION_BUILD)/broken
ARBITRATION_COPY = $(ARBITRATION_BROKEN)/rtl
ARBITRATION_FILES = rtl/top/dslash_bank_arbiter.sv rtl/top/dslash_bank_controller.sv
ARBITRATION_COPIES = $(addprefix $(ARBITRATION_COPY)/,$(notdir $(ARBITRATION_FILES)))
ARBITRATION_SOURCES = $(filter-out $(ARBITRATION_FILES),$(RTL_SOURCES)) $(ARBITRATION_COPIES)
ARBITRATION_BROKEN_BENCH = $(ARBITRATION_BROKEN)/sim/verilator/V$(TB_TOP)
ARBITRATION_BROKEN_BANK = 6
ARBITRATION_BROKEN_TILE = 3
ARBITRATION_BROKEN_MASK = ((BANK == $(ARBITRATION_BROKEN_BANK)) ? NUM_TILES'(1) << $(ARBITRATION_BROKEN_TILE) : NUM_TILES'(0))

# Give the arbiter copy its bank number and leave the broken tile out of the
# broken bank's onward requests, as mutant 25 of the sign-off does
$(ARBITRATION_COPY)/dslash_bank_arbiter.sv: rtl/top/dslash_bank_arbiter.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^    parameter int NUM_TILES = 16$$/    parameter int NUM_TILES = 16,\n    parameter int BANK = 0/' \
	  -e "s/= request & oldest_onward;/= request \& oldest_onward \& ~$(ARBITRATION_BROKEN_MASK);/" \
	  $< > $@.tmp
	@changed=$$(diff $< $@.tmp | grep -c '^>'); \
	if [ $$changed -ne 3 ]; then echo "arbitration-check-broken: expected 3 changed lines in $@, found $$changed"; exit 1; fi
	@mv $@.tmp $@

# Pass each bank's number to its arbiter
$(ARBITRATION_COPY)/dslash_bank_controller.sv: rtl/top/dslash_bank_controller.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^\( *\)) u_arbiter (/\1    , .BANK (b)\n\1) u_arbiter (/' $< > $@.tmp
	@changed=$$(diff $< $@.tmp | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "arbitration-check-broken: expected 1 added line in $@, found $$changed"; exit 1; fi
	@mv $@.tmp $@

# Build the testbench with the bound check on the broken copy
arbitration-broken-bench: $(ARBITRATION_COPIES)
	@$(MAKE) --no-print-directory sim-build SIM_BUILD=$(ARBITRATION_BROKEN)/sim \
	  RTL_SOURCES='$(ARBITRATION_SOURCES)' TB_SOURCES='$(TB_SOURCES) $(ARBITRATION_CHECKS)'

# Every run of the run list must stop on the check's error for the broken bank
arbitration-check-broken: arbitration-broken-bench
	@mkdir -p $(ARBITRATION_BROKEN)/runs
	@echo "arbitration-check-broken: bank $(ARBITRATION_BROKEN_BANK) leaves tile $(ARBITRATION_BROKEN_TILE) out of its onward requests"
	@failed=0; count=0; all_start=$$(date +%s%N); \
	while read -r plusargs; do \
	  case "$$plusargs" in ''|'#'*) continue;; esac; \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ARBITRATION_BROKEN)/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(ARBITRATION_BROKEN_BENCH) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  time=$$(printf '%d.%03d s' $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
	  first=$$(grep -m 1 -E 'ERROR|Error' $$log); \
	  count=$$((count + 1)); \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "arbitration-check-broken: $$name passed in $$time"; failed=$$((failed + 1)); \
	  elif echo "$$first" | grep -q 'bank arbitration: bank $(ARBITRATION_BROKEN_BANK) at run step'; then \
	    echo "arbitration-check-broken: $$name failed as it should in $$time"; \
	    echo "arbitration-check-broken:     $${first#*bank arbitration: }"; \
	  else \
	    echo "arbitration-check-broken: $$name failed for another reason in $$time"; tail -n 5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(TB_RUNS); \
	milliseconds=$$(( ($$(date +%s%N) - all_start) / 1000000 )); \
	printf 'arbitration-check-broken: %d runs, %d failed on bank %d, %d.%03d s in all\n' $$count $$((count - failed)) \
	  $(ARBITRATION_BROKEN_BANK) $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	if [ $$count -eq 0 ] || [ $$failed -ne 0 ]; then \
	  echo "arbitration-check-broken: FAIL, the check missed the broken bank in $$failed runs"; exit 1; \
	fi
	@echo "arbitration-check-broken: PASS, the check failed every run on bank $(ARBITRATION_BROKEN_BANK)"
