# ============================================================================
# model.mk : Murphi protocol models for make model
# ============================================================================

BUILD         ?= build
FORMAL_BUILD  ?= $(BUILD)/formal
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300

.PHONY: model

model:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	@command -v rumur >/dev/null
	FORMAL_BUILD=$(FORMAL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	  MODEL_TIMEOUT=$(MODEL_TIMEOUT) bash formal/run_models.sh
