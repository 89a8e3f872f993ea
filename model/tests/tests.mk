# ============================================================================
# tests.mk : reference model unit tests against oracle vectors
# ============================================================================

BUILD ?= build
ifndef MODEL_LIB
include model/model.mk
endif

MODEL_TEST_BUILD := $(BUILD)/model-tests
MODEL_VECTORS    := tests/cases/model

.PHONY: model-test model-vectors

$(MODEL_TEST_BUILD)/test_model: model/tests/test_model.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDE) -o $@ $< $(MODEL_LIB)

# The committed vectors must be what the oracle writes today
model-vectors:
	mkdir -p $(MODEL_TEST_BUILD)/vectors
	python3 $(MODEL_VECTORS)/oracle.py $(MODEL_TEST_BUILD)/vectors
	for file in hash meter table frames admission; do \
	  cmp $(MODEL_VECTORS)/$$file.txt $(MODEL_TEST_BUILD)/vectors/$$file.txt || exit 1; \
	done

model-test: $(MODEL_TEST_BUILD)/test_model model-vectors
	$(MODEL_TEST_BUILD)/test_model $(MODEL_VECTORS)
