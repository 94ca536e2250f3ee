# Top with the tiles and banks

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk

export DESIGN_NAME = dslash_top
export DESIGN_NICKNAME = dslash_top

# Macros
TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dslash_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dslash_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/dslash_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/dslash_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Outline
export SPINE_HEIGHT = 59.94
export TILE_CHANNEL = 2.16
export DIE_MARGIN = 4.32
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
# Soft blockages reach this far past each bank pair, in um
export BANK_STRIP_HALO = 4

# Layers
export MAX_ROUTING_LAYER = M7

# Pins
export PIN_LAYERS = M4 M6
export PIN_WEST_SOUTH = op_*
export PIN_WEST_NORTH = spin_* rst_n scan_en test_mode scan_in* scan_out*
export PIN_EAST = res_*
export SCAN_PIN_LAYER = M7

# Power grid
export PDN_TCL = $(HOOKS_DIR)/top_pdn.tcl
# Put a VDD and VSS pair of M5 straps in every 20th gap between tile pins
export STRAP_PITCH_PINS = 20
export POST_PDN_TCL = $(HOOKS_DIR)/top_widen_straps.tcl
# Thin the bank grid's stacks to every other M8 row of each net, 5.4 um
# apart, except within 4 um of the spine's center line, where the clock
# distribution runs
export BANK_STACK_ROW_PITCH = 5.4
export BANK_STACK_KEEP = 4

# Scan
# The plan bounds only the tile's chains. The top's four chains take all of
# its own flops, about 3,500 each at the first synthesis.
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 4000

# Stage hooks
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/top_floorplan.tcl
export POST_TAPCELL_TCL = $(HOOKS_DIR)/strip_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/place_finish.tcl

# Placement
# Spread the spine logic towards its 37% of the free rows. A density of 0.60
# packed it into patches that global routing could not serve beside the
# banks (run top-route-1).
export PLACE_DENSITY = 0.50
export ADDITIONAL_GDS = $(TILE_VIEWS)/../results/asap7/dslash_tile/base/6_final.gds

# Constraints that the hooks read again once the clock tree stands
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/dslash_top_flow.sdc

# Clock tree
# The trunk and H-tree are fixed buffers on wide M6 and M7 wires
# (Specification of Bishkek-Dslash, section Clocking). The repeater step is
# near the optimum for BUFx24 on the wide rule at SS, and the width is the
# next that the layers' width table allows after the minimum.
export CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 195
export CLOCK_TREE_WIDTH = M6:M7 0.16
export CLOCK_TREE_SPACING = M6:M7 0.08
export CLOCK_TREE_LAYERS = M6-M7
# Other nets keep off the tile clock pins' approach on these layers, this
# far either side of the pin and this far into the spine, in um, until the
# last detailed route pass
export CLOCK_PIN_KEEPOUT_LAYERS = M6 M7
export CLOCK_PIN_KEEPOUT_X = 0.6
export CLOCK_PIN_KEEPOUT_Y = 1.0
# Half the height of the gap between M8 straps that the wires need, in um
export CLOCK_TREE_CORRIDOR = 0.25
# The distribution's wires may run this many percent over their pins' span
export CLOCK_TREE_SLACK = 3
# Taps keep this far from the banks' edges, outside their soft blockages
export CLOCK_TAP_CLEARANCE = 5
# The register trees hang beside the H-tree's nodes at this level, counted
# from the taps, one for each side of a node
export CLOCK_REGISTER_LEVEL = 3
# The register trees end this many ps before the latest tile register at SS
export CLOCK_BALANCE_MARGIN = 0
# Each register tree is delayed in steps of about this many ps
export CLOCK_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_STEP = 25
# The register trees take no non-default rule, because with the builder's
# double spacing their upper nets went round the banks
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -root_buf BUFx24_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HOOKS_DIR)/top_cts_start.tcl
export POST_CTS_TCL = $(HOOKS_DIR)/top_cts_finish.tcl

# Repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Hold slack beyond a buffer's own delay that the timing repair stage keeps
# when it takes a hold buffer off a late path, in ps
export ECO_HOLD_SPARE = 15

# Routing and the final report read the constraints again with the tree
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/top_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/top_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/top_detail_route_finish.tcl
export PRE_FINAL_REPORT_TCL = $(HOOKS_DIR)/constraints.tcl
