# ============================================================================
# model.mk : reference model, generated test cases and model checks
# ============================================================================

MODEL_PYTHON ?= python3
MODEL_BUILD  := build/model
MODEL_CASES  := tests/cases
MODEL_CHECK  := $(MODEL_PYTHON) model/self_check.py --cases $(MODEL_CASES) --build $(MODEL_BUILD)/check

.PHONY: model model-cases model-check model-flip

# Regenerate before checking, in one recipe so that -j cannot reorder them
model:
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES)
	$(MODEL_CHECK)

model-cases:
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES)

model-check:
	$(MODEL_CHECK)

# Every check must fail once one of its expected values is altered
model-flip:
	$(MODEL_CHECK) --flip all
