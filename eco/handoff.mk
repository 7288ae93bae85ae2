# Hand-off views of the ECO's top

ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_TOP := $(ECO_HANDOFF)/qdec_top
ECO_HANDOFF_LOGS := $(ECO_HANDOFF)/logs

.PHONY: handoff-eco

# Files copied as they stand. The tile's hand-off is release 1.1.1's.
ECO_HANDOFF_COPIES := \
  $(ECO_HANDOFF_TOP)/qdec_top.gds:$(ECO_TOP)/qdec_top.gds \
  $(ECO_HANDOFF_TOP)/qdec_top.v:$(ECO_TOP)/final.v \
  $(ECO_HANDOFF_TOP)/qdec_top.spef:$(ECO_SIGNOFF)/parasitics/SS.spef \
  $(ECO_HANDOFF)/integration.rst:doc/integration.rst
$(foreach copy,$(ECO_HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# Abstract and timing views, one corner to a session
ECO_VIEW_INPUTS := $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef eco/views.tcl flow/top/settings.tcl \
  constraints/qdec_top.view.sdc tools/pnr_top_hooks.tcl tools/pnr_hooks.tcl
ECO_VIEW_FILES := $(addprefix $(ECO_HANDOFF_TOP)/qdec_top,.lef _slow.lib _typical.lib _fast.lib)

$(ECO_HANDOFF_TOP)/qdec_top_slow.lib $(ECO_HANDOFF_TOP)/qdec_top.lef &: $(ECO_VIEW_INPUTS) $(TILE)/qdec_tile_slow.lib
	@echo "handoff: ECO top abstract and slow view"
	mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	ECO_VIEW_ROUTED=$(ECO_TOP) VIEW_CORNER=slow VIEW_OUT=$(@D) \
	  $(call top_pnr,eco/views.tcl,$(ECO_HANDOFF_LOGS)/top_views_slow.log,timed)

$(ECO_HANDOFF_TOP)/qdec_top_typical.lib $(ECO_HANDOFF_TOP)/qdec_top_fast.lib: $(ECO_HANDOFF_TOP)/qdec_top_%.lib: \
    $(ECO_VIEW_INPUTS) $(TILE)/qdec_tile_%.lib
	@echo "handoff: ECO top $* view"
	mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	ECO_VIEW_ROUTED=$(ECO_TOP) VIEW_CORNER=$* VIEW_OUT=$(@D) \
	  $(call top_pnr,eco/views.tcl,$(ECO_HANDOFF_LOGS)/top_views_$*.log,timed)

$(ECO_HANDOFF_TOP)/qdec_top_fast.lib: \
  $(addprefix $(TOP)/sram/,fakeram_256x64_fast.lib fakeram7_128x64_fast.lib fakeram_256x128_fast.lib)

# Plain constraints of the ECO's top, one file for each mode and corner,
# from its routed layout and sign-off extraction
ECO_HANDOFF_SDC_LIBS = $(foreach lib,$(call handoff_kit_corner,$(1)), \
  $(firstword $(wildcard $(ECO_SIGNOFF)/liberty$(KIT)/lib/NLDM/$(notdir $(lib))) $(lib))) $(HANDOFF_SRAM_LIBS) \
  $(HANDOFF)/qdec_tile/qdec_tile_$(1).lib views/tile_monitor_$(1).lib

# $(call eco_handoff_sdc_rule,MODE,CORNER)
define eco_handoff_sdc_rule
$(ECO_HANDOFF_TOP)/qdec_top.$(1).$(2).sdc: scripts/handoff_sdc.tcl constraints/qdec_top.$(1).sdc $(ECO_TOP)/final.def \
    $(ECO_HANDOFF_TOP)/qdec_top.spef $(HANDOFF)/qdec_tile/qdec_tile_$(2).lib
	@echo "handoff: ECO top $(1) constraints, $(2) corner"
	@mkdir -p $$(@D) $(ECO_HANDOFF_LOGS)
	@HANDOFF_DESIGN=qdec_top HANDOFF_SDC=constraints/qdec_top.$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@ \
	  HANDOFF_LEFS='$$(handoff_lefs_qdec_top)' HANDOFF_LIBS='$$(call ECO_HANDOFF_SDC_LIBS,$(2))' \
	  HANDOFF_DEF=$(ECO_TOP)/final.def HANDOFF_SPEF=$(ECO_HANDOFF_TOP)/qdec_top.spef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(ECO_HANDOFF_LOGS)/top_$(1)_$(2)_sdc.log 2>&1 \
	  || { grep -v 'STA-1212' $(ECO_HANDOFF_LOGS)/top_$(1)_$(2)_sdc.log | tail -20; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_handoff_sdc_rule,$(mode),$(corner)))))
ECO_HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(ECO_HANDOFF_TOP)/qdec_top.$(mode).$(corner).sdc))

ECO_HANDOFF_FILES := $(foreach copy,$(ECO_HANDOFF_COPIES),$(call handoff_target,$(copy))) $(ECO_VIEW_FILES) \
  $(ECO_HANDOFF_SDC_FILES)

# The ECO's top with the tile of release 1.1.1's hand-off, after both sign-off runs
handoff-eco: handoff
	@test -s $(ECO_SIGNOFF)/parasitics/SS.spef || { echo "handoff: no sign-off extraction of the ECO's top; run signoff-eco first"; exit 1; }
	$(MAKE) --no-print-directory -o $(ECO_TOP)/final.inputs $(ECO_HANDOFF_FILES)
	rm -rf $(ECO_HANDOFF)/qdec_tile $(ECO_HANDOFF)/tile_monitor
	cp -r $(HANDOFF)/qdec_tile $(HANDOFF)/tile_monitor $(ECO_HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --root $(ECO_HANDOFF) \
	  $(foreach copy,$(ECO_HANDOFF_COPIES),--copy $(call handoff_target,$(copy)) $(call handoff_source,$(copy))) \
	  $(foreach file,$(filter $(HANDOFF)/qdec_tile/% $(HANDOFF)/tile_monitor/%,$(HANDOFF_FILES)), \
	    --copy $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(file)) $(file)) \
	  --made $(ECO_HANDOFF_TOP)/qdec_top.lef $(ECO_TOP)/final.odb \
	  $(foreach corner,slow typical fast,--made $(ECO_HANDOFF_TOP)/qdec_top_$(corner).lib \
	    $(ECO_TOP)/final.odb$(comma)$(ECO_TOP)/final.spef$(comma)$(TILE)/qdec_tile_$(corner).lib) \
	  $(addprefix --estimate ,$(ECO_HANDOFF_TOP)/qdec_top_slow.lib $(ECO_HANDOFF_TOP)/qdec_top_fast.lib) \
	  $(foreach sdc,$(ECO_HANDOFF_SDC_FILES),--made $(sdc) $(ECO_TOP)/final.def$(comma)$(ECO_HANDOFF_TOP)/qdec_top.spef$(comma)constraints/qdec_top.$(word 2,$(subst ., ,$(notdir $(sdc)))).sdc) \
	  --database $(TILE)/final.odb --database $(ECO_TOP)/final.odb
