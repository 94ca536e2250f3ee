# Reference model and test cases

MODEL_PYTHON ?= python3 -B
MODEL_BUILD = $(BUILD)/model
MODEL_JOBS ?= 2
MODEL_ROLE_RULE ?=
MODEL_OPTIONS = $(if $(MODEL_ROLE_RULE),--role-rule $(MODEL_ROLE_RULE))

# Lattices of the quick checks, NXxNYxNZxNT[:phase[:scale]]
MODEL_STREAM_LATTICES = 2x2x2x2:0xf:2 2x2x2x4:0x5 4x2x2x4:0x9:1 2x4x2x6:0x8:3 4x4x2x2:0x3:7 4x4x4x4
MODEL_SCHEDULE_LATTICES = 2x2x2x2 2x2x2x16 4x4x4x4 2x4x16x8 4x4x8x16 16x4x2x16

.PHONY: cases cases-check model-check limits

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
	@echo "cases-check PASS: tests/cases matches the reference model"

# Run all three checks, then fail if any of them failed
model-check:
	@status=0; \
	$(MODEL_PYTHON) model/test_model.py || status=1; \
	$(MODEL_PYTHON) model/engine_model.py $(MODEL_STREAM_LATTICES) --tiles 12 16 $(MODEL_OPTIONS) || status=1; \
	$(MODEL_PYTHON) model/schedule.py $(MODEL_SCHEDULE_LATTICES) --tiles 12 16 $(MODEL_OPTIONS) || status=1; \
	if [ $$status -ne 0 ]; then echo "model-check FAIL"; else echo "model-check PASS"; fi; \
	exit $$status

limits:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/derive_limits.py --jobs $(MODEL_JOBS) --table $(MODEL_BUILD)/limits.txt $(MODEL_OPTIONS)
