# Team tools

# Name the executables
SYNTH        := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
SIMULATOR    := poppy
EQUIV        := eqcheck

# Hooks of the layout that hold the router's own commands
export ROUTER_TOP_TCL := $(abspath tools/hooks/router_top.tcl)
export ROUTER_ECO_TCL := $(abspath tools/hooks/router_eco.tcl)
export ROUTER_CLOCK_TCL := $(abspath tools/hooks/router_clock.tcl)
export ROUTER_DETAIL_TCL := $(abspath tools/hooks/router_detail.tcl)

# Pin the thread counts, so that runs repeat exactly
SYNTH_THREADS := 4
EQUIV_THREADS := 4

# Name the slow-corner LVT libraries of the kit
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SLOW_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz)) \
             $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
DRIVER_LIB := $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)
TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# Read the versions that the stamps include
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version)

# Synthesize one level
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES,MACROS,LOOPS), with
# each macro given as NAME:LIB:LEF and each loop as NAME:REGISTERS
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
    -threads $(SYNTH_THREADS) $(addprefix -lib ,$(SLOW_LIBS)) -driver $(DRIVER_LIB) \
    -lef $(TECH_LEF) -lef $(CELL_LEF) $(addprefix -blackbox ,$(5)) \
    $(foreach macro,$(6),-macro $(subst :, ,$(macro))) \
    $(foreach loop,$(7),-loop $(subst :, ',$(loop))') $(4)

# Write the reference for the equivalence check
# $(call equiv_reference,TOP,OUT_FILE,SOURCES)
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
    --threads $(EQUIV_THREADS) -o $(2) --findings $(2).found $(3)

# Job template of the tile's equivalence check
TILE_EQUIV_JOB := tools/eqcheck/dslash_tile.yaml

# Write a job file from its template
# $(call equiv_job,TEMPLATE,OUT_FILE)
equiv_job = sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' $(1) > $(2)

# Run the equivalence check in the job's own folder
# $(call equiv_check,DIR,JOB)
equiv_check = cd $(1) && $(EQUIV) --config $(2)

comma := ,
empty :=
space := $(empty) $(empty)
