# Reference model and generated cases

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model

.PHONY: cases cases-check model-selftest

# Regenerate every case from the model
cases:
	$(PYTHON) -m model.gen_cases --out $(MODEL_CASES)

# Replay the committed cases, then compare them with a fresh generation
cases-check:
	$(PYTHON) -m model.replay $(wildcard $(MODEL_CASES)/*/)
	rm -rf $(MODEL_SCRATCH)/cases
	$(PYTHON) -m model.gen_cases --out $(MODEL_SCRATCH)/cases
	diff -r -x README.rst $(MODEL_CASES) $(MODEL_SCRATCH)/cases
	@echo "committed cases match the model"

# Run the hand-computed checks
model-selftest:
	$(PYTHON) -m model.selftest
