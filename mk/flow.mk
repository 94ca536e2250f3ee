# Layout flow through placement

FLOW_OUT := $(BUILD)/flow
FLOW_STAMP = scripts/stamp.sh

# Synthesis results
FLOW_TILE_NETLIST ?= $(BUILD)/synth/tile/dslash_tile.v
FLOW_TILE_SDC ?= $(BUILD)/synth/tile/dslash_tile.sdc
FLOW_TILE_VIEW_SDC ?= $(BUILD)/synth/tile/dslash_tile.views.sdc
FLOW_TOP_NETLIST ?= $(BUILD)/synth/top/dslash_top.v
FLOW_TOP_SDC ?= $(BUILD)/synth/top/dslash_top.sdc

# Flow settings passed on the command line, because the platform would
# overwrite them in a design's config.mk
FLOW_DONT_USE = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Pictures and checks read DEF in OpenROAD itself
OPENROAD_VIEWER ?= $(shell command -v openroad)

# Run one stage of the flow for a level, in the router unless a second
# argument names another executable
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(FLOW_OUT)/$(1)) \
  OPENROAD_EXE=$(or $(2),$(OPENROAD_EXE)) \
  NUM_CORES=$(THREADS) \
  TILE_VIEWS=$(abspath $(FLOW_OUT)/tile/views) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_OUT)/$(1)/results/asap7/dslash_$(1)/base

# Rerun a stage only when the digest of its inputs has changed or its
# result is gone
# $(1) stamp, $(2) inputs, $(3) commands, $(4) result
define stage
	@if [ -f $(4) ] && $(FLOW_STAMP) check $(1) $(2); then \
	  echo "flow: $(subst /, ,$(patsubst $(FLOW_OUT)/%.stamp,%,$(1))) is up to date"; \
	else \
	  echo "flow: running $(subst /, ,$(patsubst $(FLOW_OUT)/%.stamp,%,$(1)))" && \
	  rm -f $(1) && \
	  $(3) && \
	  $(FLOW_STAMP) write $(1) $(2); \
	fi
endef

FLOW_COMMON = flow/platform.mk flow/set_rc.tcl mk/flow.mk scripts/stamp.sh
FLOOR_HOOKS = flow/hooks/scan.tcl
PLACE_HOOKS = flow/hooks/scan.tcl flow/hooks/scan_stitch.tcl flow/hooks/place_finish.tcl

# Tile

FLOW_TILE_RESULTS := $(call flow_results,tile)
FLOW_TILE_VIEWS := $(FLOW_OUT)/tile/views

.PHONY: tile-import tile-floorplan tile-place tile-views

# Load the synthesized netlist into the layout database
tile-import:
	$(call stage,$(FLOW_OUT)/tile/import.stamp,$(FLOW_COMMON) flow/tile/config.mk $(FLOW_TILE_NETLIST) $(FLOW_TILE_SDC), \
	  mkdir -p $(FLOW_TILE_RESULTS) && \
	  cp $(FLOW_TILE_NETLIST) $(FLOW_TILE_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_TILE_SDC) $(FLOW_TILE_RESULTS)/1_2_yosys.sdc && \
	  $(call orfs,tile) do-1_synth, \
	  $(FLOW_TILE_RESULTS)/1_synth.odb)

tile-floorplan: tile-import
	$(call stage,$(FLOW_OUT)/tile/floorplan.stamp,$(FLOW_OUT)/tile/import.stamp $(FLOOR_HOOKS) \
	  flow/hooks/tile_outline.tcl flow/hooks/tile_floorplan.tcl flow/hooks/tile_pdn.tcl \
	  flow/hooks/straps.tcl, \
	  $(call orfs,tile) do-floorplan, \
	  $(FLOW_TILE_RESULTS)/2_floorplan.odb)

tile-place: tile-floorplan
	$(call stage,$(FLOW_OUT)/tile/place.stamp,$(FLOW_OUT)/tile/floorplan.stamp $(PLACE_HOOKS), \
	  $(call orfs,tile) do-place, \
	  $(FLOW_TILE_RESULTS)/3_place.def)

# Write the tile's abstract, one corner a session, because a session with
# both corners loaded gives the fast view the slow clock-to-output delays
tile-views: tile-place
	$(call stage,$(FLOW_OUT)/tile/views.stamp,$(FLOW_OUT)/tile/place.stamp scripts/write_views.tcl $(FLOW_TILE_VIEW_SDC), \
	  mkdir -p $(FLOW_TILE_VIEWS) && \
	  $(call orfs,tile) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=slow \
	    VIEW_SDC=$(abspath $(FLOW_TILE_VIEW_SDC)) VIEW_DIR=$(abspath $(FLOW_TILE_VIEWS)) RUN_LOG_NAME_STEM=views_slow && \
	  $(call orfs,tile) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=fast \
	    VIEW_SDC=$(abspath $(FLOW_TILE_VIEW_SDC)) VIEW_DIR=$(abspath $(FLOW_TILE_VIEWS)) RUN_LOG_NAME_STEM=views_fast && \
	  $(call orfs,tile) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=typical \
	    VIEW_SDC=$(abspath $(FLOW_TILE_VIEW_SDC)) VIEW_DIR=$(abspath $(FLOW_TILE_VIEWS)) RUN_LOG_NAME_STEM=views_typical, \
	  $(FLOW_TILE_VIEWS)/dslash_tile_typical.lib)

# Top

FLOW_TOP_RESULTS := $(call flow_results,top)

.PHONY: top-import top-floorplan top-place
top-import: tile-views
	$(call stage,$(FLOW_OUT)/top/import.stamp,$(FLOW_COMMON) flow/top/config.mk $(FLOW_TOP_NETLIST) $(FLOW_TOP_SDC) \
	  $(FLOW_OUT)/tile/views.stamp, \
	  mkdir -p $(FLOW_TOP_RESULTS) && \
	  cp $(FLOW_TOP_NETLIST) $(FLOW_TOP_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_TOP_SDC) $(FLOW_TOP_RESULTS)/1_2_yosys.sdc && \
	  $(call orfs,top) do-1_synth, \
	  $(FLOW_TOP_RESULTS)/1_synth.odb)

top-floorplan: top-import
	$(call stage,$(FLOW_OUT)/top/floorplan.stamp,$(FLOW_OUT)/top/import.stamp $(FLOOR_HOOKS) \
	  flow/hooks/top_outline.tcl flow/hooks/top_floorplan.tcl flow/hooks/top_pdn.tcl \
	  flow/hooks/top_widen_straps.tcl flow/hooks/straps.tcl, \
	  $(call orfs,top) do-floorplan, \
	  $(FLOW_TOP_RESULTS)/2_floorplan.odb)

top-place: top-floorplan
	$(call stage,$(FLOW_OUT)/top/place.stamp,$(FLOW_OUT)/top/floorplan.stamp $(PLACE_HOOKS), \
	  $(call orfs,top) do-place, \
	  $(FLOW_TOP_RESULTS)/3_place.def)

# Pictures of the placed levels

.PHONY: pictures
pictures: tile-place top-place
	QT_QPA_PLATFORM=offscreen $(call orfs,tile,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/save_picture.tcl \
	  PICTURE=$(abspath $(FLOW_OUT)/tile/tile_place.png) RUN_LOG_NAME_STEM=picture
	QT_QPA_PLATFORM=offscreen $(call orfs,top,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/save_picture.tcl \
	  PICTURE=$(abspath $(FLOW_OUT)/top/top_place.png) RUN_LOG_NAME_STEM=picture

# Floorplan and scan targets of the placed levels

.PHONY: floorplan-check floorplan-check-broken
# Check both levels before failing on either
floorplan-check: tile-place top-place
	@status=0; \
	$(call orfs,tile,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_DEF=$(abspath $(FLOW_TILE_RESULTS)/3_place.def) RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	$(call orfs,top,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_DEF=$(abspath $(FLOW_TOP_RESULTS)/3_place.def) RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	exit $$status

# Feed the check a copy of the placed top with a bank turned on its side and
# a result pin moved to the west edge, and expect it to fail on both
floorplan-check-broken: top-place
	$(call orfs,top,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/break_floorplan.tcl \
	  CHECK_DEF=$(abspath $(FLOW_TOP_RESULTS)/3_place.def) BROKEN_DEF=$(abspath $(FLOW_OUT)/top/broken.def) \
	  RUN_LOG_NAME_STEM=break_floorplan
	@if $(call orfs,top,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    CHECK_DEF=$(abspath $(FLOW_OUT)/top/broken.def) RUN_LOG_NAME_STEM=check_broken \
	    > $(FLOW_OUT)/top/check_broken.log 2>&1; then \
	  echo "floorplan-check-broken: the check passed a broken floorplan"; exit 1; \
	fi
	@grep -q "FAIL macro orientation" $(FLOW_OUT)/top/check_broken.log && \
	  grep -q "FAIL pin side" $(FLOW_OUT)/top/check_broken.log && \
	  echo "floorplan-check-broken: the check failed the broken copy as it should" || \
	  { echo "floorplan-check-broken: the check failed for another reason"; \
	    tail -20 $(FLOW_OUT)/top/check_broken.log; exit 1; }
