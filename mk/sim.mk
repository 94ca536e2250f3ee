# Testbench

include tools/sim.mk

VERILATOR ?= verilator
SIM_BUILD = $(BUILD)/sim
SIM_JOBS ?= 2
SIM_PERIOD_NS ?= 1

TB_TOP = dslash_tb
TB_SOURCES = tb/dslash_case_pkg.sv tb/dslash_flow_pkg.sv tb/dslash_tb.sv
TB_RUNS = tb/runs.txt
SIM_SOURCES = $(RTL_SOURCES) $(RTL_CELL_MODELS) $(TB_SOURCES)
SIM_BENCH = $(SIM_BUILD)/verilator/V$(TB_TOP)

.PHONY: sim sim-build sim-4state

sim-build: $(SIM_BENCH)

$(SIM_BENCH): $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "sim: building $(TB_TOP) in Verilator, log in $(SIM_BUILD)/verilator.log"
	@$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_JOBS) \
	  --top-module $(TB_TOP) -Mdir $(SIM_BUILD)/verilator $(SIM_SOURCES) \
	  > $(SIM_BUILD)/verilator.log 2>&1 || { tail -n 30 $(SIM_BUILD)/verilator.log; exit 1; }

# Run every line of the run list from the project's root and time it. A run
# passes when its last line, past the simulator's own closing report, is
# BENCH PASS and it exits with 0. A check bound into the design prints its
# closing report after the testbench has finished, so lines that match
# LATE_LINES are passed over as well.
# $(call sim_runs,LOG_DIR,COMMAND[,LATE_LINES])
define sim_runs
	@mkdir -p $(1)
	@failed=0; count=0; all_start=$$(date +%s%N); \
	while read -r plusargs; do \
	  case "$$plusargs" in ''|'#'*) continue;; esac; \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log $(if $(3),| grep -v '$(3)') | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  count=$$((count + 1)); \
	  printf 'sim: %-24s %s in %d.%03d s\n' "$$name" $$verdict $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	  grep '^FIGURE' $$log | sed 's/^/sim:     /'; \
	  [ $$verdict = PASS ] || grep -m 5 -E 'ERROR|Error' $$log | sed 's/^/sim:     /'; \
	done < $(TB_RUNS); \
	milliseconds=$$(( ($$(date +%s%N) - all_start) / 1000000 )); \
	printf 'sim: %d runs, %d failed, %d.%03d s in all, logs in %s\n' $$count $$failed \
	  $$((milliseconds / 1000)) $$((milliseconds % 1000)) $(1); \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
endef

sim: $(SIM_BENCH)
	$(call sim_runs,$(SIM_BUILD)/runs,$(SIM_BENCH))

sim-4state: $(SIM_SOURCES)
	@echo "sim-4state: the same runs in the four-state simulator"
	$(call sim_runs,$(SIM_BUILD)/runs-4state,$(call sim_four_state,$(TB_TOP),$(SIM_BUILD)/four-state,$(SIM_SOURCES)))
