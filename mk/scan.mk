# Scan shift simulation of the laid-out netlists

SCAN_BUILD = $(BUILD)/scan
SCAN_PYTHON ?= python3 -B
SCAN_CHAINS_SCRIPT = scripts/scan_chains.py
SCAN_THREADS ?= 2
SCAN_TB = dslash_scan_tb
SCAN_TB_SOURCES = tb/dslash_scan_tb.sv
SCAN_SEED ?= 1

SCAN_TILE_DIR = $(SCAN_BUILD)/tile
SCAN_TOP_DIR = $(SCAN_BUILD)/top
SCAN_BROKEN_DIR = $(SCAN_BUILD)/broken

# The tile is read after routing. The top is read after routing once it has
# been routed, and until then from a netlist that the router writes from the
# placed database, because placement leaves no netlist of its own.
SCAN_TILE_NETLIST ?= $(FLOW_TILE_RESULTS)/6_final.v
SCAN_TOP_PLACED = $(SCAN_TOP_DIR)/dslash_top_place.v
SCAN_TOP_NETLIST ?= $(or $(wildcard $(FLOW_TOP_RESULTS)/6_final.v),$(SCAN_TOP_PLACED))

$(SCAN_TOP_PLACED): $(FLOW_TOP_RESULTS)/3_place.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "scan-sim-top: writing the placed top's netlist to $@"
	@NETLIST_DB=$< NETLIST_OUT=$@.new $(OPENROAD_EXE) -no_splash -exit scripts/write_netlist.tcl \
	  > $(dir $@)write_netlist.log 2>&1 || { tail -n 20 $(dir $@)write_netlist.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

# The kit models its cells under their RVT names only, so the simulator reads
# a copy renamed to the LVT cells of the netlists. The project's own model of
# the clock gate replaces the kit's.
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_OWN_CELLS = sim/cells/ICGx1_ASAP7_75t_L.sv

$(SCAN_CELLS): $(SCAN_CHAINS_SCRIPT) $(SCAN_OWN_CELLS)
	@mkdir -p $(dir $@)
	$(SCAN_PYTHON) $(SCAN_CHAINS_SCRIPT) models \
	  $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	  $(SCAN_KIT_MODELS)/empty.v $(addprefix --own ,$(SCAN_OWN_CELLS)) --out $@

# Trace the chains of a netlist into a chain list
# $(call scan_trace,NAME,DIR,NETLIST,TOP,BLOCKS)
define scan_trace
	@mkdir -p $(2) && rm -f $(2)/chains.txt $(2)/trace.verdict
	@echo "$(1): tracing the chains of $(3)"
	@ls -l --time-style=+%F.%T $(3) 2>&1 | sed 's/^/$(1):     /'
	@set -o pipefail; \
	if $(SCAN_PYTHON) $(SCAN_CHAINS_SCRIPT) trace $(3) --top $(4) $(addprefix --block ,$(5)) \
	    --chains $(2)/chains.txt --order $(2)/order.txt 2>&1 | tee $(2)/trace.log | sed 's/^/$(1):     /'; then \
	  echo PASS > $(2)/trace.verdict; \
	else \
	  echo FAIL > $(2)/trace.verdict; \
	fi
endef

# Shift a pattern through every chain of a chain list in the four-state
# simulator. A run passes when the simulator exits with 0 and the bench
# printed SCAN PASS and no SCAN FAIL.
# $(call scan_shift,NAME,DIR,CHAINS,DUT,SOURCES,LOG)
define scan_shift
	@rm -f $(6).verdict
	@echo "$(1): shifting through the chains of $(3), log in $(6)"
	@start=$$(date +%s%N); \
	if [ -s $(3) ]; then \
	  $(call sim_netlist,$(SCAN_TB),$(2)/four-state,-D SCAN_DUT=$(4) -D SCAN_CHAINS=$$(wc -l < $(3)) \
	    $(SCAN_CELLS) $(SCAN_OWN_CELLS) $(5) $(SCAN_TB_SOURCES)) \
	    +chains=$(3) +seed=$(SCAN_SEED) > $(6) 2>&1 < /dev/null; status=$$?; \
	else \
	  echo "ERROR no chain list $(3)" > $(6); status=1; \
	fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(6) && ! grep -q 'SCAN FAIL' $(6); then \
	  verdict=PASS; else verdict=FAIL; fi; \
	grep -E '^(ERROR|chain [0-9]+:|[0-9]+ of [0-9]+ chains)' $(6) | sed 's/^/$(1):     /'; \
	grep -qE '^(ERROR|chain [0-9]+:)' $(6) || tail -n 20 $(6) | sed 's/^/$(1):     /'; \
	printf '%s: %s in %d.%03d s (exit %d)\n' $(1) $$verdict $$((milliseconds / 1000)) \
	  $$((milliseconds % 1000)) $$status; \
	echo $$verdict > $(6).verdict
endef

# Trace and shift one level, and leave its verdict in DIR/verdict
# $(call scan_level,NAME,DIR,NETLIST,TOP,BLOCKS,SOURCES)
define scan_level
	$(call scan_trace,$(1),$(2),$(3),$(4),$(5))
	$(call scan_shift,$(1),$(2),$(2)/chains.txt,$(4),$(6),$(2)/shift.log)
	@if [ "$$(cat $(2)/trace.verdict)" = PASS ] && [ "$$(cat $(2)/shift.log.verdict)" = PASS ]; then \
	  echo PASS > $(2)/verdict; echo "$(1): PASS"; \
	else \
	  echo FAIL > $(2)/verdict; echo "$(1): FAIL"; \
	fi
endef

SCAN_TOP_SOURCES = sim/fakeram_256x64.sv $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
SCAN_TARGETS = scan-sim-tile scan-sim-top scan-sim-broken scan-sim-tile-run scan-sim-top-run

.PHONY: scan-sim $(SCAN_TARGETS)

$(SCAN_TARGETS): SIM_4STATE_THREADS = $(SCAN_THREADS)
$(SCAN_TARGETS): SIM_4STATE_BUILD_THREADS = $(SCAN_THREADS)

scan-sim-tile-run: $(SCAN_CELLS)
	$(call scan_level,scan-sim-tile,$(SCAN_TILE_DIR),$(SCAN_TILE_NETLIST),dslash_tile,,$(SCAN_TILE_NETLIST))

scan-sim-top-run: $(SCAN_CELLS) $(SCAN_TOP_NETLIST)
	$(call scan_level,scan-sim-top,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST),dslash_top,dslash_tile=$(SCAN_TILE_NETLIST),$(SCAN_TOP_SOURCES))

scan-sim-tile: scan-sim-tile-run
	@[ "$$(cat $(SCAN_TILE_DIR)/verdict)" = PASS ]

scan-sim-top: scan-sim-top-run
	@[ "$$(cat $(SCAN_TOP_DIR)/verdict)" = PASS ]

# Run both levels one after the other, and fail on either only at the end
scan-sim:
	@$(MAKE) --no-print-directory -j 1 scan-sim-tile-run scan-sim-top-run
	@tile=$$(cat $(SCAN_TILE_DIR)/verdict); top=$$(cat $(SCAN_TOP_DIR)/verdict); \
	echo "scan-sim: tile $$tile, top $$top"; \
	[ $$tile = PASS ] && [ $$top = PASS ]

# Break chain 1 of a copy of the tile by taking the scan input of one flop
# from the flop before it, so that the chain skips that flop. The trace must
# refuse the copy, and the shift must fail on chain 1 alone when it is given
# the intact tile's chain list. The target exits with 0 only when both fail
# in this way.
SCAN_BROKEN_CHAIN = 1
SCAN_BROKEN_NETLIST = $(SCAN_BROKEN_DIR)/dslash_tile.v

scan-sim-broken: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BROKEN_DIR)
	$(SCAN_PYTHON) $(SCAN_CHAINS_SCRIPT) break $(SCAN_TILE_NETLIST) --top dslash_tile \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_BROKEN_NETLIST)
	$(call scan_trace,scan-sim-broken,$(SCAN_BROKEN_DIR)/intact,$(SCAN_TILE_NETLIST),dslash_tile,)
	$(call scan_trace,scan-sim-broken,$(SCAN_BROKEN_DIR),$(SCAN_BROKEN_NETLIST),dslash_tile,)
	$(call scan_shift,scan-sim-broken,$(SCAN_BROKEN_DIR),$(SCAN_BROKEN_DIR)/intact/chains.txt,dslash_tile,$(SCAN_BROKEN_NETLIST),$(SCAN_BROKEN_DIR)/shift.log)
	@status=0; \
	if [ "$$(cat $(SCAN_BROKEN_DIR)/intact/trace.verdict)" != PASS ]; then \
	  echo "scan-sim-broken: the intact tile did not trace, so the broken copy proves nothing"; status=1; \
	fi; \
	if [ "$$(cat $(SCAN_BROKEN_DIR)/trace.verdict)" = PASS ]; then \
	  echo "scan-sim-broken: the trace passed the broken copy"; status=1; \
	elif ! grep -q "ERROR chain $(SCAN_BROKEN_CHAIN): forks" $(SCAN_BROKEN_DIR)/trace.log; then \
	  echo "scan-sim-broken: the trace failed the broken copy for another reason"; status=1; \
	else \
	  echo "scan-sim-broken: the trace failed the broken copy as it should"; \
	fi; \
	failed=$$(grep -cE '^chain [0-9]+: .*FAIL$$' $(SCAN_BROKEN_DIR)/shift.log); \
	if [ "$$(cat $(SCAN_BROKEN_DIR)/shift.log.verdict)" = PASS ]; then \
	  echo "scan-sim-broken: the shift passed the broken copy"; status=1; \
	elif [ "$$failed" != 1 ] || ! grep -qE '^chain $(SCAN_BROKEN_CHAIN): .*FAIL$$' $(SCAN_BROKEN_DIR)/shift.log; then \
	  echo "scan-sim-broken: the shift failed the broken copy for another reason"; status=1; \
	else \
	  echo "scan-sim-broken: the shift failed the broken copy on chain $(SCAN_BROKEN_CHAIN) alone, as it should"; \
	fi; \
	exit $$status
