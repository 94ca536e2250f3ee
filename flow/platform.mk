# ASAP7 settings shared by both levels

export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export HOOKS_DIR = $(FLOW_ROOT)/hooks

# Libraries and corners
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast

# Read the RVT buffers too, because the constraints name BUFx4_ASAP7_75t_R as
# the port driver. No RVT cell may enter the layout.
DRIVER_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIBS,SS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIBS,FF) $(ADDITIONAL_FAST_LIBS)

# Give the typical corner its libraries too, for the tile's third view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call DRIVER_LIBS,TT)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/set_rc.tcl

# Layers
export MIN_ROUTING_LAYER = M2

# Reports
export SKIP_REPORT_METRICS = 1

# Repair
export PIN_BUFFER_REACH = 10
export PIN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Delay cells that the hold repairs may use, though the platform bars them
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
