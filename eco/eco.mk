# ECO 1 of release 1.2: the defect count on the routed top of release 1.1.1

# The root Makefile includes this file last

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/model.patch eco/rtl.patch $(wildcard eco/bench.patch)
ECO_TREES := rtl model tb tests designs
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -path '*__pycache__*' | LC_ALL=C sort)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/cases.done
eco-synth: $(ECO)/synth/qdec_top.v

# Copy the sources and apply the patches in order
$(ECO)/src.inputs: $(ECO_PATCHES) $(ECO_TREE_FILES) FORCE
	$(stamp)

$(ECO_SRC)/patched.done: $(ECO)/src.inputs
	@echo "eco: patched copy of the sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# Write every case's expected words with the patched model
$(ECO_SRC)/cases.done: $(ECO_SRC)/patched.done
	@echo "eco: cases from the patched model"
	cd $(ECO_SRC)/model && { \
	  $(PYTHON) make_cases.py > ../cases.log 2>&1 & first=$$!; \
	  $(PYTHON) make_bench_cases.py > ../bench_cases.log 2>&1 & second=$$!; \
	  $(PYTHON) make_mutant_cases.py > ../mutant_cases.log 2>&1 & third=$$!; \
	  status=0; wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	  test $$status -eq 0 || { tail -20 ../*cases.log; exit 1; }; }
	touch $@

# The design description of the patched copy, with its paths from the root
$(ECO)/qdec_top.json: $(ECO_SRC)/patched.done eco/design_json.py
	$(PYTHON) eco/design_json.py --design $(ECO_SRC)/designs/qdec_top.json --root $(ECO_SRC) --out $@

# File list of the patched RTL
$(ECO)/files.f: $(ECO_SRC)/patched.done
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

# Synthesis of the patched top with the settings of release 1.1.1
ECO_SYNTH_FILES = $(call rtl_of,$(ECO)/files.f)
$(ECO)/synth.inputs: $(ECO)/files.f $(ECO_SRC)/patched.done tools/synth.tcl $(TOP_SDC) $(LIBS_SS) FORCE
	@mkdir -p $(@D)
	sha256sum $(filter-out FORCE,$^) $(ECO_SYNTH_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth/qdec_top.v: $(ECO)/synth.inputs
	mkdir -p $(@D)
	@echo "eco: synthesis of the patched top"
	$(call synth,qdec_top,$(ECO)/files.f,constraints/qdec_top.func.sdc,$(@D),qdec_tile,$(LIBS_SS) $(SRAM_LIBS_SS))

# Layout of the ECO on the routed top of release 1.1.1
-include eco/layout.mk

# Sign-off and own checks of the ECO's top
include eco/checks.mk
include eco/handoff.mk
