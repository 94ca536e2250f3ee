# RTL lint

VERILATOR ?= verilator

RTL_SOURCES = $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv))
RTL_CELL_MODELS = $(sort $(wildcard sim/cells/*.sv) $(wildcard sim/fakeram_256x64.sv))
LINT_FLAGS = --lint-only -Wall

.PHONY: lint lint-tile lint-top

lint: lint-tile lint-top

lint-tile:
	@echo "lint: dslash_tile"
	$(VERILATOR) $(LINT_FLAGS) --top-module dslash_tile $(RTL_SOURCES) $(RTL_CELL_MODELS)

# Lint the top at both legal tile counts
lint-top:
	@for tiles in 16 12; do \
	  echo "lint: dslash_top with NUM_TILES=$$tiles"; \
	  $(VERILATOR) $(LINT_FLAGS) --top-module dslash_top -GNUM_TILES=$$tiles $(RTL_SOURCES) $(RTL_CELL_MODELS) || exit 1; \
	done
