# ============================================================================
# model.mk : reference model library, DPI-C objects and insertion study
# ============================================================================

MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CC       ?= gcc
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -fPIC
MODEL_SOURCES  := model/hash.cpp model/table.cpp model/meter.cpp model/frame.cpp \
                  model/card.cpp model/dpi/upf_dpi.cpp
MODEL_HEADERS  := model/upf_model.h model/hash_consts.h model/dpi/upf_dpi.h
MODEL_OBJECTS  := $(patsubst model/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_LIB      := $(MODEL_BUILD)/libupf_model.a
MODEL_SO       := $(MODEL_BUILD)/libupf_model.so
MODEL_INCLUDE  := -Imodel -Imodel/dpi

# Chain bound checked by the study, and its size
STUDY_BOUND    ?= 16
STUDY_OPTIONS  ?= --seeds 1000 --offsets 16 --search 32 --search-iterations 400 --threads 4

.PHONY: model-lib model-dpi model-study model-probe

$(MODEL_BUILD)/obj/%.o: model/%.cpp $(MODEL_HEADERS)
	mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_SO): $(MODEL_OBJECTS)
	$(MODEL_CXX) -shared -o $@ $^

# The C caller links against both forms and must run clean
$(MODEL_BUILD)/dpi_demo: model/dpi/dpi_demo.c $(MODEL_LIB) $(MODEL_SO)
	$(MODEL_CC) -std=c99 -O2 -Wall -Imodel/dpi -o $@ $< $(MODEL_LIB) -lstdc++
	$(MODEL_CC) -std=c99 -O2 -Wall -Imodel/dpi -o $@.shared $< -L$(MODEL_BUILD) -lupf_model \
	  -Wl,-rpath,$(abspath $(MODEL_BUILD))

model-lib: $(MODEL_LIB) $(MODEL_SO) $(MODEL_BUILD)/dpi_demo
	$(MODEL_BUILD)/dpi_demo
	$(MODEL_BUILD)/dpi_demo.shared

# The same calls from a Verilator testbench, with the prototypes checked
$(MODEL_BUILD)/dpi_smoke/dpi_smoke: model/dpi/dpi_smoke.sv model/dpi/upf_dpi.svh $(MODEL_LIB)
	verilator --binary -j 2 -Wno-fatal -Imodel/dpi -CFLAGS -include -CFLAGS $(abspath model/dpi/upf_dpi.h) \
	  model/dpi/dpi_smoke.sv $(abspath $(MODEL_LIB)) --Mdir $(MODEL_BUILD)/dpi_smoke -o dpi_smoke

model-dpi: $(MODEL_BUILD)/dpi_smoke/dpi_smoke
	$(MODEL_BUILD)/dpi_smoke/dpi_smoke

$(MODEL_BUILD)/insertion_study: model/study/insertion_study.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDE) -o $@ $< $(MODEL_LIB) -lpthread

model-study: $(MODEL_BUILD)/insertion_study
	$(MODEL_BUILD)/insertion_study $(STUDY_OPTIONS) --check $(STUDY_BOUND) \
	  --worst-file $(MODEL_BUILD)/worst_sets.txt --detail-file $(MODEL_BUILD)/insertion_sets.txt \
	  > $(MODEL_BUILD)/insertion_study.txt; \
	  status=$$?; cat $(MODEL_BUILD)/insertion_study.txt; exit $$status

$(MODEL_BUILD)/upf_probe: model/tools/upf_probe.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INCLUDE) -o $@ $< $(MODEL_LIB)

model-probe: $(MODEL_BUILD)/upf_probe
