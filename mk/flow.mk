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

# Rerun a stage only when the digest of its inputs or its commands has
# changed or its result is gone. The commands are written beside the stamp
# and digested with the inputs, so that an edit elsewhere in this file reruns
# nothing.
# $(1) stamp, $(2) inputs, $(3) commands, $(4) result
define stage
	$(shell mkdir -p $(dir $(1)))$(file >$(1).cmd,$(3))
	@if [ -f $(4) ] && $(FLOW_STAMP) check $(1) $(2) $(1).cmd; then \
	  echo "flow: $(subst /, ,$(patsubst $(FLOW_OUT)/%.stamp,%,$(1))) is up to date"; \
	else \
	  echo "flow: running $(subst /, ,$(patsubst $(FLOW_OUT)/%.stamp,%,$(1)))" && \
	  rm -f $(1) && \
	  $(3) && \
	  $(FLOW_STAMP) write $(1) $(2) $(1).cmd; \
	fi
endef

FLOW_COMMON = flow/platform.mk flow/set_rc.tcl scripts/stamp.sh
FLOOR_HOOKS = flow/hooks/scan.tcl
PLACE_HOOKS = flow/hooks/scan.tcl flow/hooks/scan_stitch.tcl flow/hooks/place_finish.tcl
CTS_HOOKS = flow/hooks/constraints.tcl flow/hooks/cts_finish.tcl flow/hooks/pin_buffers.tcl flow/hooks/hold_cells.tcl
ROUTE_HOOKS = flow/hooks/constraints.tcl flow/hooks/tile_global_route.tcl flow/hooks/hold_cells.tcl

# Tile

FLOW_TILE_RESULTS := $(call flow_results,tile)
FLOW_TILE_VIEWS := $(FLOW_OUT)/tile/views

.PHONY: tile-import tile-floorplan tile-place tile-views

# Load the synthesized netlist into the layout database
tile-import: $(FLOW_TILE_NETLIST)
	$(call stage,$(FLOW_OUT)/tile/import.stamp,$(FLOW_COMMON) constraints/dslash_tile_flow.sdc flow/tile/config.mk \
	  $(FLOW_TILE_NETLIST) $(FLOW_TILE_SDC), \
	  mkdir -p $(FLOW_TILE_RESULTS) && \
	  cp $(FLOW_TILE_NETLIST) $(FLOW_TILE_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_TILE_SDC) $(FLOW_TILE_RESULTS)/1_2_yosys.sdc && \
	  cp $(dir $(FLOW_TILE_SDC))dslash_tile_func.sdc $(FLOW_TILE_RESULTS)/ && \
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

# Clock tree, routing and the final layout
.PHONY: tile-cts tile-grt tile-route tile-final

tile-cts: tile-place
	$(call stage,$(FLOW_OUT)/tile/cts.stamp,$(FLOW_OUT)/tile/place.stamp $(CTS_HOOKS), \
	  $(call orfs,tile) do-cts, \
	  $(FLOW_TILE_RESULTS)/4_cts.odb)

tile-grt: tile-cts
	$(call stage,$(FLOW_OUT)/tile/grt.stamp,$(FLOW_OUT)/tile/cts.stamp $(ROUTE_HOOKS) flow/hooks/pair_relief.tcl, \
	  $(call orfs,tile) do-grt, \
	  $(FLOW_TILE_RESULTS)/5_1_grt.odb)

tile-route: tile-grt
	$(call stage,$(FLOW_OUT)/tile/route.stamp,$(FLOW_OUT)/tile/grt.stamp, \
	  $(call orfs,tile) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $(FLOW_TILE_RESULTS)/5_route.odb)

tile-final: tile-route
	$(call stage,$(FLOW_OUT)/tile/final.stamp,$(FLOW_OUT)/tile/route.stamp, \
	  $(call orfs,tile) do-finish && $(call orfs,tile) do-gds, \
	  $(FLOW_TILE_RESULTS)/6_final.gds)

# Write the tile's abstract, one corner a session, because a session with
# both corners loaded gives the fast view the slow clock-to-output delays.
# TILE_VIEW_STAGE = final writes them from the routed tile with extracted
# parasitics; CI writes them from the placed tile, which is enough to place
# the top.
TILE_VIEW_STAGE ?= final
TILE_VIEW_DB_place = 3_place.odb
TILE_VIEW_DB_final = 6_final.odb
tile_view = $(call orfs,tile) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=$(1) \
    VIEW_SDC=$(abspath $(FLOW_TILE_VIEW_SDC)) VIEW_DIR=$(abspath $(FLOW_TILE_VIEWS)) \
    VIEW_DB=$(TILE_VIEW_DB_$(TILE_VIEW_STAGE)) RUN_LOG_NAME_STEM=views_$(1)

tile-views: tile-$(TILE_VIEW_STAGE)
	$(call stage,$(FLOW_OUT)/tile/views.stamp,$(FLOW_OUT)/tile/$(TILE_VIEW_STAGE).stamp scripts/write_views.tcl \
	  $(FLOW_TILE_VIEW_SDC), \
	  mkdir -p $(FLOW_TILE_VIEWS) && \
	  $(call tile_view,slow) && $(call tile_view,fast) && $(call tile_view,typical), \
	  $(FLOW_TILE_VIEWS)/dslash_tile_typical.lib)

# Top

FLOW_TOP_RESULTS := $(call flow_results,top)

.PHONY: top-import top-floorplan top-place
top-import: tile-views $(FLOW_TOP_NETLIST)
	$(call stage,$(FLOW_OUT)/top/import.stamp,$(FLOW_COMMON) constraints/dslash_top_flow.sdc flow/top/config.mk \
	  $(FLOW_TOP_NETLIST) $(FLOW_TOP_SDC) \
	  $(FLOW_OUT)/tile/views.stamp, \
	  mkdir -p $(FLOW_TOP_RESULTS) && \
	  cp $(FLOW_TOP_NETLIST) $(FLOW_TOP_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_TOP_SDC) $(FLOW_TOP_RESULTS)/1_2_yosys.sdc && \
	  cp $(dir $(FLOW_TOP_SDC))dslash_top_func.sdc $(FLOW_TOP_RESULTS)/ && \
	  $(call orfs,top) do-1_synth, \
	  $(FLOW_TOP_RESULTS)/1_synth.odb)

top-floorplan: top-import
	$(call stage,$(FLOW_OUT)/top/floorplan.stamp,$(FLOW_OUT)/top/import.stamp $(FLOOR_HOOKS) \
	  flow/hooks/top_outline.tcl flow/hooks/top_floorplan.tcl flow/hooks/top_pdn.tcl $(ROUTER_TOP_TCL) \
	  flow/hooks/top_widen_straps.tcl flow/hooks/bank_crossings.tcl flow/hooks/straps.tcl flow/hooks/strip_blockages.tcl, \
	  $(call orfs,top) do-floorplan, \
	  $(FLOW_TOP_RESULTS)/2_floorplan.odb)

top-place: top-floorplan
	$(call stage,$(FLOW_OUT)/top/place.stamp,$(FLOW_OUT)/top/floorplan.stamp $(PLACE_HOOKS), \
	  $(call orfs,top) do-place, \
	  $(FLOW_TOP_RESULTS)/3_place.def)

# Clock tree, routing and the final layout
.PHONY: top-cts top-grt top-route top-final

top-cts: top-place
	$(call stage,$(FLOW_OUT)/top/cts.stamp,$(FLOW_OUT)/top/place.stamp $(CTS_HOOKS) \
	  flow/hooks/bank_clock.tcl flow/hooks/top_cts_start.tcl flow/hooks/top_cts_finish.tcl \
	  flow/hooks/top_clock_tree.tcl flow/hooks/top_clock_balance.tcl $(ROUTER_CLOCK_TCL) flow/hooks/clock_nets.tcl \
	  flow/hooks/scan.tcl flow/hooks/scan_order.tcl, \
	  $(call orfs,top) do-cts, \
	  $(FLOW_TOP_RESULTS)/4_cts.odb)

top-grt: top-cts
	$(call stage,$(FLOW_OUT)/top/grt.stamp,$(FLOW_OUT)/top/cts.stamp $(ROUTE_HOOKS) flow/hooks/top_global_route.tcl flow/hooks/clock_nets.tcl \
	  $(ROUTER_CLOCK_TCL), \
	  $(call orfs,top) do-grt, \
	  $(FLOW_TOP_RESULTS)/5_1_grt.odb)

# The routed design is kept as 5_5_routed.odb, which the timing repair reads
top-route: top-grt
	$(call stage,$(FLOW_OUT)/top/route.stamp,$(FLOW_OUT)/top/grt.stamp flow/eco_route.tcl flow/hooks/top_detail_route.tcl \
	  flow/hooks/top_detail_route_finish.tcl flow/hooks/clock_nets.tcl $(ROUTER_DETAIL_TCL), \
	  $(call orfs,top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call orfs,top) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_route_repair && \
	  cp $(FLOW_TOP_RESULTS)/5_route.odb $(FLOW_TOP_RESULTS)/5_5_routed.odb, \
	  $(FLOW_TOP_RESULTS)/5_5_routed.odb)

# Repair timing, slew and load on the extracted wires of the routed top, and
# write the result as 5_route.odb for the final stage
.PHONY: top-eco
top-eco: top-route
	$(call stage,$(FLOW_OUT)/top/eco.stamp,$(FLOW_OUT)/top/route.stamp flow/eco_timing.tcl $(ROUTER_ECO_TCL) \
	  $(ROUTE_HOOKS), \
	  $(call orfs,top) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_timing_eco, \
	  $(FLOW_TOP_RESULTS)/5_6_timing_eco.odb)

top-final: top-eco
	$(call stage,$(FLOW_OUT)/top/final.stamp,$(FLOW_OUT)/top/eco.stamp $(FLOW_OUT)/tile/final.stamp, \
	  $(call orfs,top) do-finish && $(call orfs,top) do-gds, \
	  $(FLOW_TOP_RESULTS)/6_final.gds)

# Pictures of the placed and the routed levels
# $(call picture,LEVEL,DEF,LAYERS,PNG)
picture = QT_QPA_PLATFORM=offscreen $(call orfs,$(1),$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/save_picture.tcl \
  PICTURE_DEF=$(2) PICTURE_LAYERS='$(3)' PICTURE=$(abspath $(FLOW_OUT)/$(1)/$(4)) RUN_LOG_NAME_STEM=picture

# Pictures of the clock tree database, with the clock tree and the placement
# density. The open OpenROAD can't read the router's database, so the router
# writes it as DEF first.
# $(call placed_picture,LEVEL,WIDTH,PNG)
placed_picture = DEF_DB=$(call flow_results,$(1))/4_cts.odb DEF_OUT=$(abspath $(FLOW_OUT)/$(1)/4_cts.def) \
  $(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit scripts/write_def.tcl && \
  QT_QPA_PLATFORM=offscreen $(call orfs,$(1),$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/save_placed_picture.tcl \
  PICTURE_DEF=$(abspath $(FLOW_OUT)/$(1)/4_cts.def) PICTURE_WIDTH=$(2) PICTURE=$(abspath $(FLOW_OUT)/$(1)/$(3)) \
  RUN_LOG_NAME_STEM=placed_picture

# Picture of the routed clock: the distribution over the register trees
# $(call clock_picture,WIDTH,PNG)
clock_picture = QT_QPA_PLATFORM=offscreen $(call orfs,top,$(OPENROAD_VIEWER)) run RUN_SCRIPT=$(CURDIR)/scripts/save_clock_picture.tcl \
  PICTURE_DEF=$(abspath $(call flow_results,top))/6_final.def PICTURE_WIDTH=$(1) PICTURE=$(abspath $(FLOW_OUT)/top/$(2)) \
  RUN_LOG_NAME_STEM=clock_picture

.PHONY: pictures pictures-final
pictures: tile-cts top-cts
	$(call picture,tile,3_place.def,M5,tile_place.png)
	$(call picture,top,3_place.def,M5,top_place.png)
	$(call placed_picture,tile,800,tile_cts.png)
	$(call placed_picture,top,1200,top_cts.png)

pictures-final: tile-final top-final
	$(call picture,tile,6_final.def,M1 M2 M3 M4 M5,tile_final.png)
	$(call picture,top,6_final.def,M1 M2 M3 M4 M5 M6 M7,top_final.png)
	$(call placed_picture,tile,800,tile_cts.png)
	$(call placed_picture,top,1200,top_cts.png)
	$(call clock_picture,1200,top_clock.png)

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
