# Hand-off views for chip integration

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
ROUTED_TILE := $(BUILD)/tile
ROUTED_TOP := $(BUILD)/top
comma := ,

.PHONY: handoff handoff-files handoff-selftest handoff-check-lef

# Files copied as they stand, each as TARGET:SOURCE
HANDOFF_COPIES := \
  $(HANDOFF)/qdec_tile/qdec_tile.gds:$(ROUTED_TILE)/qdec_tile.gds \
  $(HANDOFF)/qdec_tile/qdec_tile.lef:$(ROUTED_TILE)/qdec_tile.lef \
  $(HANDOFF)/qdec_tile/qdec_tile_slow.lib:$(ROUTED_TILE)/qdec_tile_slow.lib \
  $(HANDOFF)/qdec_tile/qdec_tile_typical.lib:$(ROUTED_TILE)/qdec_tile_typical.lib \
  $(HANDOFF)/qdec_tile/qdec_tile_fast.lib:$(ROUTED_TILE)/qdec_tile_fast.lib \
  $(HANDOFF)/qdec_tile/qdec_tile.v:$(ROUTED_TILE)/final.v \
  $(HANDOFF)/qdec_tile/qdec_tile.spef:$(ROUTED_TILE)/final.spef \
  $(HANDOFF)/qdec_tile/qdec_tile.func.sdc:constraints/qdec_tile.func.sdc \
  $(HANDOFF)/qdec_tile/qdec_tile.shift.sdc:constraints/qdec_tile.shift.sdc \
  $(HANDOFF)/qdec_tile/qdec_tile.common.sdc:constraints/qdec_tile.common.sdc \
  $(HANDOFF)/qdec_tile/qdec_tile.view.sdc:constraints/qdec_tile.view.sdc \
  $(HANDOFF)/qdec_top/qdec_top.gds:$(ROUTED_TOP)/qdec_top.gds \
  $(HANDOFF)/qdec_top/qdec_top.v:$(ROUTED_TOP)/final.v \
  $(HANDOFF)/qdec_top/qdec_top.spef:$(ROUTED_TOP)/final.spef \
  $(HANDOFF)/qdec_top/qdec_top.func.sdc:constraints/qdec_top.func.sdc \
  $(HANDOFF)/qdec_top/qdec_top.shift.sdc:constraints/qdec_top.shift.sdc \
  $(HANDOFF)/qdec_top/qdec_top.view.sdc:constraints/qdec_top.view.sdc \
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
	VIEW_CORNER=slow VIEW_OUT=$(@D) $(call top_pnr,flow/top/views.tcl,$(HANDOFF_LOGS)/top_views_slow.log,timed)

$(HANDOFF)/qdec_top/qdec_top_typical.lib $(HANDOFF)/qdec_top/qdec_top_fast.lib: $(HANDOFF)/qdec_top/qdec_top_%.lib: \
    $(TOP_VIEW_INPUTS) $(ROUTED_TILE)/qdec_tile_%.lib
	@echo "handoff: top $* view"
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_CORNER=$* VIEW_OUT=$(@D) $(call top_pnr,flow/top/views.tcl,$(HANDOFF_LOGS)/top_views_$*.log,timed)

# The fast session reads the SRAM copies under their fast library names
$(HANDOFF)/qdec_top/qdec_top_fast.lib: \
  $(addprefix $(ROUTED_TOP)/sram/,fakeram_256x64_fast.lib fakeram7_128x64_fast.lib fakeram_256x128_fast.lib)

HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_target,$(copy))) $(TOP_VIEW_FILES)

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
	$(MAKE) --no-print-directory -o $(ROUTED_TILE)/final.inputs -o $(ROUTED_TOP)/final.inputs handoff-files
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) \
	  $(foreach copy,$(HANDOFF_COPIES),--copy $(call handoff_target,$(copy)) $(call handoff_source,$(copy))) \
	  --made $(HANDOFF)/qdec_top/qdec_top.lef $(ROUTED_TOP)/final.odb \
	  $(foreach corner,slow typical fast,--made $(HANDOFF)/qdec_top/qdec_top_$(corner).lib \
	    $(ROUTED_TOP)/final.odb$(comma)$(ROUTED_TOP)/final.spef$(comma)$(ROUTED_TILE)/qdec_tile_$(corner).lib) \
	  $(addprefix --estimate ,$(HANDOFF_ESTIMATES)) \
	  --database $(ROUTED_TILE)/final.odb --database $(ROUTED_TOP)/final.odb \
	  --external /opt/signoff/sdc.tcl
	$(MAKE) --no-print-directory -o $(ROUTED_TILE)/final.inputs -o $(ROUTED_TOP)/final.inputs handoff-check-lef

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

# Every clock pin of a hand-off abstract must be USE CLOCK
handoff-check-lef: $(HANDOFF)/qdec_tile/qdec_tile.lef $(HANDOFF)/qdec_top/qdec_top.lef
	@$(PYTHON) scripts/check_lef_clocks.py \
	  --view qdec_tile $(HANDOFF)/qdec_tile/qdec_tile.lef $(HANDOFF)/qdec_tile/qdec_tile_slow.lib \
	  --view qdec_top $(HANDOFF)/qdec_top/qdec_top.lef $(HANDOFF)/qdec_top/qdec_top_slow.lib
