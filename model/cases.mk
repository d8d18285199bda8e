# Reference model and generated cases

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model
# Inputs of the flow's own checks, which the model does not generate
CHECK_CASES := xreset_stub xreset_unreset scan_small scan_small_broken scan_small_short scan_small_length routed_damage
# Cases for the other lane counts, one folder of cases each
LANE_COUNTS := 2 8
LANE_FOLDERS := $(addprefix lanes,$(LANE_COUNTS))
FOUR_LANE_CASES := $(filter-out $(addprefix $(MODEL_CASES)/,$(addsuffix /,$(CHECK_CASES) $(LANE_FOLDERS))),$(wildcard $(MODEL_CASES)/*/))

.PHONY: cases cases-check model-selftest

# Regenerate every case from the model
cases:
	$(PYTHON) -m model.gen_cases --out $(MODEL_CASES)
	for lanes in $(LANE_COUNTS); do \
	  $(PYTHON) -m model.gen_cases --lanes $$lanes --out $(MODEL_CASES)/lanes$$lanes || exit 1; \
	done

# Replay the committed cases, then compare them with a fresh generation
cases-check:
	$(PYTHON) -m model.replay $(FOUR_LANE_CASES)
	for lanes in $(LANE_COUNTS); do \
	  $(PYTHON) -m model.replay --lanes $$lanes $(MODEL_CASES)/lanes$$lanes/*/ || exit 1; \
	done
	rm -rf $(MODEL_SCRATCH)/cases
	$(PYTHON) -m model.gen_cases --out $(MODEL_SCRATCH)/cases
	for lanes in $(LANE_COUNTS); do \
	  $(PYTHON) -m model.gen_cases --lanes $$lanes --out $(MODEL_SCRATCH)/cases/lanes$$lanes || exit 1; \
	done
	diff -r -x README.rst $(addprefix -x ,$(CHECK_CASES)) $(MODEL_CASES) $(MODEL_SCRATCH)/cases
	@echo "committed cases match the model"

# Run the hand-computed checks
model-selftest:
	$(PYTHON) -m model.selftest
