# Compute tile

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk

export DESIGN_NAME = dslash_tile
export DESIGN_NICKNAME = dslash_tile

# Outline
# The core is sized in the floorplan hook from the cell area after the scan
# swap, so the placed tile with its scan flops lands at this utilization.
# Taps, buffers and the timing repair of placement add about 3.5% to that
# area.
export OUTLINE_UTILIZATION = 60
export OUTLINE_GROWTH = 3.5
export OUTLINE_MARGIN = 1.08

# Layers
export MAX_ROUTING_LAYER = M5

# Pins
export PIN_LAYER = M5
export PIN_ORDER_WEST = scan_in* scan_out* scan_en test_mode rst_n elem_* cmd_* spw_*
export PIN_ORDER_EAST = bkw_* out_*

# Power grid
export PDN_TCL = $(HOOKS_DIR)/tile_pdn.tcl
# Put a VDD and VSS pair of M5 straps in every 20th gap between tile pins
export STRAP_PITCH_PINS = 20

# Scan
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1500

# Stage hooks
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/tile_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/place_finish.tcl

# Placement
export PLACE_DENSITY = 0.68

# Constraints that the hooks read again once the clock tree stands
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/dslash_tile_flow.sdc

# Clock tree
# BUFx16f and BUFx24 at the root and trunk took the tile's insertion at the
# tree step from 250 to 221 ps and its skew from 27 to 16 ps, where BUFx12
# alone left the flat insertion at SS over the 595 ps of the whole clock
# budget. Timing repair waits for the hook, which counts the port budgets
# from the built tree.
# The tree's own skew is held to 25 ps of the 30 ps that a tile may spend,
# which the builder's default of a tenth of the period would not keep.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS_DIR)/cts_finish.tcl

# Repair
# Hold inside the tile reads 4 to 6 ps worse in flat timing of the top than
# alone, so the tile keeps 15 ps of hold margin.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing and the final report read the constraints again with the tree
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/tile_global_route.tcl
# Cells with M2 wiring are moved off the strap pairs beside a gcell edge
# over capacity, within about a gcell across and five rows along it
export PAIR_RELIEF_REACH_X = 0.6
export PAIR_RELIEF_REACH_Y = 1.35
export PAIR_RELIEF_ROUNDS = 4
export PRE_FINAL_REPORT_TCL = $(HOOKS_DIR)/constraints.tcl
