# Flat timing, clock figures and SLVT share of the layout

CHECKS_OUT := $(BUILD)/layout-checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3 -B

# Stage of each level. The final layout is read with its extracted
# parasitics. An earlier stage is exported first, with parasitics estimated
# from the placement or the global routes.
FLAT_TOP_STAGE ?= 6_final
FLAT_TILE_STAGE ?= 6_final

# The SLVT share reads the DEF of a stage that writes one, 3_place or 6_final
CELL_SHARE_TOP_STAGE ?= 6_final
CELL_SHARE_TILE_STAGE ?= 6_final
CELL_SHARE_DEFS = $(call flow_results,top)/$(CELL_SHARE_TOP_STAGE).def $(call flow_results,tile)/$(CELL_SHARE_TILE_STAGE).def

flat_netlist = $(if $(filter 6_final,$(2)),$(call flow_results,$(1))/6_final.v,$(CHECKS_OUT)/export/$(1)/$(2).v)
flat_spef = $(if $(filter 6_final,$(2)),$(call flow_results,$(1))/6_final.spef,$(CHECKS_OUT)/export/$(1)/$(2).spef)
FLAT_TOP_NETLIST = $(call flat_netlist,top,$(FLAT_TOP_STAGE))
FLAT_TOP_SPEF = $(call flat_spef,top,$(FLAT_TOP_STAGE))
FLAT_TILE_NETLIST = $(call flat_netlist,tile,$(FLAT_TILE_STAGE))
FLAT_TILE_SPEF = $(call flat_spef,tile,$(FLAT_TILE_STAGE))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
FLAT_LOGS = $(CHECKS_OUT)/top-$(FLAT_TOP_STAGE)

# Liberty of one corner: the LVT and SLVT cells, the RVT port driver of the
# constraints and the banks
CORNER_slow = SS
CORNER_fast = FF
corner_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(CORNER_$(1))_nldm_2*.lib*))) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(CORNER_$(1))_nldm_220122.lib.gz $(ASAP7_LIB_DIR)/fakeram_256x64.lib

FLAT_SDC ?= constraints/dslash_top_func.sdc
FLAT_LOOP = $(word 2,$(subst :, ,$(TILE_LOOPS)))

# Run one corner of the flat design in the router, in a session of its own
# $(call flat_run,SCRIPT,CORNER,LOG,CLOCK_TOO,SDC,TILE_SPEF)
flat_run = set -o pipefail; FLAT_CORNER=$(2) FLAT_LIBS='$(call corner_libs,$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(or $(6),$(FLAT_TILE_SPEF)) \
  FLAT_SDC=$(or $(5),$(FLAT_SDC)) FLAT_TILES=$(NUM_TILES) FLAT_LOOP='$(FLAT_LOOP)' FLAT_CLOCK=$(4) \
  $(OPENROAD_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) 2>&1 | tee $(3)

.PHONY: layout-checks flat-timing clock-figures cell-share flat-timing-broken cell-share-broken

# Run every check before failing on any
layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory cell-share || status=1; \
	exit $$status

# Run both corners, with the clock figures in the same sessions, before
# failing on either
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_LOGS)
	@status=0; \
	$(call flat_run,scripts/flat_timing.tcl,slow,$(FLAT_LOGS)/flat_slow.log,1) || status=1; \
	$(call flat_run,scripts/flat_timing.tcl,fast,$(FLAT_LOGS)/flat_fast.log,1) || status=1; \
	echo "flat-timing: verdicts of both corners"; \
	grep -h -E '^(PASS|FAIL) ' $(FLAT_LOGS)/flat_slow.log $(FLAT_LOGS)/flat_fast.log; \
	exit $$status

# Measure the clock alone
clock-figures: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_LOGS)
	@status=0; \
	$(call flat_run,scripts/clock_figures.tcl,slow,$(FLAT_LOGS)/clock_slow.log,0) || status=1; \
	$(call flat_run,scripts/clock_figures.tcl,fast,$(FLAT_LOGS)/clock_fast.log,0) || status=1; \
	exit $$status

cell-share: $(CELL_SHARE_DEFS)
	$(CHECK_PYTHON) scripts/cell_share.py --top $(word 1,$^) --tile $(word 2,$^) --tiles $(NUM_TILES)

# Export an unfinished layout of either level
# $(call flat_export,LEVEL,STAGE)
flat_export = mkdir -p $(CHECKS_OUT)/export/$(1) && set -o pipefail && \
  EXPORT_DB=$(call flow_results,$(1))/$(2).odb EXPORT_DIR=$(CHECKS_OUT)/export/$(1) \
  EXPORT_LIBS='$(call corner_libs,slow)' EXPORT_RC=flow/set_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_export.tcl \
  2>&1 | tee $(CHECKS_OUT)/export/$(1)/$(2).log

$(CHECKS_OUT)/export/top/%.v $(CHECKS_OUT)/export/top/%.spef: $(call flow_results,top)/%.odb scripts/flat_export.tcl
	$(call flat_export,top,$*)

$(CHECKS_OUT)/export/tile/%.v $(CHECKS_OUT)/export/tile/%.spef: $(call flow_results,tile)/%.odb scripts/flat_export.tcl
	$(call flat_export,tile,$*)

# Bad inputs
# Each target passes only when its check fails on the bad input for the
# reason given.
BROKEN_OUT := $(CHECKS_OUT)/broken

# Slow every cell by half at the slow corner, which the accumulator loop and
# the clock budget cannot take. Then give the tiles parasitics with the back
# half of their nets cut off, which the check must refuse to time.
flat-timing-broken: $(FLAT_INPUTS)
	@mkdir -p $(BROKEN_OUT)
	@{ cat $(FLAT_SDC); echo "set_timing_derate -late 1.5 -cell_delay"; } > $(BROKEN_OUT)/slow_cells.sdc
	@if $(call flat_run,scripts/flat_timing.tcl,slow,$(BROKEN_OUT)/flat_slow_cells.log,1,$(BROKEN_OUT)/slow_cells.sdc) \
	    > /dev/null; then \
	  echo "flat-timing-broken: the check passed with every cell slowed by half"; exit 1; \
	fi
	@grep -E '^FAIL (accumulator loop setup|insertion to the tile registers)' $(BROKEN_OUT)/flat_slow_cells.log && \
	  echo "flat-timing-broken: the check failed the slowed cells as it should" || \
	  { echo "flat-timing-broken: the check failed for another reason"; tail -20 $(BROKEN_OUT)/flat_slow_cells.log; exit 1; }
	@awk -v nets=$$(grep -c '^\*D_NET' $(FLAT_TILE_SPEF)) '/^\*D_NET/ { count++ } count > nets / 2 { exit } { print }' \
	  $(FLAT_TILE_SPEF) > $(BROKEN_OUT)/tile_half.spef
	@if $(call flat_run,scripts/flat_timing.tcl,slow,$(BROKEN_OUT)/flat_half_spef.log,1,,$(BROKEN_OUT)/tile_half.spef) \
	    > /dev/null; then \
	  echo "flat-timing-broken: the check passed with half of the tile's parasitics"; exit 1; \
	fi
	@grep 'parasitics are missing' $(BROKEN_OUT)/flat_half_spef.log && \
	  echo "flat-timing-broken: the check refused the cut parasitics as it should" || \
	  { echo "flat-timing-broken: the check failed for another reason"; tail -20 $(BROKEN_OUT)/flat_half_spef.log; exit 1; }

# Swap every LVT cell of the tile for its SLVT twin
cell-share-broken: $(CELL_SHARE_DEFS)
	@mkdir -p $(BROKEN_OUT)
	@sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(word 2,$^) > $(BROKEN_OUT)/tile_slvt.def
	@if $(CHECK_PYTHON) scripts/cell_share.py --top $(word 1,$^) --tile $(BROKEN_OUT)/tile_slvt.def --tiles $(NUM_TILES) \
	    > $(BROKEN_OUT)/cell_share.log; then \
	  echo "cell-share-broken: the check passed a tile of SLVT cells"; exit 1; \
	fi
	@grep '^FAIL SLVT share' $(BROKEN_OUT)/cell_share.log && \
	  echo "cell-share-broken: the check failed the SLVT tile as it should" || \
	  { echo "cell-share-broken: the check failed for another reason"; cat $(BROKEN_OUT)/cell_share.log; exit 1; }
