# Hand-off views for chip integration

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
ROUTED_TILE := $(BUILD)/tile
ROUTED_TOP := $(BUILD)/top
comma := ,

.PHONY: handoff handoff-files handoff-selftest

# Sign-off's own output of this build: its extraction and timing reports
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

# Files copied as they stand, each as TARGET:SOURCE. The parasitics are
# sign-off's extraction, which the kit's single RC corner makes the same
# file at every corner, so that a timer elsewhere sees the wires that
# sign-off timed.
HANDOFF_COPIES := \
  $(HANDOFF)/qdec_tile/qdec_tile.spef:$(HANDOFF_SIGNOFF)/qdec_tile/parasitics/SS.spef \
  $(HANDOFF)/qdec_top/qdec_top.spef:$(HANDOFF_SIGNOFF)/qdec_top/parasitics/SS.spef \
  $(HANDOFF)/qdec_tile/qdec_tile.gds:$(ROUTED_TILE)/qdec_tile.gds \
  $(HANDOFF)/qdec_tile/qdec_tile.lef:$(ROUTED_TILE)/qdec_tile.lef \
  $(HANDOFF)/qdec_tile/qdec_tile_slow.lib:$(ROUTED_TILE)/qdec_tile_slow.lib \
  $(HANDOFF)/qdec_tile/qdec_tile_typical.lib:$(ROUTED_TILE)/qdec_tile_typical.lib \
  $(HANDOFF)/qdec_tile/qdec_tile_fast.lib:$(ROUTED_TILE)/qdec_tile_fast.lib \
  $(HANDOFF)/qdec_tile/qdec_tile.v:$(ROUTED_TILE)/final.v \
  $(HANDOFF)/qdec_top/qdec_top.gds:$(ROUTED_TOP)/qdec_top.gds \
  $(HANDOFF)/qdec_top/qdec_top.v:$(ROUTED_TOP)/final.v \
  $(HANDOFF)/tile_monitor/tile_monitor.lef:views/tile_monitor.lef \
  $(HANDOFF)/tile_monitor/tile_monitor_slow.lib:views/tile_monitor_slow.lib \
  $(HANDOFF)/tile_monitor/tile_monitor_typical.lib:views/tile_monitor_typical.lib \
  $(HANDOFF)/tile_monitor/tile_monitor_fast.lib:views/tile_monitor_fast.lib \
  $(HANDOFF)/tile_monitor/tile_monitor.sv:tb/models/tile_monitor.sv \
  $(HANDOFF)/integration.rst:doc/integration.rst

handoff_target = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

define handoff_copy
$(call handoff_target,$(1)): $(call handoff_source,$(1))
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# Top views, one corner to a session: the abstract with the slow timing
# view, then the typical and fast ones. Each reads the tile's view of its
# own corner.
TOP_VIEW_INPUTS := $(ROUTED_TOP)/final.odb $(ROUTED_TOP)/final.spef flow/top/views.tcl flow/top/settings.tcl \
  constraints/qdec_top.view.sdc tools/pnr_top_hooks.tcl tools/pnr_hooks.tcl
TOP_VIEW_FILES := $(addprefix $(HANDOFF)/qdec_top/qdec_top,.lef _slow.lib _typical.lib _fast.lib)

$(HANDOFF)/qdec_top/qdec_top_slow.lib $(HANDOFF)/qdec_top/qdec_top.lef &: $(TOP_VIEW_INPUTS) $(ROUTED_TILE)/qdec_tile_slow.lib
	@echo "handoff: top abstract and slow view"
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_CORNER=slow VIEW_OUT=$(@D) $(call top_pnr,flow/top/views.tcl,$(HANDOFF_LOGS)/top_views_slow.log,)

$(HANDOFF)/qdec_top/qdec_top_typical.lib $(HANDOFF)/qdec_top/qdec_top_fast.lib: $(HANDOFF)/qdec_top/qdec_top_%.lib: \
    $(TOP_VIEW_INPUTS) $(ROUTED_TILE)/qdec_tile_%.lib
	@echo "handoff: top $* view"
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_CORNER=$* VIEW_OUT=$(@D) $(call top_pnr,flow/top/views.tcl,$(HANDOFF_LOGS)/top_views_$*.log,)

# The fast session reads the SRAM copies under their fast library names
$(HANDOFF)/qdec_top/qdec_top_fast.lib: \
  $(addprefix $(ROUTED_TOP)/sram/,fakeram_256x64_fast.lib fakeram7_128x64_fast.lib fakeram_256x128_fast.lib)

# Plain constraints, one file for each level, mode and corner. Each session
# reads the routed layout with one corner's libraries, sources the flow's
# constraints with the clock arrival helper, and writes them out again
# with the reference pins that the helper chose at that corner.
HANDOFF_LEVELS := qdec_tile qdec_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
handoff_kit_corner = $(call kit_corner,$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1)))))
HANDOFF_SRAM_LIBS = $(addprefix $(KIT)/lib/NLDM/,fakeram_256x64.lib fakeram7_128x64.lib fakeram_256x128.lib)

# Libraries and abstracts of each level, by corner. Sign-off reads its own
# copies of the kit's register libraries, without the condition on the
# clock gate's arcs. The helper chooses other pins in mode shift without
# them, so both the writer and the check read the libraries that sign-off
# read.
handoff_signoff_libs = $(foreach lib,$(call handoff_kit_corner,$(2)), \
  $(firstword $(wildcard $(HANDOFF_SIGNOFF)/$(1)/liberty$(KIT)/lib/NLDM/$(notdir $(lib))) $(lib)))
handoff_libs_qdec_tile = $(call handoff_signoff_libs,qdec_tile,$(1)) views/tile_monitor_$(1).lib
handoff_libs_qdec_top = $(call handoff_signoff_libs,qdec_top,$(1)) $(HANDOFF_SRAM_LIBS) \
  $(HANDOFF)/qdec_tile/qdec_tile_$(1).lib views/tile_monitor_$(1).lib
handoff_lefs_qdec_tile = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef views/tile_monitor.lef
handoff_lefs_qdec_top = $(handoff_lefs_qdec_tile) $(addprefix $(KIT)/lef/,fakeram_256x64.lef fakeram7_128x64.lef \
  fakeram_256x128.lef) $(ROUTED_TILE)/qdec_tile.lef
handoff_routed_qdec_tile = $(ROUTED_TILE)
handoff_routed_qdec_top = $(ROUTED_TOP)

# $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: scripts/handoff_sdc.tcl constraints/$(1).$(2).sdc $(wildcard constraints/$(1).common.sdc) \
    $(handoff_routed_$(1))/final.def $(HANDOFF)/$(1)/$(1).spef $(if $(filter qdec_top,$(1)),$(HANDOFF)/qdec_tile/qdec_tile_$(3).lib)
	@echo "handoff: $(1) $(2) constraints, $(3) corner"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@HANDOFF_DESIGN=$(1) HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_CORNER=$(3) HANDOFF_OUT=$$@ \
	  HANDOFF_LEFS='$$(handoff_lefs_$(1))' HANDOFF_LIBS='$$(call handoff_libs_$(1),$(3))' \
	  HANDOFF_DEF=$(handoff_routed_$(1))/final.def HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { grep -v 'STA-1212' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log | tail -20; exit 1; }
	@grep 'reference' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))

# The routed layout, parasitics and flow constraints that a plain file came from
handoff_sdc_level = $(firstword $(subst ., ,$(notdir $(1))))
handoff_sdc_inputs = $(subst $(eval) ,$(comma),$(strip $(handoff_routed_$(call handoff_sdc_level,$(1)))/final.def \
  $(HANDOFF)/$(call handoff_sdc_level,$(1))/$(call handoff_sdc_level,$(1)).spef \
  constraints/$(call handoff_sdc_level,$(1)).$(word 2,$(subst ., ,$(notdir $(1)))).sdc \
  $(wildcard constraints/$(call handoff_sdc_level,$(1)).common.sdc)))

HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_target,$(copy))) $(TOP_VIEW_FILES) $(HANDOFF_SDC_FILES)

# The SRAMs have typical views only, so the top's slow and fast views are
# estimates
HANDOFF_ESTIMATES := $(HANDOFF)/qdec_top/qdec_top_slow.lib $(HANDOFF)/qdec_top/qdec_top_fast.lib

HANDOFF_ROUTED := $(addprefix $(ROUTED_TILE)/,final.odb final.def final.spef final.v qdec_tile.gds) \
  $(addprefix $(ROUTED_TOP)/,final.odb final.def final.spef final.v qdec_top.gds)

handoff-files: $(HANDOFF_FILES)

# Take the routed databases as they stand: their stamps count as old, so
# no layout stage runs again, while the views behind them are remade when
# a database is newer than they are.
handoff:
	@for file in $(HANDOFF_ROUTED); do \
	  test -s $$file || { echo "handoff: $$file is missing; build both levels first (make views top-gds)"; exit 1; }; \
	done
	@for level in $(HANDOFF_LEVELS); do \
	  test -s $(HANDOFF_SIGNOFF)/$$level/parasitics/SS.spef || { echo "handoff: no sign-off extraction of $$level in $(HANDOFF_SIGNOFF); run its sign-off first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory -o $(ROUTED_TILE)/final.inputs -o $(ROUTED_TOP)/final.inputs handoff-files
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) \
	  $(foreach copy,$(HANDOFF_COPIES),--copy $(call handoff_target,$(copy)) $(call handoff_source,$(copy))) \
	  --made $(HANDOFF)/qdec_top/qdec_top.lef $(ROUTED_TOP)/final.odb \
	  $(foreach corner,slow typical fast,--made $(HANDOFF)/qdec_top/qdec_top_$(corner).lib \
	    $(ROUTED_TOP)/final.odb$(comma)$(ROUTED_TOP)/final.spef$(comma)$(ROUTED_TILE)/qdec_tile_$(corner).lib) \
	  $(addprefix --estimate ,$(HANDOFF_ESTIMATES)) \
	  $(foreach sdc,$(HANDOFF_SDC_FILES),--made $(sdc) $(call handoff_sdc_inputs,$(sdc))) \
	  --database $(ROUTED_TILE)/final.odb --database $(ROUTED_TOP)/final.odb
	$(MAKE) --no-print-directory -o $(ROUTED_TILE)/final.inputs -o $(ROUTED_TOP)/final.inputs handoff-check

# The manifest on bad folders, where it must fail for the reason given
handoff-selftest:
	@set -e; \
	work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	fails() { \
	  reason=$$1; shift; \
	  if $(PYTHON) scripts/handoff_manifest.py --root $$work/handoff "$$@" > $$work/out.txt; then \
	    cat $$work/out.txt; echo "selftest: FAIL, the manifest passed"; exit 1; \
	  fi; \
	  cat $$work/out.txt; \
	  grep -q "FAIL .*$$reason" $$work/out.txt || { echo "selftest: FAIL, not for the reason '$$reason'"; exit 1; }; \
	  test ! -e $$work/handoff/manifest.json || { echo "selftest: FAIL, a manifest was left"; exit 1; }; \
	}; \
	mkdir -p $$work/handoff/level; \
	echo "VERSION 5.8 ;" > $$work/source.lef; \
	cp $$work/source.lef $$work/handoff/level/good.lef; \
	echo "selftest: a complete folder must pass"; \
	$(PYTHON) scripts/handoff_manifest.py --root $$work/handoff --copy $$work/handoff/level/good.lef $$work/source.lef; \
	test -s $$work/handoff/manifest.json; \
	echo "selftest: an empty file must fail"; \
	: > $$work/handoff/level/empty.lib; \
	fails "empty" --made $$work/handoff/level/empty.lib $$work/source.lef; \
	echo "selftest: a missing file must fail"; \
	fails "missing" --copy $$work/handoff/level/missing.v $$work/source.lef; \
	echo "selftest: a copy whose source changed must fail"; \
	echo "END LIBRARY" >> $$work/source.lef; \
	fails "changed after the copy" --copy $$work/handoff/level/good.lef $$work/source.lef; \
	echo "selftest: a view older than its database must fail"; \
	touch -d '2000-01-01' $$work/handoff/level/good.lef; \
	fails "changed after it was written" --made $$work/handoff/level/good.lef $$work/source.lef; \
	echo "selftest: PASS"

# Plain constraints against sign-off. A plain timer reads the hand-off
# netlist, parasitics, one corner's libraries and a plain file, and every
# endpoint's slack is compared with sign-off's session of the same mode
# and corner in this build.
HANDOFF_CHECK := $(BUILD)/checks/handoff
HANDOFF_CHECK_CORNERS := slow typical fast
handoff_signoff_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# Both timers read the same netlist, parasitics and libraries, and the
# files keep every value of the flow's constraints exactly, so only the
# reference pins can differ. Worst slacks and each endpoint must agree
# within 0.1 ps, which leaves room for rounding in the timers' reports and
# is far below the 9.3 ps of the tile's hold slack at the fast corner.
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_ENDPOINT_TOLERANCE_PS := 0.1

# $(call handoff_time,LEVEL,SDC,CORNER,OUT)
# The libraries' own warnings (1212) and the fill, decap and tap cells
# without a timing view (198) are expected. Any other warning or error,
# such as a query that matches nothing, fails the session.
define handoff_time
HANDOFF_DESIGN=$(1) HANDOFF_SDC=$(2) HANDOFF_OUT=$(4) HANDOFF_LIBS='$(call handoff_libs_$(1),$(3))' \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_time.tcl > $(4).log 2>&1 \
  && grep -q '^handoff timing: .* worst min slack' $(4).log \
  && ! { grep -E '^(Warning|Error)' $(4).log | grep -vE '^Warning (1212|198):' | grep -m3 . ; } \
  || { grep -vE '^Warning (1212|198):' $(4).log | tail -5; echo "handoff check: $(4).log ends early or warns"; exit 1; }
endef

# $(call handoff_check_rule,LEVEL,MODE,CORNER)
define handoff_check_rule
$(HANDOFF_CHECK)/$(1).$(2).$(3).tsv: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
    scripts/handoff_sdc_time.tcl
	@echo "handoff check: timing $(1) $(2) at $(3)"
	@mkdir -p $$(@D)
	@$$(call handoff_time,$(1),$$<,$(3),$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

HANDOFF_CHECK_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(level).$(mode).$(corner))))

.PHONY: handoff-check handoff-check-timing handoff-check-lef handoff-check-selftest
handoff-check: handoff-check-timing handoff-check-lef

handoff-check-timing: $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .tsv,$(HANDOFF_CHECK_RUNS)))
	@$(PYTHON) scripts/handoff_sdc_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --endpoint-tolerance $(HANDOFF_ENDPOINT_TOLERANCE_PS) \
	  $(foreach run,$(HANDOFF_CHECK_RUNS),--run $(run) $(HANDOFF_CHECK)/$(run).tsv \
	    $(HANDOFF_SIGNOFF)/$(word 1,$(subst ., ,$(run)))/timing/$(word 2,$(subst ., ,$(run)))/$(call handoff_signoff_corner,$(word 3,$(subst ., ,$(run))))/sta.tsv) \
	  | tee $(HANDOFF_CHECK)/summary.txt

# Every clock pin of a hand-off abstract must be USE CLOCK
handoff-check-lef: $(HANDOFF)/qdec_tile/qdec_tile.lef $(HANDOFF)/qdec_top/qdec_top.lef
	@$(PYTHON) scripts/check_lef_clocks.py \
	  --view qdec_tile $(HANDOFF)/qdec_tile/qdec_tile.lef $(HANDOFF)/qdec_tile/qdec_tile_slow.lib \
	  --view qdec_top $(HANDOFF)/qdec_top/qdec_top.lef $(HANDOFF)/qdec_top/qdec_top_slow.lib

# The timing check on bad constraints, where it must fail: the constraints
# of release 1.0 as they were handed over, which source the clock arrival
# helper, the slow corner's file at the fast corner, port delays on the
# clock alone as plain numbers, one input budget changed, and a reference
# pin that the netlist does not have
HANDOFF_SELFTEST := $(BUILD)/checks/handoff_selftest
handoff-check-selftest:
	@set -e; \
	for sdc in func.slow func.fast; do \
	  test -s $(HANDOFF)/qdec_tile/qdec_tile.$$sdc.sdc || { echo "selftest: no qdec_tile.$$sdc.sdc; run make handoff first"; exit 1; }; \
	done; \
	rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST); \
	reference=$(HANDOFF_SIGNOFF)/qdec_tile/timing/func/FF/sta.tsv; \
	fails() { \
	  name=$$1; sdc=$$2; reason=$$3; out=$(HANDOFF_SELFTEST)/$$name; \
	  echo "selftest: $$name must fail"; \
	  if ( $(call handoff_time,qdec_tile,$$sdc,fast,$$out.tsv) ) > $$out.out 2>&1 && \
	     $(PYTHON) scripts/handoff_sdc_compare.py --tolerance $(HANDOFF_TOLERANCE_PS) \
	       --endpoint-tolerance $(HANDOFF_ENDPOINT_TOLERANCE_PS) --run $$name $$out.tsv $$reference >> $$out.out 2>&1; then \
	    cat $$out.out; echo "selftest: FAIL, the check passed $$name"; exit 1; \
	  fi; \
	  grep -m3 -E "$$reason" $$out.out $$out.tsv.log || { cat $$out.out; echo "selftest: FAIL, $$name failed for another reason"; exit 1; }; \
	}; \
	mkdir -p $(HANDOFF_SELFTEST)/release_1.0; \
	cp constraints/qdec_tile.func.sdc constraints/qdec_tile.common.sdc $(HANDOFF_SELFTEST)/release_1.0; \
	fails release_1.0 $(HANDOFF_SELFTEST)/release_1.0/qdec_tile.func.sdc 'the constraints source [^ ]*sdc.tcl'; \
	fails slow_at_fast $(HANDOFF)/qdec_tile/qdec_tile.func.slow.sdc 'FAIL .*differ'; \
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/qdec_tile/qdec_tile.func.fast.sdc > $(HANDOFF_SELFTEST)/clock_alone.sdc; \
	! grep -q -- -reference_pin $(HANDOFF_SELFTEST)/clock_alone.sdc; \
	fails clock_alone $(HANDOFF_SELFTEST)/clock_alone.sdc 'FAIL .*differ'; \
	sed '/bc_\*/s/ -min 0 / -min 5 /' $(HANDOFF)/qdec_tile/qdec_tile.func.fast.sdc > $(HANDOFF_SELFTEST)/broadcast_min.sdc; \
	grep -q -- '-min 5 .*bc_\*' $(HANDOFF_SELFTEST)/broadcast_min.sdc; \
	fails broadcast_min $(HANDOFF_SELFTEST)/broadcast_min.sdc 'FAIL .*differ'; \
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_no_such.q_reg\/CLK}]/' \
	  $(HANDOFF)/qdec_tile/qdec_tile.func.fast.sdc > $(HANDOFF_SELFTEST)/unknown_pin.sdc; \
	grep -q u_no_such $(HANDOFF_SELFTEST)/unknown_pin.sdc; \
	fails unknown_pin $(HANDOFF_SELFTEST)/unknown_pin.sdc 'u_no_such|warns'; \
	echo "selftest: PASS"
